// ============================================================================
// gavotte_tile_passline.sv : delay line for the backward burst
// ============================================================================

module gavotte_tile_passline #(
  parameter int DEPTH = 20
) (
  input  logic                     clk,
  input  logic                     scan_en,
  input  logic                     enable,
  input  logic [35:0]              in_data,
  input  logic [3:0]               skip,
  output logic [35:0]              out_data
);

  logic                   line_clk;
  logic [DEPTH-1:0][35:0] line;
  logic [15:0][35:0]      taps;

  gavotte_clock_gate u_gate (
    .clk       (clk),
    .enable    (enable),
    .scan_en   (scan_en),
    .gated_clk (line_clk)
  );

  always_ff @(posedge line_clk) begin
    line <= {line[DEPTH-2:0], in_data};
  end

  // A skip of s reads stage DEPTH-1-s, that is, s cycles less delay.
  assign taps     = line[DEPTH-1:DEPTH-16];
  assign out_data = taps[~skip];

endmodule
