// ============================================================================
// gavotte_axil_if.sv : AXI4-Lite slave, bus clock side
// ============================================================================

module gavotte_axil_if (
  input  logic        axil_clk,
  input  logic        axil_rst_n,        // bus reset, registered
  input  logic        core_rst_n,        // core reset, registered in the core domain

  input  logic [7:0]  s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [7:0]  s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,

  // requests to the core domain
  output logic        write_toggle,
  output logic [7:0]  write_address,
  output logic [31:0] write_data,
  output logic [3:0]  write_strobe,
  output logic        read_toggle,
  output logic [7:0]  read_address,

  // answers from the core domain
  input  logic        write_seen,
  input  logic        write_error,
  input  logic        read_seen,
  input  logic        read_error,
  input  logic [31:0] read_data
);

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  typedef enum logic [1:0] {
    REQ_IDLE,
    REQ_WAIT,
    REQ_RESPOND
  } request_state_t;

  logic           core_ready_q;
  logic           active;
  logic           aw_full_q;
  logic           w_full_q;
  logic           ar_full_q;
  request_state_t write_state_q;
  request_state_t read_state_q;
  logic           bvalid_q;
  logic           rvalid_q;

  // ---------------------------------------------------------------- core reset seen by the bus
  always_ff @(posedge axil_clk) begin
    core_ready_q <= core_rst_n;
  end

  assign active = axil_rst_n & core_ready_q;

  // ---------------------------------------------------------------- handshakes
  assign s_axil_awready = active & ~aw_full_q;
  assign s_axil_wready  = active & ~w_full_q;
  assign s_axil_arready = active & ~ar_full_q;
  assign s_axil_bvalid  = axil_rst_n & bvalid_q;
  assign s_axil_rvalid  = axil_rst_n & rvalid_q;

  // ---------------------------------------------------------------- write address and data
  always_ff @(posedge axil_clk) begin
    if (s_axil_awvalid & s_axil_awready) begin
      write_address <= s_axil_awaddr;
    end
    if (s_axil_wvalid & s_axil_wready) begin
      write_data   <= s_axil_wdata;
      write_strobe <= s_axil_wstrb;
    end
  end

  // ---------------------------------------------------------------- write request
  always_ff @(posedge axil_clk) begin
    if (!axil_rst_n) begin
      aw_full_q     <= 1'b0;
      w_full_q      <= 1'b0;
      write_toggle  <= 1'b0;
      write_state_q <= REQ_IDLE;
      bvalid_q      <= 1'b0;
      s_axil_bresp  <= RESP_OKAY;
    end else begin
      if (s_axil_awvalid & s_axil_awready) begin
        aw_full_q <= 1'b1;
      end
      if (s_axil_wvalid & s_axil_wready) begin
        w_full_q <= 1'b1;
      end

      case (write_state_q)
        REQ_IDLE: begin
          if (aw_full_q & w_full_q) begin
            write_toggle  <= ~write_toggle;
            write_state_q <= REQ_WAIT;
          end
        end
        REQ_WAIT: begin
          if (write_seen == write_toggle) begin
            bvalid_q      <= 1'b1;
            s_axil_bresp  <= write_error ? RESP_SLVERR : RESP_OKAY;
            write_state_q <= REQ_RESPOND;
          end
        end
        default: begin
          if (s_axil_bready) begin
            bvalid_q      <= 1'b0;
            aw_full_q     <= 1'b0;
            w_full_q      <= 1'b0;
            write_state_q <= REQ_IDLE;
          end
        end
      endcase
    end
  end

  // ---------------------------------------------------------------- read request
  always_ff @(posedge axil_clk) begin
    if (s_axil_arvalid & s_axil_arready) begin
      read_address <= s_axil_araddr;
    end
  end

  always_ff @(posedge axil_clk) begin
    if (!axil_rst_n) begin
      ar_full_q    <= 1'b0;
      read_toggle  <= 1'b0;
      read_state_q <= REQ_IDLE;
      rvalid_q     <= 1'b0;
      s_axil_rresp <= RESP_OKAY;
    end else begin
      if (s_axil_arvalid & s_axil_arready) begin
        ar_full_q <= 1'b1;
      end

      case (read_state_q)
        REQ_IDLE: begin
          if (ar_full_q) begin
            read_toggle  <= ~read_toggle;
            read_state_q <= REQ_WAIT;
          end
        end
        REQ_WAIT: begin
          if (read_seen == read_toggle) begin
            rvalid_q     <= 1'b1;
            s_axil_rresp <= read_error ? RESP_SLVERR : RESP_OKAY;
            read_state_q <= REQ_RESPOND;
          end
        end
        default: begin
          if (s_axil_rready) begin
            rvalid_q     <= 1'b0;
            ar_full_q    <= 1'b0;
            read_state_q <= REQ_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge axil_clk) begin
    if ((read_state_q == REQ_WAIT) && (read_seen == read_toggle)) begin
      s_axil_rdata <= read_error ? 32'd0 : read_data;
    end
  end

`ifndef SYNTHESIS
  // ---------------------------------------------------------------- checks
  // The checks start once the reset has been held for 2 cycles. From a
  // random start state the reset stages can read high for the first edges,
  // and the registers that feed this module are then not yet cleared.
  logic [3:0] reset_cycles = '0;
  logic       checked;

  always_ff @(posedge axil_clk) begin
    if (axil_rst_n !== 1'b1) begin
      reset_cycles <= (reset_cycles == 4'd2) ? reset_cycles : reset_cycles + 4'd1;
    end else if (reset_cycles != 4'd2) begin
      reset_cycles <= '0;
    end
  end

  assign checked = (reset_cycles == 4'd2) && (axil_rst_n === 1'b1);

  a_one_write : assert property (@(posedge axil_clk) disable iff (!checked)
    (write_state_q != REQ_IDLE) |-> (aw_full_q && w_full_q));

  a_one_read : assert property (@(posedge axil_clk) disable iff (!checked)
    (read_state_q != REQ_IDLE) |-> ar_full_q);
`endif

endmodule
