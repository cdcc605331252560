// ============================================================================
// gavotte_tile_scale.sv : complex value times r with rounding
// ============================================================================

module gavotte_tile_scale #(
  parameter int PAYLOAD_BITS = 1
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    in_valid,
  input  logic [35:0]             value,
  input  logic [17:0]             mantissa,
  input  logic [3:0]              shift,
  input  logic [PAYLOAD_BITS-1:0] in_payload,
  output logic                    out_valid,
  output logic [35:0]             result,
  output logic [PAYLOAD_BITS-1:0] out_payload
);

  // ---------------------------------------------------------------- saturation
  function automatic logic [17:0] saturate_scaled(input logic signed [37:0] x);
    if (x > 38'sd131071) begin
      return 18'h1ffff;
    end
    if (x < -38'sd131072) begin
      return 18'h20000;
    end
    return x[17:0];
  endfunction

  // ---------------------------------------------------------------- operand registers
  logic                    operand_clk;
  logic                    operand_valid;
  logic                    partial_valid;
  logic [35:0]             value_q;
  logic [17:0]             mantissa_q;
  logic [3:0]              shift_q;
  logic [PAYLOAD_BITS-1:0] operand_payload;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      partial_valid <= 1'b0;
      out_valid     <= 1'b0;
    end else begin
      operand_valid <= in_valid;
      partial_valid <= operand_valid;
      out_valid     <= partial_valid;
    end
  end

  gavotte_clock_gate u_gate_operand (
    .clk       (clk),
    .enable    (in_valid),
    .scan_en   (scan_en),
    .gated_clk (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    value_q         <= value;
    mantissa_q      <= mantissa;
    shift_q         <= shift;
    operand_payload <= in_payload;
  end

  logic signed [17:0] value_re;
  logic signed [17:0] value_im;
  logic signed [9:0]  mantissa_high;
  logic signed [9:0]  mantissa_low;

  assign value_re      = value_q[17:0];
  assign value_im      = value_q[35:18];
  assign mantissa_high = {1'b0, mantissa_q[17:9]};
  assign mantissa_low  = {1'b0, mantissa_q[8:0]};

  // ---------------------------------------------------------------- partial products
  logic                    partial_clk;
  logic signed [27:0]      re_high;
  logic signed [27:0]      re_low;
  logic signed [27:0]      im_high;
  logic signed [27:0]      im_low;
  logic [4:0]              partial_shift;
  logic [PAYLOAD_BITS-1:0] partial_payload;

  gavotte_clock_gate u_gate_partial (
    .clk       (clk),
    .enable    (operand_valid),
    .scan_en   (scan_en),
    .gated_clk (partial_clk)
  );

  // rnd(X R, 16 - t): t is at most 15 in four bits, so the shift is never 0.
  always_ff @(posedge partial_clk) begin
    re_high         <= value_re * mantissa_high;
    re_low          <= value_re * mantissa_low;
    im_high         <= value_im * mantissa_high;
    im_low          <= value_im * mantissa_low;
    partial_shift   <= 5'd16 - {1'b0, shift_q};
    partial_payload <= operand_payload;
  end

  // ---------------------------------------------------------------- sum and rounding offset
  logic               sum_clk;
  logic signed [37:0] half;
  logic signed [37:0] sum_re;
  logic signed [37:0] sum_im;
  logic [4:0]         sum_shift;

  assign half = 38'sd1 <<< (partial_shift - 5'd1);

  gavotte_clock_gate u_gate_sum (
    .clk       (clk),
    .enable    (partial_valid),
    .scan_en   (scan_en),
    .gated_clk (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum_re      <= (38'(re_high) <<< 9) + 38'(re_low) + half;
    sum_im      <= (38'(im_high) <<< 9) + 38'(im_low) + half;
    sum_shift   <= partial_shift;
    out_payload <= partial_payload;
  end

  // ---------------------------------------------------------------- shift and saturate
  assign result = {saturate_scaled(sum_im >>> sum_shift), saturate_scaled(sum_re >>> sum_shift)};

endmodule
