// ============================================================================
// top_read_data_every_cycle.sv : bus interface and registers, against the mutant
// ============================================================================

module top_read_data_every_cycle (
  input  logic        step_clock,
  input  logic        core_rst_n,
  input  logic        axil_rst_n,
  input  logic [7:0]  s_axil_awaddr,
  input  logic        s_axil_awvalid,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  input  logic        s_axil_bready,
  input  logic [7:0]  s_axil_araddr,
  input  logic        s_axil_arvalid,
  input  logic        s_axil_rready,
  input  logic        bundle_done,
  input  logic [7:0]  column_step,
  input  logic [15:0] bundle_cycles,
  input  logic [4:0]  exponent,
  input  logic        pivot_clamped,
  input  logic        frame_dropped,
  input  logic        engine_busy,
  input  logic [1:0]  h_full,
  input  logic [1:0]  w_full
);

  // ---------------------------------------------------------------- clocks
  // Two edges of step_clock make a core cycle and four a bus cycle, with the
  // rising edges of both clocks in the same step. A free step_clock only
  // stretches time, and the other inputs may change at any step.
  logic [1:0] tick = 2'd0;

  always_ff @(posedge step_clock) begin
    tick <= tick + 2'd1;
  end

  logic core_clk;
  logic axil_clk;

  assign core_clk = tick[0];
  assign axil_clk = (tick == 2'd1) || (tick == 2'd2);

  // ---------------------------------------------------------------- two copies
  // Each copy has the reset stages, the bus interface and the register block
  // as the top level connects them.
  localparam int OUTPUT_BITS = 1 + 1 + 1 + 2 + 1 + 1 + 32 + 2 + 1 + 1 + 32 + 1;

  logic [OUTPUT_BITS-1:0] outputs [2];

  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    logic        core_reset_n;
    logic        port_reset_n;
    logic        regs_reset_n;
    logic        axil_reset_n;
    logic        s_axil_awready;
    logic        s_axil_wready;
    logic [1:0]  s_axil_bresp;
    logic        s_axil_bvalid;
    logic        s_axil_arready;
    logic [31:0] s_axil_rdata;
    logic [1:0]  s_axil_rresp;
    logic        s_axil_rvalid;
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
    logic        irq_q;

    gavotte_reset_stage u_core_reset_stage (.clk(core_clk), .reset_n(core_rst_n), .reset_n_q(core_reset_n));
    gavotte_reset_stage u_port_reset_stage (.clk(core_clk), .reset_n(core_rst_n), .reset_n_q(port_reset_n));
    gavotte_reset_stage u_regs_reset_stage (.clk(core_clk), .reset_n(core_reset_n), .reset_n_q(regs_reset_n));
    gavotte_reset_stage u_axil_reset_stage (.clk(axil_clk), .reset_n(axil_rst_n), .reset_n_q(axil_reset_n));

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

    if (copy == 0) begin : g_original
      gavotte_regs u_regs (
        .clk (core_clk), .rst_n (regs_reset_n), .axil_rst_n (axil_reset_n),
        .write_toggle (write_toggle), .write_address (write_address), .write_data (write_data),
        .write_strobe (write_strobe), .read_toggle (read_toggle), .read_address (read_address),
        .write_seen (write_seen), .write_error (write_error), .read_seen (read_seen),
        .read_error (read_error), .read_data (read_data), .enable (enable), .noise_var (noise_var),
        .bundle_done (bundle_done), .column_step (column_step), .bundle_cycles (bundle_cycles),
        .exponent (exponent), .pivot_clamped (pivot_clamped), .frame_dropped (frame_dropped),
        .engine_busy (engine_busy), .h_full (h_full), .w_full (w_full), .irq (irq_q)
      );
    end else begin : g_mutant
      gavotte_regs_mutant u_regs (
        .clk (core_clk), .rst_n (regs_reset_n), .axil_rst_n (axil_reset_n),
        .write_toggle (write_toggle), .write_address (write_address), .write_data (write_data),
        .write_strobe (write_strobe), .read_toggle (read_toggle), .read_address (read_address),
        .write_seen (write_seen), .write_error (write_error), .read_seen (read_seen),
        .read_error (read_error), .read_data (read_data), .enable (enable), .noise_var (noise_var),
        .bundle_done (bundle_done), .column_step (column_step), .bundle_cycles (bundle_cycles),
        .exponent (exponent), .pivot_clamped (pivot_clamped), .frame_dropped (frame_dropped),
        .engine_busy (engine_busy), .h_full (h_full), .w_full (w_full), .irq (irq_q)
      );
    end

    assign outputs[copy] = {s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bresp,
                            s_axil_bvalid, s_axil_rvalid, s_axil_rdata, s_axil_rresp, enable,
                            irq_q & port_reset_n, noise_var, 1'b0};
  end

  // ---------------------------------------------------------------- claim
  always_comb begin
    assert (outputs[0] == outputs[1]);
  end

endmodule
