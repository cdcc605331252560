// ============================================================================
// gavotte_csa_tree.sv : carry-save adder tree, rows to two
// ============================================================================

module gavotte_csa_tree #(
  parameter int ROWS  = 3,
  parameter int WIDTH = 8
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  // Every level turns each group of three rows into a sum and a carry row
  // and passes the one or two rows left over. The result is exact modulo
  // 2^WIDTH, so the caller sizes WIDTH for the full sum.
  function automatic int reduced(input int count);
    return 2 * (count / 3) + count % 3;
  endfunction

  function automatic int rows_at(input int level);
    int count;
    count = ROWS;
    for (int n = 0; n < level; n++) begin
      count = reduced(count);
    end
    return count;
  endfunction

  function automatic int level_count();
    int count;
    int levels;
    count  = ROWS;
    levels = 0;
    for (int n = 0; n < ROWS; n++) begin
      if (count > 2) begin
        count  = reduced(count);
        levels = levels + 1;
      end
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  // Each level works in place: group g writes rows 2g and 2g + 1, which no
  // later group of the level still has to read.
  always_comb begin
    logic [ROWS-1:0][WIDTH-1:0] work;
    logic [WIDTH-1:0]           x;
    logic [WIDTH-1:0]           y;
    logic [WIDTH-1:0]           z;
    work = rows;
    for (int n = 0; n < LEVELS; n++) begin
      for (int g = 0; g < rows_at(n) / 3; g++) begin
        x = work[3 * g];
        y = work[3 * g + 1];
        z = work[3 * g + 2];
        work[2 * g]     = x ^ y ^ z;
        work[2 * g + 1] = ((x & y) | (x & z) | (y & z)) << 1;
      end
      for (int r = 0; r < rows_at(n) % 3; r++) begin
        work[2 * (rows_at(n) / 3) + r] = work[3 * (rows_at(n) / 3) + r];
      end
    end
    sum   = work[0];
    carry = work[1];
  end

endmodule
