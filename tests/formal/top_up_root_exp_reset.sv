// ============================================================================
// top_up_root_exp_reset.sv : up path and sequencer against the root reset mutant
// ============================================================================

module top_up_root_exp_reset
  import gavotte_pkg::*;
(
  input  logic                   clk,
  input  logic                   core_rst_n,
  input  logic                   enable,
  input  logic [31:0]            noise_var,
  input  logic                   h_ready,
  input  logic                   h_head,
  input  logic                   w_free,
  input  logic                   weights_done,
  input  logic [127:0]           h_data,
  input  logic [1:0][3:0][1:0]                 tile_diag_valid,
  input  logic [1:0][3:0][1:0][V_BITS-1:0]     tile_diag,
  input  logic [1:0][3:0][1:0][LANES-1:0]      tile_col_valid,
  input  logic [1:0][3:0][1:0][INDEX_BITS-1:0] tile_col_index,
  input  logic [1:0][3:0][1:0][LANES*36-1:0]   tile_col_data,
  input  logic [1:0][3:0][1:0]                 tile_exp_valid
);

  // Each copy has the two half chains of the up path, the root and the
  // sequencer with their reset stages, as the top level connects them. The
  // tiles' up outputs are free.
  localparam int OUTPUT_BITS = 3 + 2 + 8 + 3 + 4 + SCALAR_BITS + 2 + LANES + INDEX_BITS + TAG_BITS
                               + LANES * 36 + LANES * 32 + 3 + 8 + 16 + EXP_BITS;

  logic [OUTPUT_BITS-1:0] outputs [2];

  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    logic                   core_reset_n;
    logic                   rst_n;
    logic [1:0]             half_reset_n;
    logic [1:0]             half_diag_valid;
    logic [1:0][V_BITS-1:0] half_diag;
    logic [1:0][LANES-1:0]  half_col_valid;
    logic [1:0][INDEX_BITS-1:0] half_col_index;
    logic [1:0][LANES*36-1:0]   half_col_data;
    logic [1:0]             half_exp_valid;
    logic                   up_diag_valid;
    logic [V_BITS-1:0]      up_diag;
    logic [LANES-1:0]       up_col_valid;
    logic [INDEX_BITS-1:0]  up_col_index;
    logic [LANES*36-1:0]    up_col_data;
    logic                   up_exp_valid;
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

    gavotte_reset_stage u_core_reset_stage (.clk(clk), .reset_n(core_rst_n), .reset_n_q(core_reset_n));
    gavotte_reset_stage u_sequencer_reset_stage (.clk(clk), .reset_n(core_reset_n), .reset_n_q(rst_n));

    for (genvar h = 0; h < 2; h++) begin : g_half
      gavotte_reset_stage u_reset_stage (.clk(clk), .reset_n(core_reset_n), .reset_n_q(half_reset_n[h]));

      gavotte_up_chain #(
        .COLUMNS (4)
      ) u_up_chain (
        .clk            (clk),
        .rst_n          (half_reset_n[h]),
        .in_diag_valid  (tile_diag_valid[h]),
        .in_diag        (tile_diag[h]),
        .in_col_valid   (tile_col_valid[h]),
        .in_col_index   (tile_col_index[h]),
        .in_col_data    (tile_col_data[h]),
        .in_exp_valid   (tile_exp_valid[h]),
        .out_diag_valid (half_diag_valid[h]),
        .out_diag       (half_diag[h]),
        .out_col_valid  (half_col_valid[h]),
        .out_col_index  (half_col_index[h]),
        .out_col_data   (half_col_data[h]),
        .out_exp_valid  (half_exp_valid[h])
      );
    end

    if (copy == 0) begin : g_original
      gavotte_up_merge #(
        .SOURCES (2)
      ) u_up_root (
        .clk (clk), .rst_n (rst_n),
        .in_diag_valid (half_diag_valid), .in_diag (half_diag), .in_col_valid (half_col_valid),
        .in_col_index (half_col_index), .in_col_data (half_col_data), .in_exp_valid (half_exp_valid),
        .out_diag_valid (up_diag_valid), .out_diag (up_diag), .out_col_valid (up_col_valid),
        .out_col_index (up_col_index), .out_col_data (up_col_data), .out_exp_valid (up_exp_valid)
      );
      gavotte_sequencer u_sequencer (.*);
    end else begin : g_mutant
      gavotte_up_merge_mutant #(
        .SOURCES (2)
      ) u_up_root (
        .clk (clk), .rst_n (rst_n),
        .in_diag_valid (half_diag_valid), .in_diag (half_diag), .in_col_valid (half_col_valid),
        .in_col_index (half_col_index), .in_col_data (half_col_data), .in_exp_valid (half_exp_valid),
        .out_diag_valid (up_diag_valid), .out_diag (up_diag), .out_col_valid (up_col_valid),
        .out_col_index (up_col_index), .out_col_data (up_col_data), .out_exp_valid (up_exp_valid)
      );
      gavotte_sequencer_mutant u_sequencer (.*);
    end

    assign outputs[copy] = {h_release, bundle_start, bundle_done, h_read_enable, h_read_address,
                            bcast_cmd, bcast_step, bcast_scalar, bcast_op_kind, bcast_op_valid,
                            bcast_op_index, bcast_op_tag, bcast_op_data, bcast_ahead_data,
                            engine_busy, pivot_clamped, column_step, bundle_cycles, exponent};
  end

  // ---------------------------------------------------------------- reset length
  // A core reset lasts 16 cycles at least (interface specification, 7.2).
  logic [4:0] reset_run;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      reset_run <= (reset_run == 5'd31) ? reset_run : reset_run + 5'd1;
    end else begin
      reset_run <= 5'd0;
    end
  end

  always_comb begin
    if ((reset_run != 5'd0) && (reset_run < 5'd16)) begin
      assume (!core_rst_n);
    end
  end

  // ---------------------------------------------------------------- claim
  always_comb begin
    assert (outputs[0] == outputs[1]);
  end

endmodule
