// ============================================================================
// gavotte_isqrt.sv : pivot inverse square root, seed and Newton step
// ============================================================================

module gavotte_isqrt
  import gavotte_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pivot_valid,
  input  logic [17:0] pivot,
  output logic        result_valid,
  output logic [3:0]  shift,
  output logic [17:0] mantissa,
  output logic        clamped
);

  // Each multiply takes two stages: its partial products reduced to a sum and
  // a carry row, then the carry-propagate add. The last add is left to the
  // register of the caller, which holds the result ISQRT_LATENCY cycles after
  // the pivot.
  localparam int STAGES = 7;

  localparam logic [17:0] CLAMP_MANTISSA = 18'd262143;
  localparam logic [3:0]  CLAMP_SHIFT    = 4'd8;

  localparam int SQUARE_BITS  = 22;
  localparam int PRODUCT_BITS = 39;
  localparam int NEWTON_BITS  = 30;
  localparam int NEWTON_ROWS  = 11 + 3;

  logic [STAGES:1] valid_q;
  logic [STAGES:1] clamp_q;
  logic [3:0]      shift_q [STAGES:1];

  // ---------------------------------------------------------------- stage 1: normalise
  logic        pivot_clamp;
  logic [3:0]  pivot_shift;
  logic [16:0] normalised;
  logic [16:0] m1_q;

  assign pivot_clamp = pivot[17] | (pivot == 18'd0);

  // t = (16 - p) >> 1 for the leading one p
  always_comb begin
    pivot_shift = 4'd8;
    for (int i = 0; i < 17; i++) begin
      if (pivot[i]) begin
        pivot_shift = 4'((16 - i) >> 1);
      end
    end
  end

  assign normalised = pivot[16:0] << {pivot_shift, 1'b0};

  always_ff @(posedge clk) begin
    m1_q <= normalised;
  end

  // ---------------------------------------------------------------- stage 2: seed
  logic [10:0] seed;
  logic [10:0] t2_q;
  logic [16:0] m2_q;

  gavotte_isqrt_table u_table (
    .index (m1_q[16:9]),
    .seed  (seed)
  );

  always_ff @(posedge clk) begin
    t2_q <= seed;
    m2_q <= m1_q;
  end

  // ---------------------------------------------------------------- stages 3 and 4: a = T x T
  logic [10:0][SQUARE_BITS-1:0] square_rows;
  logic [SQUARE_BITS-1:0]       square_sum;
  logic [SQUARE_BITS-1:0]       square_carry;
  logic [SQUARE_BITS-1:0]       square_sum_q;
  logic [SQUARE_BITS-1:0]       square_carry_q;
  logic [10:0]                  t3_q;
  logic [16:0]                  m3_q;
  logic [SQUARE_BITS-1:0]       a4_q;
  logic [10:0]                  t4_q;
  logic [16:0]                  m4_q;

  always_comb begin
    for (int i = 0; i < 11; i++) begin
      square_rows[i] = t2_q[i] ? (SQUARE_BITS'(t2_q) << i) : '0;
    end
  end

  gavotte_csa_tree #(
    .ROWS  (11),
    .WIDTH (SQUARE_BITS)
  ) u_square_tree (
    .rows  (square_rows),
    .sum   (square_sum),
    .carry (square_carry)
  );

  always_ff @(posedge clk) begin
    square_sum_q   <= square_sum;
    square_carry_q <= square_carry;
    t3_q           <= t2_q;
    m3_q           <= m2_q;
  end

  always_ff @(posedge clk) begin
    a4_q <= square_sum_q + square_carry_q;
    t4_q <= t3_q;
    m4_q <= m3_q;
  end

  // ---------------------------------------------------------------- stages 5 and 6: b = rnd(m x a, 21)
  logic [17:0][PRODUCT_BITS-1:0] product_rows;
  logic [PRODUCT_BITS-1:0]       product_sum;
  logic [PRODUCT_BITS-1:0]       product_carry;
  logic [PRODUCT_BITS-1:0]       product_sum_q;
  logic [PRODUCT_BITS-1:0]       product_carry_q;
  logic [10:0]                   t5_q;
  logic [PRODUCT_BITS-1:0]       product;
  logic [17:0]                   b6_q;
  logic [10:0]                   t6_q;

  // The rounding constant rides in the tree as an eighteenth row.
  always_comb begin
    for (int i = 0; i < 17; i++) begin
      product_rows[i] = m4_q[i] ? (PRODUCT_BITS'(a4_q) << i) : '0;
    end
    product_rows[17] = PRODUCT_BITS'(1) << 20;
  end

  gavotte_csa_tree #(
    .ROWS  (18),
    .WIDTH (PRODUCT_BITS)
  ) u_product_tree (
    .rows  (product_rows),
    .sum   (product_sum),
    .carry (product_carry)
  );

  always_ff @(posedge clk) begin
    product_sum_q   <= product_sum;
    product_carry_q <= product_carry;
    t5_q            <= t4_q;
  end

  assign product = product_sum_q + product_carry_q;

  always_ff @(posedge clk) begin
    b6_q <= product[38:21];
    t6_q <= t5_q;
  end

  // ---------------------------------------------------------------- stage 7 and the caller: R = rnd(T x (3 x 2^16 - b), 11)
  // T x b is subtracted as the complement of each partial product, so the
  // constant row adds one per product row besides the rounding term.
  logic [NEWTON_ROWS-1:0][NEWTON_BITS-1:0] newton_rows;
  logic [NEWTON_BITS-1:0]                  newton_sum;
  logic [NEWTON_BITS-1:0]                  newton_carry;
  logic [NEWTON_BITS-1:0]                  newton_sum_q;
  logic [NEWTON_BITS-1:0]                  newton_carry_q;
  logic [NEWTON_BITS-1:0]                  newton;

  always_comb begin
    for (int i = 0; i < 11; i++) begin
      newton_rows[i] = ~(t6_q[i] ? (NEWTON_BITS'(b6_q) << i) : '0);
    end
    newton_rows[11] = NEWTON_BITS'(t6_q) << 17;
    newton_rows[12] = NEWTON_BITS'(t6_q) << 16;
    newton_rows[13] = NEWTON_BITS'(11 + (1 << 10));
  end

  gavotte_csa_tree #(
    .ROWS  (NEWTON_ROWS),
    .WIDTH (NEWTON_BITS)
  ) u_newton_tree (
    .rows  (newton_rows),
    .sum   (newton_sum),
    .carry (newton_carry)
  );

  always_ff @(posedge clk) begin
    newton_sum_q   <= newton_sum;
    newton_carry_q <= newton_carry;
  end

  assign newton = newton_sum_q + newton_carry_q;

  // ---------------------------------------------------------------- control and shift
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[STAGES-1:1], pivot_valid};
    end
  end

  always_ff @(posedge clk) begin
    clamp_q    <= {clamp_q[STAGES-1:1], pivot_clamp};
    shift_q[1] <= pivot_shift;
    for (int s = 2; s <= STAGES; s++) begin
      shift_q[s] <= shift_q[s-1];
    end
  end

  assign result_valid = valid_q[STAGES];
  assign clamped      = clamp_q[STAGES];
  assign shift        = clamp_q[STAGES] ? CLAMP_SHIFT : shift_q[STAGES];
  assign mantissa     = clamp_q[STAGES] ? CLAMP_MANTISSA : newton[28:11];

  // ---------------------------------------------------------------- checks
  a_latency : assert property (@(posedge clk) STAGES == ISQRT_LATENCY - 1);

endmodule
