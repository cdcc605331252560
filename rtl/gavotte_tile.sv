// ============================================================================
// gavotte_tile.sv : hardened tile holding one column of G
// ============================================================================

module gavotte_tile
  import gavotte_pkg::*;
(
  input  logic                     core_clk,
  input  logic                     core_rst_n,
  input  logic [3:0]               tile_index,
  input  logic                     link_reverse,
  input  logic [2:0]               bcast_cmd,
  input  logic [3:0]               bcast_step,
  input  logic [31:0]              bcast_scalar,
  input  logic [1:0]               bcast_op_kind,
  input  logic [LANES-1:0]         bcast_op_valid,
  input  logic [3:0]               bcast_op_index,
  input  logic [5:0]               bcast_op_tag,
  input  logic [LANES*36-1:0]      bcast_op_data,
  input  logic [LANES*32-1:0]      bcast_ahead_data,
  output logic                     up_diag_valid,
  output logic [17:0]              up_diag,
  output logic [LANES-1:0]         up_col_valid,
  output logic [3:0]               up_col_index,
  output logic [LANES*36-1:0]      up_col_data,
  output logic                     up_exp_valid,
  input  logic                     west_in_valid,
  input  logic [3:0]               west_in_index,
  input  logic [5:0]               west_in_tag,
  input  logic [35:0]              west_in_data,
  output logic                     west_out_valid,
  output logic [3:0]               west_out_index,
  output logic [5:0]               west_out_tag,
  output logic [35:0]              west_out_data,
  input  logic                     east_in_valid,
  input  logic [3:0]               east_in_index,
  input  logic [5:0]               east_in_tag,
  input  logic [35:0]              east_in_data,
  output logic                     east_out_valid,
  output logic [3:0]               east_out_index,
  output logic [5:0]               east_out_tag,
  output logic [35:0]              east_out_data,
  input  logic                     scan_en,
  input  logic [1:0]               scan_in,
  output logic [1:0]               scan_out
);

  // The substitution has a schedule for one and for two lanes only.
  a_lanes : assert property (@(posedge core_clk) LANES inside {1, 2});

  // ---------------------------------------------------------------- local types
  localparam logic [1:0] MAC_GRAM     = 2'd0;
  localparam logic [1:0] MAC_UPDATE   = 2'd1;
  localparam logic [1:0] MAC_FORWARD  = 2'd2;
  localparam logic [1:0] MAC_BACKWARD = 2'd3;

  localparam logic [1:0] SCALE_COLUMN = 2'd0;
  localparam logic [1:0] SCALE_U      = 2'd1;
  localparam logic [1:0] SCALE_Y      = 2'd2;
  localparam logic [1:0] SCALE_W      = 2'd3;

  // At one lane tile k writes L[i][k] through a store port of its own,
  // because the rank-1 updates of step k-1 are still arriving.
  localparam int WRITE_PORTS   = (LANES == 1) ? 2 : LANES;
  localparam int COLUMN_PORT   = WRITE_PORTS - LANES;
  localparam int BACKWARD_LANE = LANES - 1;
  localparam int FORWARD_DELAY = (LANES == 1) ? 1 : 2;
  localparam int PASS_DEPTH    = (LANES == 1) ? 18 : 21;
  localparam int ROUND_BITS    = $clog2(ROW_SLOTS);
  localparam int EXP_DROP      = (LANES * 36 >= DIAG_BITS) ? 0 : DIAG_BITS - LANES * 36;

  typedef struct packed {
    logic [3:0]  index;
    logic [5:0]  tag;
    logic [35:0] data;
  } link_word_t;

  typedef struct packed {
    logic [1:0]  kind;
    logic [3:0]  index;
    logic [5:0]  tag;
    logic        last;
    logic [35:0] x;
  } mac_payload_t;

  typedef struct packed {
    logic [1:0] kind;
    logic [3:0] index;
    logic [5:0] tag;
  } scale_payload_t;

  // ---------------------------------------------------------------- saturation
  function automatic logic [17:0] saturate(input logic signed [40:0] x);
    if (x > 41'sd131071) begin
      return 18'h1ffff;
    end
    if (x < -41'sd131072) begin
      return 18'h20000;
    end
    return x[17:0];
  endfunction

  // x - rnd(p, 17) for a sum p that already carries the rounding offset
  function automatic logic [17:0] subtract_product(input logic [17:0] x, input logic signed [39:0] p);
    return saturate(41'($signed(x)) - 41'(p >>> 17));
  endfunction

  // ---------------------------------------------------------------- reset and straps
  logic       rst_n;
  logic [3:0] tile;
  logic       reverse;
  logic       first_tile;
  logic       last_tile;

  always_ff @(posedge core_clk) begin
    rst_n <= core_rst_n;
  end

  always_ff @(posedge core_clk) begin
    tile    <= tile_index;
    reverse <= link_reverse;
  end

  assign first_tile = tile == 4'd0;
  assign last_tile  = tile == 4'd15;

  // ---------------------------------------------------------------- input registers
  logic [2:0]                  command;
  logic [3:0]                  step;
  logic [31:0]                 scalar;
  logic [1:0]                  op_kind;
  logic [LANES-1:0]            op_valid;
  logic [3:0]                  op_index;
  logic [5:0]                  op_tag;
  logic [LANES-1:0][35:0]      op_data;
  logic [LANES-1:0][31:0]      ahead;
  logic                        west_valid;
  logic                        east_valid;
  link_word_t                  west_word;
  link_word_t                  east_word;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      command    <= CMD_NOP;
      op_valid   <= '0;
      west_valid <= 1'b0;
      east_valid <= 1'b0;
    end else begin
      command    <= bcast_cmd;
      op_valid   <= bcast_op_valid;
      west_valid <= west_in_valid;
      east_valid <= east_in_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    step      <= bcast_step;
    scalar    <= bcast_scalar;
    op_kind   <= bcast_op_kind;
    op_index  <= bcast_op_index;
    op_tag    <= bcast_op_tag;
    op_data   <= bcast_op_data;
    ahead     <= bcast_ahead_data;
    west_word <= '{index: west_in_index, tag: west_in_tag, data: west_in_data};
    east_word <= '{index: east_in_index, tag: east_in_tag, data: east_in_data};
  end

  // ---------------------------------------------------------------- command decode
  logic gram_start;
  logic exponent;
  logic round_start;
  logic factor;
  logic factor_own;
  logic factor_next;
  logic factor_lower;
  logic subst_start;

  assign gram_start   = command == CMD_GRAM_START;
  assign exponent     = command == CMD_EXPONENT;
  assign round_start  = command == CMD_ROUND;
  assign factor       = command == CMD_FACTOR;
  assign factor_own   = factor && (step == tile);
  assign factor_next  = factor && ({1'b0, step} + 5'd1 == {1'b0, tile});
  assign factor_lower = factor && (step < tile);
  assign subst_start  = command == CMD_SUBST;

  // ---------------------------------------------------------------- operand decode
  logic [LANES-1:0][3:0] lane_index;
  logic [LANES-1:0]      gram_beat;
  logic [LANES-1:0]      update_beat;
  logic [LANES-1:0]      ahead_hit;
  logic                  subst_beat;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_index[l]  = op_index + 4'(l);
      gram_beat[l]   = op_valid[l] && (op_kind == OP_GRAM);
      ahead_hit[l]   = op_valid[l] && ((op_kind == OP_GRAM) || (op_kind == OP_AHEAD)) && (lane_index[l] == tile);
      // Tile k+1 skips its own diagonal, which the early formula has replaced.
      update_beat[l] = op_valid[l] && (op_kind == OP_COLUMN) && (op_tag[3:0] < tile)
                       && !((op_tag[3:0] + 4'd1 == tile) && (lane_index[l] == tile));
    end
  end

  assign subst_beat = first_tile && op_valid[0] && (op_kind == OP_SUBST);

  // ---------------------------------------------------------------- column store
  logic [LAYERS-1:0][39:0] entry_re;
  logic [LAYERS-1:0][39:0] entry_im;
  logic [LAYERS-1:0][35:0] column;
  logic [WRITE_PORTS-1:0]        write_valid;
  logic [WRITE_PORTS-1:0]        write_wide;
  logic [WRITE_PORTS-1:0][3:0]   write_index;
  logic [WRITE_PORTS-1:0][39:0]  write_re;
  logic [WRITE_PORTS-1:0][39:0]  write_im;
  logic                    early_valid;
  logic [17:0]             early_pivot;
  logic [DIAG_BITS-1:0]    diagonal_re;

  always_comb begin
    for (int i = 0; i < LAYERS; i++) begin
      column[i] = {entry_im[i][17:0], entry_re[i][17:0]};
    end
  end

  assign diagonal_re = entry_re[tile][DIAG_BITS-1:0];

  gavotte_tile_store #(
    .PORTS (WRITE_PORTS)
  ) u_store (
    .clk            (core_clk),
    .scan_en        (scan_en),
    .clear          (gram_start),
    .diagonal_index (tile),
    .noise          (scalar),
    .write_valid    (write_valid),
    .write_wide     (write_wide),
    .write_index    (write_index),
    .write_re       (write_re),
    .write_im       (write_im),
    .pivot_valid    (early_valid),
    .pivot          (early_pivot),
    .entry_re       (entry_re),
    .entry_im       (entry_im)
  );

  // ---------------------------------------------------------------- own element of H
  // Row a uses the copy of its parity, while the look-ahead of row a+1 fills
  // the other one, so rows can follow back to back or with gaps.
  logic [1:0][31:0] own;
  logic             own_parity;

  assign own_parity = (op_kind == OP_AHEAD) ? 1'b0 : !op_tag[0];

  always_ff @(posedge core_clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (ahead_hit[l]) begin
        own[own_parity] <= ahead[l];
      end
    end
  end

  // ---------------------------------------------------------------- kept r and u
  logic [17:0]      r_mantissa;
  logic [3:0]       r_shift;
  logic [17:0]      scale_mantissa;
  logic [3:0]       scale_shift;
  logic [1:0][35:0] u;

  always_ff @(posedge core_clk) begin
    if (factor_own) begin
      r_mantissa <= scalar[17:0];
      r_shift    <= scalar[21:18];
    end
  end

  assign scale_mantissa = factor ? scalar[17:0] : r_mantissa;
  assign scale_shift    = factor ? scalar[21:18] : r_shift;

  // ---------------------------------------------------------------- link sides
  logic       upstream_valid;
  link_word_t upstream_word;
  logic       downstream_valid;
  link_word_t downstream_word;
  logic       forward_in_valid;
  link_word_t forward_in_word;
  logic       forward_valid;
  link_word_t forward_word;

  assign upstream_valid   = reverse ? west_valid : east_valid;
  assign upstream_word    = reverse ? west_word : east_word;
  assign downstream_valid = reverse ? east_valid : west_valid;
  assign downstream_word  = reverse ? east_word : west_word;

  assign forward_in_valid = first_tile ? subst_beat : upstream_valid;
  assign forward_in_word  = first_tile ? '{index: op_index, tag: op_tag, data: op_data[0]} : upstream_word;

  // ---------------------------------------------------------------- substitution slots
  // At one lane the cycles after SUBST alternate between even slots (x_k into
  // the scale lane, backward products into the MAC lane) and odd slots
  // (forward products, z into the scale lane). Each wave spends an even number
  // of cycles in a tile and on its link, so its words arrive in even slots. A
  // forward word in an odd slot (SUBST beats sent an even number of cycles
  // after SUBST) is held one cycle.
  logic odd_slot;

  if (LANES == 1) begin : g_slots
    logic       late_clk;
    logic       late_valid;
    link_word_t late_word;

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        odd_slot   <= 1'b0;
        late_valid <= 1'b0;
      end else begin
        odd_slot   <= !subst_start && !odd_slot;
        late_valid <= forward_in_valid && odd_slot;
      end
    end

    gavotte_clock_gate u_gate_late (
      .clk       (core_clk),
      .enable    (forward_in_valid && odd_slot),
      .scan_en   (scan_en),
      .gated_clk (late_clk)
    );

    always_ff @(posedge late_clk) begin
      late_word <= forward_in_word;
    end

    assign forward_valid = late_valid || (forward_in_valid && !odd_slot);
    assign forward_word  = late_valid ? late_word : forward_in_word;
  end else begin : g_no_slots
    assign odd_slot      = 1'b0;
    assign forward_valid = forward_in_valid;
    assign forward_word  = forward_in_word;
  end

  // ---------------------------------------------------------------- forward delay
  // Entries after x_k wait, so x_k+1 meets y_k as it leaves the scale lane
  // and takes it from there.
  logic [FORWARD_DELAY-1:0]       delay_valid;
  link_word_t [FORWARD_DELAY-1:0] delay_word;
  logic                           delay_last_valid;
  link_word_t                     delay_last;
  logic                           forward_own;
  logic                           forward_pass;

  assign forward_own  = forward_valid && (forward_word.index == tile);
  assign forward_pass = forward_valid && (forward_word.index > tile);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      delay_valid <= '0;
    end else begin
      delay_valid <= FORWARD_DELAY'({delay_valid, forward_pass});
    end
  end

  always_ff @(posedge core_clk) begin
    delay_word <= $bits(delay_word)'({delay_word, forward_word});
  end

  assign delay_last_valid = delay_valid[FORWARD_DELAY-1];
  assign delay_last       = delay_word[FORWARD_DELAY-1];

  // ---------------------------------------------------------------- column sequence
  logic       column_active;
  logic [3:0] column_index;
  logic       column_issue;
  logic [3:0] column_issue_index;
  logic [4:0] column_after;

  assign column_issue       = (factor_own && !last_tile) || column_active;
  assign column_issue_index = column_active ? column_index : tile + 4'd1;
  assign column_after       = {1'b0, column_issue_index} + 5'(LANES);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      column_active <= 1'b0;
    end else begin
      column_active <= column_issue && (column_after <= 5'd15);
    end
  end

  always_ff @(posedge core_clk) begin
    column_index <= column_after[3:0];
  end

  // ---------------------------------------------------------------- scale lanes
  logic [LANES-1:0]                 scale_in_valid;
  logic [LANES-1:0][35:0]           scale_value;
  scale_payload_t [LANES-1:0]       scale_in_payload;
  logic [LANES-1:0]                 scale_out_valid;
  logic [LANES-1:0][35:0]           scale_result;
  scale_payload_t [LANES-1:0]       scale_out_payload;
  logic                             w_start;
  logic [35:0]                      z_value;
  logic [5:0]                       z_tag;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      scale_in_valid[l]   = column_issue && ({1'b0, column_issue_index} + 5'(l) <= 5'd15);
      scale_value[l]      = column[column_issue_index + 4'(l)];
      scale_in_payload[l] = '{kind: SCALE_COLUMN, index: column_issue_index, tag: 6'd0};
    end
    if (factor_lower) begin
      scale_in_valid[0]   = 1'b1;
      scale_value[0]      = column[step];
      scale_in_payload[0] = '{kind: SCALE_U, index: step, tag: {5'd0, step[0]}};
    end
    if (forward_own) begin
      scale_in_valid[0]   = 1'b1;
      scale_value[0]      = forward_word.data;
      scale_in_payload[0] = '{kind: SCALE_Y, index: tile, tag: forward_word.tag};
    end
    if (w_start) begin
      scale_in_valid[BACKWARD_LANE]   = 1'b1;
      scale_value[BACKWARD_LANE]      = z_value;
      scale_in_payload[BACKWARD_LANE] = '{kind: SCALE_W, index: tile, tag: z_tag};
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_scale
    gavotte_tile_scale #(
      .PAYLOAD_BITS ($bits(scale_payload_t))
    ) u_scale (
      .clk         (core_clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .in_valid    (scale_in_valid[l]),
      .value       (scale_value[l]),
      .mantissa    (scale_mantissa),
      .shift       (scale_shift),
      .in_payload  (scale_in_payload[l]),
      .out_valid   (scale_out_valid[l]),
      .result      (scale_result[l]),
      .out_payload (scale_out_payload[l])
    );
  end

  // ---------------------------------------------------------------- u, y
  logic        u_load;
  logic        y_load;
  logic [35:0] y_current;

  assign u_load = scale_out_valid[0] && (scale_out_payload[0].kind == SCALE_U);
  assign y_load = scale_out_valid[0] && (scale_out_payload[0].kind == SCALE_Y);

  always_ff @(posedge core_clk) begin
    if (u_load) begin
      u[scale_out_payload[0].tag[0]] <= scale_result[0];
    end
    if (y_load) begin
      y_current <= scale_result[0];
    end
  end

  // ---------------------------------------------------------------- multiply-accumulate lanes
  logic [LANES-1:0]               mac_in_valid;
  logic [LANES-1:0][35:0]         mac_a;
  logic [LANES-1:0][35:0]         mac_b;
  logic [LANES-1:0]               mac_conjugate;
  logic [LANES-1:0]               mac_accumulate;
  logic [LANES-1:0]               mac_round;
  logic [LANES-1:0]               mac_hold;
  mac_payload_t [LANES-1:0]       mac_in_payload;
  logic [LANES-1:0]               mac_out_valid;
  logic signed [LANES-1:0][39:0]  mac_re;
  logic signed [LANES-1:0][39:0]  mac_im;
  mac_payload_t [LANES-1:0]       mac_out_payload;
  logic [31:0]                    own_row;

  assign own_row = own[op_tag[0]];

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      mac_in_valid[l]   = gram_beat[l] || update_beat[l];
      mac_a[l]          = op_data[l];
      mac_b[l]          = {{2{own_row[31]}}, own_row[31:16], {2{own_row[15]}}, own_row[15:0]};
      mac_conjugate[l]  = 1'b1;
      mac_accumulate[l] = 1'b0;
      mac_round[l]      = 1'b0;
      mac_hold[l]       = 1'b0;
      mac_in_payload[l] = '{kind: MAC_GRAM, index: lane_index[l], tag: op_tag, last: 1'b0, x: delay_last.data};
      if (update_beat[l]) begin
        mac_b[l]               = u[op_tag[0]];
        mac_conjugate[l]       = 1'b0;
        mac_round[l]           = 1'b1;
        mac_in_payload[l].kind = MAC_UPDATE;
      end
    end

    // forward wave, x_i - L[i][k] y_k
    if (delay_last_valid) begin
      mac_in_valid[0]   = 1'b1;
      mac_a[0]          = column[delay_last.index];
      mac_b[0]          = y_load ? scale_result[0] : y_current;
      mac_conjugate[0]  = 1'b0;
      mac_round[0]      = 1'b1;
      mac_in_payload[0] = '{kind: MAC_FORWARD, index: delay_last.index, tag: delay_last.tag, last: 1'b0,
                            x: delay_last.data};
    end

    // backward wave, sum of conj(L[j][k]) w_j
    if (downstream_valid) begin
      mac_in_valid[BACKWARD_LANE]   = 1'b1;
      mac_a[BACKWARD_LANE]          = column[downstream_word.index];
      mac_b[BACKWARD_LANE]          = downstream_word.data;
      mac_conjugate[BACKWARD_LANE]  = 1'b1;
      mac_accumulate[BACKWARD_LANE] = downstream_word.index != tile + 4'd1;
      mac_round[BACKWARD_LANE]      = 1'b1;
      mac_hold[BACKWARD_LANE]       = 1'b1;
      mac_in_payload[BACKWARD_LANE] = '{kind: MAC_BACKWARD, index: downstream_word.index, tag: downstream_word.tag,
                                        last: downstream_word.index == 4'd15, x: 36'd0};
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_mac
    gavotte_tile_cmac #(
      .PAYLOAD_BITS ($bits(mac_payload_t)),
      .RUNNING_SUM  (LANES == 1)
    ) u_mac (
      .clk         (core_clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .in_valid    (mac_in_valid[l]),
      .a           (mac_a[l]),
      .b           (mac_b[l]),
      .conjugate   (mac_conjugate[l]),
      .accumulate  (mac_accumulate[l]),
      .round       (mac_round[l]),
      .hold        (mac_hold[l]),
      .in_payload  (mac_in_payload[l]),
      .out_valid   (mac_out_valid[l]),
      .out_re      (mac_re[l]),
      .out_im      (mac_im[l]),
      .out_payload (mac_out_payload[l])
    );
  end

  // ---------------------------------------------------------------- rounding sequence
  logic                  round_active;
  logic [ROUND_BITS-1:0] round_slot;
  logic [4:0]            round_exponent;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      round_active <= 1'b0;
      round_slot   <= '0;
    end else if (round_start) begin
      round_active <= 1'b1;
      round_slot   <= '0;
    end else if (round_active) begin
      round_active <= round_slot != ROUND_BITS'(ROW_SLOTS - 1);
      round_slot   <= round_slot + 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (round_start) begin
      round_exponent <= scalar[4:0];
    end
  end

  // sat18(rnd(A, e)). After the shift, bit 0 is the rounding increment and
  // bits 18:1 the result. The range test and the increment run side by side
  // instead of through one wide adder.
  function automatic logic [17:0] round_entry(input logic [39:0] value, input logic [4:0] e);
    logic signed [40:0] shifted;
    logic               fits;
    shifted = $signed({value, 1'b0}) >>> e;
    fits    = (shifted[40:18] == '0) || (shifted[40:18] == '1);
    if (!fits) begin
      return shifted[40] ? 18'h20000 : 18'h1ffff;
    end
    if (shifted[0] && (shifted[18:1] == 18'h1ffff)) begin
      return 18'h1ffff;
    end
    return shifted[18:1] + 18'(shifted[0]);
  endfunction

  // ---------------------------------------------------------------- column store writes
  logic [LANES-1:0]        up_col_valid_next;
  logic [LANES-1:0][35:0]  up_col_lane;
  logic [LANES-1:0]        column_store;
  logic [3:0]              column_store_index;
  logic [3:0]              round_index;

  always_comb begin
    round_index = '0;
    for (int p = LANES; p < WRITE_PORTS; p++) begin
      write_valid[p] = 1'b0;
      write_wide[p]  = 1'b0;
      write_index[p] = column_store_index + 4'(p - COLUMN_PORT);
      write_re[p]    = {22'd0, up_col_lane[p - COLUMN_PORT][17:0]};
      write_im[p]    = {22'd0, up_col_lane[p - COLUMN_PORT][35:18]};
    end

    for (int l = 0; l < LANES; l++) begin
      write_valid[l] = 1'b0;
      write_wide[l]  = 1'b0;
      write_index[l] = mac_out_payload[l].index;
      write_re[l]    = entry_re[mac_out_payload[l].index] + mac_re[l];
      write_im[l]    = entry_im[mac_out_payload[l].index] + mac_im[l];
      if (mac_out_valid[l] && (mac_out_payload[l].kind == MAC_GRAM)) begin
        write_valid[l] = 1'b1;
        write_wide[l]  = 1'b1;
      end
      if (mac_out_valid[l] && (mac_out_payload[l].kind == MAC_UPDATE)) begin
        write_valid[l] = 1'b1;
        write_re[l]    = {22'd0, subtract_product(column[mac_out_payload[l].index][17:0], mac_re[l])};
        write_im[l]    = {22'd0, subtract_product(column[mac_out_payload[l].index][35:18], mac_im[l])};
      end
      if (round_active) begin
        round_index    = 4'(LANES * int'(round_slot) + l);
        write_valid[l] = 1'b1;
        write_index[l] = round_index;
        write_re[l]    = {22'd0, round_entry(entry_re[round_index], round_exponent)};
        write_im[l]    = {22'd0, round_entry(entry_im[round_index], round_exponent)};
      end
    end

    // Tile k writes L[i][k] over C[i][k] from its own output register.
    for (int l = 0; l < LANES; l++) begin
      if (column_store[l]) begin
        write_valid[COLUMN_PORT + l] = 1'b1;
        write_index[COLUMN_PORT + l] = column_store_index + 4'(l);
        write_re[COLUMN_PORT + l]    = {22'd0, up_col_lane[l][17:0]};
        write_im[COLUMN_PORT + l]    = {22'd0, up_col_lane[l][35:18]};
      end
    end
  end

  assign up_col_lane = up_col_data;

  // ---------------------------------------------------------------- early diagonal
  // Tile k+1 reads C[k][k+1] and its diagonal at fixed places. Both are
  // copied every cycle, so FACTOR k finds them registered. Their last update
  // comes from column k-1 and lands long before FACTOR k.
  logic [35:0] early_upper;
  logic [17:0] early_diagonal;

  always_ff @(posedge core_clk) begin
    early_upper    <= column[tile - 4'd1];
    early_diagonal <= diagonal_re[17:0];
  end

  gavotte_tile_early u_early (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (factor_next),
    .upper     (early_upper),
    .mantissa  (scalar[17:0]),
    .shift     (scalar[21:18]),
    .diagonal  (early_diagonal),
    .out_valid (early_valid),
    .pivot     (early_pivot)
  );

  // ---------------------------------------------------------------- exponent answer
  // Four cycles cover a GRAM beat taken in the same cycle as EXPONENT.
  logic [3:0] exponent_delay;
  logic       exponent_fire;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      exponent_delay <= '0;
    end else begin
      exponent_delay <= {exponent_delay[2:0], exponent};
    end
  end

  assign exponent_fire = exponent_delay[3];

  // ---------------------------------------------------------------- up path
  // The spine ORs every tile, so every field is zero outside its own slot.
  logic        pivot_fire;
  logic [17:0] pivot_next;
  logic        first_pivot;

  assign first_pivot = first_tile && round_active && (round_slot == '0);
  assign pivot_fire  = early_valid || first_pivot;
  assign pivot_next  = early_valid ? early_pivot : (first_pivot ? write_re[0][17:0] : 18'd0);

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      up_col_valid_next[l] = scale_out_valid[l] && (scale_out_payload[l].kind == SCALE_COLUMN);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      up_diag_valid <= 1'b0;
      up_col_valid  <= '0;
      up_exp_valid  <= 1'b0;
    end else begin
      up_diag_valid <= pivot_fire;
      up_col_valid  <= up_col_valid_next;
      up_exp_valid  <= exponent_fire;
    end
  end

  // The store takes its own copy of the beat, so the port register drives
  // only the port.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      column_store <= '0;
    end else begin
      column_store <= up_col_valid_next;
    end
  end

  always_ff @(posedge core_clk) begin
    column_store_index <= scale_out_payload[0].index;
  end

  always_ff @(posedge core_clk) begin
    up_diag      <= pivot_next;
    up_col_index <= (|up_col_valid_next) ? scale_out_payload[0].index : 4'd0;
    // At one lane the field holds bits 38:3 of the diagonal. The block
    // exponent depends on bits 38:17 only, so the spine loses nothing.
    if (exponent_fire) begin
      up_col_data <= (LANES * 36)'(diagonal_re >> EXP_DROP);
    end else begin
      for (int l = 0; l < LANES; l++) begin
        up_col_data[36*l +: 36] <= up_col_valid_next[l] ? scale_result[l] : 36'd0;
      end
    end
  end

  // ---------------------------------------------------------------- y buffer and z
  logic [35:0] y_stored;

  gavotte_tile_ybuf u_ybuf (
    .clk         (core_clk),
    .scan_en     (scan_en),
    .write_valid (y_load),
    .write_index (scale_out_payload[0].tag[4:0]),
    .write_data  (scale_result[0]),
    .read_index  (mac_out_payload[BACKWARD_LANE].tag[4:0]),
    .read_data   (y_stored)
  );

  // z goes straight into the scale lane. Tile 15 receives no w, so its z is
  // y_15 as it leaves scale lane 0.
  assign w_start = last_tile ? y_load
                             : (mac_out_valid[BACKWARD_LANE] && (mac_out_payload[BACKWARD_LANE].kind == MAC_BACKWARD)
                                && mac_out_payload[BACKWARD_LANE].last);
  assign z_value = last_tile ? scale_result[0]
                             : {subtract_product(y_stored[35:18], mac_im[BACKWARD_LANE]),
                                subtract_product(y_stored[17:0], mac_re[BACKWARD_LANE])};
  assign z_tag   = last_tile ? scale_out_payload[0].tag : mac_out_payload[BACKWARD_LANE].tag;

  // ---------------------------------------------------------------- backward pass line
  logic        subst_active;
  logic [35:0] pass_data;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      subst_active <= 1'b0;
    end else if (subst_start) begin
      subst_active <= 1'b1;
    end else if (gram_start) begin
      subst_active <= 1'b0;
    end
  end

  // At one lane the line moves in even slots only, one stage per word.
  gavotte_tile_passline #(
    .DEPTH (PASS_DEPTH)
  ) u_passline (
    .clk      (core_clk),
    .scan_en  (scan_en),
    .enable   (subst_active && !odd_slot),
    .in_data  (downstream_word.data),
    .skip     (tile),
    .out_data (pass_data)
  );

  // ---------------------------------------------------------------- link outputs
  // The backward burst is w_k from the scale lane, then w_k+1 to w_15 from
  // the pass line, whose tap lines them up right behind w_k. At one lane the
  // next word follows the one sent two cycles before.
  logic       forward_next_valid;
  link_word_t forward_next_word;
  logic       backward_valid;
  logic [3:0] backward_index;
  logic [5:0] backward_tag;
  logic       backward_next_valid;
  link_word_t backward_next_word;

  assign forward_next_valid = mac_out_valid[0] && (mac_out_payload[0].kind == MAC_FORWARD);
  assign forward_next_word  = '{index: mac_out_payload[0].index,
                                tag:   mac_out_payload[0].tag,
                                data:  {subtract_product(mac_out_payload[0].x[35:18], mac_im[0]),
                                        subtract_product(mac_out_payload[0].x[17:0], mac_re[0])}};

  if (LANES == 1) begin : g_backward_gap
    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        backward_valid <= 1'b0;
      end else begin
        backward_valid <= reverse ? west_out_valid : east_out_valid;
      end
    end

    always_ff @(posedge core_clk) begin
      backward_index <= reverse ? west_out_index : east_out_index;
      backward_tag   <= reverse ? west_out_tag : east_out_tag;
    end
  end else begin : g_backward_next
    assign backward_valid = reverse ? west_out_valid : east_out_valid;
    assign backward_index = reverse ? west_out_index : east_out_index;
    assign backward_tag   = reverse ? west_out_tag : east_out_tag;
  end

  always_comb begin
    backward_next_valid = backward_valid && (backward_index != 4'd15);
    backward_next_word  = '{index: backward_index + 4'd1, tag: backward_tag, data: pass_data};
    if (subst_start) begin
      backward_next_valid = 1'b0;
    end
    if (scale_out_valid[BACKWARD_LANE] && (scale_out_payload[BACKWARD_LANE].kind == SCALE_W)) begin
      backward_next_valid = 1'b1;
      backward_next_word  = '{index: tile, tag: scale_out_payload[BACKWARD_LANE].tag, data: scale_result[BACKWARD_LANE]};
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      west_out_valid <= 1'b0;
      east_out_valid <= 1'b0;
    end else begin
      west_out_valid <= reverse ? backward_next_valid : forward_next_valid;
      east_out_valid <= reverse ? forward_next_valid : backward_next_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    {west_out_index, west_out_tag, west_out_data} <= reverse ? backward_next_word : forward_next_word;
    {east_out_index, east_out_tag, east_out_data} <= reverse ? forward_next_word : backward_next_word;
  end

  // ---------------------------------------------------------------- scan
  assign scan_out = '0;

endmodule
