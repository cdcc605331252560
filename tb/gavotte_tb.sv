// ============================================================================
// gavotte_tb.sv : self-checking top-level testbench of Gavotte-MUD
// ============================================================================

`timescale 1ns/1ps

module gavotte_tb;

  import gavotte_pkg::*;
  import gavotte_model_pkg::*;

  // ==========================================================================
  // Constants
  // ==========================================================================

  // Register map
  localparam logic [7:0] REG_ID            = 8'h00;
  localparam logic [7:0] REG_CONTROL       = 8'h04;
  localparam logic [7:0] REG_NOISE_VAR     = 8'h08;
  localparam logic [7:0] REG_STATUS        = 8'h0C;
  localparam logic [7:0] REG_IRQ_ENABLE    = 8'h10;
  localparam logic [7:0] REG_BUNDLE_COUNT  = 8'h14;
  localparam logic [7:0] REG_DROP_COUNT    = 8'h18;
  localparam logic [7:0] REG_COLUMN_STEP   = 8'h1C;
  localparam logic [7:0] REG_BUNDLE_CYCLES = 8'h20;
  localparam logic [7:0] REG_EXPONENT      = 8'h24;
  localparam logic [7:0] REG_BUFFER_STATE  = 8'h28;

  localparam logic [31:0] ID_VALUE        = 32'h4756_0002;
  localparam logic [31:0] STATUS_DONE     = 32'h1;
  localparam logic [31:0] STATUS_PIVOT    = 32'h2;
  localparam logic [31:0] STATUS_DROP     = 32'h4;
  localparam logic [31:0] STATUS_ADDR_ERR = 32'h8;

  localparam logic [7:0] UNMAPPED [6] = '{8'h2C, 8'h30, 8'h40, 8'h80, 8'hC4, 8'hFC};

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // Limits of the specification
  localparam int BUNDLE_CYCLES_LIMIT = 2400;
  localparam int COLUMN_STEP_LIMIT   = 24;
  localparam int CORE_RESET_MIN      = 16;   // core cycles
  localparam int AXIL_RESET_MIN      = 4;    // axil cycles

  // Both resets are registered before they act, so the ports are judged a few
  // cycles after the reset input changes. The figures are in core cycles.
  localparam int CORE_GRACE = 4;
  localparam int AXIL_GRACE = 6;

  localparam int RING       = 8;
  localparam logic [127:0] MISSING_WORD = {4{32'hDEAD_BEEF}};
  localparam int MAX_ERRORS = 5;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real    period_ns;
  logic   core_clk;
  logic   axil_clk;
  longint cycle;

  // Both clocks change in one process so that the aligned rising edges fall
  // in the same time step. The bench drives on falling edges, because an
  // assignment made on a rising edge can reach the design's registers in the
  // same edge under Verilator. It samples on rising edges, where a process
  // sees the values that the edge takes.
  initial begin
    period_ns = 0.941176;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.941176;
    core_clk   = 1'b0;
    axil_clk   = 1'b0;
    cycle      = 0;
    forever begin
      #(period_ns / 2.0);
      core_clk   = 1'b1;
      axil_clk   = ~axil_clk;
      cycle      = cycle + 1;
      #(period_ns / 2.0);
      core_clk   = 1'b0;
    end
  end

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic         core_rst_n;
  logic         axil_rst_n;
  logic [127:0] s_axis_h_tdata;
  logic         s_axis_h_tvalid;
  logic         s_axis_h_tready;
  logic         s_axis_h_tlast;
  logic [127:0] m_axis_w_tdata;
  logic         m_axis_w_tvalid;
  logic         m_axis_w_tready;
  logic         m_axis_w_tlast;
  logic [5:0]   m_axis_w_tuser;
  logic [7:0]   s_axil_awaddr;
  logic         s_axil_awvalid;
  logic         s_axil_awready;
  logic [31:0]  s_axil_wdata;
  logic [3:0]   s_axil_wstrb;
  logic         s_axil_wvalid;
  logic         s_axil_wready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_bvalid;
  logic         s_axil_bready;
  logic [7:0]   s_axil_araddr;
  logic         s_axil_arvalid;
  logic         s_axil_arready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         s_axil_rvalid;
  logic         s_axil_rready;
  logic         irq;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  gavotte dut (
    .core_clk        (core_clk),
    .axil_clk        (axil_clk),
    .core_rst_n      (core_rst_n),
    .axil_rst_n      (axil_rst_n),
    .s_axis_h_tdata  (s_axis_h_tdata),
    .s_axis_h_tvalid (s_axis_h_tvalid),
    .s_axis_h_tready (s_axis_h_tready),
    .s_axis_h_tlast  (s_axis_h_tlast),
    .m_axis_w_tdata  (m_axis_w_tdata),
    .m_axis_w_tvalid (m_axis_w_tvalid),
    .m_axis_w_tready (m_axis_w_tready),
    .m_axis_w_tlast  (m_axis_w_tlast),
    .m_axis_w_tuser  (m_axis_w_tuser),
    .s_axil_awaddr   (s_axil_awaddr),
    .s_axil_awvalid  (s_axil_awvalid),
    .s_axil_awready  (s_axil_awready),
    .s_axil_wdata    (s_axil_wdata),
    .s_axil_wstrb    (s_axil_wstrb),
    .s_axil_wvalid   (s_axil_wvalid),
    .s_axil_wready   (s_axil_wready),
    .s_axil_bresp    (s_axil_bresp),
    .s_axil_bvalid   (s_axil_bvalid),
    .s_axil_bready   (s_axil_bready),
    .s_axil_araddr   (s_axil_araddr),
    .s_axil_arvalid  (s_axil_arvalid),
    .s_axil_arready  (s_axil_arready),
    .s_axil_rdata    (s_axil_rdata),
    .s_axil_rresp    (s_axil_rresp),
    .s_axil_rvalid   (s_axil_rvalid),
    .s_axil_rready   (s_axil_rready),
    .irq             (irq),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================

  string  test_name;
  int     seed;
  int     errors;
  longint watchdog_cycles;

  // A bundle takes about 4,000 core cycles at one lane and 2,260 at two.
  localparam int bundle_timeout = 6000 / LANES;
  bit     started;

  // Reset bookkeeping, counted in samples
  int     core_low_run;
  int     core_high_run;
  int     core_last_low_run;
  longint core_assert_cycle;
  longint core_release_cycle;
  int     axil_low_run;
  int     axil_high_run;
  bit     reset_hold;
  bit     tready_hold;
  bit     core_settling;

  // Input stream driver
  typedef struct packed {
    logic [127:0] data;
    logic         last;
    longint       not_before;
  } beat_t;

  beat_t  in_q[$];
  logic [127:0] stage [WORDS];
  int     in_idle_pct;
  bit     in_fire;
  longint in_beats;

  // Input framing model
  logic [127:0] frame_words [WORDS];
  int     frame_beat;
  bit     dropping;
  int     drop_model;
  int     accepted;
  int     accepted_total;

  // Expected bundles, in arrival order
  logic [127:0] ring_h [RING][WORDS];
  logic [127:0] ring_w [RING][WORDS];
  logic [31:0]  ring_s [RING];
  logic [4:0]   ring_e [RING];
  bit           ring_clamp [RING];
  bit           ring_ready [RING];
  int           ring_head;
  int           ring_count;

  // Output stream
  int     out_stall_pct;
  int     out_force;
  int     out_beat;
  bit     out_hold;
  logic [127:0] out_hold_data;
  logic [5:0]   out_hold_user;
  logic         out_hold_last;
  int     started_bundles;
  int     bundles_out;
  longint first_beats[$];
  logic [4:0] last_exponent;
  bit         last_clamp;

  // AXI4-Lite monitor
  bit     aw_open;
  bit     w_open;
  bit     ar_open;
  bit     write_saw_reset;
  bit     read_saw_reset;
  bit     b_hold;
  logic [1:0]  b_hold_resp;
  bit     r_hold;
  logic [1:0]  r_hold_resp;
  logic [31:0] r_hold_data;
  logic   bvalid_previous;
  logic   rvalid_previous;
  longint aw_cycle;
  longint w_cycle;
  longint ar_cycle;
  logic [7:0] aw_address;
  logic [7:0] ar_address;
  int     axil_requests;

  // Register shadows written by the bench
  logic [31:0] noise_shadow;
  logic [3:0]  ie_shadow;
  longint      ie_settled;

  // irq edges
  logic   irq_previous;
  longint irq_rise;
  longint irq_fall;

  // ==========================================================================
  // Reporting
  // ==========================================================================

  function automatic void fail(input string message);
    errors++;
    $display("BENCH ERROR [%0.3f ns, core cycle %0d, %s] %s", $realtime, cycle, test_name, message);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL (%0d errors)", errors);
      $finish;
    end
  endfunction

  function automatic void check(input bit condition, input string message);
    if (!condition)
      fail(message);
  endfunction

  always @(posedge core_clk) begin
    if (cycle > watchdog_cycles) begin
      $display("BENCH ERROR [%0.3f ns, core cycle %0d, %s] watchdog expired", $realtime, cycle, test_name);
      $display("BENCH FAIL (watchdog)");
      $finish;
    end
  end

  // ==========================================================================
  // Expected bundles
  // ==========================================================================

  function automatic void ring_push(input logic [31:0] s);
    int slot;
    if (ring_count == RING) begin
      fail("more complete bundles pending than the design can hold");
      return;
    end
    slot = (ring_head + ring_count) % RING;
    for (int j = 0; j < WORDS; j++)
      ring_h[slot][j] = frame_words[j];
    ring_s[slot]     = s;
    ring_ready[slot] = 1'b0;
    ring_count++;
  endfunction

  function automatic void ring_compute(input int slot);
    stream_t    words;
    stream_t    weights;
    channel_t   h;
    weight_t    w;
    logic [4:0] exponent;
    logic       clamp;
    if (ring_ready[slot])
      return;
    for (int j = 0; j < WORDS; j++)
      words[j] = ring_h[slot][j];
    unpack_channel(words, h);
    compute_weights(h, ring_s[slot], exponent, clamp, w);
    pack_weights(w, weights);
    for (int j = 0; j < WORDS; j++)
      ring_w[slot][j] = weights[j];
    ring_e[slot]     = exponent;
    ring_clamp[slot] = clamp;
    ring_ready[slot] = 1'b1;
  endfunction

  function automatic int ring_slot(input int position);
    return (ring_head + position) % RING;
  endfunction

  function automatic void flush_core_state();
    ring_count      = 0;
    frame_beat      = 0;
    dropping        = 1'b0;
    drop_model      = 0;
    accepted        = 0;
    started_bundles = 0;
    out_beat        = 0;
    out_hold        = 1'b0;
    noise_shadow    = '0;
    ie_shadow       = '0;
  endfunction

  // ==========================================================================
  // Port monitor
  // ==========================================================================

  function automatic bit is_mapped(input logic [7:0] addr);
    return addr[7:2] <= REG_BUFFER_STATE[7:2];
  endfunction

  function automatic logic [1:0] expected_resp(input logic [7:0] addr);
    return is_mapped(addr) ? RESP_OKAY : RESP_SLVERR;
  endfunction

  function automatic void monitor_resets();
    if (core_rst_n !== 1'b1) begin
      if (core_low_run == 0)
        core_assert_cycle = cycle;
      core_low_run++;
      core_high_run = 0;
    end else begin
      if (core_low_run > 0) begin
        core_last_low_run  = core_low_run;
        core_release_cycle = cycle;
      end
      core_low_run = 0;
      core_high_run++;
    end
    if (axil_clk === 1'b1) begin
      if (axil_rst_n !== 1'b1) begin
        axil_low_run++;
        axil_high_run = 0;
      end else begin
        axil_low_run = 0;
        axil_high_run++;
      end
    end
    reset_hold    = core_low_run > CORE_GRACE ||
                    (core_high_run == 1 && core_last_low_run > CORE_GRACE);
    tready_hold   = reset_hold || (core_high_run == 2 && core_last_low_run > CORE_GRACE);
    core_settling = core_low_run > 0 || core_high_run <= 2;
    if (core_low_run == 1 && started)
      flush_core_state();
  endfunction

  function automatic void monitor_input();
    in_fire = s_axis_h_tvalid === 1'b1 && s_axis_h_tready === 1'b1;
    if (tready_hold && s_axis_h_tready !== 1'b0)
      fail("s_axis_h_tready high during the core reset or in the first cycle after it");
    if (!started || core_settling)
      return;
    if (s_axis_h_tready !== 1'b1 && s_axis_h_tready !== 1'b0)
      fail("s_axis_h_tready unknown");
    if (dropping && s_axis_h_tready !== 1'b1)
      fail("s_axis_h_tready low while beats are being dropped");
    if (accepted - started_bundles <= 1 && s_axis_h_tready !== 1'b1)
      fail($sformatf("s_axis_h_tready low with at most one bundle held (%0d accepted, %0d sent)",
                     accepted, started_bundles));
    if (!in_fire)
      return;
    in_beats++;
    if (dropping) begin
      if (s_axis_h_tlast)
        dropping = 1'b0;
      return;
    end
    frame_words[frame_beat] = s_axis_h_tdata;
    if (s_axis_h_tlast) begin
      if (frame_beat == WORDS - 1) begin
        ring_push(noise_shadow);
        accepted++;
        accepted_total++;
      end else if (drop_model < 65535) begin
        drop_model++;
      end
      frame_beat = 0;
    end else if (frame_beat == WORDS - 1) begin
      if (drop_model < 65535)
        drop_model++;
      dropping   = 1'b1;
      frame_beat = 0;
    end else begin
      frame_beat++;
    end
  endfunction

  function automatic void monitor_output();
    int           slot;
    logic [127:0] expected_data;
    logic [5:0]   expected_user;
    if (reset_hold && m_axis_w_tvalid !== 1'b0)
      fail("m_axis_w_tvalid high during the core reset");
    if (!started || core_settling) begin
      out_hold = 1'b0;
      return;
    end
    if (out_hold) begin
      if (m_axis_w_tvalid !== 1'b1)
        fail("m_axis_w_tvalid fell before its beat was taken");
      else if (m_axis_w_tdata !== out_hold_data || m_axis_w_tuser !== out_hold_user ||
               m_axis_w_tlast !== out_hold_last)
        fail("weight beat changed while m_axis_w_tready was low");
    end
    if (m_axis_w_tvalid === 1'b1) begin
      if (ring_count == 0) begin
        fail("weight beat with no complete bundle pending");
      end else if (m_axis_w_tready === 1'b1) begin
        slot = ring_head;
        ring_compute(slot);
        expected_data = ring_w[slot][out_beat];
        expected_user = weight_tuser(ring_e[slot], out_beat);
        if (m_axis_w_tdata !== expected_data)
          fail($sformatf("bundle %0d beat %0d: tdata %h, expected %h",
                         bundles_out, out_beat, m_axis_w_tdata, expected_data));
        if (m_axis_w_tuser !== expected_user)
          fail($sformatf("bundle %0d beat %0d: tuser %h, expected %h",
                         bundles_out, out_beat, m_axis_w_tuser, expected_user));
        if (m_axis_w_tlast !== weight_tlast(out_beat))
          fail($sformatf("bundle %0d beat %0d: tlast %b", bundles_out, out_beat, m_axis_w_tlast));
        if (out_beat == 0) begin
          first_beats.push_back(cycle);
          started_bundles++;
        end
        out_beat++;
        if (out_beat == WORDS) begin
          last_exponent = ring_e[slot];
          last_clamp    = ring_clamp[slot];
          out_beat      = 0;
          ring_head     = (ring_head + 1) % RING;
          ring_count--;
          bundles_out++;
        end
      end
    end else if (m_axis_w_tvalid !== 1'b0) begin
      fail("m_axis_w_tvalid unknown");
    end else if (out_beat > 0 && m_axis_w_tready === 1'b1) begin
      fail($sformatf("m_axis_w_tvalid low inside a bundle at beat %0d", out_beat));
    end
    out_hold      = m_axis_w_tvalid === 1'b1 && m_axis_w_tready !== 1'b1;
    out_hold_data = m_axis_w_tdata;
    out_hold_user = m_axis_w_tuser;
    out_hold_last = m_axis_w_tlast;
  endfunction

  function automatic void monitor_axil();
    bit aw_fire;
    bit w_fire;
    bit ar_fire;
    if (axil_clk !== 1'b1)
      return;
    if (axil_rst_n !== 1'b1) begin
      if (axil_low_run > 2 &&
          (s_axil_awready !== 1'b0 || s_axil_wready !== 1'b0 || s_axil_arready !== 1'b0 ||
           s_axil_bvalid !== 1'b0 || s_axil_rvalid !== 1'b0))
        fail("AXI4-Lite ready or valid output high during the bus reset");

      // A response already on the bus may stay for the grace cycles, but one
      // that rises after the reset was sampled answers an abandoned request.
      if (axil_low_run > 1 && s_axil_bvalid === 1'b1 && bvalid_previous !== 1'b1)
        fail("write response raised during the bus reset");
      if (axil_low_run > 1 && s_axil_rvalid === 1'b1 && rvalid_previous !== 1'b1)
        fail("read response raised during the bus reset");
      bvalid_previous = s_axil_bvalid;
      rvalid_previous = s_axil_rvalid;
      aw_open = 1'b0;
      w_open  = 1'b0;
      ar_open = 1'b0;
      b_hold  = 1'b0;
      r_hold  = 1'b0;
      write_saw_reset = 1'b0;
      read_saw_reset  = 1'b0;
      return;
    end
    bvalid_previous = s_axil_bvalid;
    rvalid_previous = s_axil_rvalid;
    if (core_low_run > AXIL_GRACE &&
        (s_axil_awready !== 1'b0 || s_axil_wready !== 1'b0 || s_axil_arready !== 1'b0))
      fail("AXI4-Lite ready high during the core reset");
    if (!started)
      return;
    if (core_low_run > 0) begin
      if (aw_open || w_open)
        write_saw_reset = 1'b1;
      if (ar_open)
        read_saw_reset = 1'b1;
    end

    // Responses
    if (b_hold && (s_axil_bvalid !== 1'b1 || s_axil_bresp !== b_hold_resp))
      fail("write response changed before it was taken");
    if (r_hold && (s_axil_rvalid !== 1'b1 || s_axil_rresp !== r_hold_resp ||
                   s_axil_rdata !== r_hold_data))
      fail("read response changed before it was taken");
    if (s_axil_bvalid === 1'b1) begin
      if (!(aw_open && w_open))
        fail("write response without a write taken");
      if (!is_mapped(aw_address)) begin
        if (s_axil_bresp !== RESP_SLVERR)
          fail($sformatf("write response %b at unmapped address %h", s_axil_bresp, aw_address));
      end else if (!(s_axil_bresp === RESP_OKAY || (s_axil_bresp === RESP_SLVERR && write_saw_reset)))
        fail($sformatf("write response %b", s_axil_bresp));
      if (s_axil_bready === 1'b1) begin
        aw_open = 1'b0;
        w_open  = 1'b0;
        write_saw_reset = 1'b0;
      end
    end else if (s_axil_bvalid !== 1'b0) begin
      fail("s_axil_bvalid unknown");
    end
    if (s_axil_rvalid === 1'b1) begin
      if (!ar_open)
        fail("read response without a read taken");
      if (!is_mapped(ar_address)) begin
        if (s_axil_rresp !== RESP_SLVERR)
          fail($sformatf("read response %b at unmapped address %h", s_axil_rresp, ar_address));
      end else if (!(s_axil_rresp === RESP_OKAY || (s_axil_rresp === RESP_SLVERR && read_saw_reset)))
        fail($sformatf("read response %b", s_axil_rresp));
      if (s_axil_rresp === RESP_SLVERR && s_axil_rdata !== '0)
        fail($sformatf("read data %h with SLVERR", s_axil_rdata));
      if (s_axil_rready === 1'b1) begin
        ar_open = 1'b0;
        read_saw_reset = 1'b0;
      end
    end else if (s_axil_rvalid !== 1'b0) begin
      fail("s_axil_rvalid unknown");
    end
    b_hold      = s_axil_bvalid === 1'b1 && s_axil_bready !== 1'b1;
    b_hold_resp = s_axil_bresp;
    r_hold      = s_axil_rvalid === 1'b1 && s_axil_rready !== 1'b1;
    r_hold_resp = s_axil_rresp;
    r_hold_data = s_axil_rdata;

    // Requests
    aw_fire = s_axil_awvalid === 1'b1 && s_axil_awready === 1'b1;
    w_fire  = s_axil_wvalid === 1'b1 && s_axil_wready === 1'b1;
    ar_fire = s_axil_arvalid === 1'b1 && s_axil_arready === 1'b1;
    if (aw_fire) begin
      if (aw_open)
        fail("second write address taken while a write is held");
      aw_open    = 1'b1;
      aw_cycle   = cycle;
      aw_address = s_axil_awaddr;
      axil_requests++;
    end
    if (w_fire) begin
      if (w_open)
        fail("second write data taken while a write is held");
      w_open  = 1'b1;
      w_cycle = cycle;
    end
    if (ar_fire) begin
      if (ar_open)
        fail("second read address taken while a read is held");
      ar_open    = 1'b1;
      ar_cycle   = cycle;
      ar_address = s_axil_araddr;
      axil_requests++;
    end
  endfunction

  function automatic void monitor_irq();
    if (reset_hold && irq !== 1'b0)
      fail("irq high during the core reset");
    if (irq === 1'b1 && irq_previous !== 1'b1)
      irq_rise = cycle;
    if (irq === 1'b0 && irq_previous === 1'b1)
      irq_fall = cycle;
    irq_previous = irq;
    if (!started || core_settling)
      return;
    if (irq !== 1'b0 && irq !== 1'b1)
      fail("irq unknown");
    if (ie_shadow == 0 && cycle > ie_settled && irq !== 1'b0)
      fail("irq high with IRQ_ENABLE clear");
  endfunction

  // Port trace for debugging, +trace_from=N +trace_to=M in core cycles
  longint trace_from;
  longint trace_to;

  initial begin
    if (!$value$plusargs("trace_from=%d", trace_from))
      trace_from = -1;
    if (!$value$plusargs("trace_to=%d", trace_to))
      trace_to = -1;
  end

  always @(posedge core_clk) begin
    if (cycle >= trace_from && cycle <= trace_to)
      $display("TRACE %0d axil %b rst %b%b | h %b%b%b | w %b%b %h %b | aw %b%b %h w %b%b | b %b%b %b | ar %b%b | r %b%b %b %h | irq %b",
        cycle, axil_clk, core_rst_n, axil_rst_n, s_axis_h_tvalid, s_axis_h_tready, s_axis_h_tlast,
        m_axis_w_tvalid, m_axis_w_tready, m_axis_w_tuser, m_axis_w_tlast,
        s_axil_awvalid, s_axil_awready, s_axil_awaddr, s_axil_wvalid, s_axil_wready,
        s_axil_bvalid, s_axil_bready, s_axil_bresp, s_axil_arvalid, s_axil_arready,
        s_axil_rvalid, s_axil_rready, s_axil_rresp, s_axil_rdata, irq);
    monitor_resets();
    monitor_input();
    monitor_output();
    monitor_axil();
    monitor_irq();
  end

  // ==========================================================================
  // Stream drivers
  // ==========================================================================

  initial begin
    bit presenting;
    presenting      = 1'b0;
    s_axis_h_tvalid <= 1'b0;
    s_axis_h_tdata  <= '0;
    s_axis_h_tlast  <= 1'b0;
    forever begin
      @(negedge core_clk);
      if (in_fire) begin
        if (in_q.size() > 0)
          void'(in_q.pop_front());
        s_axis_h_tvalid <= 1'b0;
        in_fire    = 1'b0;
        presenting = 1'b0;
      end
      if (!presenting && in_q.size() > 0 && cycle >= in_q[0].not_before &&
          $urandom_range(99) >= in_idle_pct) begin
        s_axis_h_tdata  <= in_q[0].data;
        s_axis_h_tlast  <= in_q[0].last;
        s_axis_h_tvalid <= 1'b1;
        presenting = 1'b1;
      end
    end
  end

  initial begin
    m_axis_w_tready <= 1'b0;
    forever begin
      @(negedge core_clk);
      if (out_force == 0)
        m_axis_w_tready <= 1'b0;
      else if (out_force == 1)
        m_axis_w_tready <= 1'b1;
      else
        m_axis_w_tready <= $urandom_range(99) >= out_stall_pct;
    end
  end

  // ==========================================================================
  // Channel generation
  // ==========================================================================

  function automatic int gauss(input real sigma);
    real u1;
    real u2;
    real value;
    u1    = (real'($urandom) + 1.0) / 4294967297.0;
    u2    = real'($urandom) / 4294967296.0;
    value = sigma * $sqrt(-2.0 * $ln(u1)) * $cos(6.283185307179586 * u2);
    if (value > 32767.0)
      return 32767;
    if (value < -32768.0)
      return -32768;
    return $rtoi(value);
  endfunction

  // Bundles are built in one staging array, because Verilator copies an
  // unpacked argument word by word at every call site.
  function automatic void random_channel(input real sigma);
    for (int j = 0; j < WORDS; j++)
      for (int l = 0; l < 4; l++)
        stage[j][32 * l +: 32] = {16'(gauss(sigma)), 16'(gauss(sigma))};
  endfunction

  // Every element H[a][k] of one layer k set to value
  function automatic void set_layer(input int layer, input logic [31:0] value);
    for (int a = 0; a < ANTENNAS; a++)
      stage[4 * a + layer / 4][32 * (layer % 4) +: 32] = value;
  endfunction

  function automatic void send_frame(input int beats, input int last_at, input longint not_before = 0);
    beat_t beat;
    for (int j = 0; j < beats; j++) begin
      beat.data       = j < WORDS ? stage[j] : {$urandom, $urandom, $urandom, $urandom};
      beat.last       = j == last_at;
      beat.not_before = not_before;
      in_q.push_back(beat);
    end
  endfunction

  function automatic void send_bundle(input longint not_before = 0);
    send_frame(WORDS, WORDS - 1, not_before);
  endfunction

  function automatic void send_random_bundle(input real sigma);
    random_channel(sigma);
    send_bundle();
  endfunction

  // ==========================================================================
  // Timing helpers
  // ==========================================================================

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic wait_until_cycle(input longint target);
    @(negedge core_clk);
    while (cycle < target)
      @(negedge core_clk);
  endtask

  // A falling edge of core_clk just after a rising edge of axil_clk
  task automatic axil_align();
    @(negedge core_clk);
    while (axil_clk !== 1'b1)
      @(negedge core_clk);
  endtask

  // A rising edge of axil_clk, seen before it acts
  task automatic axil_sample();
    @(posedge core_clk);
    while (axil_clk !== 1'b1)
      @(posedge core_clk);
  endtask

  task automatic wait_outputs(input int count, input int timeout, input string what);
    longint limit = cycle + timeout;
    while (bundles_out < count && cycle < limit)
      @(negedge core_clk);
    if (bundles_out < count)
      fail($sformatf("%s: %0d of %0d bundles sent after %0d cycles", what, bundles_out, count, timeout));
  endtask

  task automatic wait_input_sent(input int timeout);
    longint limit = cycle + timeout;
    while (in_q.size() > 0 && cycle < limit)
      @(negedge core_clk);
    if (in_q.size() > 0)
      fail($sformatf("input stream stalled with %0d beats left", in_q.size()));
  endtask

  task automatic wait_irq(input bit level, input int timeout, input string what);
    longint limit = cycle + timeout;
    while (irq !== level && cycle < limit)
      @(negedge core_clk);
    if (irq !== level)
      fail($sformatf("irq not %b after %0d cycles: %s", level, timeout, what));

    // The monitor records the edge on the next rising edge
    @(negedge core_clk);
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic core_reset(input int length);
    @(negedge core_clk);
    core_rst_n <= 1'b0;
    repeat (length) @(negedge core_clk);
    core_rst_n <= 1'b1;
  endtask

  task automatic axil_reset(input int length);
    axil_align();
    axil_rst_n <= 1'b0;
    repeat (length) axil_align();
    axil_rst_n <= 1'b1;
  endtask

  task automatic reset_all();
    axil_align();
    core_rst_n <= 1'b0;
    axil_rst_n <= 1'b0;
    repeat (CORE_RESET_MIN + 4) @(negedge core_clk);
    axil_align();
    core_rst_n <= 1'b1;
    axil_rst_n <= 1'b1;
    in_q.delete();
    started = 1'b1;
    wait_cycles(4);
  endtask

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================

  task automatic send_aw(input logic [7:0] addr, output bit taken);
    s_axil_awaddr  <= addr;
    s_axil_awvalid <= 1'b1;
    taken          = 1'b0;
    forever begin
      axil_sample();
      if (axil_rst_n !== 1'b1)
        break;
      if (s_axil_awready === 1'b1) begin
        taken = 1'b1;
        break;
      end
    end
    @(negedge core_clk);
    s_axil_awvalid <= 1'b0;
    s_axil_awaddr  <= 8'($urandom);
  endtask

  task automatic send_w(input logic [31:0] data, input logic [3:0] strb, output bit taken);
    s_axil_wdata  <= data;
    s_axil_wstrb  <= strb;
    s_axil_wvalid <= 1'b1;
    taken         = 1'b0;
    forever begin
      axil_sample();
      if (axil_rst_n !== 1'b1)
        break;
      if (s_axil_wready === 1'b1) begin
        taken = 1'b1;
        break;
      end
    end
    @(negedge core_clk);
    s_axil_wvalid <= 1'b0;
    s_axil_wdata  <= $urandom;
    s_axil_wstrb  <= 4'($urandom);
  endtask

  task automatic send_ar(input logic [7:0] addr, output bit taken);
    s_axil_araddr  <= addr;
    s_axil_arvalid <= 1'b1;
    taken          = 1'b0;
    forever begin
      axil_sample();
      if (axil_rst_n !== 1'b1)
        break;
      if (s_axil_arready === 1'b1) begin
        taken = 1'b1;
        break;
      end
    end
    @(negedge core_clk);
    s_axil_arvalid <= 1'b0;
    s_axil_araddr  <= 8'($urandom);
  endtask

  task automatic take_b(input int delay, output logic [1:0] resp, output bit got);
    int waited = 0;
    got  = 1'b0;
    resp = 2'bxx;
    repeat (delay) axil_sample();
    @(negedge core_clk);
    s_axil_bready <= 1'b1;
    forever begin
      axil_sample();
      if (axil_rst_n !== 1'b1)
        break;
      if (s_axil_bvalid === 1'b1) begin
        resp = s_axil_bresp;
        got  = 1'b1;
        break;
      end
      if (++waited > 200) begin
        fail("no write response");
        break;
      end
    end
    @(negedge core_clk);
    s_axil_bready <= 1'b0;
  endtask

  task automatic take_r(input int delay, output logic [31:0] data, output logic [1:0] resp,
                        output bit got);
    int waited = 0;
    got  = 1'b0;
    resp = 2'bxx;
    data = 'x;
    repeat (delay) axil_sample();
    @(negedge core_clk);
    s_axil_rready <= 1'b1;
    forever begin
      axil_sample();
      if (axil_rst_n !== 1'b1)
        break;
      if (s_axil_rvalid === 1'b1) begin
        resp = s_axil_rresp;
        data = s_axil_rdata;
        got  = 1'b1;
        break;
      end
      if (++waited > 200) begin
        fail("no read response");
        break;
      end
    end
    @(negedge core_clk);
    s_axil_rready <= 1'b0;
  endtask

  // One process serves each direction, so that a write and a read can be in
  // flight together and the channel code is built once. A job starts on the
  // first falling edge at or after its start cycle, and its delays count axil
  // cycles from there.
  typedef struct packed {
    logic [7:0]  addr;
    logic [31:0] data;
    logic [3:0]  strb;
    int          address_delay;
    int          data_delay;
    int          response_delay;
    bit          address_only;
    bit          leave_response;
    longint      start;
  } axil_job_t;

  axil_job_t   write_jobs[$];
  axil_job_t   read_jobs[$];
  int          writes_posted;
  int          writes_finished;
  int          reads_posted;
  int          reads_finished;
  bit          write_taken;
  bit          write_got;
  logic [1:0]  write_resp;
  bit          read_taken;
  bit          read_got;
  logic [1:0]  read_resp;
  logic [31:0] read_data;

  function automatic axil_job_t make_job(input logic [7:0] addr, input logic [31:0] data = '0,
                                         input logic [3:0] strb = 4'hF, input longint start = 0,
                                         input int address_delay = 0, input int data_delay = 0,
                                         input int response_delay = 0);
    axil_job_t job;
    job.addr           = addr;
    job.data           = data;
    job.strb           = strb;
    job.address_delay  = address_delay;
    job.data_delay     = data_delay;
    job.response_delay = response_delay;
    job.address_only   = 1'b0;
    job.leave_response = 1'b0;
    job.start          = start;
    return job;
  endfunction

  function automatic void post_write(input axil_job_t job);
    write_jobs.push_back(job);
    writes_posted++;
  endfunction

  function automatic void post_read(input axil_job_t job);
    read_jobs.push_back(job);
    reads_posted++;
  endfunction

  task automatic wait_write();
    while (writes_finished < writes_posted)
      @(negedge core_clk);
  endtask

  task automatic wait_read();
    while (reads_finished < reads_posted)
      @(negedge core_clk);
  endtask

  initial begin
    axil_job_t job;
    bit        address_taken;
    bit        data_taken;
    writes_posted   = 0;
    writes_finished = 0;
    forever begin
      @(negedge core_clk);
      if (write_jobs.size() > 0 && cycle >= write_jobs[0].start) begin
        job           = write_jobs.pop_front();
        data_taken    = job.address_only;
        write_got     = 1'b0;
        write_resp    = 2'bxx;
        fork
          begin
            repeat (job.address_delay) axil_align();
            send_aw(job.addr, address_taken);
          end
          begin
            if (!job.address_only) begin
              repeat (job.data_delay) axil_align();
              send_w(job.data, job.strb, data_taken);
            end
          end
        join
        write_taken = address_taken && data_taken && !job.address_only;
        if (write_taken && !job.leave_response)
          take_b(job.response_delay, write_resp, write_got);
        writes_finished++;
      end
    end
  end

  initial begin
    axil_job_t job;
    reads_posted   = 0;
    reads_finished = 0;
    forever begin
      @(negedge core_clk);
      if (read_jobs.size() > 0 && cycle >= read_jobs[0].start) begin
        job       = read_jobs.pop_front();
        read_got  = 1'b0;
        read_resp = 2'bxx;
        read_data = 'x;
        repeat (job.address_delay) axil_align();
        send_ar(job.addr, read_taken);
        if (read_taken && !job.leave_response)
          take_r(job.response_delay, read_data, read_resp, read_got);
        reads_finished++;
      end
    end
  end

  function automatic logic [31:0] merge_bytes(input logic [31:0] old_value,
                                              input logic [31:0] data, input logic [3:0] strb);
    logic [31:0] result = old_value;
    for (int b = 0; b < 4; b++)
      if (strb[b])
        result[8 * b +: 8] = data[8 * b +: 8];
    return result;
  endfunction

  function automatic void note_write(input logic [7:0] addr, input logic [31:0] data,
                                     input logic [3:0] strb);
    if (addr == REG_NOISE_VAR)
      noise_shadow = merge_bytes(noise_shadow, data, strb);
    if (addr == REG_IRQ_ENABLE && strb[0]) begin
      ie_shadow  = data[3:0];
      ie_settled = cycle + 16;
    end
  endfunction

  task automatic reg_write(input logic [7:0] addr, input logic [31:0] data,
                           input logic [3:0] strb = 4'hF);
    // An enable can act before its response, so irq is not judged meanwhile
    if (addr == REG_IRQ_ENABLE)
      ie_settled = 64'h7FFF_FFFF_FFFF_FFFF;
    post_write(make_job(addr, data, strb));
    wait_write();
    check(write_got && write_resp === expected_resp(addr),
          $sformatf("write of %h to %h: response %b", data, addr, write_resp));
    note_write(addr, data, strb);
  endtask

  task automatic reg_read(input logic [7:0] addr, output logic [31:0] data);
    post_read(make_job(addr));
    wait_read();
    data = read_data;
    check(read_got && read_resp === expected_resp(addr),
          $sformatf("read of %h: response %b", addr, read_resp));
  endtask

  task automatic reg_expect(input logic [7:0] addr, input logic [31:0] expected,
                            input string what);
    logic [31:0] data;
    reg_read(addr, data);
    check(data === expected, $sformatf("%s: register %h reads %h, expected %h",
                                       what, addr, data, expected));
  endtask

  task automatic configure(input logic [31:0] s, input logic [2:0] enables, input bit enable);
    reg_write(REG_NOISE_VAR, s);
    reg_write(REG_IRQ_ENABLE, {29'b0, enables});
    reg_write(REG_CONTROL, {31'b0, enable});
  endtask

  // ==========================================================================
  // Common checks
  // ==========================================================================

  task automatic check_reset_values(input string what);
    reg_expect(REG_ID,            ID_VALUE, what);
    reg_expect(REG_CONTROL,       '0, what);
    reg_expect(REG_NOISE_VAR,     '0, what);
    reg_expect(REG_STATUS,        '0, what);
    reg_expect(REG_IRQ_ENABLE,    '0, what);
    reg_expect(REG_BUNDLE_COUNT,  '0, what);
    reg_expect(REG_DROP_COUNT,    '0, what);
    reg_expect(REG_COLUMN_STEP,   '0, what);
    reg_expect(REG_BUNDLE_CYCLES, '0, what);
    reg_expect(REG_EXPONENT,      '0, what);
    reg_expect(REG_BUFFER_STATE,  '0, what);
  endtask

  // A beat left on the port may start a frame after the reset
  task automatic check_core_cleared(input string what);
    reg_expect(REG_ID,            ID_VALUE, what);
    reg_expect(REG_CONTROL,       '0, what);
    reg_expect(REG_NOISE_VAR,     '0, what);
    reg_expect(REG_STATUS,        {29'b0, drop_model != 0, 2'b0}, what);
    reg_expect(REG_IRQ_ENABLE,    '0, what);
    reg_expect(REG_BUNDLE_COUNT,  '0, what);
    reg_expect(REG_DROP_COUNT,    drop_model, what);
    reg_expect(REG_COLUMN_STEP,   '0, what);
    reg_expect(REG_BUNDLE_CYCLES, '0, what);
    reg_expect(REG_EXPONENT,      '0, what);
    reg_expect(REG_BUFFER_STATE,  '0, what);
  endtask

  // After the streams have gone quiet: counters, exponent and buffers
  task automatic check_idle_registers(input string what);
    reg_expect(REG_BUNDLE_COUNT, accepted_since_reset(), what);
    reg_expect(REG_DROP_COUNT,   drop_model, what);
    reg_expect(REG_EXPONENT,     {27'b0, last_exponent}, what);
    reg_expect(REG_BUFFER_STATE, '0, what);
  endtask

  // Every mapped register, with the streams idle since the last reset
  task automatic check_mapped_registers(input logic [31:0] control, input logic [3:0] status,
                                        input string what);
    reg_expect(REG_ID,            ID_VALUE, what);
    reg_expect(REG_CONTROL,       control, what);
    reg_expect(REG_NOISE_VAR,     noise_shadow, what);
    reg_expect(REG_STATUS,        {28'b0, status}, what);
    reg_expect(REG_IRQ_ENABLE,    {28'b0, ie_shadow}, what);
    reg_expect(REG_BUNDLE_COUNT,  '0, what);
    reg_expect(REG_DROP_COUNT,    '0, what);
    reg_expect(REG_COLUMN_STEP,   '0, what);
    reg_expect(REG_BUNDLE_CYCLES, '0, what);
    reg_expect(REG_EXPONENT,      '0, what);
    reg_expect(REG_BUFFER_STATE,  '0, what);
  endtask

  function automatic logic [7:0] random_unmapped();
    return {6'($urandom_range(REG_BUFFER_STATE[7:2] + 1, 63)), 2'($urandom_range(3))};
  endfunction

  function automatic int accepted_since_reset();
    return accepted;
  endfunction

  task automatic check_irq_level(input logic [3:0] status, input string what);
    wait_cycles(8);
    check(irq === |(status & ie_shadow),
          $sformatf("%s: irq %b with STATUS %b and IRQ_ENABLE %b", what, irq, status, ie_shadow));
  endtask

  task automatic check_status(input logic [3:0] expected, input string what);
    reg_expect(REG_STATUS, {28'b0, expected}, what);
    check_irq_level(expected, what);
  endtask

  // Column step and bundle cycles of the last bundle
  task automatic check_bundle_registers(output int column_step, output int bundle_cycles);
    logic [31:0] data;
    reg_read(REG_COLUMN_STEP, data);
    column_step = data;
    check(data[31:8] == 0 && data[7:0] != 0, $sformatf("COLUMN_STEP reads %h", data));
    reg_read(REG_BUNDLE_CYCLES, data);
    bundle_cycles = data;
    check(data[31:16] == 0 && data > (ANTENNAS + 1) * LAYERS / LANES + ANTENNAS * 2 * LAYERS / LANES,
          $sformatf("BUNDLE_CYCLES reads %0d, below the Gram and substitution products", data));
  endtask

  // While a bundle runs, BUNDLE_CYCLES keeps the count of the last completed one
  task automatic check_cycles_held(input int expected, input string what);
    logic [31:0] data;
    logic [31:0] count;
    longint      limit = cycle + bundle_timeout;
    data = '0;
    while (data[0] !== 1'b1 && cycle < limit)
      reg_read(REG_BUFFER_STATE, data);
    check(data[0] === 1'b1, {what, ": engine never busy"});
    reg_read(REG_BUNDLE_COUNT, count);
    for (int i = 0; i < 4; i++) begin
      reg_read(REG_BUNDLE_CYCLES, data);
      check(data === expected,
            $sformatf("%s: BUNDLE_CYCLES reads %0d during a bundle, %0d after the last one",
                      what, data, expected));
      wait_cycles(300);
    end
    reg_expect(REG_BUNDLE_COUNT, count, {what, ": a bundle completed during the BUNDLE_CYCLES reads"});
  endtask

  // ==========================================================================
  // Test: sustained workload
  // ==========================================================================

  task automatic test_workload();
    int          bundles = 6;
    longint      longest = 0;
    int          column_step;
    int          bundle_cycles;
    int          figure;
    logic [31:0] data;
    bit          serving = 1'b1;

    reset_all();
    in_idle_pct   = 0;
    out_force     = 1;
    configure(32'd1_200_000, STATUS_DONE[2:0], 1'b1);
    for (int b = 0; b < bundles; b++)
      send_random_bundle(b % 2 == 0 ? 4096.0 : 2900.0);

    // Interrupt service: acknowledge DONE and follow the bundle count
    fork
      begin
        while (serving) begin
          @(negedge core_clk);
          if (irq === 1'b1) begin
            reg_read(REG_STATUS, data);
            check(data[0] === 1'b1, $sformatf("irq high with STATUS %h", data));
            reg_write(REG_STATUS, STATUS_DONE);
            wait_cycles(16);
            reg_read(REG_BUNDLE_COUNT, data);
            check(data >= started_bundles && data <= accepted,
                  $sformatf("BUNDLE_COUNT %0d outside %0d to %0d", data, started_bundles, accepted));
          end
        end
      end
      begin
        wait_outputs(bundles, bundles * bundle_timeout + 2000, "workload");
        serving = 1'b0;
      end
    join

    for (int b = 1; b < first_beats.size(); b++)
      if (first_beats[b] - first_beats[b - 1] > longest)
        longest = first_beats[b] - first_beats[b - 1];
    figure = int'(longest * LANES / 2);
    check(first_beats.size() == bundles, $sformatf("%0d first beats seen", first_beats.size()));

    wait_cycles(20);
    check_bundle_registers(column_step, bundle_cycles);
    check(bundle_cycles <= longest,
          $sformatf("BUNDLE_CYCLES %0d longer than the bundle interval %0d", bundle_cycles, longest));
    check_idle_registers("after the workload");
    $display("FIGURE bundle_cycles %0d", figure);
    $display("FIGURE column_step_cycles %0d", column_step);
    check(figure <= BUNDLE_CYCLES_LIMIT,
          $sformatf("bundle interval %0d cycles exceeds %0d", figure, BUNDLE_CYCLES_LIMIT));
    check(column_step <= COLUMN_STEP_LIMIT,
          $sformatf("column step %0d cycles exceeds %0d", column_step, COLUMN_STEP_LIMIT));
  endtask

  // ==========================================================================
  // Test: back-pressure on both streams
  // ==========================================================================

  task automatic test_backpressure();
    logic [31:0] data;
    int          column_step;
    int          bundle_cycles;
    int          steps[$];

    reset_all();
    in_idle_pct   = 30;
    out_stall_pct = 50;
    out_force     = -1;
    configure(32'd200_000 + $urandom_range(2_000_000), 3'b000, 1'b1);
    for (int b = 0; b < 4; b++)
      send_random_bundle(1000.0 + $urandom_range(6000));

    // Hold the weight stream after the first beat until every buffer is full
    while (started_bundles == 0)
      @(negedge core_clk);
    out_force = 0;
    wait_cycles(2 * 2400 + 400);
    check(accepted == 4, $sformatf("%0d bundles taken", accepted));
    check(s_axis_h_tready === 1'b0, "s_axis_h_tready high with both H buffers full");
    reg_expect(REG_BUFFER_STATE, 32'h1E, "both H and both weight buffers full");
    check_bundle_registers(column_step, bundle_cycles);
    steps.push_back(column_step);
    out_force = -1;
    check_cycles_held(bundle_cycles, "third bundle");

    wait_outputs(4, 4 * bundle_timeout, "back-pressure");
    check_bundle_registers(column_step, bundle_cycles);
    check(column_step == steps[0], $sformatf("COLUMN_STEP changed from %0d to %0d", steps[0], column_step));
    wait_cycles(20);
    check_idle_registers("after back-pressure");
  endtask

  // ==========================================================================
  // Test: register accesses, collisions, W1C races and irq
  // ==========================================================================

  task automatic test_register_map();
    logic [31:0] data;
    logic [31:0] value;
    logic [1:0]  resp;
    bit          got;

    reset_all();
    check_reset_values("after reset");
    foreach (UNMAPPED[i])
      reg_expect(UNMAPPED[i], '0, "unmapped address");
    check_status(4'b1000, "ADDR_ERR after unmapped reads");

    // Access types and reserved bits
    reg_write(REG_CONTROL, 32'hFFFF_FFFF);
    reg_expect(REG_CONTROL, 32'h1, "CONTROL reserved bits");
    reg_write(REG_CONTROL, 32'hFFFF_FFFE);
    reg_expect(REG_CONTROL, 32'h0, "CONTROL cleared");
    reg_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
    reg_expect(REG_IRQ_ENABLE, 32'hF, "IRQ_ENABLE reserved bits");
    reg_write(REG_IRQ_ENABLE, 32'hFFFF_FFF0);
    reg_expect(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE cleared");
    reg_write(REG_NOISE_VAR, 32'hFFFF_FFFF);
    reg_expect(REG_NOISE_VAR, 32'hFFFF_FFFF, "NOISE_VAR all ones");
    reg_write(REG_NOISE_VAR, 32'h0);
    reg_expect(REG_NOISE_VAR, 32'h0, "NOISE_VAR zero");
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    reg_expect(REG_STATUS, 32'h0, "STATUS written with ones");
    for (logic [7:0] addr = REG_ID; addr <= REG_BUFFER_STATE; addr += 4)
      if (addr != REG_CONTROL && addr != REG_NOISE_VAR && addr != REG_STATUS &&
          addr != REG_IRQ_ENABLE)
        reg_write(addr, 32'hFFFF_FFFF);
    foreach (UNMAPPED[i])
      reg_write(UNMAPPED[i], 32'hFFFF_FFFF);
    check_status(4'b1000, "ADDR_ERR after unmapped writes");
    reg_write(REG_STATUS, STATUS_ADDR_ERR);
    check_reset_values("after writes to read-only and unmapped addresses");

    // Byte strobes
    reg_write(REG_NOISE_VAR, 32'h0102_0304);
    for (int i = 0; i < 16; i++) begin
      value = $urandom;
      reg_write(REG_NOISE_VAR, value, 4'(i));
      reg_expect(REG_NOISE_VAR, noise_shadow, $sformatf("NOISE_VAR with WSTRB %b", 4'(i)));
    end
    reg_write(REG_CONTROL, 32'h1, 4'b1110);
    reg_expect(REG_CONTROL, 32'h0, "CONTROL with byte 0 strobe low");
    reg_write(REG_IRQ_ENABLE, 32'h7, 4'b1110);
    reg_expect(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE with byte 0 strobe low");
    reg_write(REG_IRQ_ENABLE, 32'h5, 4'b0001);
    reg_expect(REG_IRQ_ENABLE, 32'h5, "IRQ_ENABLE with byte 0 strobe");
    reg_write(REG_IRQ_ENABLE, 32'h0);

    // Address and data in either order, and responses held back
    for (int i = 0; i < 24; i++) begin
      int aw_delay = $urandom_range(3);
      int w_delay  = $urandom_range(3);
      value = $urandom;
      post_write(make_job(REG_NOISE_VAR, value, 4'hF, 0, aw_delay, w_delay, $urandom_range(3)));
      wait_write();
      check(write_got && write_resp === RESP_OKAY,
            $sformatf("write with AW after %0d, W after %0d", aw_delay, w_delay));
      note_write(REG_NOISE_VAR, value, 4'hF);
      post_read(make_job(REG_NOISE_VAR, 0, 0, 0, $urandom_range(2), 0, $urandom_range(3)));
      wait_read();
      check(read_got && read_resp === RESP_OKAY && read_data === value,
            $sformatf("NOISE_VAR reads %h after write of %h (AW after %0d, W after %0d)",
                      read_data, value, aw_delay, w_delay));
    end

    // Write and read of one register in flight together
    for (int i = 0; i < 24; i++) begin
      logic [31:0] old_value = noise_shadow;
      value = $urandom;
      axil_align();
      post_write(make_job(REG_NOISE_VAR, value, 4'hF, cycle + 1, $urandom_range(2),
                          $urandom_range(2), $urandom_range(2)));
      post_read(make_job(REG_NOISE_VAR, 0, 0, cycle + 1, $urandom_range(3), 0, $urandom_range(2)));
      wait_write();
      wait_read();
      note_write(REG_NOISE_VAR, value, 4'hF);
      check(write_got && write_resp === RESP_OKAY, "write beside a read");
      check(read_got && read_resp === RESP_OKAY && (read_data === old_value || read_data === value),
            $sformatf("read beside a write returns %h, neither %h nor %h", read_data, old_value, value));
      post_write(make_job(REG_IRQ_ENABLE, {29'b0, 3'(i)}, 4'hF, cycle + 1, $urandom_range(2),
                          $urandom_range(2), $urandom_range(2)));
      post_read(make_job(REG_ID, 0, 0, cycle + 1, $urandom_range(2), 0, $urandom_range(2)));
      wait_write();
      wait_read();
      note_write(REG_IRQ_ENABLE, {29'b0, 3'(i)}, 4'hF);
      check(read_got && read_data === ID_VALUE, $sformatf("ID reads %h beside a write", read_data));
      reg_expect(REG_IRQ_ENABLE, {29'b0, 3'(i)}, "IRQ_ENABLE beside a read");
    end
    reg_write(REG_IRQ_ENABLE, 32'h0);
  endtask

  // A STATUS write of 1 timed against the event that sets the bit. The
  // offsets come from irq edges, which follow STATUS with one fixed delay, so
  // the race is placed in a known core cycle on either side of the axil edge.
  task automatic w1c_write_at(input longint when, input logic [31:0] bits);
    post_write(make_job(REG_STATUS, bits, 4'hF, when));
    wait_write();
    check(write_got && write_resp === RESP_OKAY, "STATUS write");
  endtask

  task automatic test_drop_race();
    longint      reference;
    int          set_offset;
    int          clear_offset;
    int          lead;
    logic [31:0] data;

    reset_all();
    configure(32'd0, STATUS_DROP[2:0], 1'b0);
    random_channel(1000.0);

    // Event alone: a frame of one beat
    axil_align();
    reference = cycle;
    send_frame(1, 0, reference + 2);
    wait_irq(1'b1, 200, "DROP set by a short frame");
    set_offset = int'(irq_rise - reference);

    // Clear alone
    wait_cycles(10);
    axil_align();
    reference = cycle;
    w1c_write_at(reference, STATUS_DROP);
    wait_irq(1'b0, 200, "DROP cleared");
    clear_offset = int'(irq_fall - reference);
    check_status(3'b000, "DROP cleared by a write of 1");

    lead = set_offset + 8;
    lead = lead + lead % 2;
    for (int delta = -2; delta <= 2; delta++) begin
      bit expected_set = delta >= 0;
      axil_align();
      reference = cycle;
      send_frame(1, 0, reference + lead + clear_offset - set_offset + 2 + delta);
      w1c_write_at(reference + lead, STATUS_DROP);
      wait_cycles(40);
      reg_read(REG_STATUS, data);
      check(data === {29'b0, expected_set, 2'b00},
            $sformatf("DROP set %0d cycles after its clear: STATUS %h", delta, data));
      check_irq_level({expected_set, 2'b00}, "DROP race");
      if (expected_set)
        reg_write(REG_STATUS, STATUS_DROP);
    end
    reg_expect(REG_DROP_COUNT, 6, "DROP_COUNT after six short frames");

    // irq follows STATUS and IRQ_ENABLE
    send_frame(3, 2);
    wait_cycles(40);
    for (int enables = 0; enables < 8; enables++) begin
      reg_write(REG_IRQ_ENABLE, enables);
      check_irq_level(3'b100, "IRQ_ENABLE sweep");
    end
    reg_write(REG_STATUS, STATUS_DONE | STATUS_PIVOT, 4'hF);
    check_status(3'b100, "write of 1 to clear bits");
    reg_write(REG_STATUS, STATUS_DROP, 4'b1110);
    check_status(3'b100, "STATUS write with byte 0 strobe low");
    reg_write(REG_STATUS, STATUS_DROP);
    check_status(3'b000, "DROP cleared");
  endtask

  // A bundle whose layer 0 is zero, with s = 0, clamps pivot 0
  function automatic void clamp_channel();
    random_channel(3000.0);
    set_layer(0, 32'h0);
  endfunction

  task automatic test_status_race();
    longint      reference;
    int          pivot_set;
    int          done_set;
    int          clear_offset;
    int          pivot_lead;
    int          done_lead;
    logic [31:0] data;

    clamp_channel();

    // Event times, with no writes in the way
    reset_all();
    configure(32'd0, STATUS_PIVOT[2:0], 1'b1);
    axil_align();
    reference = cycle;
    send_bundle(reference + 4);
    wait_irq(1'b1, bundle_timeout, "PIVOT set by a clamped pivot");
    pivot_set = int'(irq_rise - reference);
    check(ring_count == 1, "clamp bundle not taken");
    axil_align();
    clear_offset = int'(cycle);
    w1c_write_at(cycle, STATUS_PIVOT);
    wait_irq(1'b0, 200, "PIVOT cleared");
    clear_offset = int'(irq_fall) - clear_offset;
    reg_write(REG_IRQ_ENABLE, STATUS_DONE);
    wait_irq(1'b1, bundle_timeout, "DONE set");
    done_set = int'(irq_rise - reference);
    wait_outputs(1, bundle_timeout, "clamp bundle");
    check(last_clamp == 1'b1, "the reference model does not clamp the test bundle");
    check_status(3'b001, "after the clamp bundle");
    reg_write(REG_STATUS, STATUS_DONE);

    pivot_lead = pivot_set - clear_offset;
    pivot_lead = pivot_lead - pivot_lead % 2;
    done_lead  = done_set - clear_offset;
    done_lead  = done_lead - done_lead % 2;
    for (int shift = -1; shift <= 1; shift++) begin
      int  pivot_delta = pivot_set + shift - pivot_lead - clear_offset;
      int  done_delta  = done_set + shift - done_lead - clear_offset;
      bit  pivot_kept  = pivot_delta >= 0;
      bit  done_kept   = done_delta >= 0;
      reset_all();
      configure(32'd0, 3'b000, 1'b1);
      axil_align();
      reference = cycle;
      send_bundle(reference + 4 + shift);
      w1c_write_at(reference + pivot_lead, STATUS_PIVOT);
      w1c_write_at(reference + done_lead, STATUS_DONE);
      wait_outputs(bundles_out + 1, bundle_timeout, "clamp bundle race");
      reg_read(REG_STATUS, data);
      check(data === {30'b0, pivot_kept, done_kept},
            $sformatf("PIVOT set %0d and DONE set %0d cycles after their clears: STATUS %h",
                      pivot_delta, done_delta, data));
      reg_write(REG_STATUS, 32'h7);
    end
  endtask

  // ==========================================================================
  // Test: unmapped addresses and ADDR_ERR
  // ==========================================================================

  task automatic test_unmapped();
    logic [7:0]  write_address;
    logic [7:0]  read_address;
    logic [7:0]  address;
    logic [31:0] value;
    logic [3:0]  strobes;

    reset_all();
    reg_write(REG_NOISE_VAR, $urandom);
    reg_write(REG_IRQ_ENABLE, 32'h6);
    reg_write(REG_CONTROL, 32'h1);

    // Listed addresses under every strobe pattern
    foreach (UNMAPPED[i]) begin
      reg_expect(UNMAPPED[i], '0, "unmapped read");
      check_status(4'b1000, $sformatf("ADDR_ERR after a read of %h", UNMAPPED[i]));
      reg_write(REG_STATUS, STATUS_ADDR_ERR);
      reg_write(UNMAPPED[i], $urandom, 4'b0000);
      check_status(4'b1000, $sformatf("ADDR_ERR after a write of %h with no strobes", UNMAPPED[i]));
      for (int pattern = 1; pattern < 16; pattern++) begin
        reg_write(UNMAPPED[i], pattern % 3 == 0 ? 32'hFFFF_FFFF : $urandom, 4'(pattern));
        reg_expect(UNMAPPED[i], '0, $sformatf("unmapped read after a write with WSTRB %b", 4'(pattern)));
      end
      check_mapped_registers(32'h1, 4'b1000, $sformatf("after requests to %h", UNMAPPED[i]));
      reg_write(REG_STATUS, STATUS_ADDR_ERR);
    end

    // Random draw
    for (int i = 0; i < 64; i++) begin
      address = random_unmapped();
      if ($urandom_range(1))
        reg_write(address, $urandom, 4'($urandom));
      else
        reg_expect(address, '0, "read of a random unmapped address");
    end
    check_mapped_registers(32'h1, 4'b1000, "after random unmapped requests");

    // Mapped and unmapped requests in flight together
    for (int i = 0; i < 24; i++) begin
      logic [31:0] old_value = noise_shadow;
      write_address = i % 2 ? REG_NOISE_VAR : random_unmapped();
      read_address  = i % 2 ? random_unmapped() : REG_NOISE_VAR;
      value   = $urandom;
      strobes = 4'($urandom);
      axil_align();
      post_write(make_job(write_address, value, strobes, cycle + 1, $urandom_range(2),
                          $urandom_range(2), $urandom_range(2)));
      post_read(make_job(read_address, 0, 0, cycle + 1, $urandom_range(3), 0, $urandom_range(2)));
      wait_write();
      wait_read();
      check(write_got && write_resp === expected_resp(write_address),
            $sformatf("write of %h beside a read of %h: response %b", write_address, read_address,
                      write_resp));
      check(read_got && read_resp === expected_resp(read_address),
            $sformatf("read of %h beside a write of %h: response %b", read_address, write_address,
                      read_resp));
      if (i % 2) begin
        check(read_data === '0, $sformatf("unmapped read beside a write returns %h", read_data));
        note_write(REG_NOISE_VAR, value, strobes);
      end else begin
        check(read_data === old_value,
              $sformatf("NOISE_VAR reads %h beside an unmapped write, expected %h", read_data, old_value));
      end
    end
    check_mapped_registers(32'h1, 4'b1000, "after mapped and unmapped requests together");
    reg_write(REG_STATUS, STATUS_ADDR_ERR);
    reg_write(REG_CONTROL, 32'h0);
  endtask

  // ADDR_ERR under STATUS strobes, and irq with and without its enable
  task automatic test_addr_err();
    reset_all();

    // Write of 1 with each strobe pattern
    for (int strobes = 0; strobes < 16; strobes++) begin
      if (strobes % 2)
        reg_expect(random_unmapped(), '0, "unmapped read");
      else
        reg_write(random_unmapped(), $urandom, 4'($urandom));
      check_status(4'b1000, "ADDR_ERR set");
      reg_write(REG_STATUS, 32'hFFFF_FFFF, 4'(strobes));
      check_status(strobes % 2 ? 4'b0000 : 4'b1000,
                   $sformatf("STATUS write of ones with WSTRB %b", 4'(strobes)));
    end
    reg_write(random_unmapped(), 32'h0, 4'b0000);
    reg_write(REG_STATUS, 32'h7);
    check_status(4'b1000, "STATUS write of 1 to the other bits");
    reg_write(REG_STATUS, 32'hFFFF_FFF7);
    check_status(4'b1000, "STATUS write of 0 to ADDR_ERR");
    reg_write(REG_STATUS, STATUS_ADDR_ERR, 4'b0001);
    check_status(4'b0000, "ADDR_ERR cleared with byte 0 strobe alone");

    // irq follows STATUS and IRQ_ENABLE
    reg_expect(random_unmapped(), '0, "unmapped read");
    for (int enables = 0; enables < 16; enables++) begin
      reg_write(REG_IRQ_ENABLE, enables);
      check_irq_level(4'b1000, "IRQ_ENABLE sweep with ADDR_ERR");
    end
    reg_write(REG_IRQ_ENABLE, 32'h7);
    check_status(4'b1000, "ADDR_ERR with its enable off");
    reg_write(REG_IRQ_ENABLE, STATUS_ADDR_ERR, 4'b1110);
    reg_expect(REG_IRQ_ENABLE, 32'h7, "IRQ_ENABLE bit 3 with byte 0 strobe low");
    check_irq_level(4'b1000, "IRQ_ENABLE bit 3 with byte 0 strobe low");
    reg_write(REG_IRQ_ENABLE, STATUS_ADDR_ERR, 4'b0001);
    reg_expect(REG_IRQ_ENABLE, STATUS_ADDR_ERR, "IRQ_ENABLE bit 3 with byte 0 strobe");
    check_status(4'b1000, "ADDR_ERR with its enable on");
    reg_write(REG_STATUS, STATUS_ADDR_ERR);
    wait_irq(1'b0, 100, "ADDR_ERR cleared");
    check_status(4'b0000, "ADDR_ERR cleared with its enable on");
    reg_write(random_unmapped(), $urandom, 4'($urandom));
    wait_irq(1'b1, 100, "ADDR_ERR set by an unmapped write");
    reg_write(REG_STATUS, STATUS_ADDR_ERR);
    wait_irq(1'b0, 100, "ADDR_ERR cleared");
    reg_expect(random_unmapped(), '0, "unmapped read");
    wait_irq(1'b1, 100, "ADDR_ERR set by an unmapped read");
    reg_write(REG_IRQ_ENABLE, 32'h0);
    check_status(4'b1000, "ADDR_ERR after its enable was cleared");
    reg_write(REG_STATUS, STATUS_ADDR_ERR);
  endtask

  // An unmapped read against a STATUS write of 1 to ADDR_ERR, which is set
  // beforehand. Both requests move in whole axil cycles, so the read steps by
  // two core cycles around the write. A clear that acts first lowers irq for
  // the cycles until the read acts, and one that acts in the same cycle
  // leaves irq high throughout.
  task automatic test_addr_err_race();
    longint      reference;
    int          set_offset;
    int          clear_offset;
    int          gap;
    int          lead;
    logic [31:0] data;

    reset_all();
    reg_write(REG_IRQ_ENABLE, STATUS_ADDR_ERR);

    // Set alone, offsets counted from the start of the request
    axil_align();
    reference = cycle + 2;
    post_read(make_job(random_unmapped(), 0, 0, reference));
    wait_irq(1'b1, 200, "ADDR_ERR set by an unmapped read");
    set_offset = int'(irq_rise - reference);
    wait_read();

    // Clear alone
    wait_cycles(10);
    axil_align();
    reference = cycle + 2;
    w1c_write_at(reference, STATUS_ADDR_ERR);
    wait_irq(1'b0, 200, "ADDR_ERR cleared");
    clear_offset = int'(irq_fall - reference);
    gap = clear_offset - set_offset;
    $display("BENCH ADDR_ERR set %0d, clear %0d cycles after the request starts", set_offset,
             clear_offset);
    check(gap % 2 == 0,
          $sformatf("read and write act %0d core cycles apart, so the race cannot be placed", gap));

    lead = gap < 0 ? 6 - gap : 6;
    for (int delta = -4; delta <= 4; delta += 2) begin
      reg_expect(random_unmapped(), '0, "unmapped read");
      wait_irq(1'b1, 100, "ADDR_ERR set ahead of the race");
      wait_cycles(10);
      axil_align();
      reference = cycle;
      post_write(make_job(REG_STATUS, STATUS_ADDR_ERR, 4'hF, reference + lead));
      post_read(make_job(random_unmapped(), 0, 0, reference + lead + gap + delta));
      wait_write();
      wait_read();
      check(write_got && write_resp === RESP_OKAY, "STATUS write in the race");
      check(read_got && read_resp === RESP_SLVERR && read_data === '0,
            $sformatf("unmapped read in the race: %h, response %b", read_data, read_resp));
      wait_cycles(20);

      // irq edges place both requests
      if (delta == 0)
        check(irq_fall < reference && irq_rise < reference,
              "irq moved with the clear and the unmapped read in one cycle");
      else
        check(irq_fall == reference + lead + clear_offset,
              $sformatf("read %0d cycles after the clear: irq fell %0d cycles late", delta,
                        irq_fall - (reference + lead + clear_offset)));
      if (delta > 0)
        check(irq_rise == reference + lead + clear_offset + delta,
              $sformatf("read %0d cycles after the clear: irq rose %0d cycles late", delta,
                        irq_rise - (reference + lead + clear_offset + delta)));
      else if (delta < 0)
        check(irq_rise < reference, $sformatf("read %0d cycles after the clear: irq rose", delta));

      reg_read(REG_STATUS, data);
      check(data === (delta >= 0 ? STATUS_ADDR_ERR : 32'h0),
            $sformatf("unmapped read %0d cycles after the clear of ADDR_ERR: STATUS %h", delta, data));
      check_irq_level(data[3:0], "ADDR_ERR race");
      reg_write(REG_STATUS, STATUS_ADDR_ERR);
    end
    reg_write(REG_IRQ_ENABLE, 32'h0);
  endtask

  task automatic test_axil();
    test_register_map();
    test_unmapped();
    test_addr_err();
    test_addr_err_race();
    test_drop_race();
    test_status_race();
  endtask

  // ==========================================================================
  // Test: core reset alone in mid-traffic
  // ==========================================================================

  // The first access after the release is presented with it
  task automatic core_reset_then_access(input string what);
    repeat (CORE_RESET_MIN) @(negedge core_clk);
    core_rst_n <= 1'b1;
    post_read(make_job(REG_CONTROL, 0, 0, cycle));
    wait_read();
    check(read_got && read_resp === RESP_OKAY && read_data === '0,
          $sformatf("%s: first read after the core reset: %h, response %b", what, read_data,
                    read_resp));
  endtask

  task automatic test_core_reset_input();
    int      beats[4] = '{0, 1, 100, 255};
    longint  base;

    reset_all();
    configure(32'd50_000, 3'b000, 1'b0);
    foreach (beats[i]) begin
      random_channel(3000.0);
      send_bundle();
      base = in_beats;
      @(negedge core_clk);
      while (in_beats != base + beats[i])
        @(negedge core_clk);
      core_rst_n <= 1'b0;
      core_reset_then_access($sformatf("input beat %0d", beats[i]));
      wait_input_sent(2000);
      wait_cycles(10);
      reg_expect(REG_DROP_COUNT, drop_model, $sformatf("DROP_COUNT after a reset at input beat %0d", beats[i]));
      reg_expect(REG_STATUS, {29'b0, drop_model != 0, 2'b00}, "STATUS.DROP after a cut frame");
      check(ring_count == 0, $sformatf("the cut bundle was taken (reset at beat %0d)", beats[i]));
    end
    configure(32'd50_000, 3'b000, 1'b1);
    send_random_bundle(3000.0);
    wait_outputs(bundles_out + 1, bundle_timeout, "bundle after input cuts");
  endtask

  task automatic test_core_reset_output();
    int beats[4] = '{0, 1, 100, 255};
    int sent;

    reset_all();
    foreach (beats[i]) begin
      configure(32'd80_000 + i, 3'b001, 1'b1);
      out_force = 1;
      send_random_bundle(2500.0);
      send_random_bundle(2500.0);
      sent = started_bundles;

      // Beat k is on the port and is taken at the edge that first sees the reset
      if (beats[i] == 0) begin
        @(negedge core_clk);
        while (!(m_axis_w_tvalid === 1'b1 && m_axis_w_tuser[5] === 1'b1))
          @(negedge core_clk);
      end else begin
        @(negedge core_clk);
        while (!(started_bundles == sent + 1 && out_beat == beats[i]))
          @(negedge core_clk);
      end
      core_rst_n <= 1'b0;
      in_q.delete();
      core_reset_then_access($sformatf("output beat %0d", beats[i]));
      wait_cycles(4);
      check_reset_values($sformatf("after a reset at output beat %0d", beats[i]));
    end
    configure(32'd80_000, 3'b000, 1'b1);
    send_random_bundle(2500.0);
    wait_outputs(bundles_out + 1, bundle_timeout, "bundle after output cuts");
  endtask

  // Requests presented in every core cycle around a core reset
  task automatic test_core_reset_requests();
    logic [31:0] data;
    longint      assert_at;
    logic [31:0] old_value;
    logic [31:0] value;
    bit          write_after;

    reset_all();
    for (int offset = -2; offset <= CORE_RESET_MIN + 4; offset++) begin
      old_value = 32'h1111_0000 + offset;
      value     = 32'hA5A5_0000 + offset;
      reg_write(REG_NOISE_VAR, old_value);
      axil_align();
      assert_at = cycle + 4;
      post_write(make_job(REG_NOISE_VAR, value, 4'hF, assert_at + offset));
      post_read(make_job(REG_NOISE_VAR, 0, 0, assert_at + offset));
      wait_until_cycle(assert_at);
      core_rst_n <= 1'b0;
      repeat (CORE_RESET_MIN) @(negedge core_clk);
      core_rst_n <= 1'b1;
      wait_cycles(2);
      wait_write();
      wait_read();
      check(write_got && read_got, $sformatf("offset %0d: a request got no response", offset));
      write_after = (aw_cycle > w_cycle ? aw_cycle : w_cycle) >= core_release_cycle;
      if (write_after)
        check(write_resp === RESP_OKAY, $sformatf("offset %0d: write after the reset answered %b",
                                                  offset, write_resp));
      if (read_resp === RESP_OKAY)
        check(read_data === old_value || read_data === value || read_data === '0,
              $sformatf("offset %0d: read returns %h", offset, read_data));
      wait_cycles(10);
      reg_read(REG_NOISE_VAR, data);
      check(data === (write_after ? value : 32'h0),
            $sformatf("offset %0d: NOISE_VAR %h after a write %s the reset (response %b)",
                      offset, data, write_after ? "after" : "before", write_resp));
      noise_shadow = data;
    end

    // An odd number of requests, then a core reset: no request is repeated
    for (int count = 1; count <= 4; count++) begin
      reset_all();
      for (int i = 0; i < count; i++)
        reg_write(REG_NOISE_VAR, 32'hC0DE_0000 + i);
      for (int i = 0; i < count; i++)
        reg_expect(REG_IRQ_ENABLE, '0, "read before the reset");
      core_reset(CORE_RESET_MIN);
      wait_cycles(20);
      reg_expect(REG_NOISE_VAR, '0, $sformatf("NOISE_VAR after %0d writes and a core reset", count));
      reg_expect(REG_NOISE_VAR, '0, "NOISE_VAR read again");
      reg_write(REG_NOISE_VAR, 32'h0000_1234);
      reg_expect(REG_NOISE_VAR, 32'h0000_1234, "first write after the core reset");
    end
  endtask

  // Unmapped requests around a core reset: SLVERR once, and ADDR_ERR only
  // from a request taken after the release
  task automatic test_core_reset_unmapped();
    logic [31:0] data;
    longint      assert_at;
    bit          taken_after;

    // Both bit 3 fields cleared
    reset_all();
    reg_write(REG_IRQ_ENABLE, 32'hF);
    reg_expect(random_unmapped(), '0, "unmapped read");
    wait_irq(1'b1, 100, "ADDR_ERR set before the core reset");
    core_reset(CORE_RESET_MIN);
    wait_cycles(10);
    check(irq === 1'b0, "irq after a core reset with ADDR_ERR set");
    check_core_cleared("after a core reset with ADDR_ERR set");

    // Requests in every core cycle around the reset
    for (int offset = -2; offset <= CORE_RESET_MIN + 4; offset++) begin
      axil_align();
      assert_at = cycle + 4;
      post_write(make_job(random_unmapped(), $urandom, 4'($urandom), assert_at + offset));
      post_read(make_job(random_unmapped(), 0, 0, assert_at + offset));
      wait_until_cycle(assert_at);
      core_rst_n <= 1'b0;
      repeat (CORE_RESET_MIN) @(negedge core_clk);
      core_rst_n <= 1'b1;
      wait_cycles(2);
      wait_write();
      wait_read();
      check(write_got && read_got, $sformatf("offset %0d: an unmapped request got no response", offset));
      check(write_resp === RESP_SLVERR, $sformatf("offset %0d: unmapped write answered %b", offset,
                                                  write_resp));
      check(read_resp === RESP_SLVERR && read_data === '0,
            $sformatf("offset %0d: unmapped read answered %b with %h", offset, read_resp, read_data));
      taken_after = (aw_cycle > w_cycle ? aw_cycle : w_cycle) >= core_release_cycle ||
                    ar_cycle >= core_release_cycle;
      wait_cycles(10);
      reg_read(REG_STATUS, data);
      check(data === (taken_after ? STATUS_ADDR_ERR : 32'h0),
            $sformatf("offset %0d: STATUS %h after unmapped requests %s the reset", offset, data,
                      taken_after ? "after" : "before"));
      if (taken_after)
        reg_write(REG_STATUS, STATUS_ADDR_ERR);
    end

    // Unmapped requests, then a core reset: none is repeated
    for (int count = 1; count <= 4; count++) begin
      reset_all();
      for (int i = 0; i < count; i++)
        reg_write(random_unmapped(), $urandom, 4'($urandom));
      for (int i = 0; i < count; i++)
        reg_expect(random_unmapped(), '0, "unmapped read before the reset");
      core_reset(CORE_RESET_MIN);
      wait_cycles(20);
      reg_expect(REG_STATUS, '0,
                 $sformatf("STATUS after %0d unmapped request pairs and a core reset", count));
      reg_expect(REG_STATUS, '0, "STATUS read again");
    end
  endtask

  task automatic test_core_reset();
    test_core_reset_requests();
    test_core_reset_unmapped();
    test_core_reset_input();
    test_core_reset_output();
  endtask

  // ==========================================================================
  // Test: bus reset alone in mid-traffic
  // ==========================================================================

  task automatic test_axil_reset();
    logic [31:0] data;
    logic [31:0] noise;
    axil_job_t   job;
    longint      base;

    reset_all();
    noise = 32'd700_000;
    configure(noise, 3'b101, 1'b1);
    random_channel(3000.0);
    send_bundle();

    // Requests left open: address without data, a read not taken
    wait_cycles(300);
    job = make_job(REG_NOISE_VAR, noise);
    job.address_only = 1'b1;
    post_write(job);
    job = make_job(REG_ID);
    job.leave_response = 1'b1;
    post_read(job);
    wait_write();
    wait_read();
    check(read_taken, "read before the bus reset");
    wait_cycles(6);
    axil_reset(AXIL_RESET_MIN);
    post_read(make_job(REG_NOISE_VAR, 0, 0, cycle));
    wait_read();
    check(read_got && read_resp === RESP_OKAY && read_data === noise,
          $sformatf("first read after the bus reset: %h, response %b", read_data, read_resp));
    reg_expect(REG_CONTROL, 32'h1, "CONTROL kept over the bus reset");
    reg_expect(REG_IRQ_ENABLE, 32'h5, "IRQ_ENABLE kept over the bus reset");

    // A write taken with its response held back, then the reset
    job = make_job(REG_NOISE_VAR, noise);
    job.leave_response = 1'b1;
    post_write(job);
    wait_write();
    check(write_taken, "write before the bus reset");
    wait_cycles(8);
    axil_reset(AXIL_RESET_MIN);
    wait_cycles(20);
    check(s_axil_bvalid === 1'b0, "write response after the bus reset");

    // Odd and even request counts: a repeated write of 1 would clear DROP
    for (int count = 1; count <= 2; count++) begin
      send_frame(2, 1);
      wait_cycles(30);
      for (int i = 0; i < count; i++)
        reg_write(REG_STATUS, STATUS_DROP);
      reg_expect(REG_STATUS, '0, "DROP cleared");
      send_frame(2, 1);
      wait_cycles(30);
      axil_reset(AXIL_RESET_MIN);
      wait_cycles(30);
      reg_expect(REG_STATUS, STATUS_DROP, $sformatf("DROP after %0d writes and a bus reset", count));
    end
    reg_expect(REG_DROP_COUNT, drop_model, "DROP_COUNT over bus resets");

    // Bus reset against a request at each axil cycle around it
    for (int offset = -2; offset <= 6; offset++) begin
      logic [31:0] value = 32'hB000_0000 + offset;
      logic [31:0] old_value = noise_shadow;
      axil_align();
      base = cycle;
      post_write(make_job(REG_NOISE_VAR, value, 4'hF, base + 2 * (4 + offset), 0, 0, 1));
      post_read(make_job(REG_NOISE_VAR, 0, 0, base + 2 * (4 + offset), 0, 0, 1));
      wait_until_cycle(base + 6);
      axil_reset(AXIL_RESET_MIN);
      wait_write();
      wait_read();
      if (write_got)
        check(write_resp === RESP_OKAY, "write response around a bus reset");
      if (read_got)
        check(read_resp === RESP_OKAY && (read_data === old_value || read_data === value),
              $sformatf("read around a bus reset returns %h", read_data));
      wait_cycles(20);
      reg_read(REG_NOISE_VAR, data);
      if (write_got)
        check(data === value, $sformatf("offset %0d: answered write lost over a bus reset", offset));
      else
        check(data === value || data === old_value,
              $sformatf("offset %0d: NOISE_VAR %h after an abandoned write", offset, data));
      noise_shadow = data;
      reg_expect(REG_CONTROL, 32'h1, "CONTROL over bus resets");
    end

    // Bus reset in each bus cycle after a read and a write are taken, so that
    // one reset is first sampled in the cycle that raises their responses.
    // The write carries the value NOISE_VAR holds, whether it acts or not.
    for (int lag = 0; lag <= 6; lag++) begin
      job = make_job(REG_NOISE_VAR);
      job.leave_response = 1'b1;
      post_read(job);
      job = make_job(REG_NOISE_VAR, noise_shadow);
      job.leave_response = 1'b1;
      post_write(job);
      wait_write();
      wait_read();
      check(write_taken && read_taken, $sformatf("lag %0d: request not taken", lag));
      repeat (lag) axil_align();
      axil_reset(AXIL_RESET_MIN);
      wait_cycles(20);
      check(s_axil_bvalid === 1'b0 && s_axil_rvalid === 1'b0,
            $sformatf("lag %0d: response after the bus reset", lag));
      reg_expect(REG_NOISE_VAR, noise_shadow, "NOISE_VAR after an abandoned write of its own value");
    end

    // The bundle crossed every bus reset
    wait_outputs(1, bundle_timeout, "bundle across bus resets");
    reg_expect(REG_BUNDLE_COUNT, 1, "BUNDLE_COUNT over bus resets");
    test_axil_reset_unmapped();
  endtask

  // Unmapped requests around a bus reset: ADDR_ERR and its enable are kept,
  // and an abandoned request is not answered
  task automatic test_axil_reset_unmapped();
    logic [31:0] data;
    axil_job_t   job;
    longint      base;
    bit          answered;
    bit          taken;
    int          answered_count = 0;

    reg_write(REG_STATUS, 32'hF);
    reg_write(REG_IRQ_ENABLE, 32'hD);

    // Bit 3 of STATUS and IRQ_ENABLE kept
    reg_expect(random_unmapped(), '0, "unmapped read before the bus reset");
    wait_irq(1'b1, 100, "ADDR_ERR set before the bus reset");
    axil_reset(AXIL_RESET_MIN);
    wait_cycles(20);
    check(irq === 1'b1, "irq from ADDR_ERR over a bus reset");
    reg_expect(REG_STATUS, STATUS_ADDR_ERR, "ADDR_ERR kept over a bus reset");
    reg_expect(REG_IRQ_ENABLE, 32'hD, "IRQ_ENABLE bit 3 kept over a bus reset");

    // Odd and even request counts: a repeated unmapped read would set
    // ADDR_ERR, a repeated write of 1 would clear it
    for (int count = 1; count <= 2; count++) begin
      for (int i = 0; i < count; i++) begin
        reg_write(random_unmapped(), $urandom, 4'($urandom));
        reg_expect(random_unmapped(), '0, "unmapped read");
      end
      reg_write(REG_STATUS, STATUS_ADDR_ERR);
      axil_reset(AXIL_RESET_MIN);
      wait_cycles(30);
      reg_expect(REG_STATUS, '0,
                 $sformatf("ADDR_ERR after %0d unmapped read and write pairs, a clear and a bus reset",
                           count));
      reg_write(REG_STATUS, STATUS_ADDR_ERR);
      reg_expect(random_unmapped(), '0, "unmapped read");
      axil_reset(AXIL_RESET_MIN);
      wait_cycles(30);
      reg_expect(REG_STATUS, STATUS_ADDR_ERR,
                 $sformatf("ADDR_ERR after %0d clears, an unmapped read and a bus reset", count + 1));
      reg_write(REG_STATUS, STATUS_ADDR_ERR);
    end

    // Bus reset against unmapped requests at each axil cycle around it
    for (int offset = -2; offset <= 6; offset++) begin
      axil_align();
      base = cycle;
      post_write(make_job(random_unmapped(), $urandom, 4'($urandom), base + 2 * (4 + offset), 0, 0,
                          1));
      post_read(make_job(random_unmapped(), 0, 0, base + 2 * (4 + offset), 0, 0, 1));
      wait_until_cycle(base + 6);
      axil_reset(AXIL_RESET_MIN);
      wait_write();
      wait_read();
      if (write_got)
        check(write_resp === RESP_SLVERR, "unmapped write response around a bus reset");
      if (read_got)
        check(read_resp === RESP_SLVERR && read_data === '0,
              $sformatf("unmapped read around a bus reset returns %h", read_data));
      answered = write_got || read_got;
      taken    = write_taken || read_taken;
      wait_cycles(20);
      reg_read(REG_STATUS, data);
      if (answered)
        check(data === STATUS_ADDR_ERR,
              $sformatf("offset %0d: STATUS %h after an answered unmapped request", offset, data));
      else if (!taken)
        check(data === '0, $sformatf("offset %0d: STATUS %h after requests never taken", offset, data));
      else
        check(data === '0 || data === STATUS_ADDR_ERR,
              $sformatf("offset %0d: STATUS %h after abandoned unmapped requests", offset, data));
      reg_write(REG_STATUS, STATUS_ADDR_ERR);
      reg_expect(REG_IRQ_ENABLE, 32'hD, "IRQ_ENABLE over bus resets");
    end

    // Bus reset in each bus cycle after unmapped requests are taken. A
    // response seen before the reset shows that the request acted.
    for (int lag = 0; lag <= 6; lag++) begin
      job = make_job(random_unmapped());
      job.leave_response = 1'b1;
      post_read(job);
      job = make_job(random_unmapped(), $urandom, 4'($urandom));
      job.leave_response = 1'b1;
      post_write(job);
      wait_write();
      wait_read();
      check(write_taken && read_taken, $sformatf("lag %0d: unmapped request not taken", lag));
      repeat (lag) axil_align();
      answered = s_axil_bvalid === 1'b1 || s_axil_rvalid === 1'b1;
      answered_count += answered;
      axil_reset(AXIL_RESET_MIN);
      wait_cycles(20);
      check(s_axil_bvalid === 1'b0 && s_axil_rvalid === 1'b0,
            $sformatf("lag %0d: response after the bus reset", lag));
      reg_read(REG_STATUS, data);
      if (answered)
        check(data === STATUS_ADDR_ERR,
              $sformatf("lag %0d: STATUS %h after an answered request", lag, data));
      else
        check(data === '0 || data === STATUS_ADDR_ERR, $sformatf("lag %0d: STATUS %h", lag, data));
      reg_write(REG_STATUS, STATUS_ADDR_ERR);
    end
    check(answered_count > 0, "no unmapped request answered before a bus reset");
    reg_expect(REG_IRQ_ENABLE, 32'hD, "IRQ_ENABLE over bus resets");
    reg_write(REG_IRQ_ENABLE, 32'h0);
  endtask

  // ==========================================================================
  // Test: both resets at their minimum lengths from a random state
  // ==========================================================================

  task automatic random_traffic(input int length);
    longint limit = cycle + length;
    bit     done  = 1'b0;
    out_stall_pct = $urandom_range(60);
    out_force     = -1;
    in_idle_pct   = $urandom_range(50);
    fork
      begin
        while (cycle < limit) begin
          if (in_q.size() < 64) begin
            case ($urandom_range(3))
              0: send_random_bundle(2000.0);
              1: send_random_bundle(200.0 + $urandom_range(8000));
              2: begin
                random_channel(1000.0);
                send_frame($urandom_range(1, 300), $urandom_range(300));
              end
              default: ;
            endcase
          end
          wait_cycles(50);
        end
        done = 1'b1;
      end
      begin
        while (!done) begin
          logic [31:0] data;
          case ($urandom_range(4))
            0: reg_write(REG_IRQ_ENABLE, $urandom_range(7));
            1: reg_read(REG_STATUS, data);
            2: reg_read(REG_BUNDLE_COUNT, data);
            3: reg_write(REG_STATUS, $urandom_range(7));
            default: reg_read(REG_BUFFER_STATE, data);
          endcase
          wait_cycles($urandom_range(40));
        end
      end
    join
  endtask

  task automatic test_reset_min();
    logic [31:0] noise;

    reset_all();
    configure(32'd300_000, 3'b111, 1'b1);
    for (int round = 0; round < 6; round++) begin
      int scenario = round % 3;
      int phase    = $urandom_range(1);
      random_traffic($urandom_range(200, 1200));
      noise = noise_shadow;
      reg_write(REG_IRQ_ENABLE, 32'h5);

      // The reset starts in either core cycle of an axil cycle, during a read
      axil_align();
      post_read(make_job(REG_NOISE_VAR, 0, 0, cycle + 1, 0, 0, 2));
      fork
        begin
          repeat (phase + $urandom_range(2)) @(negedge core_clk);
          case (scenario)
            0: core_reset(CORE_RESET_MIN);
            1: axil_reset(AXIL_RESET_MIN);
            default: fork
              core_reset(CORE_RESET_MIN);
              begin
                wait_cycles($urandom_range(14));
                axil_reset(AXIL_RESET_MIN);
              end
            join
          endcase
        end
      join
      in_q.delete();
      wait_cycles(10);
      if (scenario == 1) begin
        reg_expect(REG_NOISE_VAR, noise, "NOISE_VAR kept over a bus reset");
        reg_expect(REG_IRQ_ENABLE, 32'h5, "IRQ_ENABLE kept over a bus reset");
        reg_expect(REG_CONTROL, 32'h1, "CONTROL kept over a bus reset");
      end else begin
        wait_read();
        check_core_cleared($sformatf("after reset scenario %0d", scenario));
        configure(32'd300_000, 3'b111, 1'b1);
      end
      wait_input_sent(40_000);
    end

    // Everything drains, then one clean bundle
    out_force   = 1;
    in_idle_pct = 0;
    wait_input_sent(20_000);
    wait_cycles(8000);
    check(ring_count == 0, $sformatf("%0d bundles never sent", ring_count));

    // A beat with tlast closes any frame the random traffic left open
    send_frame(1, 0);
    send_random_bundle(3000.0);
    wait_outputs(bundles_out + 1, bundle_timeout, "bundle after the resets");
  endtask

  // ==========================================================================
  // Test: input framing, enable and buffer states
  // ==========================================================================

  task automatic test_framing();
    logic [31:0] data;
    int          first_slot;
    int          early[4] = '{0, 1, 100, 254};

    reset_all();
    configure(32'd400_000, 3'b100, 1'b1);
    random_channel(3000.0);

    // Short frames
    foreach (early[i]) begin
      send_frame(early[i] + 1, early[i]);
      wait_input_sent(400);
      wait_cycles(20);
      reg_expect(REG_DROP_COUNT, i + 1, $sformatf("DROP_COUNT after tlast on beat %0d", early[i]));
      check_status(3'b100, "DROP after a short frame");
      reg_write(REG_STATUS, STATUS_DROP);
    end

    // Long frames: dropped through the next tlast
    send_frame(WORDS + 1, WORDS);
    send_frame(WORDS + 20, WORDS + 19);
    send_bundle();
    wait_input_sent(1200);
    wait_outputs(1, bundle_timeout, "bundle after long frames");
    reg_expect(REG_DROP_COUNT, 6, "DROP_COUNT after long frames");
    check_status(3'b101, "DROP and DONE after long frames");
    reg_write(REG_STATUS, 32'h7);

    // ENABLE low: two bundles held, the third waits
    reg_write(REG_CONTROL, 32'h0);
    for (int b = 0; b < 3; b++)
      send_random_bundle(3500.0);
    wait_cycles(1200);
    check(accepted == 3 && ring_count == 2, $sformatf("%0d bundles held with ENABLE low", ring_count));
    check(s_axis_h_tready === 1'b0, "s_axis_h_tready high with both H buffers held");
    reg_expect(REG_BUFFER_STATE, 32'h06, "two H buffers held with ENABLE low");

    // NOISE_VAR is sampled at the start, ENABLE cleared in a bundle lets it finish
    first_slot = ring_head;
    reg_write(REG_NOISE_VAR, 32'd900_000);
    ring_s[first_slot] = 32'd900_000;
    reg_write(REG_CONTROL, 32'h1);
    wait_cycles(100);
    reg_read(REG_BUFFER_STATE, data);
    check(data[0] === 1'b1, $sformatf("engine not busy after ENABLE: BUFFER_STATE %h", data));
    reg_write(REG_NOISE_VAR, 32'd60_000);
    reg_write(REG_CONTROL, 32'h0);
    wait_outputs(bundles_out + 1, bundle_timeout, "bundle with ENABLE cleared during it");
    wait_cycles(2600);
    check(started_bundles == 2 && ring_count == 2,
          $sformatf("a bundle started with ENABLE low (%0d sent)", started_bundles));
    reg_expect(REG_BUFFER_STATE, 32'h06, "H buffers held after ENABLE was cleared");
    ring_s[ring_slot(0)] = 32'd60_000;
    ring_s[ring_slot(1)] = 32'd60_000;
    reg_write(REG_CONTROL, 32'h1);
    wait_outputs(bundles_out + 2, 2 * bundle_timeout, "bundles after ENABLE set again");
    wait_cycles(20);
    check_idle_registers("after the enable sequence");

    // A bundle presented from the first cycle after a reset is taken
    random_channel(3000.0);
    axil_align();
    core_rst_n <= 1'b0;
    repeat (CORE_RESET_MIN) @(negedge core_clk);
    send_bundle();
    core_rst_n <= 1'b1;
    wait_cycles(1);
    configure(32'd10_000, 3'b000, 1'b1);
    wait_outputs(bundles_out + 1, bundle_timeout, "bundle right after a reset");
    reg_expect(REG_DROP_COUNT, 0, "DROP_COUNT after a bundle right after reset");
  endtask

  task automatic test_drop_saturation();
    beat_t beat;
    reset_all();
    configure(32'd0, 3'b000, 1'b0);
    beat.data       = '0;
    beat.last       = 1'b1;
    beat.not_before = 0;
    for (int i = 0; i < 65536 + 3; i++)
      in_q.push_back(beat);
    wait_input_sent(70_000);
    wait_cycles(20);
    reg_expect(REG_DROP_COUNT, 32'd65535, "DROP_COUNT stops at 65,535");
    check(drop_model == 65535, "frame model count");
  endtask

  // ==========================================================================
  // Test: arithmetic extremes and stored cases
  // ==========================================================================

  task automatic run_case(input logic [31:0] s, input string name);
    logic [31:0] data;
    reg_write(REG_STATUS, 32'h7);
    reg_write(REG_NOISE_VAR, s);
    send_bundle();
    wait_outputs(bundles_out + 1, bundle_timeout, name);
    reg_expect(REG_EXPONENT, {27'b0, last_exponent}, {name, ": EXPONENT"});
    reg_read(REG_STATUS, data);
    check(data[1] === last_clamp,
          $sformatf("%s: STATUS.PIVOT %b, model clamp %b", name, data[1], last_clamp));
    check(data[0] === 1'b1, {name, ": STATUS.DONE"});
  endtask

  task automatic test_cases();
    string       names[$];
    logic [127:0] file_words [WORDS + 1];

    reset_all();
    configure(32'd0, 3'b000, 1'b1);
    out_force = 1;

    // Stored cases: word 0 is s, then the 256 stream words
    names = '{"full_scale", "all_min", "rank1", "zero_layer", "weak_largest_s", "s_below_lsb",
              "diag_tile0", "diag_tile15", "early_pivot"};
    foreach (names[i]) begin
      string path = {"tests/cases/", names[i], ".hex"};
      for (int j = 0; j <= WORDS; j++)
        file_words[j] = MISSING_WORD;
      $readmemh(path, file_words);
      for (int j = 0; j <= WORDS; j++)
        if (file_words[j] === MISSING_WORD) begin
          fail($sformatf("%s: word %0d missing", path, j));
          break;
        end
      for (int j = 0; j < WORDS; j++)
        stage[j] = file_words[j + 1];
      run_case(file_words[0][31:0], names[i]);
    end
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    errors          = 0;
    started         = 1'b0;
    watchdog_cycles = 200_000;
    core_rst_n      <= 1'b0;
    axil_rst_n      <= 1'b0;
    scan_en         <= 1'b0;
    scan_in         <= '0;
    s_axil_awaddr   <= '0;
    s_axil_awvalid  <= 1'b0;
    s_axil_wdata    <= '0;
    s_axil_wstrb    <= '0;
    s_axil_wvalid   <= 1'b0;
    s_axil_bready   <= 1'b0;
    s_axil_araddr   <= '0;
    s_axil_arvalid  <= 1'b0;
    s_axil_rready   <= 1'b0;
    in_idle_pct     = 0;
    in_fire         = 1'b0;
    in_beats        = 0;
    out_stall_pct   = 0;
    out_force       = 1;
    core_low_run    = 0;
    core_high_run   = 0;
    core_last_low_run = 0;
    core_assert_cycle  = 0;
    core_release_cycle = 0;
    axil_low_run    = 0;
    axil_high_run   = 0;
    reset_hold      = 1'b0;
    tready_hold     = 1'b0;
    core_settling   = 1'b1;
    ring_head       = 0;
    accepted_total  = 0;
    bundles_out     = 0;
    last_exponent   = '0;
    last_clamp      = 1'b0;
    aw_open         = 1'b0;
    w_open          = 1'b0;
    ar_open         = 1'b0;
    write_saw_reset = 1'b0;
    read_saw_reset  = 1'b0;
    b_hold          = 1'b0;
    r_hold          = 1'b0;
    bvalid_previous = 1'b0;
    rvalid_previous = 1'b0;
    aw_cycle        = 0;
    w_cycle         = 0;
    ar_cycle        = 0;
    aw_address      = '0;
    ar_address      = '0;
    axil_requests   = 0;
    ie_settled      = 0;
    irq_previous    = 1'b0;
    irq_rise        = 0;
    irq_fall        = 0;
    flush_core_state();

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    $display("BENCH test %s seed %0d core period %0.6f ns", test_name, seed, period_ns);

    case (test_name)
      "workload":       test_workload();
      "backpressure":   test_backpressure();
      "axil":           test_axil();
      "core_reset":     test_core_reset();
      "axil_reset":     test_axil_reset();
      "reset_min":      test_reset_min();
      "framing":        test_framing();
      "drop_saturation": test_drop_saturation();
      "cases":          test_cases();
      default:          fail($sformatf("unknown test %s", test_name));
    endcase

    wait_cycles(50);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
