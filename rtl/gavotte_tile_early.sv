// ============================================================================
// gavotte_tile_early.sv : next pivot by the early-diagonal formula
// ============================================================================

module gavotte_tile_early (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               in_valid,
  input  logic [35:0]        upper,
  input  logic [17:0]        mantissa,
  input  logic [3:0]         shift,
  input  logic signed [17:0] diagonal,
  output logic               out_valid,
  output logic [17:0]        pivot
);

  // ---------------------------------------------------------------- valid pipeline
  logic [3:0] stage_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
      out_valid   <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[2:0], in_valid};
      out_valid   <= stage_valid[3];
    end
  end

  // ---------------------------------------------------------------- squares, partial products
  logic               square_clk;
  logic signed [17:0] upper_re;
  logic signed [17:0] upper_im;
  logic signed [26:0] re_high;
  logic signed [27:0] re_low;
  logic signed [26:0] im_high;
  logic signed [27:0] im_low;
  logic [26:0]        r_high;
  logic [26:0]        r_low;
  logic [3:0]         square_shift;

  assign upper_re = upper[17:0];
  assign upper_im = upper[35:18];

  gavotte_clock_gate u_gate_square (
    .clk       (clk),
    .enable    (in_valid),
    .scan_en   (scan_en),
    .gated_clk (square_clk)
  );

  always_ff @(posedge square_clk) begin
    re_high      <= upper_re * $signed(upper_re[17:9]);
    re_low       <= upper_re * $signed({1'b0, upper_re[8:0]});
    im_high      <= upper_im * $signed(upper_im[17:9]);
    im_low       <= upper_im * $signed({1'b0, upper_im[8:0]});
    r_high       <= mantissa * mantissa[17:9];
    r_low        <= mantissa * mantissa[8:0];
    square_shift <= shift;
  end

  // ---------------------------------------------------------------- square sums
  // Only the bits above the rounding cut are kept.
  logic        sum_clk;
  logic [18:0] q_sum;
  logic [19:0] rr;
  logic [3:0]  sum_shift;
  logic [35:0] q_full;
  logic [35:0] r_full;

  assign q_full = 36'((37'(re_high) <<< 9) + 37'(re_low) + (37'(im_high) <<< 9) + 37'(im_low) + 37'sd65536);
  assign r_full = ({9'd0, r_high} << 9) + {9'd0, r_low} + 36'd32768;

  gavotte_clock_gate u_gate_sum (
    .clk       (clk),
    .enable    (stage_valid[0]),
    .scan_en   (scan_en),
    .gated_clk (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    q_sum     <= q_full[35:17];
    rr        <= r_full[35:16];
    sum_shift <= square_shift;
  end

  // ---------------------------------------------------------------- q
  // rr and the shift stay in the previous stage, which loads once a step.
  logic        factor_clk;
  logic [16:0] q;
  logic [4:0]  factor_shift;

  gavotte_clock_gate u_gate_factor (
    .clk       (clk),
    .enable    (stage_valid[1]),
    .scan_en   (scan_en),
    .gated_clk (factor_clk)
  );

  // q = sat18(rnd(.., 17)) is never negative, so the bound is 131071.
  always_ff @(posedge factor_clk) begin
    q            <= (q_sum[18:17] != 2'b00) ? 17'h1ffff : q_sum[16:0];
    factor_shift <= (sum_shift > 4'd8) ? 5'd0 : 5'd16 - {sum_shift, 1'b0};
  end

  // ---------------------------------------------------------------- product partials
  logic        product_clk;
  logic [26:0] product_high;
  logic [26:0] product_low;
  logic [4:0]  product_shift;

  gavotte_clock_gate u_gate_product (
    .clk       (clk),
    .enable    (stage_valid[2]),
    .scan_en   (scan_en),
    .gated_clk (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_high  <= q * rr[19:10];
    product_low   <= q * rr[9:0];
    product_shift <= factor_shift;
  end

  // ---------------------------------------------------------------- product and rounding offset
  logic        subtrahend_clk;
  logic [37:0] half;
  logic [37:0] subtrahend_sum;
  logic [4:0]  subtrahend_shift;

  assign half = (product_shift == 5'd0) ? 38'd0 : 38'd1 << (product_shift - 5'd1);

  gavotte_clock_gate u_gate_subtrahend (
    .clk       (clk),
    .enable    (stage_valid[3]),
    .scan_en   (scan_en),
    .gated_clk (subtrahend_clk)
  );

  always_ff @(posedge subtrahend_clk) begin
    subtrahend_sum   <= ({11'd0, product_high} << 10) + {11'd0, product_low} + half;
    subtrahend_shift <= product_shift;
  end

  // ---------------------------------------------------------------- subtract and saturate
  logic [37:0]        subtrahend_shifted;
  logic [18:0]        subtrahend;
  logic signed [19:0] difference;

  assign subtrahend_shifted = subtrahend_sum >> subtrahend_shift;
  assign subtrahend         = (subtrahend_shifted[37:18] != 20'd0) ? 19'h40000 : subtrahend_shifted[18:0];
  assign difference         = 20'(diagonal) - $signed({1'b0, subtrahend});

  always_comb begin
    if (difference < -20'sd131072) begin
      pivot = 18'h20000;
    end else begin
      pivot = difference[17:0];
    end
  end

endmodule
