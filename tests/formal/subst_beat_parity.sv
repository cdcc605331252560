// ============================================================================
// subst_beat_parity.sv : SUBST beats of the sequencer, odd cycles after SUBST
// ============================================================================

module subst_beat_parity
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

  // The script's copy of the RTL, with any patch applied, stands in the
  // hierarchy named _mutant.
  gavotte_sequencer_mutant u_sequencer (.*);

  // The broadcast gives every field the same delay to every tile (block
  // specification, section 5), so the slot order at the sequencer's output
  // register is the order at each tile's input ports.
  logic subst_seen;
  logic subst_odd;

  always_ff @(posedge clk) begin
    subst_odd <= !subst_odd;
    if (!rst_n || (bcast_cmd == CMD_GRAM_START)) begin
      subst_seen <= 1'b0;
    end else if (bcast_cmd == CMD_SUBST) begin
      subst_seen <= 1'b1;
      subst_odd  <= 1'b1;
    end
  end

  always_comb begin
    if (bcast_op_valid[0] && (bcast_op_kind == OP_SUBST)) begin
      assert (subst_seen && subst_odd);
    end
  end

endmodule
