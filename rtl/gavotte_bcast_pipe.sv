// ============================================================================
// gavotte_bcast_pipe.sv : two broadcast register stages for one quarter
// ============================================================================

module gavotte_bcast_pipe
  import gavotte_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic [2:0]               in_cmd,
  input  logic [3:0]               in_step,
  input  logic [SCALAR_BITS-1:0]   in_scalar,
  input  logic [1:0]               in_op_kind,
  input  logic [LANES-1:0]         in_op_valid,
  input  logic [INDEX_BITS-1:0]    in_op_index,
  input  logic [TAG_BITS-1:0]      in_op_tag,
  input  logic [LANES*36-1:0]      in_op_data,
  input  logic [LANES*32-1:0]      in_ahead_data,
  output logic [2:0]               out_cmd,
  output logic [3:0]               out_step,
  output logic [SCALAR_BITS-1:0]   out_scalar,
  output logic [1:0]               out_op_kind,
  output logic [LANES-1:0]         out_op_valid,
  output logic [INDEX_BITS-1:0]    out_op_index,
  output logic [TAG_BITS-1:0]      out_op_tag,
  output logic [LANES*36-1:0]      out_op_data,
  output logic [LANES*32-1:0]      out_ahead_data
);

  logic [2:0]             stage1_cmd;
  logic [3:0]             stage1_step;
  logic [SCALAR_BITS-1:0] stage1_scalar;
  logic [1:0]             stage1_op_kind;
  logic [LANES-1:0]       stage1_op_valid;
  logic [INDEX_BITS-1:0]  stage1_op_index;
  logic [TAG_BITS-1:0]    stage1_op_tag;
  logic [LANES*36-1:0]    stage1_op_data;
  logic [LANES*32-1:0]    stage1_ahead_data;

  // ---------------------------------------------------------------- commands and lane valids
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_cmd      <= CMD_NOP;
      stage1_op_valid <= '0;
      out_cmd         <= CMD_NOP;
      out_op_valid    <= '0;
    end else begin
      stage1_cmd      <= in_cmd;
      stage1_op_valid <= in_op_valid;
      out_cmd         <= stage1_cmd;
      out_op_valid    <= stage1_op_valid;
    end
  end

  // ---------------------------------------------------------------- fields
  always_ff @(posedge clk) begin
    stage1_step       <= in_step;
    stage1_scalar     <= in_scalar;
    stage1_op_kind    <= in_op_kind;
    stage1_op_index   <= in_op_index;
    stage1_op_tag     <= in_op_tag;
    stage1_op_data    <= in_op_data;
    stage1_ahead_data <= in_ahead_data;
    out_step          <= stage1_step;
    out_scalar        <= stage1_scalar;
    out_op_kind       <= stage1_op_kind;
    out_op_index      <= stage1_op_index;
    out_op_tag        <= stage1_op_tag;
    out_op_data       <= stage1_op_data;
    out_ahead_data    <= stage1_ahead_data;
  end

endmodule
