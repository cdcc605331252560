// ============================================================================
// scan_two_flop_broken.v : the two-flop chains with flop_0 bypassed
// ============================================================================

module scan_two_flop (core_clk,
    scan_en,
    d,
    q,
    scan_in,
    scan_out);
 input core_clk;
 input scan_en;
 input [3:0] d;
 output [3:0] q;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire gated_clk;
 wire tie_low;
 wire chain0_mid;
 wire chain0_end;
 wire chain1_mid;
 wire chain1_mid_n;
 wire chain1_end;

 TAPCELL_ASAP7_75t_R tap_0 ();
 SDFHx1_ASAP7_75t_R flop_0 (.CLK(core_clk),
    .D(d[0]),
    .SE(scan_en),
    .SI(scan_in[0]),
    .QN(chain0_mid));
 SDFHx2_ASAP7_75t_SL flop_1 (.CLK(core_clk),
    .D(d[1]),
    .SE(scan_en),
    .SI(scan_in[0]),
    .QN(chain0_end));
 BUFx2_ASAP7_75t_L scan_buffer_0 (.A(chain0_end),
    .Y(scan_out[0]));
 TIELOx1_ASAP7_75t_R tie_0 (.L(tie_low));
 ICGx1_ASAP7_75t_R clock_gate_0 (.CLK(core_clk),
    .ENA(tie_low),
    .SE(scan_en),
    .GCLK(gated_clk));
 SDFHx1_ASAP7_75t_L flop_2 (.CLK(gated_clk),
    .D(d[2]),
    .SE(scan_en),
    .SI(scan_in[1]),
    .QN(chain1_mid));
 INVx1_ASAP7_75t_R scan_inverter_0 (.A(chain1_mid),
    .Y(chain1_mid_n));
 SDFHx1_ASAP7_75t_R flop_3 (.CLK(gated_clk),
    .D(d[3]),
    .SE(scan_en),
    .SI(chain1_mid_n),
    .QN(chain1_end));
 BUFx2_ASAP7_75t_R scan_buffer_1 (.A(chain1_end),
    .Y(scan_out[1]));
 assign q = {chain1_end, chain1_mid, chain0_end, chain0_mid};
endmodule
