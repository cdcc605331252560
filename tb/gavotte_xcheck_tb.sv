// ============================================================================
// gavotte_xcheck_tb.sv : unknown outputs after reset, from an unset start
// ============================================================================

`timescale 1ns/1ps

module gavotte_xcheck_tb;

  import gavotte_pkg::*;

  localparam realtime PERIOD_NS     = 0.941176;
  localparam int      CORE_RESET    = 20;     // core cycles, both resets
  localparam int      RUN_CYCLES    = 700;    // core cycles after both resets
  localparam int      SHORT_FRAME   = 20;
  localparam int      HANDSHAKE_MAX = 64;     // axil cycles

  localparam logic [7:0] REG_ID         = 8'h00;
  localparam logic [7:0] REG_CONTROL    = 8'h04;
  localparam logic [7:0] REG_NOISE_VAR  = 8'h08;
  localparam logic [7:0] REG_STATUS     = 8'h0C;
  localparam logic [7:0] REG_IRQ_ENABLE = 8'h10;
  localparam logic [7:0] REG_DROP_COUNT = 8'h18;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // axil_clk is core_clk divided by 2 with rising edges aligned, so both are
  // made in one process.
  logic core_clk = 1'b0;
  logic axil_clk = 1'b0;
  int   cycle    = 0;

  initial begin
    forever begin
      #(PERIOD_NS / 2.0);
      core_clk = 1'b1;
      axil_clk = ~axil_clk;
      cycle    = cycle + 1;
      #(PERIOD_NS / 2.0);
      core_clk = 1'b0;
    end
  end

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic         core_rst_n      = 1'b1;
  logic         axil_rst_n      = 1'b1;
  logic [127:0] s_axis_h_tdata  = '0;
  logic         s_axis_h_tvalid = 1'b0;
  logic         s_axis_h_tready;
  logic         s_axis_h_tlast  = 1'b0;
  logic [127:0] m_axis_w_tdata;
  logic         m_axis_w_tvalid;
  logic         m_axis_w_tready = 1'b1;
  logic         m_axis_w_tlast;
  logic [5:0]   m_axis_w_tuser;
  logic [7:0]   s_axil_awaddr   = '0;
  logic         s_axil_awvalid  = 1'b0;
  logic         s_axil_awready;
  logic [31:0]  s_axil_wdata    = '0;
  logic [3:0]   s_axil_wstrb    = '0;
  logic         s_axil_wvalid   = 1'b0;
  logic         s_axil_wready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_bvalid;
  logic         s_axil_bready   = 1'b0;
  logic [7:0]   s_axil_araddr   = '0;
  logic         s_axil_arvalid  = 1'b0;
  logic         s_axil_arready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         s_axil_rvalid;
  logic         s_axil_rready   = 1'b0;
  logic         irq;
  logic         scan_en         = 1'b0;
  logic [15:0]  scan_in         = '0;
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
  // Output check
  // ==========================================================================

  bit checking = 1'b0;
  int checked  = 0;
  int unknowns = 0;
  int unknown_cycles [string];
  int first_unknown  [string];

  function automatic void flag(input string name, input logic [127:0] value);
    unknowns++;
    if (!unknown_cycles.exists(name)) begin
      unknown_cycles[name] = 0;
      first_unknown[name]  = cycle;
      $display("xcheck: cycle %0d: %s is %0h", cycle, name, value);
    end
    unknown_cycles[name]++;
  endfunction

  // Ports are sampled at the falling edge of core_clk, half a cycle after
  // the rising edge that set them.
  always @(negedge core_clk) begin
    if (checking) begin
      checked++;
      if ($isunknown(s_axis_h_tready)) flag("s_axis_h_tready", s_axis_h_tready);
      if ($isunknown(m_axis_w_tvalid)) flag("m_axis_w_tvalid", m_axis_w_tvalid);
      if ($isunknown(m_axis_w_tlast))  flag("m_axis_w_tlast",  m_axis_w_tlast);
      if ($isunknown(m_axis_w_tuser))  flag("m_axis_w_tuser",  m_axis_w_tuser);
      if ($isunknown(s_axil_awready))  flag("s_axil_awready",  s_axil_awready);
      if ($isunknown(s_axil_wready))   flag("s_axil_wready",   s_axil_wready);
      if ($isunknown(s_axil_bvalid))   flag("s_axil_bvalid",   s_axil_bvalid);
      if ($isunknown(s_axil_arready))  flag("s_axil_arready",  s_axil_arready);
      if ($isunknown(s_axil_rvalid))   flag("s_axil_rvalid",   s_axil_rvalid);
      if ($isunknown(irq))             flag("irq",             irq);
      if (m_axis_w_tvalid === 1'b1 && $isunknown(m_axis_w_tdata)) flag("m_axis_w_tdata", m_axis_w_tdata);
      if (s_axil_bvalid === 1'b1 && $isunknown(s_axil_bresp))     flag("s_axil_bresp",   s_axil_bresp);
      if (s_axil_rvalid === 1'b1 && $isunknown(s_axil_rdata))     flag("s_axil_rdata",   s_axil_rdata);
      if (s_axil_rvalid === 1'b1 && $isunknown(s_axil_rresp))     flag("s_axil_rresp",   s_axil_rresp);
    end
  end

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================

  int stalls = 0;

  // Inputs change at the falling edge just after a rising edge of axil_clk,
  // and ready and valid are sampled at the falling edge just before one.
  task automatic axil_step();
    @(negedge core_clk);
    while (axil_clk !== 1'b1)
      @(negedge core_clk);
  endtask

  task automatic axil_sample();
    @(negedge core_clk);
    while (axil_clk !== 1'b0)
      @(negedge core_clk);
  endtask

  task automatic stalled(input string what);
    stalls++;
    $display("xcheck: cycle %0d: no %s after %0d axil cycles", cycle, what, HANDSHAKE_MAX);
  endtask

  task automatic axil_write(input logic [7:0] address, input logic [31:0] data);
    int waited = 0;
    bit address_taken;
    bit data_taken;
    axil_step();
    s_axil_awaddr  = address;
    s_axil_awvalid = 1'b1;
    s_axil_wdata   = data;
    s_axil_wstrb   = 4'hf;
    s_axil_wvalid  = 1'b1;
    while ((s_axil_awvalid || s_axil_wvalid) && waited < HANDSHAKE_MAX) begin
      axil_sample();
      address_taken = s_axil_awready === 1'b1;
      data_taken    = s_axil_wready === 1'b1;
      axil_step();
      if (address_taken) s_axil_awvalid = 1'b0;
      if (data_taken)    s_axil_wvalid  = 1'b0;
      waited++;
    end
    if (s_axil_awvalid || s_axil_wvalid) begin
      stalled("write address or data ready");
      s_axil_awvalid = 1'b0;
      s_axil_wvalid  = 1'b0;
    end
    s_axil_bready = 1'b1;
    waited = 0;
    do begin
      axil_sample();
      waited++;
    end while (s_axil_bvalid !== 1'b1 && waited < HANDSHAKE_MAX);
    if (s_axil_bvalid !== 1'b1)
      stalled("write response");
    axil_step();
    s_axil_bready = 1'b0;
  endtask

  task automatic axil_read(input logic [7:0] address, output logic [31:0] data);
    int waited = 0;
    axil_step();
    s_axil_araddr  = address;
    s_axil_arvalid = 1'b1;
    do begin
      axil_sample();
      waited++;
    end while (s_axil_arready !== 1'b1 && waited < HANDSHAKE_MAX);
    if (s_axil_arready !== 1'b1)
      stalled("read address ready");
    axil_step();
    s_axil_arvalid = 1'b0;
    s_axil_rready  = 1'b1;
    waited = 0;
    do begin
      axil_sample();
      waited++;
    end while (s_axil_rvalid !== 1'b1 && waited < HANDSHAKE_MAX);
    if (s_axil_rvalid !== 1'b1)
      stalled("read data");
    data = s_axil_rdata;
    axil_step();
    s_axil_rready = 1'b0;
  endtask

  // ==========================================================================
  // Channel-estimate stream
  // ==========================================================================

  logic [31:0] lfsr = 32'h1;

  function automatic logic [127:0] next_word();
    logic [127:0] word;
    for (int part = 0; part < 4; part++) begin
      lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
      // Small values keep the Gram sums well inside their range.
      word[32*part +: 32] = {{6{lfsr[31]}}, lfsr[25:16], {6{lfsr[15]}}, lfsr[9:0]};
    end
    return word;
  endfunction

  // tready is settled at the falling edge for the rising edge that follows.
  task automatic send_frame(input int beats);
    int sent = 0;
    int waited = 0;
    bit taken;
    @(negedge core_clk);
    s_axis_h_tdata  = next_word();
    s_axis_h_tlast  = beats == 1;
    s_axis_h_tvalid = 1'b1;
    while (sent < beats && waited < 4 * WORDS) begin
      taken = s_axis_h_tready === 1'b1;
      @(negedge core_clk);
      waited++;
      if (taken) begin
        sent++;
        s_axis_h_tdata = next_word();
        s_axis_h_tlast = sent == beats - 1;
      end
    end
    s_axis_h_tvalid = 1'b0;
    s_axis_h_tlast  = 1'b0;
    if (sent < beats) begin
      stalls++;
      $display("xcheck: cycle %0d: %0d of %0d beats taken", cycle, sent, beats);
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  logic [31:0] read_data;
  int          start_cycle;

  initial begin
    // The design's assertions are held off until both resets have acted,
    // because their disable conditions are unknown before then.
    $assertoff(0, dut);

    // Without the resets every register stays unknown, which the check must report.
    if (!$test$plusargs("skip_reset")) begin
      core_rst_n = 1'b0;
      axil_rst_n = 1'b0;
    end
    repeat (CORE_RESET) @(negedge core_clk);
    axil_step();
    core_rst_n  = 1'b1;
    axil_rst_n  = 1'b1;
    start_cycle = cycle;
    checking    = 1'b1;
    $asserton(0, dut);

    repeat (50) @(negedge core_clk);

    axil_read(REG_ID, read_data);
    $display("xcheck: ID reads %h", read_data);
    axil_write(REG_NOISE_VAR, 32'd4096);
    axil_write(REG_IRQ_ENABLE, 32'h7);
    axil_write(REG_CONTROL, 32'h1);
    axil_read(REG_STATUS, read_data);

    // A short frame is dropped and raises STATUS.DROP and irq, and a whole
    // one starts a bundle.
    send_frame(SHORT_FRAME);
    send_frame(WORDS);
    axil_read(REG_DROP_COUNT, read_data);
    $display("xcheck: DROP_COUNT reads %h, irq is %b", read_data, irq);
    axil_write(REG_STATUS, 32'h4);
    axil_read(REG_STATUS, read_data);
    $display("xcheck: STATUS reads %h after the clear, irq is %b", read_data, irq);

    while (cycle - start_cycle < RUN_CYCLES)
      @(negedge core_clk);

    foreach (unknown_cycles[name])
      $display("xcheck: %s unknown in %0d cycles from cycle %0d on", name, unknown_cycles[name], first_unknown[name]);
    $display("xcheck: %0d cycles checked after reset, %0d unknown values, %0d stalled handshakes",
             checked, unknowns, stalls);
    if (unknowns > 0 || stalls > 0 || checked < RUN_CYCLES)
      $error("xcheck: FAIL");
    else
      $display("xcheck: PASS");
    $finish;
  end

endmodule
