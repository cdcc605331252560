// ============================================================================
// gavotte_stream_in.sv : channel-estimate framing and H SRAM bookkeeping
// ============================================================================

module gavotte_stream_in (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [127:0] s_axis_h_tdata,
  input  logic         s_axis_h_tvalid,
  output logic         s_axis_h_tready,
  input  logic         s_axis_h_tlast,

  // H SRAM writes
  output logic [1:0]   write_enable,
  output logic [7:0]   write_address,
  output logic [127:0] write_data,

  // queue of complete bundles
  input  logic         release_head,
  output logic         head_ready,
  output logic         head,
  output logic [1:0]   full,

  output logic         frame_dropped
);

  logic       ready_q;
  logic       dropping_q;
  logic [7:0] beat_q;
  logic       tail_q;
  logic       head_q;
  logic [1:0] full_q;
  logic       accept;
  logic       store;
  logic       frame_complete;
  logic       frame_short;
  logic       frame_long;
  logic       dropping_next;
  logic       tail_next;
  logic [1:0] full_next;

  assign accept         = s_axis_h_tvalid & ready_q;
  assign store          = accept & ~dropping_q;
  assign frame_complete = store & s_axis_h_tlast & (beat_q == 8'd255);
  assign frame_short    = store & s_axis_h_tlast & (beat_q != 8'd255);
  assign frame_long     = store & ~s_axis_h_tlast & (beat_q == 8'd255);

  // ---------------------------------------------------------------- SRAM writes
  assign write_enable  = {store & tail_q, store & ~tail_q};
  assign write_address = beat_q;
  assign write_data    = s_axis_h_tdata;

  // ---------------------------------------------------------------- framing
  always_comb begin
    dropping_next = dropping_q;
    if (accept & dropping_q & s_axis_h_tlast) begin
      dropping_next = 1'b0;
    end
    if (frame_long) begin
      dropping_next = 1'b1;
    end
  end

  always_comb begin
    full_next = full_q;
    tail_next = tail_q;
    if (release_head) begin
      full_next[head_q] = 1'b0;
    end
    if (frame_complete) begin
      full_next[tail_q] = 1'b1;
      tail_next         = ~tail_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q       <= 1'b0;
      dropping_q    <= 1'b0;
      beat_q        <= 8'd0;
      tail_q        <= 1'b0;
      head_q        <= 1'b0;
      full_q        <= 2'b00;
      frame_dropped <= 1'b0;
    end else begin
      dropping_q    <= dropping_next;
      full_q        <= full_next;
      tail_q        <= tail_next;
      frame_dropped <= frame_short | frame_long;
      if (release_head) begin
        head_q <= ~head_q;
      end
      if (store) begin
        beat_q <= s_axis_h_tlast ? 8'd0 : beat_q + 8'd1;
      end
      ready_q <= dropping_next | ~full_next[tail_next];
    end
  end

  assign s_axis_h_tready = ready_q;
  assign head_ready      = full_q[head_q];
  assign head            = head_q;
  assign full            = full_q;

endmodule
