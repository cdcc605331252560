// ============================================================================
// gavotte_sram.sv : 256 x 128 single-port SRAM with its registers
// ============================================================================

module gavotte_sram (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         write_enable,
  input  logic [7:0]   write_address,
  input  logic [127:0] write_data,
  input  logic         read_enable,
  input  logic [7:0]   read_address,
  output logic         read_valid,
  output logic [127:0] read_data
);

  logic         request_valid_q;
  logic         request_write_q;
  logic [7:0]   request_address_q;
  logic [127:0] request_data_q;
  logic         macro_read_q;
  logic [127:0] macro_data;

  // ---------------------------------------------------------------- request registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid_q <= 1'b0;
      request_write_q <= 1'b0;
      macro_read_q    <= 1'b0;
      read_valid      <= 1'b0;
    end else begin
      request_valid_q <= write_enable | read_enable;
      request_write_q <= write_enable;
      macro_read_q    <= request_valid_q & ~request_write_q;
      read_valid      <= macro_read_q;
    end
  end

  always_ff @(posedge clk) begin
    if (write_enable | read_enable) begin
      request_address_q <= write_enable ? write_address : read_address;
    end
  end

  always_ff @(posedge clk) begin
    if (write_enable) begin
      request_data_q <= write_data;
    end
  end

  // ---------------------------------------------------------------- macro
  fakeram_256x128 u_ram (
    .rd_out  (macro_data),
    .addr_in (request_address_q),
    .we_in   (request_write_q),
    .wd_in   (request_data_q),
    .clk     (clk),
    .ce_in   (request_valid_q)
  );

  // ---------------------------------------------------------------- read data register
  always_ff @(posedge clk) begin
    if (macro_read_q) begin
      read_data <= macro_data;
    end
  end

endmodule
