// ============================================================================
// gavotte.sv : Gavotte-MUD top level
// ============================================================================

module gavotte
  import gavotte_pkg::*;
(
  input  logic         core_clk,
  input  logic         axil_clk,
  input  logic         core_rst_n,
  input  logic         axil_rst_n,

  input  logic [127:0] s_axis_h_tdata,
  input  logic         s_axis_h_tvalid,
  output logic         s_axis_h_tready,
  input  logic         s_axis_h_tlast,

  output logic [127:0] m_axis_w_tdata,
  output logic         m_axis_w_tvalid,
  input  logic         m_axis_w_tready,
  output logic         m_axis_w_tlast,
  output logic [5:0]   m_axis_w_tuser,

  input  logic [7:0]   s_axil_awaddr,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  input  logic [7:0]   s_axil_araddr,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  output logic         irq,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int HALVES       = 2;
  localparam int HALF_COLUMNS = LAYERS / (2 * HALVES);

  // The sequencer and the tiles are written for one or two lanes.
  a_lanes : assert property (@(posedge core_clk) LANES inside {1, 2});

  // ==========================================================================
  // Resets
  // ==========================================================================

  // The core reset is registered once at the port and again for each unit,
  // so that no register drives the reset of more than one unit. Every unit
  // leaves the reset in the same cycle, except the input stream, which takes
  // its copy straight from the port so that s_axis_h_tready still rises in the
  // second cycle after the reset.
  logic core_reset_n;
  logic port_reset_n;
  logic weight_port_reset_n;
  logic stream_in_reset_n;
  logic regs_reset_n;
  logic sequencer_reset_n;
  logic h_reset_n;
  logic w_reset_n;
  logic stream_out_reset_n;
  logic axil_reset_n;

  gavotte_reset_stage u_core_reset_stage (
    .clk       (core_clk),
    .reset_n   (core_rst_n),
    .reset_n_q (core_reset_n)
  );

  // A copy with a light load clears the ports on the west edge (stream ready,
  // interrupt, bus readies) in the first cycle of the core reset, ahead of the
  // registers behind them. The weight stream valid on the east edge has a copy
  // of its own one level down, because the reset port is on the west edge and
  // one register cannot serve both edges within a cycle.
  gavotte_reset_stage u_port_reset_stage (
    .clk       (core_clk),
    .reset_n   (core_rst_n),
    .reset_n_q (port_reset_n)
  );

  gavotte_reset_stage u_stream_in_reset_stage (
    .clk       (core_clk),
    .reset_n   (core_rst_n),
    .reset_n_q (stream_in_reset_n)
  );

  gavotte_reset_stage u_regs_reset_stage (
    .clk       (core_clk),
    .reset_n   (core_reset_n),
    .reset_n_q (regs_reset_n)
  );

  gavotte_reset_stage u_sequencer_reset_stage (
    .clk       (core_clk),
    .reset_n   (core_reset_n),
    .reset_n_q (sequencer_reset_n)
  );

  gavotte_reset_stage u_h_reset_stage (
    .clk       (core_clk),
    .reset_n   (core_reset_n),
    .reset_n_q (h_reset_n)
  );

  gavotte_reset_stage u_w_reset_stage (
    .clk       (core_clk),
    .reset_n   (core_reset_n),
    .reset_n_q (w_reset_n)
  );

  gavotte_reset_stage u_stream_out_reset_stage (
    .clk       (core_clk),
    .reset_n   (core_reset_n),
    .reset_n_q (stream_out_reset_n)
  );

  gavotte_reset_stage u_weight_port_reset_stage (
    .clk       (core_clk),
    .reset_n   (core_reset_n),
    .reset_n_q (weight_port_reset_n)
  );

  gavotte_reset_stage u_axil_reset_stage (
    .clk       (axil_clk),
    .reset_n   (axil_rst_n),
    .reset_n_q (axil_reset_n)
  );

  // ==========================================================================
  // Registers
  // ==========================================================================

  logic        write_toggle;
  logic [7:0]  write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        read_toggle;
  logic [7:0]  read_address;
  logic        write_seen;
  logic        write_error;
  logic        read_seen;
  logic        read_error;
  logic [31:0] read_data;

  logic        enable;
  logic [31:0] noise_var;
  logic        bundle_done;
  logic [7:0]  column_step;
  logic [15:0] bundle_cycles;
  logic [4:0]  exponent;
  logic        pivot_clamped;
  logic        frame_dropped;
  logic        engine_busy;
  logic [1:0]  h_full;
  logic [1:0]  w_full;
  logic        irq_q;

  gavotte_axil_if u_axil_if (
    .axil_clk       (axil_clk),
    .axil_rst_n     (axil_reset_n),
    .core_rst_n     (port_reset_n),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .write_toggle   (write_toggle),
    .write_address  (write_address),
    .write_data     (write_data),
    .write_strobe   (write_strobe),
    .read_toggle    (read_toggle),
    .read_address   (read_address),
    .write_seen     (write_seen),
    .write_error    (write_error),
    .read_seen      (read_seen),
    .read_error     (read_error),
    .read_data      (read_data)
  );

  gavotte_regs u_regs (
    .clk           (core_clk),
    .rst_n         (regs_reset_n),
    .axil_rst_n    (axil_reset_n),
    .write_toggle  (write_toggle),
    .write_address (write_address),
    .write_data    (write_data),
    .write_strobe  (write_strobe),
    .read_toggle   (read_toggle),
    .read_address  (read_address),
    .write_seen    (write_seen),
    .write_error   (write_error),
    .read_seen     (read_seen),
    .read_error    (read_error),
    .read_data     (read_data),
    .enable        (enable),
    .noise_var     (noise_var),
    .bundle_done   (bundle_done),
    .column_step   (column_step),
    .bundle_cycles (bundle_cycles),
    .exponent      (exponent),
    .pivot_clamped (pivot_clamped),
    .frame_dropped (frame_dropped),
    .engine_busy   (engine_busy),
    .h_full        (h_full),
    .w_full        (w_full),
    .irq           (irq_q)
  );

  assign irq = irq_q & port_reset_n;

  // ==========================================================================
  // Channel estimates
  // ==========================================================================

  logic [1:0]   h_write_enable;
  logic [7:0]   h_write_address;
  logic [127:0] h_write_data;
  logic [1:0]   h_read_enable;
  logic [7:0]   h_read_address;
  logic [1:0]   h_read_valid;
  logic [255:0] h_read_data;
  logic         h_release;
  logic         h_ready;
  logic         h_head;
  logic [127:0] h_data;
  logic         h_ready_q;

  gavotte_stream_in u_stream_in (
    .clk             (core_clk),
    .rst_n           (stream_in_reset_n),
    .s_axis_h_tdata  (s_axis_h_tdata),
    .s_axis_h_tvalid (s_axis_h_tvalid),
    .s_axis_h_tready (h_ready_q),
    .s_axis_h_tlast  (s_axis_h_tlast),
    .write_enable    (h_write_enable),
    .write_address   (h_write_address),
    .write_data      (h_write_data),
    .release_head    (h_release),
    .head_ready      (h_ready),
    .head            (h_head),
    .full            (h_full),
    .frame_dropped   (frame_dropped)
  );

  assign s_axis_h_tready = h_ready_q & port_reset_n;

  gavotte_sram u_hbuf0 (
    .clk           (core_clk),
    .rst_n         (h_reset_n),
    .write_enable  (h_write_enable[0]),
    .write_address (h_write_address),
    .write_data    (h_write_data),
    .read_enable   (h_read_enable[0]),
    .read_address  (h_read_address),
    .read_valid    (h_read_valid[0]),
    .read_data     (h_read_data[127:0])
  );

  gavotte_sram u_hbuf1 (
    .clk           (core_clk),
    .rst_n         (h_reset_n),
    .write_enable  (h_write_enable[1]),
    .write_address (h_write_address),
    .write_data    (h_write_data),
    .read_enable   (h_read_enable[1]),
    .read_address  (h_read_address),
    .read_valid    (h_read_valid[1]),
    .read_data     (h_read_data[255:128])
  );

  gavotte_h_pipe u_h_pipe (
    .clk        (core_clk),
    .rst_n      (h_reset_n),
    .read_valid (h_read_valid),
    .read_data  (h_read_data),
    .data       (h_data)
  );

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  logic                   w_free;
  logic                   w_tail;
  logic                   bundle_start;
  logic                   weights_done;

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

  gavotte_sequencer u_sequencer (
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

  // ==========================================================================
  // Broadcast and up path, one copy of each in either half of the spine
  // ==========================================================================

  // Half 0 is the west half, half 1 the east half. Column position 0 of a half
  // is its outermost tile column, whose upper tile is 7 - column and lower
  // tile 8 + column.
  function automatic int column_of(int half, int position);
    return (half == 0) ? position : 7 - position;
  endfunction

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

  logic [HALVES-1:0] half_reset_n;

  // shared stage at the centre
  logic [2:0]             shared_cmd;
  logic [3:0]             shared_step;
  logic [SCALAR_BITS-1:0] shared_scalar;
  logic [1:0]             shared_op_kind;
  logic [LANES-1:0]       shared_op_valid;
  logic [INDEX_BITS-1:0]  shared_op_index;
  logic [TAG_BITS-1:0]    shared_op_tag;
  logic [LANES*36-1:0]    shared_op_data;
  logic [LANES*32-1:0]    shared_ahead_data;

  gavotte_bcast_stage u_bcast_shared (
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

    gavotte_reset_stage u_reset_stage (
      .clk       (core_clk),
      .reset_n   (core_reset_n),
      .reset_n_q (half_reset_n[h])
    );

    gavotte_bcast_stage u_bcast_half (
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

    gavotte_up_chain #(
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

  gavotte_up_merge #(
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

  // ==========================================================================
  // Tiles
  // ==========================================================================

  // Tiles 0 to 7 run east to west along the upper row and tiles 8 to 15 run
  // west to east along the lower row, so the chain turns at the west end.
  logic                   west_in_valid  [LAYERS];
  logic [INDEX_BITS-1:0]  west_in_index  [LAYERS];
  logic [TAG_BITS-1:0]    west_in_tag    [LAYERS];
  logic [CPLX_BITS-1:0]   west_in_data   [LAYERS];
  logic                   west_out_valid [LAYERS];
  logic [INDEX_BITS-1:0]  west_out_index [LAYERS];
  logic [TAG_BITS-1:0]    west_out_tag   [LAYERS];
  logic [CPLX_BITS-1:0]   west_out_data  [LAYERS];
  logic                   east_in_valid  [LAYERS];
  logic [INDEX_BITS-1:0]  east_in_index  [LAYERS];
  logic [TAG_BITS-1:0]    east_in_tag    [LAYERS];
  logic [CPLX_BITS-1:0]   east_in_data   [LAYERS];
  logic                   east_out_valid [LAYERS];
  logic [INDEX_BITS-1:0]  east_out_index [LAYERS];
  logic [TAG_BITS-1:0]    east_out_tag   [LAYERS];
  logic [CPLX_BITS-1:0]   east_out_data  [LAYERS];
  logic [1:0]             tile_scan_out  [LAYERS];

  for (genvar k = 0; k < LAYERS; k++) begin : g_tile

    // east input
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

    // west input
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

    gavotte_tile u_tile (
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
      .scan_en          (scan_en),
      .scan_in          ({tile_scan_out[k][0], scan_in[k]}),
      .scan_out         (tile_scan_out[k])
    );

    assign scan_out[k] = tile_scan_out[k][1];
  end

  // ==========================================================================
  // Weights
  // ==========================================================================

  logic [1:0]   w_write_enable;
  logic [7:0]   w_write_address;
  logic [127:0] w_write_data;
  logic [1:0]   w_read_enable;
  logic [7:0]   w_read_address;
  logic [1:0]   w_read_valid;
  logic [255:0] w_read_data;

  gavotte_weight_collect u_weight_collect (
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

  gavotte_sram u_wbuf0 (
    .clk           (core_clk),
    .rst_n         (w_reset_n),
    .write_enable  (w_write_enable[0]),
    .write_address (w_write_address),
    .write_data    (w_write_data),
    .read_enable   (w_read_enable[0]),
    .read_address  (w_read_address),
    .read_valid    (w_read_valid[0]),
    .read_data     (w_read_data[127:0])
  );

  gavotte_sram u_wbuf1 (
    .clk           (core_clk),
    .rst_n         (w_reset_n),
    .write_enable  (w_write_enable[1]),
    .write_address (w_write_address),
    .write_data    (w_write_data),
    .read_enable   (w_read_enable[1]),
    .read_address  (w_read_address),
    .read_valid    (w_read_valid[1]),
    .read_data     (w_read_data[255:128])
  );

  gavotte_stream_out u_stream_out (
    .clk             (core_clk),
    .rst_n           (stream_out_reset_n),
    .port_rst_n      (weight_port_reset_n),
    .bundle_done     (bundle_done),
    .bundle_exponent (exponent),
    .tail            (w_tail),
    .tail_free       (w_free),
    .full            (w_full),
    .read_enable     (w_read_enable),
    .read_address    (w_read_address),
    .read_valid      (w_read_valid),
    .read_data       (w_read_data),
    .m_axis_w_tdata  (m_axis_w_tdata),
    .m_axis_w_tvalid (m_axis_w_tvalid),
    .m_axis_w_tready (m_axis_w_tready),
    .m_axis_w_tlast  (m_axis_w_tlast),
    .m_axis_w_tuser  (m_axis_w_tuser)
  );

endmodule
