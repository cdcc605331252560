// ============================================================================
// top_weight_reset_stage.sv : weight side against the stuck weight reset stage
// ============================================================================

module top_weight_reset_stage
  import gavotte_pkg::*;
(
  input  logic                  clk,
  input  logic                  core_rst_n,
  input  logic                  ready,
  input  logic                  drain,
  input  logic [EXP_BITS-1:0]   exponent,
  input  logic                  link_valid,
  input  logic [INDEX_BITS-1:0] link_index,
  input  logic [TAG_BITS-1:0]   link_tag,
  input  logic                  link_bit,
  input  logic                  m_axis_w_tready,
  input  logic [1:0]            macro_bit
);

  // ---------------------------------------------------------------- data
  // No control path of these modules looks at the weight or word data, and
  // every data register takes its whole value from one sample. A copy can
  // only show other data by taking another sample, which one free bit a
  // sample shows as well, so each weight is 0 or 4 (rounded to 1) and each
  // read word all zeros or all ones.
  logic [CPLX_BITS-1:0] link_data;
  logic [1:0][127:0]    macro_word;

  assign link_data     = link_bit ? {V_BITS'(4), V_BITS'(4)} : '0;
  assign macro_word[0] = {128{macro_bit[0]}};
  assign macro_word[1] = {128{macro_bit[1]}};

  // ---------------------------------------------------------------- two copies
  // Each copy has the weight collector, both weight SRAMs and the output
  // stream with their reset stages, as the top level connects them. The
  // mutant patch changes only the top level, which is too large to hold
  // here, so the mutant copy ties its weight reset high as the patch does.
  localparam int OUTPUT_BITS = 128 + 1 + 1 + 6 + 2 + 1;

  logic                  bundle_start;
  logic                  bundle_done;
  logic [OUTPUT_BITS-1:0] outputs [2];

  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    logic         core_reset_n;
    logic         w_reset_stage_n;
    logic         w_reset_n;
    logic         stream_out_reset_n;
    logic         weight_port_reset_n;
    logic         w_tail;
    logic         w_free;
    logic [1:0]   w_full;
    logic         weights_done;
    logic [1:0]   w_write_enable;
    logic [7:0]   w_write_address;
    logic [127:0] w_write_data;
    logic [1:0]   w_read_enable;
    logic [7:0]   w_read_address;
    logic [1:0]   w_read_valid;
    logic [255:0] w_read_data;
    logic [127:0] m_axis_w_tdata;
    logic         m_axis_w_tvalid;
    logic         m_axis_w_tlast;
    logic [5:0]   m_axis_w_tuser;

    gavotte_reset_stage u_core_reset_stage (.clk(clk), .reset_n(core_rst_n), .reset_n_q(core_reset_n));
    gavotte_reset_stage u_w_reset_stage (.clk(clk), .reset_n(core_reset_n), .reset_n_q(w_reset_stage_n));
    gavotte_reset_stage u_stream_out_reset_stage (.clk(clk), .reset_n(core_reset_n), .reset_n_q(stream_out_reset_n));
    gavotte_reset_stage u_weight_port_reset_stage (.clk(clk), .reset_n(core_reset_n), .reset_n_q(weight_port_reset_n));

    if (copy == 0) begin : g_original
      assign w_reset_n = w_reset_stage_n;

      gavotte_weight_collect u_weight_collect (
        .clk (clk), .rst_n (w_reset_n), .bundle_start (bundle_start), .target (w_tail),
        .link_valid (link_valid), .link_index (link_index), .link_tag (link_tag), .link_data (link_data),
        .write_enable (w_write_enable), .write_address (w_write_address), .write_data (w_write_data),
        .weights_done (weights_done)
      );
      gavotte_sram u_wbuf0 (
        .clk (clk), .rst_n (w_reset_n),
        .write_enable (w_write_enable[0]), .write_address (w_write_address), .write_data (w_write_data),
        .read_enable (w_read_enable[0]), .read_address (w_read_address),
        .read_valid (w_read_valid[0]), .read_data (w_read_data[127:0])
      );
      gavotte_sram u_wbuf1 (
        .clk (clk), .rst_n (w_reset_n),
        .write_enable (w_write_enable[1]), .write_address (w_write_address), .write_data (w_write_data),
        .read_enable (w_read_enable[1]), .read_address (w_read_address),
        .read_valid (w_read_valid[1]), .read_data (w_read_data[255:128])
      );
      gavotte_stream_out u_stream_out (
        .clk (clk), .rst_n (stream_out_reset_n), .port_rst_n (weight_port_reset_n),
        .bundle_done (bundle_done), .bundle_exponent (exponent),
        .tail (w_tail), .tail_free (w_free), .full (w_full),
        .read_enable (w_read_enable), .read_address (w_read_address),
        .read_valid (w_read_valid), .read_data (w_read_data),
        .m_axis_w_tdata (m_axis_w_tdata), .m_axis_w_tvalid (m_axis_w_tvalid),
        .m_axis_w_tready (m_axis_w_tready), .m_axis_w_tlast (m_axis_w_tlast),
        .m_axis_w_tuser (m_axis_w_tuser)
      );
    end else begin : g_mutant
      assign w_reset_n = 1'b1;

      gavotte_weight_collect_mutant u_weight_collect (
        .clk (clk), .rst_n (w_reset_n), .bundle_start (bundle_start), .target (w_tail),
        .link_valid (link_valid), .link_index (link_index), .link_tag (link_tag), .link_data (link_data),
        .write_enable (w_write_enable), .write_address (w_write_address), .write_data (w_write_data),
        .weights_done (weights_done)
      );
      gavotte_sram_mutant u_wbuf0 (
        .clk (clk), .rst_n (w_reset_n),
        .write_enable (w_write_enable[0]), .write_address (w_write_address), .write_data (w_write_data),
        .read_enable (w_read_enable[0]), .read_address (w_read_address),
        .read_valid (w_read_valid[0]), .read_data (w_read_data[127:0])
      );
      gavotte_sram_mutant u_wbuf1 (
        .clk (clk), .rst_n (w_reset_n),
        .write_enable (w_write_enable[1]), .write_address (w_write_address), .write_data (w_write_data),
        .read_enable (w_read_enable[1]), .read_address (w_read_address),
        .read_valid (w_read_valid[1]), .read_data (w_read_data[255:128])
      );
      gavotte_stream_out_mutant u_stream_out (
        .clk (clk), .rst_n (stream_out_reset_n), .port_rst_n (weight_port_reset_n),
        .bundle_done (bundle_done), .bundle_exponent (exponent),
        .tail (w_tail), .tail_free (w_free), .full (w_full),
        .read_enable (w_read_enable), .read_address (w_read_address),
        .read_valid (w_read_valid), .read_data (w_read_data),
        .m_axis_w_tdata (m_axis_w_tdata), .m_axis_w_tvalid (m_axis_w_tvalid),
        .m_axis_w_tready (m_axis_w_tready), .m_axis_w_tlast (m_axis_w_tlast),
        .m_axis_w_tuser (m_axis_w_tuser)
      );
    end

    assign outputs[copy] = {m_axis_w_tdata, m_axis_w_tvalid, m_axis_w_tlast, m_axis_w_tuser, w_full, w_free};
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

  // ---------------------------------------------------------------- sequencer model
  // The sequencer's bundle control as gavotte_sequencer.sv has it, with the
  // phases from GRAM to SUBST folded into one state of free length and the
  // enable and H SRAM flags free. It sees the original's weights_done, which
  // the claim below holds equal to the mutant's wherever it acts.
  typedef enum logic [1:0] {
    S_IDLE,
    S_BUSY,
    S_DRAIN
  } state_t;

  logic   sequencer_reset_n;
  state_t state_q;
  logic   w_free_q;
  logic   finish_q;
  logic   settle_q;
  logic   start;
  logic   weights_done;

  gavotte_reset_stage u_sequencer_reset_stage (.clk(clk), .reset_n(g_copy[0].core_reset_n), .reset_n_q(sequencer_reset_n));

  assign weights_done = g_copy[0].weights_done;
  assign start        = (state_q == S_IDLE) & ~finish_q & ~settle_q & ready & w_free_q;

  always_ff @(posedge clk) begin
    if (!sequencer_reset_n) begin
      state_q      <= S_IDLE;
      w_free_q     <= 1'b0;
      finish_q     <= 1'b0;
      settle_q     <= 1'b0;
      bundle_start <= 1'b0;
      bundle_done  <= 1'b0;
    end else begin
      w_free_q     <= g_copy[0].w_free;
      finish_q     <= (state_q == S_DRAIN) & weights_done;
      settle_q     <= finish_q;
      bundle_start <= start;
      bundle_done  <= (state_q == S_DRAIN) & weights_done;
      case (state_q)
        S_IDLE:  if (start) state_q <= S_BUSY;
        S_BUSY:  if (drain) state_q <= S_DRAIN;
        default: if (weights_done) state_q <= S_IDLE;
      endcase
    end
  end

  // ---------------------------------------------------------------- weights from tile 0
  // Tile 0 sends a bundle's weights only after its bundle start, antenna by
  // antenna in ascending order with each antenna's sixteen layers in layer
  // order (block specification, 3.1 and 3.6), so weight n of the bundle
  // carries tag n / 16 and index n mod 16. A core reset clears the bundle in
  // flight (interface specification, 7.1). The tile registers its reset once
  // more, and its link output is cleared in the cycle after that register is
  // low, so until then the interrupted bundle may go on.
  logic       half_reset_n;
  logic       tile_reset_n;
  logic       sending_q;
  logic [9:0] weight_count_q;

  gavotte_reset_stage u_half_reset_stage (.clk(clk), .reset_n(g_copy[0].core_reset_n), .reset_n_q(half_reset_n));
  gavotte_reset_stage u_tile_reset_stage (.clk(clk), .reset_n(half_reset_n), .reset_n_q(tile_reset_n));

  always_ff @(posedge clk) begin
    if (!tile_reset_n) begin
      sending_q      <= 1'b0;
      weight_count_q <= '0;
    end else if (bundle_start) begin
      sending_q      <= 1'b1;
      weight_count_q <= '0;
    end else if (link_valid) begin
      weight_count_q <= weight_count_q + 10'd1;
      if (weight_count_q == 10'd1023) begin
        sending_q <= 1'b0;
      end
    end
  end

  always_comb begin
    if (link_valid) begin
      assume (sending_q);
      assume (link_tag == weight_count_q[9:4]);
      assume (link_index == weight_count_q[3:0]);
    end
  end

  // ---------------------------------------------------------------- macros
  // Both copies' macros start with the same contents. A word of a macro
  // stays equal in the two copies until they write it differently. Each
  // macro keeps a stale flag, set by any write that the copies do not make
  // alike, and the length of the run of alike writes to addresses 0, 1, 2
  // and on since then. The flag clears when that run reaches address 255.
  // A read word is taken from macro_word in both copies, which is sound
  // while every read finds its macro not stale and two reads in one cycle
  // share their address, as the claim holds.
  logic [1:0]       stale_q;
  logic [1:0][7:0]  run_q;
  logic [1:0][1:0]  macro_write;
  logic [1:0][1:0]  macro_read;
  logic [1:0][1:0][7:0]   macro_address;
  logic [1:0][1:0][127:0] macro_data;
  logic [1:0]       alike;

  assign macro_write[0][0]   = g_copy[0].g_original.u_wbuf0.u_ram.ce_in & g_copy[0].g_original.u_wbuf0.u_ram.we_in;
  assign macro_read[0][0]    = g_copy[0].g_original.u_wbuf0.u_ram.ce_in & ~g_copy[0].g_original.u_wbuf0.u_ram.we_in;
  assign macro_address[0][0] = g_copy[0].g_original.u_wbuf0.u_ram.addr_in;
  assign macro_data[0][0]    = g_copy[0].g_original.u_wbuf0.u_ram.wd_in;
  assign g_copy[0].g_original.u_wbuf0.u_ram.word = macro_word[0];

  assign macro_write[0][1]   = g_copy[0].g_original.u_wbuf1.u_ram.ce_in & g_copy[0].g_original.u_wbuf1.u_ram.we_in;
  assign macro_read[0][1]    = g_copy[0].g_original.u_wbuf1.u_ram.ce_in & ~g_copy[0].g_original.u_wbuf1.u_ram.we_in;
  assign macro_address[0][1] = g_copy[0].g_original.u_wbuf1.u_ram.addr_in;
  assign macro_data[0][1]    = g_copy[0].g_original.u_wbuf1.u_ram.wd_in;
  assign g_copy[0].g_original.u_wbuf1.u_ram.word = macro_word[1];

  assign macro_write[1][0]   = g_copy[1].g_mutant.u_wbuf0.u_ram.ce_in & g_copy[1].g_mutant.u_wbuf0.u_ram.we_in;
  assign macro_read[1][0]    = g_copy[1].g_mutant.u_wbuf0.u_ram.ce_in & ~g_copy[1].g_mutant.u_wbuf0.u_ram.we_in;
  assign macro_address[1][0] = g_copy[1].g_mutant.u_wbuf0.u_ram.addr_in;
  assign macro_data[1][0]    = g_copy[1].g_mutant.u_wbuf0.u_ram.wd_in;
  assign g_copy[1].g_mutant.u_wbuf0.u_ram.word = macro_word[0];

  assign macro_write[1][1]   = g_copy[1].g_mutant.u_wbuf1.u_ram.ce_in & g_copy[1].g_mutant.u_wbuf1.u_ram.we_in;
  assign macro_read[1][1]    = g_copy[1].g_mutant.u_wbuf1.u_ram.ce_in & ~g_copy[1].g_mutant.u_wbuf1.u_ram.we_in;
  assign macro_address[1][1] = g_copy[1].g_mutant.u_wbuf1.u_ram.addr_in;
  assign macro_data[1][1]    = g_copy[1].g_mutant.u_wbuf1.u_ram.wd_in;
  assign g_copy[1].g_mutant.u_wbuf1.u_ram.word = macro_word[1];

  for (genvar b = 0; b < 2; b++) begin : g_macro
    assign alike[b] = macro_write[0][b] & macro_write[1][b]
                      && (macro_address[0][b] == macro_address[1][b])
                      && (macro_data[0][b] == macro_data[1][b]);

    always_ff @(posedge clk) begin
      if ((macro_write[0][b] | macro_write[1][b]) & ~alike[b]) begin
        stale_q[b] <= 1'b1;
        run_q[b]   <= '0;
      end else if (alike[b] & stale_q[b] && (macro_address[0][b] == run_q[b])) begin
        run_q[b] <= run_q[b] + 8'd1;
        if (run_q[b] == 8'd255) begin
          stale_q[b] <= 1'b0;
        end
      end
    end
  end

  // ---------------------------------------------------------------- claim
  always_comb begin
    assert (outputs[0] == outputs[1]);
    if (sequencer_reset_n && (state_q == S_DRAIN)) begin
      assert (g_copy[0].weights_done == g_copy[1].weights_done);
    end
    for (int b = 0; b < 2; b++) begin
      for (int copy = 0; copy < 2; copy++) begin
        if (macro_read[copy][b]) begin
          assert (!stale_q[b]);
        end
      end
      if (macro_read[0][b] && macro_read[1][b]) begin
        assert (macro_address[0][b] == macro_address[1][b]);
      end
      if (core_rst_n && (macro_write[0][b] || macro_write[1][b])) begin
        assert (alike[b]);
      end
    end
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
