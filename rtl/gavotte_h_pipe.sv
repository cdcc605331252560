// ============================================================================
// gavotte_h_pipe.sv : H read data from the west end to the sequencer
// ============================================================================

module gavotte_h_pipe (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [1:0]   read_valid,
  input  logic [255:0] read_data,        // SRAM 1 in bits 255:128
  output logic [127:0] data
);

  logic         stage_valid_q;
  logic [127:0] stage_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid_q <= 1'b0;
    end else begin
      stage_valid_q <= |read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (|read_valid) begin
      stage_data_q <= read_valid[1] ? read_data[255:128] : read_data[127:0];
    end
    if (stage_valid_q) begin
      data <= stage_data_q;
    end
  end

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

  a_one_source : assert property (@(posedge clk) disable iff (!checked)
    read_valid != 2'b11);
`endif

endmodule
