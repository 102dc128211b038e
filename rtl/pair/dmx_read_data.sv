// Read-data register and word select of one lane
//
// The row register loads only in the cycle after a read, because the macro output is X in any
// cycle without chip enable, and it holds the row while word 0 and then word 1 are sent.

module dmx_read_data (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         load,
  input  logic         select_low,
  input  logic [255:0] row_in,
  output logic [255:0] row,
  output logic [127:0] word
);

  logic row_clk;

  dmx_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    row <= row_in;
  end

  always_ff @(posedge clk) begin
    word <= select_low ? row[127:0] : row[255:128];
  end

endmodule
