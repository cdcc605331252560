// ============================================================================
// gavotte_bcast_stage.sv : one register stage of the broadcast
// ============================================================================

module gavotte_bcast_stage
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

  // ---------------------------------------------------------------- commands and lane valids
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_cmd      <= CMD_NOP;
      out_op_valid <= '0;
    end else begin
      out_cmd      <= in_cmd;
      out_op_valid <= in_op_valid;
    end
  end

  // ---------------------------------------------------------------- fields
  always_ff @(posedge clk) begin
    out_step       <= in_step;
    out_scalar     <= in_scalar;
    out_op_kind    <= in_op_kind;
    out_op_index   <= in_op_index;
    out_op_tag     <= in_op_tag;
    out_op_data    <= in_op_data;
    out_ahead_data <= in_ahead_data;
  end

endmodule
