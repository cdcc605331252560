// ============================================================================
// tile_exponent_delay_reset.sv : tile against the exponent delay reset mutant
// ============================================================================

module tile_exponent_delay_reset
  import gavotte_pkg::*;
(
  input  logic                core_clk,
  input  logic                core_rst_n,
  input  logic [3:0]          tile_index,
  input  logic                link_reverse,
  input  logic [2:0]          bcast_cmd,
  input  logic [3:0]          bcast_step,
  input  logic [31:0]         bcast_scalar,
  input  logic [1:0]          bcast_op_kind,
  input  logic [LANES-1:0]    bcast_op_valid,
  input  logic [3:0]          bcast_op_index,
  input  logic [5:0]          bcast_op_tag,
  input  logic [LANES*36-1:0] bcast_op_data,
  input  logic [LANES*32-1:0] bcast_ahead_data,
  input  logic                west_in_valid,
  input  logic [3:0]          west_in_index,
  input  logic [5:0]          west_in_tag,
  input  logic [35:0]         west_in_data,
  input  logic                east_in_valid,
  input  logic [3:0]          east_in_index,
  input  logic [5:0]          east_in_tag,
  input  logic [35:0]         east_in_data,
  input  logic [1:0]          scan_in
);

  tile_miter u_miter (.*);

endmodule
