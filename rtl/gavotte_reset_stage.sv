// ============================================================================
// gavotte_reset_stage.sv : reset input register
// ============================================================================

module gavotte_reset_stage (
  input  logic clk,
  input  logic reset_n,
  output logic reset_n_q
);

  always_ff @(posedge clk) begin
    reset_n_q <= reset_n;
  end

endmodule
