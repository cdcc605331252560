// ============================================================================
// gavotte_scan_tb.sv : shift of a known pattern through every scan chain
// ============================================================================

`timescale 1ns/1ps

module gavotte_scan_tb;

  import gavotte_scan_setup::*;

  localparam realtime PERIOD_NS  = 10.0;
  localparam int      LEAD       = 16;
  localparam logic [7:0] MARKER  = 8'b1110_1000;
  localparam int      TAIL       = 16;
  localparam int      SHIFTS     = MAX_LENGTH + LEAD + 2 * CHAINS + $bits(MARKER) + TAIL;
  localparam int      REPORT_MAX = 10;

  // ==========================================================================
  // Pattern
  // ==========================================================================

  // 0011 repeated, with the marker placed two bits later on each chain than
  // on the one before. A length that is off by a multiple of four, or two
  // chains that are crossed, then show the marker in the wrong place.
  function automatic logic pattern_bit(input int chain, input int position);
    int start = LEAD + 2 * chain;
    if (position >= start && position < start + $bits(MARKER))
      return MARKER[$bits(MARKER) - 1 - (position - start)];
    return (position % 4) >= 2;
  endfunction

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic              clk = 1'b0;
  logic              scan_enable = 1'b1;
  logic [CHAINS-1:0] chain_in;
  logic [CHAINS-1:0] chain_out;

  gavotte_scan_dut dut (
    .clk         (clk),
    .scan_enable (scan_enable),
    .chain_in    (chain_in),
    .chain_out   (chain_out)
  );

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // ==========================================================================
  // Shift and compare
  // ==========================================================================

  int errors  = 0;
  int checked = 0;

  // Bits go in at the falling edge, and after k rising edges the end of a
  // chain of length L shows bit k - L of its pattern.
  initial begin
    logic expected;
    for (int chain = 0; chain < CHAINS; chain++)
      chain_in[chain] = pattern_bit(chain, 0);

    for (int shift = 1; shift <= SHIFTS; shift++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (shift >= LENGTH[chain]) begin
          expected = pattern_bit(chain, shift - LENGTH[chain]) ^ INVERTED[chain];
          checked++;
          if (chain_out[chain] !== expected) begin
            errors++;
            if (errors <= REPORT_MAX)
              $display("scan_shift: chain %0d (%s, %0d flops): shift %0d gave %b, expected %b",
                       chain, NAME[chain], LENGTH[chain], shift, chain_out[chain], expected);
          end
        end
        chain_in[chain] = pattern_bit(chain, shift);
      end
    end

    $display("scan_shift: %0d chains, %0d shifts, %0d bits compared, %0d wrong",
             CHAINS, SHIFTS, checked, errors);
    if (errors > 0 || checked == 0)
      $error("scan_shift: FAIL");
    else
      $display("scan_shift: PASS");
    $finish;
  end

endmodule
