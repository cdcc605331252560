// ============================================================================
// top_tile11_strap.sv : pass line skip of tile 11 in the whole top
// ============================================================================

// The macro's read word is left undriven, so it is free in every cycle.
module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);
endmodule

module top_tile11_strap (
  input  logic         core_clk,
  input  logic         axil_clk,
  input  logic         core_rst_n,
  input  logic         axil_rst_n,
  input  logic [127:0] s_axis_h_tdata,
  input  logic         s_axis_h_tvalid,
  input  logic         s_axis_h_tlast,
  input  logic         m_axis_w_tready,
  input  logic [7:0]   s_axil_awaddr,
  input  logic         s_axil_awvalid,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_wvalid,
  input  logic         s_axil_bready,
  input  logic [7:0]   s_axil_araddr,
  input  logic         s_axil_arvalid,
  input  logic         s_axil_rready,
  input  logic         scan_en,
  input  logic [15:0]  scan_in
);

  // Every input of the top is free, clocks and scan_en included. The
  // script's copy of the RTL, with any patch applied, stands in the
  // hierarchy named _mutant.
  logic         s_axis_h_tready;
  logic [127:0] m_axis_w_tdata;
  logic         m_axis_w_tvalid;
  logic         m_axis_w_tlast;
  logic [5:0]   m_axis_w_tuser;
  logic         s_axil_awready;
  logic         s_axil_wready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_bvalid;
  logic         s_axil_arready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         s_axil_rvalid;
  logic         irq;
  logic [15:0]  scan_out;

  gavotte_mutant u_top (.*);

  // The tile registers its strap at every core clock edge, so from the
  // first edge on the pass line of tile 11 skips by 11.
  logic edge_seen;

  always_ff @(posedge core_clk) begin
    edge_seen <= 1'b1;
  end

  always_comb begin
    if (edge_seen) begin
      assert (u_top.g_tile[11].u_tile.u_passline.skip == 4'd11);
    end
  end

endmodule
