// ============================================================================
// top_cycles_idle_count.sv : bundle cycle count against the idle count mutant
// ============================================================================

module top_cycles_idle_count
  import gavotte_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   enable,
  input  logic [31:0]            noise_var,
  input  logic                   h_ready,
  input  logic                   h_head,
  input  logic                   w_free,
  input  logic                   weights_done,
  input  logic [127:0]           h_data,
  input  logic                   up_diag_valid,
  input  logic [V_BITS-1:0]      up_diag,
  input  logic [LANES-1:0]       up_col_valid,
  input  logic [INDEX_BITS-1:0]  up_col_index,
  input  logic [LANES*36-1:0]    up_col_data,
  input  logic                   up_exp_valid
);

  // The mutant reads the same SRAM words, so both copies take one h_data.
  // The registers take bundle_cycles only with bundle_done, so it is
  // compared in those cycles alone.
  localparam int OUTPUT_BITS = 3 + 2 + 8 + 3 + 4 + SCALAR_BITS + 2 + LANES + INDEX_BITS + TAG_BITS
                               + LANES * 36 + LANES * 32 + 3 + 8 + EXP_BITS;

  logic [OUTPUT_BITS-1:0] outputs [2];
  logic [15:0]            cycles [2];
  logic                   done;

  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    logic                   h_release;
    logic                   bundle_start;
    logic                   bundle_done;
    logic [1:0]             h_read_enable;
    logic [7:0]             h_read_address;
    logic [2:0]             bcast_cmd;
    logic [3:0]             bcast_step;
    logic [SCALAR_BITS-1:0] bcast_scalar;
    logic [1:0]             bcast_op_kind;
    logic [LANES-1:0]       bcast_op_valid;
    logic [INDEX_BITS-1:0]  bcast_op_index;
    logic [TAG_BITS-1:0]    bcast_op_tag;
    logic [LANES*36-1:0]    bcast_op_data;
    logic [LANES*32-1:0]    bcast_ahead_data;
    logic                   engine_busy;
    logic                   pivot_clamped;
    logic [7:0]             column_step;
    logic [15:0]            bundle_cycles;
    logic [EXP_BITS-1:0]    exponent;

    if (copy == 0) begin : g_original
      gavotte_sequencer u_sequencer (.*);
    end else begin : g_mutant
      gavotte_sequencer_mutant u_sequencer (.*);
    end

    assign outputs[copy] = {h_release, bundle_start, bundle_done, h_read_enable, h_read_address,
                            bcast_cmd, bcast_step, bcast_scalar, bcast_op_kind, bcast_op_valid,
                            bcast_op_index, bcast_op_tag, bcast_op_data, bcast_ahead_data,
                            engine_busy, pivot_clamped, column_step, exponent};
    assign cycles[copy]  = bundle_cycles;
  end

  assign done = g_copy[0].bundle_done;

  // ---------------------------------------------------------------- bundle length
  // The original's count of the bundle in flight stays below 61,440. This is
  // a claim about the design, not about its inputs, and top_cycles_bound
  // asserts it on the engine alone.
  always_comb begin
    assume (cycles[0] < 16'hF000);
  end

  // The two counts agree through every bundle, which carries the claim from
  // one cycle to the next.
  always_comb begin
    assert (outputs[0] == outputs[1]);
    assert (!(g_copy[0].engine_busy || done) || (cycles[0] == cycles[1]));
  end

endmodule
