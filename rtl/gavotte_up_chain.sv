// ============================================================================
// gavotte_up_chain.sv : up-path OR chain of one spine half
// ============================================================================

module gavotte_up_chain
  import gavotte_pkg::*;
#(
  parameter int COLUMNS = 4
) (
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic [COLUMNS-1:0][1:0]                 in_diag_valid,
  input  logic [COLUMNS-1:0][1:0][V_BITS-1:0]     in_diag,
  input  logic [COLUMNS-1:0][1:0][LANES-1:0]      in_col_valid,
  input  logic [COLUMNS-1:0][1:0][INDEX_BITS-1:0] in_col_index,
  input  logic [COLUMNS-1:0][1:0][LANES*36-1:0]   in_col_data,
  input  logic [COLUMNS-1:0][1:0]                 in_exp_valid,
  output logic                                    out_diag_valid,
  output logic [V_BITS-1:0]                       out_diag,
  output logic [LANES-1:0]                        out_col_valid,
  output logic [INDEX_BITS-1:0]                   out_col_index,
  output logic [LANES*36-1:0]                     out_col_data,
  output logic                                    out_exp_valid
);

  localparam int UP_BITS = 1 + V_BITS + LANES + INDEX_BITS + LANES * 36 + 1;

  // Column 0 is the outermost. Each link joins the upper and the lower tile of
  // its column to the chain from further out. The links are kept, so that
  // synthesis does not turn the chain into a tree, which would run several
  // copies of the bus side by side along the spine.
  (* keep *) logic [UP_BITS-1:0] chain [COLUMNS];

  for (genvar c = 0; c < COLUMNS; c++) begin : g_link
    logic [UP_BITS-1:0] upper;
    logic [UP_BITS-1:0] lower;
    logic [UP_BITS-1:0] outer;

    assign upper = {in_diag_valid[c][0], in_diag[c][0], in_col_valid[c][0], in_col_index[c][0], in_col_data[c][0], in_exp_valid[c][0]};
    assign lower = {in_diag_valid[c][1], in_diag[c][1], in_col_valid[c][1], in_col_index[c][1], in_col_data[c][1], in_exp_valid[c][1]};

    if (c == 0) begin : g_first
      assign outer = '0;
    end else begin : g_next
      assign outer = chain[c-1];
    end

    assign chain[c] = outer | upper | lower;
  end

  logic [UP_BITS-1:0] inner;

  assign inner = chain[COLUMNS-1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_diag_valid <= 1'b0;
      out_col_valid  <= '0;
      out_exp_valid  <= 1'b0;
    end else begin
      out_diag_valid <= inner[UP_BITS-1];
      out_col_valid  <= inner[UP_BITS-2-V_BITS -: LANES];
      out_exp_valid  <= inner[0];
    end
  end

  always_ff @(posedge clk) begin
    out_diag      <= inner[UP_BITS-2 -: V_BITS];
    out_col_index <= inner[UP_BITS-2-V_BITS-LANES -: INDEX_BITS];
    out_col_data  <= inner[LANES*36 -: LANES*36];
  end

endmodule
