// ============================================================================
// top_gram_preamble_read.sv : sequencer and H read path against extra reads
// ============================================================================

module top_gram_preamble_read
  import gavotte_pkg::*;
(
  input  logic                   clk,
  input  logic                   core_rst_n,
  input  logic                   enable,
  input  logic [31:0]            noise_var,
  input  logic [127:0]           s_axis_h_tdata,
  input  logic                   s_axis_h_tvalid,
  input  logic                   s_axis_h_tlast,
  input  logic                   w_free,
  input  logic                   weights_done,
  input  logic [1:0][127:0]      macro_data,
  input  logic [1:0][127:0]      macro_data_other,
  input  logic                   up_diag_valid,
  input  logic [V_BITS-1:0]      up_diag,
  input  logic [LANES-1:0]       up_col_valid,
  input  logic [INDEX_BITS-1:0]  up_col_index,
  input  logic [LANES*36-1:0]    up_col_data,
  input  logic                   up_exp_valid
);

  // ---------------------------------------------------------------- two copies
  // Each copy has the input stream, both H SRAMs, the read pipeline and the
  // sequencer with their reset stages, as the top level connects them. The
  // H read request ports are left out of the comparison, since the mutant
  // changes only when they read.
  localparam int OUTPUT_BITS = 1 + 2 + 1 + 3 + 3 + 4 + SCALAR_BITS + 2 + LANES + INDEX_BITS + TAG_BITS
                               + LANES * 36 + LANES * 32 + 3 + 8 + 16 + EXP_BITS;

  logic [OUTPUT_BITS-1:0] outputs [2];

  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    logic                   core_reset_n;
    logic                   stream_in_reset_n;
    logic                   rst_n;
    logic                   h_reset_n;
    logic                   s_axis_h_tready;
    logic [1:0]             h_write_enable;
    logic [7:0]             h_write_address;
    logic [127:0]           h_write_data;
    logic                   h_ready;
    logic                   h_head;
    logic [1:0]             h_full;
    logic                   frame_dropped;
    logic                   h_release;
    logic                   bundle_start;
    logic                   bundle_done;
    logic [1:0]             h_read_enable;
    logic [7:0]             h_read_address;
    logic [1:0]             h_read_valid;
    logic [255:0]           h_read_data;
    logic [127:0]           h_data;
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
    gavotte_reset_stage u_stream_in_reset_stage (.clk(clk), .reset_n(core_rst_n), .reset_n_q(stream_in_reset_n));
    gavotte_reset_stage u_sequencer_reset_stage (.clk(clk), .reset_n(core_reset_n), .reset_n_q(rst_n));
    gavotte_reset_stage u_h_reset_stage (.clk(clk), .reset_n(core_reset_n), .reset_n_q(h_reset_n));

    gavotte_stream_in u_stream_in (
      .clk             (clk),
      .rst_n           (stream_in_reset_n),
      .s_axis_h_tdata  (s_axis_h_tdata),
      .s_axis_h_tvalid (s_axis_h_tvalid),
      .s_axis_h_tready (s_axis_h_tready),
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

    gavotte_sram u_hbuf0 (
      .clk           (clk),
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
      .clk           (clk),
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
      .clk        (clk),
      .rst_n      (h_reset_n),
      .read_valid (h_read_valid),
      .read_data  (h_read_data),
      .data       (h_data)
    );

    if (copy == 0) begin : g_original
      gavotte_sequencer u_sequencer (.*);
    end else begin : g_mutant
      gavotte_sequencer_mutant u_sequencer (.*);
    end

    assign outputs[copy] = {s_axis_h_tready, h_full, frame_dropped,
                            h_release, bundle_start, bundle_done,
                            bcast_cmd, bcast_step, bcast_scalar, bcast_op_kind, bcast_op_valid,
                            bcast_op_index, bcast_op_tag, bcast_op_data, bcast_ahead_data,
                            engine_busy, pivot_clamped, column_step, bundle_cycles, exponent};
  end

  // ---------------------------------------------------------------- macros
  // While both copies write the same words, their macros hold the same words. A
  // macro gives the copies one word when the copies made one request of it
  // in the cycle before, and words free of each other when they did not.
  logic [1:0] same_request;

  always_ff @(posedge clk) begin
    same_request[0] <= g_copy[0].u_hbuf0.u_ram.ce_in && g_copy[1].u_hbuf0.u_ram.ce_in
                       && (g_copy[0].u_hbuf0.u_ram.we_in == g_copy[1].u_hbuf0.u_ram.we_in)
                       && (g_copy[0].u_hbuf0.u_ram.addr_in == g_copy[1].u_hbuf0.u_ram.addr_in);
    same_request[1] <= g_copy[0].u_hbuf1.u_ram.ce_in && g_copy[1].u_hbuf1.u_ram.ce_in
                       && (g_copy[0].u_hbuf1.u_ram.we_in == g_copy[1].u_hbuf1.u_ram.we_in)
                       && (g_copy[0].u_hbuf1.u_ram.addr_in == g_copy[1].u_hbuf1.u_ram.addr_in);
  end

  assign g_copy[0].u_hbuf0.u_ram.word = macro_data[0];
  assign g_copy[0].u_hbuf1.u_ram.word = macro_data[1];
  assign g_copy[1].u_hbuf0.u_ram.word = same_request[0] ? macro_data[0] : macro_data_other[0];
  assign g_copy[1].u_hbuf1.u_ram.word = same_request[1] ? macro_data[1] : macro_data_other[1];

  // ---------------------------------------------------------------- claim
  always_comb begin
    assert (outputs[0] == outputs[1]);
    assert (g_copy[0].h_write_enable == g_copy[1].h_write_enable);
    assert (g_copy[0].h_write_address == g_copy[1].h_write_address);
    assert (g_copy[0].h_write_data == g_copy[1].h_write_data);
  end

endmodule

// ---------------------------------------------------------------- macro stand-in
// The read word is set from the harness above, so that the two copies can
// share it.
module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] word;

  assign rd_out = word;

endmodule
