// ============================================================================
// gavotte_up_merge.sv : one register level of the up-path OR tree
// ============================================================================

module gavotte_up_merge
  import gavotte_pkg::*;
#(
  parameter int SOURCES = 4
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic [SOURCES-1:0]                  in_diag_valid,
  input  logic [SOURCES-1:0][V_BITS-1:0]      in_diag,
  input  logic [SOURCES-1:0][LANES-1:0]       in_col_valid,
  input  logic [SOURCES-1:0][INDEX_BITS-1:0]  in_col_index,
  input  logic [SOURCES-1:0][LANES*36-1:0]    in_col_data,
  input  logic [SOURCES-1:0]                  in_exp_valid,
  output logic                                out_diag_valid,
  output logic [V_BITS-1:0]                   out_diag,
  output logic [LANES-1:0]                    out_col_valid,
  output logic [INDEX_BITS-1:0]               out_col_index,
  output logic [LANES*36-1:0]                 out_col_data,
  output logic                                out_exp_valid
);

  logic [V_BITS-1:0]     diag_or;
  logic [LANES-1:0]      col_valid_or;
  logic [INDEX_BITS-1:0] col_index_or;
  logic [LANES*36-1:0]   col_data_or;

  always_comb begin
    diag_or      = '0;
    col_valid_or = '0;
    col_index_or = '0;
    col_data_or  = '0;
    for (int s = 0; s < SOURCES; s++) begin
      diag_or      = diag_or | in_diag[s];
      col_valid_or = col_valid_or | in_col_valid[s];
      col_index_or = col_index_or | in_col_index[s];
      col_data_or  = col_data_or | in_col_data[s];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_diag_valid <= 1'b0;
      out_col_valid  <= '0;
      out_exp_valid  <= 1'b0;
    end else begin
      out_diag_valid <= |in_diag_valid;
      out_col_valid  <= col_valid_or;
      out_exp_valid  <= |in_exp_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_diag      <= diag_or;
    out_col_index <= col_index_or;
    out_col_data  <= col_data_or;
  end

endmodule
