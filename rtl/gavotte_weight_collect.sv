// ============================================================================
// gavotte_weight_collect.sv : weight rounding and packing into a weight SRAM
// ============================================================================

module gavotte_weight_collect
  import gavotte_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   bundle_start,
  input  logic                   target,           // weight SRAM of the bundle

  // upstream output of tile 0
  input  logic                   link_valid,
  input  logic [INDEX_BITS-1:0]  link_index,
  input  logic [TAG_BITS-1:0]    link_tag,
  input  logic [CPLX_BITS-1:0]   link_data,

  // weight SRAM writes
  output logic [1:0]             write_enable,
  output logic [7:0]             write_address,
  output logic [127:0]           write_data,

  output logic                   weights_done
);

  localparam int WORDS_PER_BUNDLE = WORDS;

  logic                  link_valid_q;
  logic [INDEX_BITS-1:0] link_index_q;
  logic [TAG_BITS-1:0]   link_tag_q;
  logic [CPLX_BITS-1:0]  link_data_q;
  logic                  rounded_valid_q;
  logic [INDEX_BITS-1:0] rounded_index_q;
  logic [TAG_BITS-1:0]   rounded_tag_q;
  logic [2*W_BITS-1:0]   rounded_q;
  logic                  write_q;
  logic [8:0]            words_q;
  logic                  last_written_q;

  // ---------------------------------------------------------------- link register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_valid_q <= 1'b0;
    end else begin
      link_valid_q <= link_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (link_valid) begin
      link_index_q <= link_index;
      link_tag_q   <= link_tag;
      link_data_q  <= link_data;
    end
  end

  // ---------------------------------------------------------------- sat16(rnd(w, 2))
  function automatic logic [W_BITS-1:0] round_weight(input logic [V_BITS-1:0] value);
    logic [V_BITS:0]   sum;
    logic [W_BITS:0]   quotient;
    sum      = {value[V_BITS-1], value} + (V_BITS+1)'(2);
    quotient = sum[V_BITS:2];
    if (quotient[W_BITS] != quotient[W_BITS-1]) begin
      round_weight = quotient[W_BITS] ? {1'b1, {(W_BITS-1){1'b0}}} : {1'b0, {(W_BITS-1){1'b1}}};
    end else begin
      round_weight = quotient[W_BITS-1:0];
    end
  endfunction

  // The rounded weight is registered before the lane select of the packing.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rounded_valid_q <= 1'b0;
    end else begin
      rounded_valid_q <= link_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (link_valid_q) begin
      rounded_index_q <= link_index_q;
      rounded_tag_q   <= link_tag_q;
      rounded_q       <= {round_weight(link_data_q[CPLX_BITS-1:V_BITS]), round_weight(link_data_q[V_BITS-1:0])};
    end
  end

  // ---------------------------------------------------------------- packing
  // Layer 4q + l of antenna a goes to lane l of word 4a + q.
  always_ff @(posedge clk) begin
    for (int l = 0; l < 4; l++) begin
      if (rounded_valid_q && (rounded_index_q[1:0] == 2'(l))) begin
        write_data[32*l +: 32] <= rounded_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rounded_valid_q && (rounded_index_q[1:0] == 2'd3)) begin
      write_address <= {rounded_tag_q, rounded_index_q[3:2]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_q        <= 1'b0;
      words_q        <= '0;
      last_written_q <= 1'b0;
      weights_done   <= 1'b0;
    end else begin
      write_q <= rounded_valid_q && (rounded_index_q[1:0] == 2'd3);
      if (bundle_start) begin
        words_q <= '0;
      end else if (write_q) begin
        words_q <= words_q + 9'd1;
      end
      // The word is in the macro one cycle after its request leaves here.
      last_written_q <= write_q && (words_q == 9'(WORDS_PER_BUNDLE - 1));
      weights_done   <= last_written_q;
    end
  end

  assign write_enable = {write_q & target, write_q & ~target};

endmodule
