// ============================================================================
// top_tile11_passline_stage8.sv : pass line of tile 11 against the stage 8 mutant
// ============================================================================

module top_tile11_passline_stage8 (
  input  logic        clk,
  input  logic        enable,
  input  logic [35:0] in_data
);

  // A tile's pass line skips by the tile register, which takes the strap
  // tile_index in every cycle. The top ties the strap of g_tile[11] to 11
  // (proved in top_tile11_strap), so the skip is 0 until the first edge and
  // 11 from then on. At one lane the line has 18 stages. scan_en is 0 in
  // functional mode.
  localparam int DEPTH = 18;

  logic [3:0] skip;

  always_ff @(posedge clk) begin
    skip <= 4'd11;
  end

  logic [35:0] out_data [2];

  gavotte_tile_passline #(
    .DEPTH (DEPTH)
  ) u_original (
    .clk      (clk),
    .scan_en  (1'b0),
    .enable   (enable),
    .in_data  (in_data),
    .skip     (skip),
    .out_data (out_data[0])
  );

  gavotte_tile_passline_mutant #(
    .DEPTH (DEPTH)
  ) u_mutant (
    .clk      (clk),
    .scan_en  (1'b0),
    .enable   (enable),
    .in_data  (in_data),
    .skip     (skip),
    .out_data (out_data[1])
  );

  always_comb begin
    assert (out_data[0] == out_data[1]);
  end

endmodule
