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

endmodule
