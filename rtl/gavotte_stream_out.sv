// ============================================================================
// gavotte_stream_out.sv : weight stream and weight SRAM bookkeeping
// ============================================================================

module gavotte_stream_out
  import gavotte_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 port_rst_n,       // light copy of the core reset for the port valid

  // completed bundles from the engine
  input  logic                 bundle_done,
  input  logic [EXP_BITS-1:0]  bundle_exponent,
  output logic                 tail,
  output logic                 tail_free,
  output logic [1:0]           full,

  // weight SRAM reads
  output logic [1:0]           read_enable,
  output logic [7:0]           read_address,
  input  logic [1:0]           read_valid,
  input  logic [255:0]         read_data,        // SRAM 1 in bits 255:128

  output logic [127:0]         m_axis_w_tdata,
  output logic                 m_axis_w_tvalid,
  input  logic                 m_axis_w_tready,
  output logic                 m_axis_w_tlast,
  output logic [5:0]           m_axis_w_tuser
);

  // A word holds a credit from its read request until it moves from the FIFO
  // into an output slot, which is five cycles at full rate, so five credits
  // keep the stream at one word a cycle and the FIFO never overflows.
  localparam int CREDITS    = 5;
  localparam int FIFO_DEPTH = CREDITS;

  logic [1:0]          full_q;
  logic                head_q;
  logic                tail_q;
  logic [EXP_BITS-1:0] exponent_q [2];
  logic [8:0]          requested_q;
  logic [2:0]          credits_q;
  logic                read_request;
  logic                load;
  logic                bundle_sent;

  // ---------------------------------------------------------------- buffer queue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full_q <= 2'b00;
      head_q <= 1'b0;
      tail_q <= 1'b0;
    end else begin
      if (bundle_done) begin
        full_q[tail_q] <= 1'b1;
        tail_q         <= ~tail_q;
      end
      if (bundle_sent) begin
        full_q[head_q] <= 1'b0;
        head_q         <= ~head_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (bundle_done) begin
      exponent_q[tail_q] <= bundle_exponent;
    end
  end

  assign tail      = tail_q;
  assign tail_free = ~full_q[tail_q];
  assign full      = full_q;

  // ---------------------------------------------------------------- read requests
  assign read_request = full_q[head_q] & ~requested_q[8] & (credits_q != 3'(CREDITS));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      requested_q <= '0;
      credits_q   <= '0;
    end else begin
      if (bundle_sent) begin
        requested_q <= '0;
      end else if (read_request) begin
        requested_q <= requested_q + 9'd1;
      end
      credits_q <= credits_q + 3'(read_request) - 3'(load);
    end
  end

  assign read_enable  = {read_request & head_q, read_request & ~head_q};
  assign read_address = requested_q[7:0];

  // ---------------------------------------------------------------- FIFO
  logic [127:0] fifo_q [FIFO_DEPTH];
  logic [2:0]   write_pointer_q;
  logic [2:0]   read_pointer_q;
  logic [2:0]   count_q;
  logic         fifo_write;
  logic [127:0] fifo_head;

  assign fifo_write = |read_valid;

  always_ff @(posedge clk) begin
    for (int i = 0; i < FIFO_DEPTH; i++) begin
      if (fifo_write && (write_pointer_q == 3'(i))) begin
        fifo_q[i] <= read_valid[1] ? read_data[255:128] : read_data[127:0];
      end
    end
  end

  always_comb begin
    fifo_head = fifo_q[0];
    for (int i = 1; i < FIFO_DEPTH; i++) begin
      if (read_pointer_q == 3'(i)) begin
        fifo_head = fifo_q[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer_q <= '0;
      read_pointer_q  <= '0;
      count_q         <= '0;
    end else begin
      if (fifo_write) begin
        write_pointer_q <= (write_pointer_q == 3'(FIFO_DEPTH - 1)) ? 3'd0 : write_pointer_q + 3'd1;
      end
      if (load) begin
        read_pointer_q <= (read_pointer_q == 3'(FIFO_DEPTH - 1)) ? 3'd0 : read_pointer_q + 3'd1;
      end
      count_q <= count_q + 3'(fifo_write) - 3'(load);
    end
  end

  // ---------------------------------------------------------------- output slots
  // m_axis_w_tready goes into taken_q alone. The pop that taken_q stands for
  // is applied in the next cycle, in which the port already reads through it
  // to the following slot, so no wide register waits on the port.
  logic [127:0]         slot_data_q [2];
  logic [6:0]           slot_side_q [2];
  logic [1:0]           slot_valid_q;
  logic                 port_slot_q;
  logic                 load_slot_q;
  logic                 taken_q;
  logic [1:0]           slot_valid;
  logic                 port_slot;
  logic                 port_valid;
  logic [7:0]           beat_q;

  assign port_slot  = port_slot_q ^ taken_q;
  assign slot_valid = slot_valid_q & ~({1'b0, taken_q} << port_slot_q);
  assign port_valid = slot_valid[port_slot];
  assign load       = (count_q != 3'd0) & ~slot_valid[load_slot_q];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid_q <= 2'b00;
      port_slot_q  <= 1'b0;
      load_slot_q  <= 1'b0;
      beat_q       <= '0;
    end else begin
      slot_valid_q <= slot_valid | ({1'b0, load} << load_slot_q);
      port_slot_q  <= port_slot;
      if (load) begin
        load_slot_q <= ~load_slot_q;
        beat_q      <= beat_q + 8'd1;
      end
    end
  end

  // The handshake is taken from the valid as the port shows it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken_q <= 1'b0;
    end else begin
      taken_q <= m_axis_w_tvalid & m_axis_w_tready;
    end
  end

  // The side band has a reset, so tlast and tuser are known while tvalid is low.
  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      if (!rst_n) begin
        slot_side_q[i] <= '0;
      end else if (load && (load_slot_q == 1'(i))) begin
        slot_side_q[i] <= {beat_q == 8'd255, beat_q == 8'd0, exponent_q[head_q]};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      if (load && (load_slot_q == 1'(i))) begin
        slot_data_q[i] <= fifo_head;
      end
    end
  end

  assign bundle_sent = taken_q & slot_side_q[port_slot_q][6];

  assign m_axis_w_tdata = slot_data_q[port_slot];
  assign {m_axis_w_tlast, m_axis_w_tuser} = slot_side_q[port_slot];
  assign m_axis_w_tvalid = port_valid & port_rst_n;

endmodule
