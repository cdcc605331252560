// ============================================================================
// top_cycles_bound.sv : bundle cycle count of the engine below 61,440
// ============================================================================

module top_cycles_bound
  import gavotte_pkg::*;
(
  input  logic                     core_clk,
  input  logic                     core_rst_n,
  input  logic                     enable,
  input  logic [31:0]              noise_var,
  input  logic                     h_ready,
  input  logic                     h_head,
  input  logic [127:0]             h_data,
  input  logic                     w_free,
  input  logic                     w_tail
);

  // The engine is held as gavotte.sv connects it: the sequencer, both halves
  // of the broadcast and the up path, the root, the sixteen tiles and the
  // weight collector, with their reset stages. The rest of the top reaches it
  // only through the inputs above, which are left free. The script's copy of
  // the RTL, with any patch applied, stands in the hierarchy named _mutant.
  localparam int HALVES       = 2;
  localparam int HALF_COLUMNS = LAYERS / (2 * HALVES);

  function automatic int column_of(int half, int position);
    return (half == 0) ? position : 7 - position;
  endfunction

  // ---------------------------------------------------------------- resets
  logic core_reset_n;
  logic sequencer_reset_n;
  logic w_reset_n;

  gavotte_reset_stage_mutant u_core_reset_stage (.clk(core_clk), .reset_n(core_rst_n), .reset_n_q(core_reset_n));
  gavotte_reset_stage_mutant u_sequencer_reset_stage (.clk(core_clk), .reset_n(core_reset_n), .reset_n_q(sequencer_reset_n));
  gavotte_reset_stage_mutant u_w_reset_stage (.clk(core_clk), .reset_n(core_reset_n), .reset_n_q(w_reset_n));

  // ---------------------------------------------------------------- sequencer
  logic                   h_release;
  logic                   bundle_start;
  logic                   weights_done;
  logic [1:0]             h_read_enable;
  logic [7:0]             h_read_address;
  logic                   engine_busy;
  logic                   pivot_clamped;
  logic                   bundle_done;
  logic [7:0]             column_step;
  logic [15:0]            bundle_cycles;
  logic [EXP_BITS-1:0]    exponent;

  logic [2:0]             seq_cmd;
  logic [3:0]             seq_step;
  logic [SCALAR_BITS-1:0] seq_scalar;
  logic [1:0]             seq_op_kind;
  logic [LANES-1:0]       seq_op_valid;
  logic [INDEX_BITS-1:0]  seq_op_index;
  logic [TAG_BITS-1:0]    seq_op_tag;
  logic [LANES*36-1:0]    seq_op_data;
  logic [LANES*32-1:0]    seq_ahead_data;

  logic                   root_diag_valid;
  logic [V_BITS-1:0]      root_diag;
  logic [LANES-1:0]       root_col_valid;
  logic [INDEX_BITS-1:0]  root_col_index;
  logic [LANES*36-1:0]    root_col_data;
  logic                   root_exp_valid;

  gavotte_sequencer_mutant u_sequencer (
    .clk              (core_clk),
    .rst_n            (sequencer_reset_n),
    .enable           (enable),
    .noise_var        (noise_var),
    .h_ready          (h_ready),
    .h_head           (h_head),
    .h_release        (h_release),
    .w_free           (w_free),
    .bundle_start     (bundle_start),
    .weights_done     (weights_done),
    .h_read_enable    (h_read_enable),
    .h_read_address   (h_read_address),
    .h_data           (h_data),
    .up_diag_valid    (root_diag_valid),
    .up_diag          (root_diag),
    .up_col_valid     (root_col_valid),
    .up_col_index     (root_col_index),
    .up_col_data      (root_col_data),
    .up_exp_valid     (root_exp_valid),
    .bcast_cmd        (seq_cmd),
    .bcast_step       (seq_step),
    .bcast_scalar     (seq_scalar),
    .bcast_op_kind    (seq_op_kind),
    .bcast_op_valid   (seq_op_valid),
    .bcast_op_index   (seq_op_index),
    .bcast_op_tag     (seq_op_tag),
    .bcast_op_data    (seq_op_data),
    .bcast_ahead_data (seq_ahead_data),
    .engine_busy      (engine_busy),
    .pivot_clamped    (pivot_clamped),
    .bundle_done      (bundle_done),
    .column_step      (column_step),
    .bundle_cycles    (bundle_cycles),
    .exponent         (exponent)
  );

  // ---------------------------------------------------------------- broadcast and up path
  logic [2:0]             tile_cmd        [LAYERS];
  logic [3:0]             tile_step       [LAYERS];
  logic [SCALAR_BITS-1:0] tile_scalar     [LAYERS];
  logic [1:0]             tile_op_kind    [LAYERS];
  logic [LANES-1:0]       tile_op_valid   [LAYERS];
  logic [INDEX_BITS-1:0]  tile_op_index   [LAYERS];
  logic [TAG_BITS-1:0]    tile_op_tag     [LAYERS];
  logic [LANES*36-1:0]    tile_op_data    [LAYERS];
  logic [LANES*32-1:0]    tile_ahead_data [LAYERS];
  logic                   tile_reset_n    [LAYERS];

  logic [LAYERS-1:0]                 up_diag_valid;
  logic [LAYERS-1:0][V_BITS-1:0]     up_diag;
  logic [LAYERS-1:0][LANES-1:0]      up_col_valid;
  logic [LAYERS-1:0][INDEX_BITS-1:0] up_col_index;
  logic [LAYERS-1:0][LANES*36-1:0]   up_col_data;
  logic [LAYERS-1:0]                 up_exp_valid;

  logic [HALVES-1:0]                 half_diag_valid;
  logic [HALVES-1:0][V_BITS-1:0]     half_diag;
  logic [HALVES-1:0][LANES-1:0]      half_col_valid;
  logic [HALVES-1:0][INDEX_BITS-1:0] half_col_index;
  logic [HALVES-1:0][LANES*36-1:0]   half_col_data;
  logic [HALVES-1:0]                 half_exp_valid;
  logic [HALVES-1:0]                 half_reset_n;

  logic [2:0]             shared_cmd;
  logic [3:0]             shared_step;
  logic [SCALAR_BITS-1:0] shared_scalar;
  logic [1:0]             shared_op_kind;
  logic [LANES-1:0]       shared_op_valid;
  logic [INDEX_BITS-1:0]  shared_op_index;
  logic [TAG_BITS-1:0]    shared_op_tag;
  logic [LANES*36-1:0]    shared_op_data;
  logic [LANES*32-1:0]    shared_ahead_data;

  gavotte_bcast_stage_mutant u_bcast_shared (
    .clk            (core_clk),
    .rst_n          (sequencer_reset_n),
    .in_cmd         (seq_cmd),
    .in_step        (seq_step),
    .in_scalar      (seq_scalar),
    .in_op_kind     (seq_op_kind),
    .in_op_valid    (seq_op_valid),
    .in_op_index    (seq_op_index),
    .in_op_tag      (seq_op_tag),
    .in_op_data     (seq_op_data),
    .in_ahead_data  (seq_ahead_data),
    .out_cmd        (shared_cmd),
    .out_step       (shared_step),
    .out_scalar     (shared_scalar),
    .out_op_kind    (shared_op_kind),
    .out_op_valid   (shared_op_valid),
    .out_op_index   (shared_op_index),
    .out_op_tag     (shared_op_tag),
    .out_op_data    (shared_op_data),
    .out_ahead_data (shared_ahead_data)
  );

  for (genvar h = 0; h < HALVES; h++) begin : g_half
    logic [2:0]             cmd;
    logic [3:0]             step;
    logic [SCALAR_BITS-1:0] scalar;
    logic [1:0]             op_kind;
    logic [LANES-1:0]       op_valid;
    logic [INDEX_BITS-1:0]  op_index;
    logic [TAG_BITS-1:0]    op_tag;
    logic [LANES*36-1:0]    op_data;
    logic [LANES*32-1:0]    ahead_data;

    logic [HALF_COLUMNS-1:0][1:0]                 column_diag_valid;
    logic [HALF_COLUMNS-1:0][1:0][V_BITS-1:0]     column_diag;
    logic [HALF_COLUMNS-1:0][1:0][LANES-1:0]      column_col_valid;
    logic [HALF_COLUMNS-1:0][1:0][INDEX_BITS-1:0] column_col_index;
    logic [HALF_COLUMNS-1:0][1:0][LANES*36-1:0]   column_col_data;
    logic [HALF_COLUMNS-1:0][1:0]                 column_exp_valid;

    gavotte_reset_stage_mutant u_reset_stage (.clk(core_clk), .reset_n(core_reset_n), .reset_n_q(half_reset_n[h]));

    gavotte_bcast_stage_mutant u_bcast_half (
      .clk            (core_clk),
      .rst_n          (half_reset_n[h]),
      .in_cmd         (shared_cmd),
      .in_step        (shared_step),
      .in_scalar      (shared_scalar),
      .in_op_kind     (shared_op_kind),
      .in_op_valid    (shared_op_valid),
      .in_op_index    (shared_op_index),
      .in_op_tag      (shared_op_tag),
      .in_op_data     (shared_op_data),
      .in_ahead_data  (shared_ahead_data),
      .out_cmd        (cmd),
      .out_step       (step),
      .out_scalar     (scalar),
      .out_op_kind    (op_kind),
      .out_op_valid   (op_valid),
      .out_op_index   (op_index),
      .out_op_tag     (op_tag),
      .out_op_data    (op_data),
      .out_ahead_data (ahead_data)
    );

    for (genvar p = 0; p < HALF_COLUMNS; p++) begin : g_column
      for (genvar r = 0; r < 2; r++) begin : g_row
        localparam int TILE = (r == 0) ? 7 - column_of(h, p) : 8 + column_of(h, p);

        assign tile_cmd[TILE]        = cmd;
        assign tile_step[TILE]       = step;
        assign tile_scalar[TILE]     = scalar;
        assign tile_op_kind[TILE]    = op_kind;
        assign tile_op_valid[TILE]   = op_valid;
        assign tile_op_index[TILE]   = op_index;
        assign tile_op_tag[TILE]     = op_tag;
        assign tile_op_data[TILE]    = op_data;
        assign tile_ahead_data[TILE] = ahead_data;
        assign tile_reset_n[TILE]    = half_reset_n[h];

        assign column_diag_valid[p][r] = up_diag_valid[TILE];
        assign column_diag[p][r]       = up_diag[TILE];
        assign column_col_valid[p][r]  = up_col_valid[TILE];
        assign column_col_index[p][r]  = up_col_index[TILE];
        assign column_col_data[p][r]   = up_col_data[TILE];
        assign column_exp_valid[p][r]  = up_exp_valid[TILE];
      end
    end

    gavotte_up_chain_mutant #(
      .COLUMNS (HALF_COLUMNS)
    ) u_up_chain (
      .clk            (core_clk),
      .rst_n          (half_reset_n[h]),
      .in_diag_valid  (column_diag_valid),
      .in_diag        (column_diag),
      .in_col_valid   (column_col_valid),
      .in_col_index   (column_col_index),
      .in_col_data    (column_col_data),
      .in_exp_valid   (column_exp_valid),
      .out_diag_valid (half_diag_valid[h]),
      .out_diag       (half_diag[h]),
      .out_col_valid  (half_col_valid[h]),
      .out_col_index  (half_col_index[h]),
      .out_col_data   (half_col_data[h]),
      .out_exp_valid  (half_exp_valid[h])
    );
  end

  gavotte_up_merge_mutant #(
    .SOURCES (HALVES)
  ) u_up_root (
    .clk            (core_clk),
    .rst_n          (sequencer_reset_n),
    .in_diag_valid  (half_diag_valid),
    .in_diag        (half_diag),
    .in_col_valid   (half_col_valid),
    .in_col_index   (half_col_index),
    .in_col_data    (half_col_data),
    .in_exp_valid   (half_exp_valid),
    .out_diag_valid (root_diag_valid),
    .out_diag       (root_diag),
    .out_col_valid  (root_col_valid),
    .out_col_index  (root_col_index),
    .out_col_data   (root_col_data),
    .out_exp_valid  (root_exp_valid)
  );

  // ---------------------------------------------------------------- tiles
  logic                  west_in_valid  [LAYERS];
  logic [INDEX_BITS-1:0] west_in_index  [LAYERS];
  logic [TAG_BITS-1:0]   west_in_tag    [LAYERS];
  logic [CPLX_BITS-1:0]  west_in_data   [LAYERS];
  logic                  west_out_valid [LAYERS];
  logic [INDEX_BITS-1:0] west_out_index [LAYERS];
  logic [TAG_BITS-1:0]   west_out_tag   [LAYERS];
  logic [CPLX_BITS-1:0]  west_out_data  [LAYERS];
  logic                  east_in_valid  [LAYERS];
  logic [INDEX_BITS-1:0] east_in_index  [LAYERS];
  logic [TAG_BITS-1:0]   east_in_tag    [LAYERS];
  logic [CPLX_BITS-1:0]  east_in_data   [LAYERS];
  logic                  east_out_valid [LAYERS];
  logic [INDEX_BITS-1:0] east_out_index [LAYERS];
  logic [TAG_BITS-1:0]   east_out_tag   [LAYERS];
  logic [CPLX_BITS-1:0]  east_out_data  [LAYERS];

  for (genvar k = 0; k < LAYERS; k++) begin : g_tile
    logic [1:0] scan_out;

    if ((k == 0) || (k == LAYERS - 1)) begin : g_east_end
      assign east_in_valid[k] = 1'b0;
      assign east_in_index[k] = '0;
      assign east_in_tag[k]   = '0;
      assign east_in_data[k]  = '0;
    end else if (k < LAYERS / 2) begin : g_east_upper
      assign east_in_valid[k] = west_out_valid[k-1];
      assign east_in_index[k] = west_out_index[k-1];
      assign east_in_tag[k]   = west_out_tag[k-1];
      assign east_in_data[k]  = west_out_data[k-1];
    end else begin : g_east_lower
      assign east_in_valid[k] = west_out_valid[k+1];
      assign east_in_index[k] = west_out_index[k+1];
      assign east_in_tag[k]   = west_out_tag[k+1];
      assign east_in_data[k]  = west_out_data[k+1];
    end

    if (k < LAYERS / 2 - 1) begin : g_west_upper
      assign west_in_valid[k] = east_out_valid[k+1];
      assign west_in_index[k] = east_out_index[k+1];
      assign west_in_tag[k]   = east_out_tag[k+1];
      assign west_in_data[k]  = east_out_data[k+1];
    end else if (k < LAYERS / 2 + 1) begin : g_west_turn
      assign west_in_valid[k] = west_out_valid[LAYERS-1-k];
      assign west_in_index[k] = west_out_index[LAYERS-1-k];
      assign west_in_tag[k]   = west_out_tag[LAYERS-1-k];
      assign west_in_data[k]  = west_out_data[LAYERS-1-k];
    end else begin : g_west_lower
      assign west_in_valid[k] = east_out_valid[k-1];
      assign west_in_index[k] = east_out_index[k-1];
      assign west_in_tag[k]   = east_out_tag[k-1];
      assign west_in_data[k]  = east_out_data[k-1];
    end

    // scan_en is 0 in functional mode, and the RTL has no scan chains.
    gavotte_tile_mutant u_tile (
      .core_clk         (core_clk),
      .core_rst_n       (tile_reset_n[k]),
      .tile_index       (4'(k)),
      .link_reverse     (k >= LAYERS / 2),
      .bcast_cmd        (tile_cmd[k]),
      .bcast_step       (tile_step[k]),
      .bcast_scalar     (tile_scalar[k]),
      .bcast_op_kind    (tile_op_kind[k]),
      .bcast_op_valid   (tile_op_valid[k]),
      .bcast_op_index   (tile_op_index[k]),
      .bcast_op_tag     (tile_op_tag[k]),
      .bcast_op_data    (tile_op_data[k]),
      .bcast_ahead_data (tile_ahead_data[k]),
      .up_diag_valid    (up_diag_valid[k]),
      .up_diag          (up_diag[k]),
      .up_col_valid     (up_col_valid[k]),
      .up_col_index     (up_col_index[k]),
      .up_col_data      (up_col_data[k]),
      .up_exp_valid     (up_exp_valid[k]),
      .west_in_valid    (west_in_valid[k]),
      .west_in_index    (west_in_index[k]),
      .west_in_tag      (west_in_tag[k]),
      .west_in_data     (west_in_data[k]),
      .west_out_valid   (west_out_valid[k]),
      .west_out_index   (west_out_index[k]),
      .west_out_tag     (west_out_tag[k]),
      .west_out_data    (west_out_data[k]),
      .east_in_valid    (east_in_valid[k]),
      .east_in_index    (east_in_index[k]),
      .east_in_tag      (east_in_tag[k]),
      .east_in_data     (east_in_data[k]),
      .east_out_valid   (east_out_valid[k]),
      .east_out_index   (east_out_index[k]),
      .east_out_tag     (east_out_tag[k]),
      .east_out_data    (east_out_data[k]),
      .scan_en          (1'b0),
      .scan_in          (2'b00),
      .scan_out         (scan_out)
    );
  end

  // ---------------------------------------------------------------- weights
  logic [1:0]   w_write_enable;
  logic [7:0]   w_write_address;
  logic [127:0] w_write_data;

  gavotte_weight_collect_mutant u_weight_collect (
    .clk           (core_clk),
    .rst_n         (w_reset_n),
    .bundle_start  (bundle_start),
    .target        (w_tail),
    .link_valid    (east_out_valid[0]),
    .link_index    (east_out_index[0]),
    .link_tag      (east_out_tag[0]),
    .link_data     (east_out_data[0]),
    .write_enable  (w_write_enable),
    .write_address (w_write_address),
    .write_data    (w_write_data),
    .weights_done  (weights_done)
  );

  // ---------------------------------------------------------------- reset length
  // A core reset lasts 16 cycles at least (interface specification, 7.2).
  logic [4:0] reset_run;

  always_ff @(posedge core_clk) begin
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
    assert (bundle_cycles < 16'hF000);
  end

endmodule
