// ============================================================================
// gavotte_regs.sv : control and status registers, core clock side
// ============================================================================

module gavotte_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        axil_rst_n,        // bus reset, registered on the bus clock

  // requests from the bus interface
  input  logic        write_toggle,
  input  logic [7:0]  write_address,
  input  logic [31:0] write_data,
  input  logic [3:0]  write_strobe,
  input  logic        read_toggle,
  input  logic [7:0]  read_address,

  // answers to the bus interface
  output logic        write_seen,
  output logic        write_error,
  output logic        read_seen,
  output logic        read_error,
  output logic [31:0] read_data,

  // configuration
  output logic        enable,
  output logic [31:0] noise_var,

  // events and figures of the engine and the streams
  input  logic        bundle_done,
  input  logic [7:0]  column_step,
  input  logic [15:0] bundle_cycles,
  input  logic [4:0]  exponent,
  input  logic        pivot_clamped,
  input  logic        frame_dropped,
  input  logic        engine_busy,
  input  logic [1:0]  h_full,
  input  logic [1:0]  w_full,

  output logic        irq
);

  localparam logic [31:0] ID_VALUE = 32'h4756_0002;

  localparam logic [5:0] ADDR_ID            = 6'h00;
  localparam logic [5:0] ADDR_CONTROL       = 6'h01;
  localparam logic [5:0] ADDR_NOISE_VAR     = 6'h02;
  localparam logic [5:0] ADDR_STATUS        = 6'h03;
  localparam logic [5:0] ADDR_IRQ_ENABLE    = 6'h04;
  localparam logic [5:0] ADDR_BUNDLE_COUNT  = 6'h05;
  localparam logic [5:0] ADDR_DROP_COUNT    = 6'h06;
  localparam logic [5:0] ADDR_COLUMN_STEP   = 6'h07;
  localparam logic [5:0] ADDR_BUNDLE_CYCLES = 6'h08;
  localparam logic [5:0] ADDR_EXPONENT      = 6'h09;
  localparam logic [5:0] ADDR_BUFFER_STATE  = 6'h0A;

  logic        quiet_q;
  logic        quiet;
  logic        write_act;
  logic        read_act;
  logic [5:0]  write_word;
  logic [5:0]  read_word;
  logic        write_unmapped;
  logic        read_unmapped;
  logic [3:0]  status_q;
  logic [3:0]  status_set;
  logic [3:0]  status_clear;
  logic [3:0]  irq_enable_q;
  logic [31:0] bundle_count_q;
  logic [15:0] drop_count_q;
  logic [7:0]  column_step_q;
  logic [15:0] bundle_cycles_q;
  logic [4:0]  exponent_q;
  logic [31:0] read_value;

  // ---------------------------------------------------------------- request detection
  // The copies follow the toggles in every cycle. While either reset is
  // asserted, and in the first cycle after, a change is taken without acting
  // on it and is answered as an error. A request to an address outside the
  // register map is acted on, changes nothing, and is answered as an error.
  always_ff @(posedge clk) begin
    quiet_q <= ~rst_n | ~axil_rst_n;
  end

  assign quiet     = ~rst_n | ~axil_rst_n | quiet_q;
  assign write_act = ~quiet & (write_toggle != write_seen);
  assign read_act  = ~quiet & (read_toggle != read_seen);

  assign write_word     = write_address[7:2];
  assign read_word      = read_address[7:2];
  assign write_unmapped = write_word > ADDR_BUFFER_STATE;
  assign read_unmapped  = read_word > ADDR_BUFFER_STATE;

  always_ff @(posedge clk) begin
    write_seen <= write_toggle;
    read_seen  <= read_toggle;
    if (write_toggle != write_seen) begin
      write_error <= quiet | write_unmapped;
    end
    if (read_toggle != read_seen) begin
      read_error <= quiet | read_unmapped;
      read_data  <= quiet ? 32'd0 : read_value;
    end
  end

  // ---------------------------------------------------------------- configuration
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable       <= 1'b0;
      noise_var    <= 32'd0;
      irq_enable_q <= 4'd0;
    end else if (write_act) begin
      if ((write_word == ADDR_CONTROL) && write_strobe[0]) begin
        enable <= write_data[0];
      end
      if (write_word == ADDR_NOISE_VAR) begin
        for (int b = 0; b < 4; b++) begin
          if (write_strobe[b]) begin
            noise_var[8*b +: 8] <= write_data[8*b +: 8];
          end
        end
      end
      if ((write_word == ADDR_IRQ_ENABLE) && write_strobe[0]) begin
        irq_enable_q <= write_data[3:0];
      end
    end
  end

  // ---------------------------------------------------------------- status
  // ADDR_ERR is set by a write or a read acted on at an unmapped address.
  assign status_set   = {(write_act & write_unmapped) | (read_act & read_unmapped),
                         frame_dropped, pivot_clamped, bundle_done};
  assign status_clear = (write_act && (write_word == ADDR_STATUS) && write_strobe[0]) ? write_data[3:0] : 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_q <= 4'd0;
    end else begin
      status_q <= status_set | (status_q & ~status_clear);
    end
  end

  // ---------------------------------------------------------------- counters and figures
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bundle_count_q  <= 32'd0;
      drop_count_q    <= 16'd0;
      column_step_q   <= 8'd0;
      bundle_cycles_q <= 16'd0;
      exponent_q      <= 5'd0;
    end else begin
      if (bundle_done) begin
        bundle_count_q  <= bundle_count_q + 32'd1;
        column_step_q   <= column_step;
        bundle_cycles_q <= bundle_cycles;
        exponent_q      <= exponent;
      end
      if (frame_dropped && (drop_count_q != 16'hFFFF)) begin
        drop_count_q <= drop_count_q + 16'd1;
      end
    end
  end

  // ---------------------------------------------------------------- read multiplexer
  always_comb begin
    case (read_word)
      ADDR_ID            : read_value = ID_VALUE;
      ADDR_CONTROL       : read_value = {31'd0, enable};
      ADDR_NOISE_VAR     : read_value = noise_var;
      ADDR_STATUS        : read_value = {28'd0, status_q};
      ADDR_IRQ_ENABLE    : read_value = {28'd0, irq_enable_q};
      ADDR_BUNDLE_COUNT  : read_value = bundle_count_q;
      ADDR_DROP_COUNT    : read_value = {16'd0, drop_count_q};
      ADDR_COLUMN_STEP   : read_value = {24'd0, column_step_q};
      ADDR_BUNDLE_CYCLES : read_value = {16'd0, bundle_cycles_q};
      ADDR_EXPONENT      : read_value = {27'd0, exponent_q};
      ADDR_BUFFER_STATE  : read_value = {27'd0, w_full, h_full, engine_busy};
      default            : read_value = 32'd0;
    endcase
  end

  // ---------------------------------------------------------------- interrupt
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= |(status_q & irq_enable_q);
    end
  end

endmodule
