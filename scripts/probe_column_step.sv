// ============================================================================
// probe_column_step.sv : column step at the tile ports against COLUMN_STEP
// ============================================================================

`timescale 1ns/1ps

module probe_column_step;

  import gavotte_pkg::*;

  localparam logic [7:0] REG_CONTROL     = 8'h04;
  localparam logic [7:0] REG_NOISE_VAR   = 8'h08;
  localparam logic [7:0] REG_COLUMN_STEP = 8'h1C;
  localparam logic [7:0] REG_BUNDLE_COUNT = 8'h14;

  // ---------------------------------------------------------------- clocks
  logic   core_clk = 1'b0;
  logic   axil_clk = 1'b0;
  longint cycle    = 0;

  initial begin
    forever begin
      #0.470588;
      core_clk = 1'b1;
      axil_clk = ~axil_clk;
      cycle    = cycle + 1;
      #0.470588;
      core_clk = 1'b0;
    end
  end

  // ---------------------------------------------------------------- design
  logic         core_rst_n = 1'b0;
  logic         axil_rst_n = 1'b0;
  logic [127:0] h_tdata    = '0;
  logic         h_tvalid   = 1'b0;
  logic         h_tready;
  logic         h_tlast    = 1'b0;
  logic [127:0] w_tdata;
  logic         w_tvalid;
  logic         w_tlast;
  logic [5:0]   w_tuser;
  logic [7:0]   awaddr     = '0;
  logic         awvalid    = 1'b0;
  logic         awready;
  logic [31:0]  wdata      = '0;
  logic         wvalid     = 1'b0;
  logic         wready;
  logic [1:0]   bresp;
  logic         bvalid;
  logic         bready     = 1'b0;
  logic [7:0]   araddr     = '0;
  logic         arvalid    = 1'b0;
  logic         arready;
  logic [31:0]  rdata;
  logic [1:0]   rresp;
  logic         rvalid;
  logic         rready     = 1'b0;
  logic         irq;
  logic [15:0]  scan_out;

  gavotte dut (
    .core_clk        (core_clk),
    .axil_clk        (axil_clk),
    .core_rst_n      (core_rst_n),
    .axil_rst_n      (axil_rst_n),
    .s_axis_h_tdata  (h_tdata),
    .s_axis_h_tvalid (h_tvalid),
    .s_axis_h_tready (h_tready),
    .s_axis_h_tlast  (h_tlast),
    .m_axis_w_tdata  (w_tdata),
    .m_axis_w_tvalid (w_tvalid),
    .m_axis_w_tready (1'b1),
    .m_axis_w_tlast  (w_tlast),
    .m_axis_w_tuser  (w_tuser),
    .s_axil_awaddr   (awaddr),
    .s_axil_awvalid  (awvalid),
    .s_axil_awready  (awready),
    .s_axil_wdata    (wdata),
    .s_axil_wstrb    (4'hF),
    .s_axil_wvalid   (wvalid),
    .s_axil_wready   (wready),
    .s_axil_bresp    (bresp),
    .s_axil_bvalid   (bvalid),
    .s_axil_bready   (bready),
    .s_axil_araddr   (araddr),
    .s_axil_arvalid  (arvalid),
    .s_axil_arready  (arready),
    .s_axil_rdata    (rdata),
    .s_axil_rresp    (rresp),
    .s_axil_rvalid   (rvalid),
    .s_axil_rready   (rready),
    .irq             (irq),
    .scan_en         (1'b0),
    .scan_in         (16'b0),
    .scan_out        (scan_out)
  );

  // ---------------------------------------------------------------- pivot ports
  logic [LAYERS-1:0] diag_valid;
  longint            leave [LAYERS][$];

  for (genvar k = 0; k < LAYERS; k++) begin : g_probe
    assign diag_valid[k] = dut.g_tile[k].u_tile.up_diag_valid;
  end

  always @(posedge core_clk)
    for (int k = 0; k < LAYERS; k++)
      if (diag_valid[k] === 1'b1)
        leave[k].push_back(cycle);

  // ---------------------------------------------------------------- bus access
  // Inputs change on falling edges. A process woken by a rising edge reads
  // the values that the edge takes.
  task automatic write_reg(input logic [7:0] addr, input logic [31:0] data);
    bit address_taken = 1'b0;
    bit data_taken    = 1'b0;
    @(negedge core_clk);
    awaddr  = addr;
    awvalid = 1'b1;
    wdata   = data;
    wvalid  = 1'b1;
    bready  = 1'b1;
    while (!(address_taken && data_taken)) begin
      @(posedge axil_clk);
      address_taken = address_taken || awready;
      data_taken    = data_taken || wready;
      @(negedge core_clk);
      awvalid = !address_taken;
      wvalid  = !data_taken;
    end
    do @(posedge axil_clk); while (!bvalid);
    @(negedge core_clk);
    bready = 1'b0;
  endtask

  task automatic read_reg(input logic [7:0] addr, output logic [31:0] data);
    @(negedge core_clk);
    araddr  = addr;
    arvalid = 1'b1;
    rready  = 1'b1;
    do @(posedge axil_clk); while (!arready);
    @(negedge core_clk);
    arvalid = 1'b0;
    do @(posedge axil_clk); while (!rvalid);
    data = rdata;
    @(negedge core_clk);
    rready = 1'b0;
  endtask

  // ---------------------------------------------------------------- run
  initial begin
    int          offset;
    int          longest;
    int          step;
    int          worst_k;
    logic [31:0] column_step;
    logic [31:0] count;
    bit          ok;

    if (!$value$plusargs("offset=%d", offset))
      offset = 0;

    repeat (24) @(negedge core_clk);
    core_rst_n = 1'b1;
    axil_rst_n = 1'b1;
    repeat (8) @(posedge core_clk);
    write_reg(REG_NOISE_VAR, 32'd400_000);
    write_reg(REG_CONTROL, 32'h1);

    // One bundle of random channels
    for (int j = 0; j < WORDS; j++) begin
      h_tdata  = {$urandom, $urandom, $urandom, $urandom} & {8{16'h1FFF}};
      h_tlast  = j == WORDS - 1;
      h_tvalid = 1'b1;
      do @(posedge core_clk); while (!h_tready);
      @(negedge core_clk);
    end
    h_tvalid = 1'b0;
    h_tlast  = 1'b0;

    count = 0;
    for (int wait_cycles = 0; wait_cycles < 6000 && count == 0; wait_cycles += 64) begin
      repeat (64) @(posedge core_clk);
      read_reg(REG_BUNDLE_COUNT, count);
    end
    read_reg(REG_COLUMN_STEP, column_step);

    ok = count == 1;
    if (!ok)
      $display("PROBE bundle did not complete");
    for (int k = 0; k < LAYERS; k++)
      if (leave[k].size() == 0) begin
        $display("PROBE tile %0d never drove up_diag_valid", k);
        ok = 1'b0;
      end

    // Step k runs from pivot k leaving tile k to pivot k+1 leaving tile k+1
    longest = 0;
    worst_k = 0;
    if (ok) begin
      for (int k = 0; k < LAYERS; k++)
        $display("PROBE tile %2d up_diag_valid first high in cycle %0d (%0d cycles high)",
                 k, leave[k][0], leave[k].size());
      for (int k = 0; k < LAYERS - 1; k++) begin
        step = int'(leave[k + 1][0] - leave[k][0]);
        $display("PROBE column step %2d: %0d cycles", k, step);
        if (step > longest) begin
          longest = step;
          worst_k = k;
        end
      end
      $display("PROBE longest column step %0d cycles (step %0d), COLUMN_STEP %0d, offset %0d",
               longest, worst_k, column_step, offset);
      ok = longest + offset == int'(column_step);
    end
    if (ok)
      $display("PROBE PASS");
    else
      $display("PROBE FAIL");
    $finish;
  end

  initial begin
    #20000;
    $display("PROBE timeout");
    $display("PROBE FAIL");
    $finish;
  end

endmodule
