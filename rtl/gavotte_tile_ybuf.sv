// ============================================================================
// gavotte_tile_ybuf.sv : forward results by antenna
// ============================================================================

module gavotte_tile_ybuf (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        write_valid,
  input  logic [4:0]  write_index,
  input  logic [35:0] write_data,
  input  logic [4:0]  read_index,
  output logic [35:0] read_data
);

  logic [31:0][35:0] entry;

  for (genvar i = 0; i < 32; i++) begin : g_entry
    logic        entry_clk;
    logic [35:0] data;

    gavotte_clock_gate u_gate (
      .clk       (clk),
      .enable    (write_valid && (write_index == 5'(i))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= write_data;
    end

    assign entry[i] = data;
  end

  assign read_data = entry[read_index];

endmodule
