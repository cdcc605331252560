// ============================================================================
// gavotte_tile_store.sv : Gram accumulators and column entries
// ============================================================================

module gavotte_tile_store
  import gavotte_pkg::*;
#(
  parameter int PORTS = 2
) (
  input  logic                        clk,
  input  logic                        scan_en,
  input  logic                        clear,
  input  logic [3:0]                  diagonal_index,
  input  logic [31:0]                 noise,
  input  logic [PORTS-1:0]            write_valid,
  input  logic [PORTS-1:0]            write_wide,
  input  logic [PORTS-1:0][3:0]       write_index,
  input  logic [PORTS-1:0][39:0]      write_re,
  input  logic [PORTS-1:0][39:0]      write_im,
  input  logic                        pivot_valid,
  input  logic [17:0]                 pivot,
  output logic [LAYERS-1:0][39:0]     entry_re,
  output logic [LAYERS-1:0][39:0]     entry_im
);

  // Each entry holds the 40-bit accumulator. After rounding, bits 17:0 of
  // each part hold the Q1.17 entry and the upper bits are no longer read.
  for (genvar i = 0; i < LAYERS; i++) begin : g_entry

    // ---------------------------------------------------------------- write decode
    logic [PORTS-1:0] hit;
    logic             diagonal;
    logic             pivot_hit;
    logic             low_enable;
    logic             high_enable;
    logic [17:0]      low_re_next;
    logic [17:0]      low_im_next;
    logic [21:0]      high_re_next;
    logic [21:0]      high_im_next;
    logic [17:0]      low_re;
    logic [17:0]      low_im;
    logic [21:0]      high_re;
    logic [21:0]      high_im;

    assign diagonal  = diagonal_index == 4'(i);
    assign pivot_hit = pivot_valid && diagonal;

    always_comb begin
      for (int l = 0; l < PORTS; l++) begin
        hit[l] = write_valid[l] && (write_index[l] == 4'(i));
      end
    end

    assign low_enable  = clear || pivot_hit || (|hit);
    assign high_enable = clear || (|(hit & write_wide));

    // ---------------------------------------------------------------- write data
    always_comb begin
      low_re_next  = write_re[0][17:0];
      low_im_next  = write_im[0][17:0];
      high_re_next = write_re[0][39:18];
      high_im_next = write_im[0][39:18];
      for (int l = 1; l < PORTS; l++) begin
        if (hit[l]) begin
          low_re_next  = write_re[l][17:0];
          low_im_next  = write_im[l][17:0];
          high_re_next = write_re[l][39:18];
          high_im_next = write_im[l][39:18];
        end
      end
      if (pivot_hit) begin
        low_re_next = pivot;
        low_im_next = low_im;
      end
      if (clear) begin
        low_re_next  = diagonal ? noise[17:0] : 18'd0;
        low_im_next  = 18'd0;
        high_re_next = diagonal ? {8'd0, noise[31:18]} : 22'd0;
        high_im_next = 22'd0;
      end
    end

    // ---------------------------------------------------------------- registers
    logic        low_clk;
    logic        high_clk;

    gavotte_clock_gate u_gate_low (
      .clk       (clk),
      .enable    (low_enable),
      .scan_en   (scan_en),
      .gated_clk (low_clk)
    );

    gavotte_clock_gate u_gate_high (
      .clk       (clk),
      .enable    (high_enable),
      .scan_en   (scan_en),
      .gated_clk (high_clk)
    );

    always_ff @(posedge low_clk) begin
      low_re <= low_re_next;
      low_im <= low_im_next;
    end

    always_ff @(posedge high_clk) begin
      high_re <= high_re_next;
      high_im <= high_im_next;
    end

    assign entry_re[i] = {high_re, low_re};
    assign entry_im[i] = {high_im, low_im};

  end

endmodule
