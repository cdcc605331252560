// ============================================================================
// gavotte_pkg.sv : sizes, field widths and codes shared by every level
// ============================================================================

package gavotte_pkg;

  // ---------------------------------------------------------------- sizes
  localparam int LANES       = 1;     // complex MAC lanes per tile
  localparam int LAYERS      = 16;    // tiles, one column of G each
  localparam int ANTENNAS    = 64;
  localparam int WORDS       = 256;   // 128-bit words per bundle
  localparam int ROW_SLOTS   = LAYERS / LANES;

  // ---------------------------------------------------------------- formats
  localparam int H_BITS      = 16;    // channel estimate, Q1.15
  localparam int V_BITS      = 18;    // G and L in Q1.17, x, y, w in Q3.15
  localparam int W_BITS      = 16;    // output weight, Q3.13
  localparam int ACC_BITS    = 40;
  localparam int DIAG_BITS   = 39;    // nonnegative diagonal accumulator
  localparam int EXP_BITS    = 5;
  localparam int R_BITS      = 18;    // mantissa of r, unsigned Q2.16
  localparam int SHIFT_BITS  = 4;     // exponent t of r
  localparam int CPLX_BITS   = 2 * V_BITS;
  localparam int SCALAR_BITS = 32;
  localparam int TAG_BITS    = 6;
  localparam int INDEX_BITS  = 4;

  // ---------------------------------------------------------------- control channel commands
  localparam logic [2:0] CMD_NOP        = 3'd0;
  localparam logic [2:0] CMD_GRAM_START = 3'd1;  // scalar = s
  localparam logic [2:0] CMD_EXPONENT   = 3'd2;
  localparam logic [2:0] CMD_ROUND      = 3'd3;  // scalar[4:0] = e
  localparam logic [2:0] CMD_FACTOR     = 3'd4;  // step = k, scalar = {t, R}
  localparam logic [2:0] CMD_SUBST      = 3'd5;

  // ---------------------------------------------------------------- operand channel kinds
  localparam logic [1:0] OP_AHEAD  = 2'd0;  // look-ahead only (row 0 preamble)
  localparam logic [1:0] OP_GRAM   = 2'd1;  // row of H, look-ahead of the next row
  localparam logic [1:0] OP_COLUMN = 2'd2;  // L[i][k], tag = k
  localparam logic [1:0] OP_SUBST  = 2'd3;  // b_i = conj(H[a][i]), tag = a

  // ---------------------------------------------------------------- fixed latencies
  localparam int BCAST_LATENCY = 3;   // sequencer output register to tile input register
  localparam int UP_LATENCY    = 3;   // tile output register to sequencer input register
  localparam int ISQRT_LATENCY = 8;   // sequencer input register to broadcast output register

endpackage
