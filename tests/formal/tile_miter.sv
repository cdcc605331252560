// ============================================================================
// tile_miter.sv : tile against its mutant under the tile input protocol
// ============================================================================

module tile_miter
  import gavotte_pkg::*;
#(
  parameter bit SLOT_PARITY = 1'b0
) (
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

  // ---------------------------------------------------------------- two tiles
  localparam int OUTPUT_BITS = 1 + 18 + LANES + 4 + LANES * 36 + 1 + 2 * (1 + 4 + 6 + 36) + 2;

  logic [OUTPUT_BITS-1:0] outputs [2];

  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    logic                up_diag_valid;
    logic [17:0]         up_diag;
    logic [LANES-1:0]    up_col_valid;
    logic [3:0]          up_col_index;
    logic [LANES*36-1:0] up_col_data;
    logic                up_exp_valid;
    logic                west_out_valid;
    logic [3:0]          west_out_index;
    logic [5:0]          west_out_tag;
    logic [35:0]         west_out_data;
    logic                east_out_valid;
    logic [3:0]          east_out_index;
    logic [5:0]          east_out_tag;
    logic [35:0]         east_out_data;
    logic [1:0]          scan_out;
    logic                scan_en;

    assign scan_en = 1'b0;

    if (copy == 0) begin : g_original
      gavotte_tile u_tile (.*);
    end else begin : g_mutant
      gavotte_tile_mutant u_tile (.*);
    end

    assign outputs[copy] = {up_diag_valid, up_diag, up_col_valid, up_col_index, up_col_data,
                            up_exp_valid, west_out_valid, west_out_index, west_out_tag,
                            west_out_data, east_out_valid, east_out_index, east_out_tag,
                            east_out_data, scan_out};
  end

  always_comb begin
    assert (outputs[0] == outputs[1]);
  end

  // ---------------------------------------------------------------- input protocol
  // The tile's inputs keep the order of the block specification (sections
  // 2.6, 2.7, 3 and 4). After a core reset the spine sends nothing but
  // GRAM_START. A bundle has its Gram beats, then EXPONENT, ROUND and the
  // column steps in ascending order, then SUBST and the substitution. ROUND
  // carries e, which the spine finds from the tile's answer to EXPONENT, so it
  // comes no sooner than that answer leaves the tile (6 cycles). A new bundle
  // starts only after the rounding (17 cycles). A column beat carries entries
  // below its diagonal, and a link carries only the entries that its wave
  // still has to reach. A core reset lasts 16 cycles at least (interface
  // specification, section 7.2). Every rule counts in the cycles in which the
  // tile's input registers take the ports.
  localparam logic [1:0] STAGE_GRAM     = 2'd0;
  localparam logic [1:0] STAGE_EXPONENT = 2'd1;
  localparam logic [1:0] STAGE_ROUND    = 2'd2;
  localparam logic [1:0] STAGE_FACTOR   = 2'd3;

  logic       constants_taken;
  logic [3:0] tile_held;
  logic       reverse_held;
  logic [4:0] reset_run;
  logic       started;
  logic [1:0] stage;
  logic [4:0] stage_cycles;
  logic [3:0] last_step;
  logic       subst_seen;
  logic       subst_odd;

  always_ff @(posedge core_clk) begin
    constants_taken <= 1'b1;
    tile_held       <= tile_index;
    reverse_held    <= link_reverse;

    if (!core_rst_n) begin
      reset_run <= (reset_run == 5'd31) ? reset_run : reset_run + 5'd1;
    end else begin
      reset_run <= 5'd0;
    end

    if (stage_cycles != 5'd31) begin
      stage_cycles <= stage_cycles + 5'd1;
    end
    subst_odd <= !subst_odd;

    if (reset_run >= 5'd3) begin
      started    <= 1'b0;
      subst_seen <= 1'b0;
    end else if (bcast_cmd == CMD_GRAM_START) begin
      started      <= 1'b1;
      stage        <= STAGE_GRAM;
      stage_cycles <= 5'd0;
      subst_seen   <= 1'b0;
    end else if (bcast_cmd == CMD_EXPONENT) begin
      stage        <= STAGE_EXPONENT;
      stage_cycles <= 5'd0;
    end else if (bcast_cmd == CMD_ROUND) begin
      stage        <= STAGE_ROUND;
      stage_cycles <= 5'd0;
    end else if (bcast_cmd == CMD_FACTOR) begin
      stage     <= STAGE_FACTOR;
      last_step <= bcast_step;
    end else if (bcast_cmd == CMD_SUBST) begin
      subst_seen <= 1'b1;
      subst_odd  <= 1'b1;
    end
  end

  logic       op_beat;
  logic       gram_beat;
  logic       column_beat;
  logic       downstream_valid;
  logic [3:0] downstream_index;
  logic       upstream_valid;
  logic [3:0] upstream_index;
  logic       forward_in;
  logic       forward_out;

  assign op_beat          = bcast_op_valid[0];
  assign gram_beat        = op_beat && ((bcast_op_kind == OP_GRAM) || (bcast_op_kind == OP_AHEAD));
  assign column_beat      = op_beat && (bcast_op_kind == OP_COLUMN);
  assign downstream_valid = link_reverse ? east_in_valid : west_in_valid;
  assign downstream_index = link_reverse ? east_in_index : west_in_index;
  assign upstream_valid   = link_reverse ? west_in_valid : east_in_valid;
  assign upstream_index   = link_reverse ? west_in_index : east_in_index;

  // Tile 0 takes its forward wave from SUBST beats, the others from upstream.
  assign forward_in  = (tile_index == 4'd0) ? (op_beat && (bcast_op_kind == OP_SUBST)) : upstream_valid;
  assign forward_out = link_reverse ? g_copy[0].east_out_valid : g_copy[0].west_out_valid;

  always_comb begin
    // the straps are constant
    if (constants_taken) begin
      assume (tile_index == tile_held);
      assume (link_reverse == reverse_held);
    end

    // the shortest core reset
    if ((reset_run != 5'd0) && (reset_run < 5'd16)) begin
      assume (!core_rst_n);
    end

    // before the first bundle and after a core reset
    if (!started) begin
      assume ((bcast_cmd == CMD_NOP) || (bcast_cmd == CMD_GRAM_START));
      assume (!op_beat);
      if (reset_run == 5'd0) begin
        assume (!west_in_valid && !east_in_valid);
      end
    end

    // bundle order
    if (started && (bcast_cmd != CMD_GRAM_START)) begin
      case (stage)
        STAGE_GRAM: begin
          assume (!op_beat || gram_beat);
          assume ((bcast_cmd == CMD_NOP) || (bcast_cmd == CMD_EXPONENT));
        end
        STAGE_EXPONENT: begin
          assume (!op_beat);
          assume ((bcast_cmd == CMD_NOP) || ((bcast_cmd == CMD_ROUND) && (stage_cycles >= 5'd5)));
        end
        STAGE_ROUND: begin
          assume (!op_beat);
          assume ((bcast_cmd == CMD_NOP) || (bcast_cmd == CMD_FACTOR));
        end
        default: begin
          assume (!gram_beat);
          assume ((bcast_cmd != CMD_EXPONENT) && (bcast_cmd != CMD_ROUND));
          if (bcast_cmd == CMD_FACTOR) begin
            assume (bcast_step > last_step);
          end
        end
      endcase
    end
    if (started && (bcast_cmd == CMD_GRAM_START)) begin
      assume (!((stage == STAGE_EXPONENT) && (stage_cycles < 5'd5)));
      assume (!((stage == STAGE_ROUND) && (stage_cycles < 5'd16)));
    end

    // L[i][k] for i > k only
    if (column_beat) begin
      assume (bcast_op_index > bcast_op_tag[3:0]);
    end

    // x_i for i >= k from upstream, w_j for j > k from downstream
    if (upstream_valid) begin
      assume (upstream_index >= tile_index);
    end
    if (downstream_valid) begin
      assume (downstream_index > tile_index);
    end

    // Forward words an odd number of cycles after SUBST, in and out
    if (SLOT_PARITY) begin
      if (forward_in) begin
        assume (subst_seen && subst_odd);
      end
      if (forward_out) begin
        assert (subst_seen && subst_odd);
      end
    end
  end

endmodule
