// ============================================================================
// gavotte_sequencer.sv : bundle sequencer and broadcast source
// ============================================================================

module gavotte_sequencer
  import gavotte_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // configuration
  input  logic                    enable,
  input  logic [31:0]             noise_var,

  // buffers
  input  logic                    h_ready,
  input  logic                    h_head,
  output logic                    h_release,
  input  logic                    w_free,
  output logic                    bundle_start,
  input  logic                    weights_done,

  // H reads and returning data
  output logic [1:0]              h_read_enable,
  output logic [7:0]              h_read_address,
  input  logic [127:0]            h_data,

  // up path, from the root of the OR tree
  input  logic                    up_diag_valid,
  input  logic [V_BITS-1:0]       up_diag,
  input  logic [LANES-1:0]        up_col_valid,
  input  logic [INDEX_BITS-1:0]   up_col_index,
  input  logic [LANES*36-1:0]     up_col_data,
  input  logic                    up_exp_valid,

  // broadcast output register
  output logic [2:0]              bcast_cmd,
  output logic [3:0]              bcast_step,
  output logic [SCALAR_BITS-1:0]  bcast_scalar,
  output logic [1:0]              bcast_op_kind,
  output logic [LANES-1:0]        bcast_op_valid,
  output logic [INDEX_BITS-1:0]   bcast_op_index,
  output logic [TAG_BITS-1:0]     bcast_op_tag,
  output logic [LANES*36-1:0]     bcast_op_data,
  output logic [LANES*32-1:0]     bcast_ahead_data,

  // status
  output logic                    engine_busy,
  output logic                    pivot_clamped,
  output logic                    bundle_done,
  output logic [7:0]              column_step,
  output logic [15:0]             bundle_cycles,
  output logic [EXP_BITS-1:0]     exponent
);

  // ---------------------------------------------------------------- schedule
  // A read requested in phase n returns on h_data in phase n + READ_LATENCY
  // (request register, SRAM request register, macro, SRAM data register and
  // the two stages from the west end). Beats are formed one phase later.
  localparam int READ_LATENCY  = 6;
  localparam int BEAT_LAG      = READ_LATENCY + 1;
  localparam int PHASE_BITS    = 12;

  // Gram beats carry LANES values, so a 4-value word serves WORD_BEATS beats
  // of a row and as many of the look-ahead.
  localparam int WORD_BEATS    = 4 / LANES;
  localparam int WORD_SHIFT    = $clog2(WORD_BEATS);
  localparam int ROW_SHIFT     = $clog2(ROW_SLOTS);
  localparam int GRAM_BEATS    = (ANTENNAS + 1) * ROW_SLOTS;
  localparam int GRAM_END      = GRAM_BEATS + BEAT_LAG;

  // Substitution beats are SPACING cycles apart, one word every 4 beats.
  localparam int SPACING       = 2 / LANES;
  localparam int SPACING_MASK  = SPACING - 1;
  localparam int SPACING_SHIFT = $clog2(SPACING);
  localparam int SUBST_BEATS   = ANTENNAS * LAYERS;
  localparam int SUBST_CYCLES  = SUBST_BEATS * SPACING;
  localparam int SUBST_WORD    = 4 * SPACING;
  localparam int SUBST_END     = (SUBST_BEATS - 1) * SPACING + BEAT_LAG;
  localparam int SUBST_GAP     = 12;
  localparam int SUBST_WAIT    = SUBST_GAP - BEAT_LAG;

  typedef enum logic [2:0] {
    S_IDLE,
    S_GRAM,
    S_EXPONENT,
    S_ROUND,
    S_FACTOR,
    S_SUBST_WAIT,
    S_SUBST,
    S_DRAIN
  } state_t;

  state_t                state_q;
  logic [PHASE_BITS-1:0] phase_q;
  logic                  h_select_q;
  logic [3:0]            step_q;
  logic                  start;

  // The buffer flags come from the ends of the spine, so they are registered
  // here before they start a bundle. The weight SRAM that a finished bundle
  // fills shows as full two cycles after bundle_done, so no bundle starts in
  // those two cycles. finish_q duplicates bundle_done, which is placed near
  // its loads at the east end.
  logic enable_q;
  logic h_ready_q;
  logic w_free_q;
  logic finish_q;
  logic settle_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_q  <= 1'b0;
      h_ready_q <= 1'b0;
      w_free_q  <= 1'b0;
      finish_q  <= 1'b0;
      settle_q  <= 1'b0;
    end else begin
      enable_q  <= enable;
      h_ready_q <= h_ready;
      w_free_q  <= w_free;
      finish_q  <= (state_q == S_DRAIN) & weights_done;
      settle_q  <= finish_q;
    end
  end

  assign start = (state_q == S_IDLE) & ~finish_q & ~settle_q & enable_q & h_ready_q & w_free_q;

  // ---------------------------------------------------------------- up input register
  logic                  up_diag_valid_q;
  logic [V_BITS-1:0]     up_diag_q;
  logic [LANES-1:0]      up_col_valid_q;
  logic [INDEX_BITS-1:0] up_col_index_q;
  logic [LANES*36-1:0]   up_col_data_q;
  logic                  up_exp_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      up_diag_valid_q <= 1'b0;
      up_col_valid_q  <= '0;
      up_exp_valid_q  <= 1'b0;
    end else begin
      up_diag_valid_q <= up_diag_valid;
      up_col_valid_q  <= up_col_valid;
      up_exp_valid_q  <= up_exp_valid;
    end
  end

  always_ff @(posedge clk) begin
    up_diag_q      <= up_diag;
    up_col_index_q <= up_col_index;
    up_col_data_q  <= up_col_data;
  end

  // ---------------------------------------------------------------- inverse square root
  logic                  pivot_valid;
  logic                  factor_valid;
  logic [SHIFT_BITS-1:0] factor_shift;
  logic [R_BITS-1:0]     factor_mantissa;
  logic                  factor_clamped;

  assign pivot_valid = up_diag_valid_q & (state_q == S_FACTOR);

  gavotte_isqrt u_isqrt (
    .clk          (clk),
    .rst_n        (rst_n),
    .pivot_valid  (pivot_valid),
    .pivot        (up_diag_q),
    .result_valid (factor_valid),
    .shift        (factor_shift),
    .mantissa     (factor_mantissa),
    .clamped      (factor_clamped)
  );

  // ---------------------------------------------------------------- block exponent
  // A one-lane tile drops the three low bits of its diagonal to fit the
  // exponent word into 36 bits. They lie below bit 17, so e is the same.
  localparam int EXP_DROP = (LANES * 36 >= DIAG_BITS) ? 0 : DIAG_BITS - LANES * 36;

  logic [DIAG_BITS-1:0] exponent_word;
  logic [EXP_BITS-1:0]  leading_one;
  logic [EXP_BITS-1:0]  exponent_q;

  assign exponent_word = DIAG_BITS'(up_col_data_q) << EXP_DROP;

  always_comb begin
    leading_one = '0;
    for (int i = 17; i < DIAG_BITS; i++) begin
      if (exponent_word[i]) begin
        leading_one = EXP_BITS'(i - 16);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      exponent_q <= '0;
    end else if ((state_q == S_EXPONENT) && up_exp_valid_q) begin
      exponent_q <= leading_one;
    end
  end

  // ---------------------------------------------------------------- state
  logic gram_done;
  logic subst_begin;
  logic subst_done;
  logic last_factor;

  assign gram_done   = (state_q == S_GRAM) && (phase_q == PHASE_BITS'(GRAM_END));
  assign subst_begin = (state_q == S_SUBST_WAIT) && (phase_q == PHASE_BITS'(SUBST_WAIT - 1));
  assign subst_done  = (state_q == S_SUBST) && (phase_q == PHASE_BITS'(SUBST_END));
  assign last_factor = (state_q == S_FACTOR) && factor_valid && (step_q == 4'(LAYERS - 1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q    <= S_IDLE;
      phase_q    <= '0;
      step_q     <= '0;
      h_select_q <= 1'b0;
    end else begin
      phase_q <= phase_q + 1'b1;
      case (state_q)
        S_IDLE: begin
          if (start) begin
            state_q    <= S_GRAM;
            phase_q    <= '0;
            h_select_q <= h_head;
          end
        end
        S_GRAM: begin
          if (gram_done) begin
            state_q <= S_EXPONENT;
          end
        end
        S_EXPONENT: begin
          if (up_exp_valid_q) begin
            state_q <= S_ROUND;
          end
        end
        S_ROUND: begin
          state_q <= S_FACTOR;
          step_q  <= '0;
        end
        S_FACTOR: begin
          if (factor_valid) begin
            step_q <= step_q + 4'd1;
          end
          if (last_factor) begin
            state_q <= S_SUBST_WAIT;
            phase_q <= '0;
          end
        end
        S_SUBST_WAIT: begin
          if (subst_begin) begin
            state_q <= S_SUBST;
            phase_q <= '0;
          end
        end
        S_SUBST: begin
          if (subst_done) begin
            state_q <= S_DRAIN;
          end
        end
        default: begin
          if (weights_done) begin
            state_q <= S_IDLE;
          end
        end
      endcase
    end
  end

  // ---------------------------------------------------------------- H reads
  localparam int SUBST_WORD_SHIFT = $clog2(SUBST_WORD);

  logic [PHASE_BITS-1:0]       gram_slot;
  logic [WORD_SHIFT-1:0]       gram_offset;
  logic                        gram_read;
  logic [7:0]                  gram_address;
  logic [SUBST_WORD_SHIFT-1:0] subst_offset;
  logic                        subst_read;
  logic                        h_read;
  logic [7:0]                  h_address;

  // Word slot n of the Gram phase reads row word n - 4 in its first phase and
  // look-ahead word n in its second. Row -1 of the preamble and row 64 of the
  // last look-ahead are not read.
  assign gram_slot    = phase_q >> WORD_SHIFT;
  assign gram_offset  = phase_q[WORD_SHIFT-1:0];
  assign gram_read    = (state_q == S_GRAM) && (phase_q < PHASE_BITS'(GRAM_BEATS))
                        && (((gram_offset == WORD_SHIFT'(0)) && (gram_slot >= PHASE_BITS'(4)))
                            || ((gram_offset == WORD_SHIFT'(1)) && (gram_slot < PHASE_BITS'(WORDS))));
  assign gram_address = (gram_offset == WORD_SHIFT'(0)) ? 8'(gram_slot - PHASE_BITS'(4)) : 8'(gram_slot);
  assign subst_offset = phase_q[SUBST_WORD_SHIFT-1:0];
  assign subst_read   = (state_q == S_SUBST) && (phase_q < PHASE_BITS'(SUBST_CYCLES))
                        && (subst_offset == SUBST_WORD_SHIFT'(0));
  assign h_read       = gram_read | subst_read;
  assign h_address    = (state_q == S_SUBST) ? 8'(phase_q >> SUBST_WORD_SHIFT) : gram_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      h_read_enable <= 2'b00;
    end else begin
      h_read_enable <= {h_read & h_select_q, h_read & ~h_select_q};
    end
  end

  always_ff @(posedge clk) begin
    if (h_read) begin
      h_read_address <= h_address;
    end
  end

  // ---------------------------------------------------------------- returning words
  logic         row_capture;
  logic         ahead_capture;
  logic [127:0] row_word_q;
  logic [127:0] ahead_word_q;

  assign row_capture   = ((state_q == S_GRAM) && (gram_offset == WORD_SHIFT'(READ_LATENCY % WORD_BEATS)))
                         || ((state_q == S_SUBST) && (subst_offset == SUBST_WORD_SHIFT'(READ_LATENCY % SUBST_WORD)));
  assign ahead_capture = (state_q == S_GRAM) && (gram_offset == WORD_SHIFT'(BEAT_LAG % WORD_BEATS));

  always_ff @(posedge clk) begin
    if (row_capture) begin
      row_word_q <= h_data;
    end
    if (ahead_capture) begin
      ahead_word_q <= h_data;
    end
  end

  // ---------------------------------------------------------------- Gram beats
  localparam int LANE_SHIFT = $clog2(LANES);

  logic [PHASE_BITS-1:0] gram_beat;
  logic                  gram_beat_valid;
  logic [6:0]            gram_row;
  logic [ROW_SHIFT-1:0]  gram_position;
  logic [WORD_SHIFT-1:0] gram_part;
  logic [LANES*36-1:0]   gram_data;
  logic [LANES*32-1:0]   gram_ahead;

  assign gram_beat       = phase_q - PHASE_BITS'(BEAT_LAG);
  assign gram_beat_valid = (state_q == S_GRAM) && (phase_q >= PHASE_BITS'(BEAT_LAG)) && (phase_q < PHASE_BITS'(GRAM_END));
  assign gram_row        = 7'(gram_beat >> ROW_SHIFT);
  assign gram_position   = gram_beat[ROW_SHIFT-1:0];
  assign gram_part       = gram_beat[WORD_SHIFT-1:0];

  // The first beat of a word takes its look-ahead straight from h_data, in
  // the cycle in which the word arrives.
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      logic [31:0] row_value;
      logic [31:0] ahead_value;
      row_value   = row_word_q[32 * (LANES * int'(gram_part) + l) +: 32];
      ahead_value = (gram_part == WORD_SHIFT'(0)) ? h_data[32 * l +: 32]
                                                  : ahead_word_q[32 * (LANES * int'(gram_part) + l) +: 32];
      if (gram_row == 7'd0) begin
        gram_data[36 * l +: 36] = '0;
      end else begin
        gram_data[36 * l +: 36] = {{2{row_value[31]}}, row_value[31:16], {2{row_value[15]}}, row_value[15:0]};
      end
      if (gram_row == 7'(ANTENNAS)) begin
        gram_ahead[32 * l +: 32] = '0;
      end else begin
        gram_ahead[32 * l +: 32] = ahead_value;
      end
    end
  end

  // ---------------------------------------------------------------- substitution beats
  logic [PHASE_BITS-1:0] subst_time;
  logic [9:0]            subst_beat;
  logic                  subst_beat_valid;
  logic [31:0]           subst_value;
  logic [V_BITS-1:0]     subst_real;
  logic [V_BITS-1:0]     subst_imag;

  assign subst_time       = phase_q - PHASE_BITS'(BEAT_LAG);
  assign subst_beat       = 10'(subst_time >> SPACING_SHIFT);
  assign subst_beat_valid = (state_q == S_SUBST) && (phase_q >= PHASE_BITS'(BEAT_LAG))
                            && ((subst_time & PHASE_BITS'(SPACING_MASK)) == '0);
  assign subst_value      = row_word_q[32 * subst_beat[1:0] +: 32];
  assign subst_real       = {{2{subst_value[15]}}, subst_value[15:0]};
  assign subst_imag       = -{{2{subst_value[31]}}, subst_value[31:16]};

  // ---------------------------------------------------------------- column forwarding
  logic [3:0] column_q;
  logic [4:0] column_last_entry;

  always_comb begin
    column_last_entry = {1'b0, up_col_index_q};
    for (int l = 1; l < LANES; l++) begin
      if (up_col_valid_q[l]) begin
        column_last_entry = {1'b0, up_col_index_q} + 5'(l);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column_q <= '0;
    end else if (start) begin
      column_q <= '0;
    end else if ((|up_col_valid_q) && (column_last_entry == 5'(LAYERS - 1))) begin
      column_q <= column_q + 4'd1;
    end
  end

  // ---------------------------------------------------------------- broadcast output register
  logic [2:0]             cmd_next;
  logic [SCALAR_BITS-1:0] scalar_next;
  logic [1:0]             kind_next;
  logic [LANES-1:0]       valid_next;
  logic [INDEX_BITS-1:0]  index_next;
  logic [TAG_BITS-1:0]    tag_next;
  logic [LANES*36-1:0]    data_next;
  logic [LANES*32-1:0]    ahead_next;

  always_comb begin
    cmd_next    = CMD_NOP;
    scalar_next = '0;
    if (start) begin
      cmd_next    = CMD_GRAM_START;
      scalar_next = noise_var;
    end
    if (gram_done) begin
      cmd_next = CMD_EXPONENT;
    end
    if (state_q == S_ROUND) begin
      cmd_next    = CMD_ROUND;
      scalar_next = SCALAR_BITS'(exponent_q);
    end
    if ((state_q == S_FACTOR) && factor_valid) begin
      cmd_next    = CMD_FACTOR;
      scalar_next = SCALAR_BITS'({factor_shift, factor_mantissa});
    end
    if ((state_q == S_SUBST) && (phase_q == PHASE_BITS'(BEAT_LAG - 1))) begin
      cmd_next = CMD_SUBST;
    end
  end

  always_comb begin
    kind_next  = OP_AHEAD;
    valid_next = '0;
    index_next = '0;
    tag_next   = '0;
    data_next  = '0;
    ahead_next = '0;
    if (gram_beat_valid) begin
      kind_next  = (gram_row == 7'd0) ? OP_AHEAD : OP_GRAM;
      valid_next = '1;
      index_next = INDEX_BITS'(gram_position) << LANE_SHIFT;
      tag_next   = (gram_row == 7'd0) ? '0 : 6'(gram_row - 7'd1);
      data_next  = gram_data;
      ahead_next = gram_ahead;
    end
    if (subst_beat_valid) begin
      kind_next       = OP_SUBST;
      valid_next      = LANES'(1);
      index_next      = subst_beat[3:0];
      tag_next        = subst_beat[9:4];
      data_next[35:0] = {subst_imag, subst_real};
    end
    if (|up_col_valid_q) begin
      kind_next  = OP_COLUMN;
      valid_next = up_col_valid_q;
      index_next = up_col_index_q;
      tag_next   = TAG_BITS'(column_q);
      data_next  = up_col_data_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bcast_cmd      <= CMD_NOP;
      bcast_op_valid <= '0;
    end else begin
      bcast_cmd      <= cmd_next;
      bcast_op_valid <= valid_next;
    end
  end

  always_ff @(posedge clk) begin
    bcast_step       <= step_q;
    bcast_scalar     <= scalar_next;
    bcast_op_kind    <= kind_next;
    bcast_op_index   <= index_next;
    bcast_op_tag     <= tag_next;
    bcast_op_data    <= data_next;
    bcast_ahead_data <= ahead_next;
  end

  // ---------------------------------------------------------------- bundle figures
  logic [7:0]  interval_q;
  logic [7:0]  step_max_q;
  logic        pivot_seen_q;
  logic [15:0] cycles_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      interval_q   <= '0;
      step_max_q   <= '0;
      pivot_seen_q <= 1'b0;
    end else if (start) begin
      step_max_q   <= '0;
      pivot_seen_q <= 1'b0;
    end else if (pivot_valid) begin
      if (pivot_seen_q && (interval_q > step_max_q)) begin
        step_max_q <= interval_q;
      end
      pivot_seen_q <= 1'b1;
      interval_q   <= 8'd1;
    end else if (interval_q != 8'hFF) begin
      interval_q <= interval_q + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycles_q <= '0;
    end else if (start) begin
      cycles_q <= 16'd1;
    end else if ((state_q != S_IDLE) && (cycles_q != 16'hFFFF)) begin
      cycles_q <= cycles_q + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      h_release     <= 1'b0;
      bundle_start  <= 1'b0;
      bundle_done   <= 1'b0;
      pivot_clamped <= 1'b0;
    end else begin
      h_release     <= subst_done;
      bundle_start  <= start;
      bundle_done   <= (state_q == S_DRAIN) & weights_done;
      pivot_clamped <= (state_q == S_FACTOR) & factor_valid & factor_clamped;
    end
  end

  assign engine_busy   = (state_q != S_IDLE);
  assign column_step   = step_max_q;
  assign bundle_cycles = cycles_q;
  assign exponent      = exponent_q;

`ifndef SYNTHESIS
  // ---------------------------------------------------------------- checks
  // The checks start once the reset has been held for 8 cycles. From a
  // random start state the reset stages can read high for the first edges,
  // and the registers that feed this module are then not yet cleared.
  logic [3:0] reset_cycles = '0;
  logic       checked;

  always_ff @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      reset_cycles <= (reset_cycles == 4'd8) ? reset_cycles : reset_cycles + 4'd1;
    end else if (reset_cycles != 4'd8) begin
      reset_cycles <= '0;
    end
  end

  assign checked = (reset_cycles == 4'd8) && (rst_n === 1'b1);

  a_column_alone : assert property (@(posedge clk) disable iff (!checked)
    (|up_col_valid_q) |-> !(gram_beat_valid || subst_beat_valid));

  a_exponent_expected : assert property (@(posedge clk) disable iff (!checked)
    up_exp_valid_q |-> (state_q == S_EXPONENT));

  a_pivot_expected : assert property (@(posedge clk) disable iff (!checked)
    up_diag_valid_q |-> (state_q == S_FACTOR));
`endif

endmodule
