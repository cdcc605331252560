// ============================================================================
// gavotte_tile_cmac.sv : complex multiply-accumulate lane
// ============================================================================

module gavotte_tile_cmac #(
  parameter int PAYLOAD_BITS = 1,
  parameter bit RUNNING_SUM  = 1'b0
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    in_valid,
  input  logic [35:0]             a,
  input  logic [35:0]             b,
  input  logic                    conjugate,
  input  logic                    accumulate,
  input  logic                    round,
  input  logic                    hold,
  input  logic [PAYLOAD_BITS-1:0] in_payload,
  output logic                    out_valid,
  output logic signed [39:0]      out_re,
  output logic signed [39:0]      out_im,
  output logic [PAYLOAD_BITS-1:0] out_payload
);

  // ---------------------------------------------------------------- operand registers
  // Operands come through wide entry multiplexers, so they are registered
  // before the partial products.
  logic                    operand_clk;
  logic                    operand_valid;
  logic                    partial_valid;
  logic [35:0]             a_q;
  logic [35:0]             b_q;
  logic                    operand_conjugate;
  logic                    operand_accumulate;
  logic                    operand_round;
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
    a_q                <= a;
    b_q                <= b;
    operand_conjugate  <= conjugate;
    operand_accumulate <= accumulate;
    operand_round      <= round;
    operand_payload    <= in_payload;
  end

  logic signed [17:0] a_re;
  logic signed [17:0] a_im;
  logic signed [8:0]  b_re_high;
  logic signed [9:0]  b_re_low;
  logic signed [8:0]  b_im_high;
  logic signed [9:0]  b_im_low;

  assign a_re      = a_q[17:0];
  assign a_im      = a_q[35:18];
  assign b_re_high = b_q[17:9];
  assign b_re_low  = {1'b0, b_q[8:0]};
  assign b_im_high = b_q[35:27];
  assign b_im_low  = {1'b0, b_q[26:18]};

  // ---------------------------------------------------------------- partial products
  logic                    partial_clk;
  logic signed [26:0]      rr_high;
  logic signed [27:0]      rr_low;
  logic signed [26:0]      ii_high;
  logic signed [27:0]      ii_low;
  logic signed [26:0]      ri_high;
  logic signed [27:0]      ri_low;
  logic signed [26:0]      ir_high;
  logic signed [27:0]      ir_low;
  logic                    partial_conjugate;
  logic                    partial_accumulate;
  logic                    partial_round;
  logic [PAYLOAD_BITS-1:0] partial_payload;

  gavotte_clock_gate u_gate_partial (
    .clk       (clk),
    .enable    (operand_valid),
    .scan_en   (scan_en),
    .gated_clk (partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    rr_high            <= a_re * b_re_high;
    rr_low             <= a_re * b_re_low;
    ii_high            <= a_im * b_im_high;
    ii_low             <= a_im * b_im_low;
    ri_high            <= a_re * b_im_high;
    ri_low             <= a_re * b_im_low;
    ir_high            <= a_im * b_re_high;
    ir_low             <= a_im * b_re_low;
    partial_conjugate  <= operand_conjugate;
    partial_accumulate <= operand_accumulate;
    partial_round      <= operand_round;
    partial_payload    <= operand_payload;
  end

  // ---------------------------------------------------------------- final add
  logic               sum_clk;
  logic signed [39:0] rr;
  logic signed [39:0] ii;
  logic signed [39:0] ri;
  logic signed [39:0] ir;
  logic signed [39:0] offset_re;
  logic signed [39:0] offset_im;
  logic signed [39:0] sum_re;
  logic signed [39:0] sum_im;

  assign rr = (40'(rr_high) <<< 9) + 40'(rr_low);
  assign ii = (40'(ii_high) <<< 9) + 40'(ii_low);
  assign ri = (40'(ri_high) <<< 9) + 40'(ri_low);
  assign ir = (40'(ir_high) <<< 9) + 40'(ir_low);

  // ---------------------------------------------------------------- running sum
  // A lane shared by two kinds of product sees others between the terms of a
  // running sum, so the sum of every product marked hold is kept apart.
  logic signed [39:0] running_re;
  logic signed [39:0] running_im;

  if (RUNNING_SUM) begin : g_running_sum
    logic               operand_hold;
    logic               partial_hold;
    logic               running_clk;
    logic signed [39:0] kept_re;
    logic signed [39:0] kept_im;

    always_ff @(posedge operand_clk) begin
      operand_hold <= hold;
    end

    always_ff @(posedge partial_clk) begin
      partial_hold <= operand_hold;
    end

    gavotte_clock_gate u_gate_running (
      .clk       (clk),
      .enable    (partial_valid && partial_hold),
      .scan_en   (scan_en),
      .gated_clk (running_clk)
    );

    always_ff @(posedge running_clk) begin
      kept_re <= sum_re;
      kept_im <= sum_im;
    end

    assign running_re = kept_re;
    assign running_im = kept_im;
  end else begin : g_output_sum
    assign running_re = out_re;
    assign running_im = out_im;
  end

  // A running sum restarts from the rounding offset, so rnd(sum, 17) is a plain shift later.
  assign offset_re = partial_accumulate ? running_re : (partial_round ? 40'sd65536 : 40'sd0);
  assign offset_im = partial_accumulate ? running_im : (partial_round ? 40'sd65536 : 40'sd0);

  assign sum_re = partial_conjugate ? offset_re + rr + ii : offset_re + rr - ii;
  assign sum_im = partial_conjugate ? offset_im + ri - ir : offset_im + ri + ir;

  gavotte_clock_gate u_gate_sum (
    .clk       (clk),
    .enable    (partial_valid),
    .scan_en   (scan_en),
    .gated_clk (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    out_re      <= sum_re;
    out_im      <= sum_im;
    out_payload <= partial_payload;
  end

endmodule
