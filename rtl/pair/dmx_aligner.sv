// Aligning shifter: the 128-bit word at the locked offset of the 256-bit window

module dmx_aligner (
  input  logic         clk,
  input  logic         reset,
  input  logic         in_valid,
  input  logic [127:0] in_word,
  input  logic         in_frame,
  input  logic [12:0]  word_index,
  input  logic [6:0]   offset,
  output logic         out_valid,
  output logic [127:0] out_word,
  output logic         out_in_frame,
  output logic [12:0]  out_word_index
);

  logic [127:0] previous_word;
  logic [255:0] window;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      previous_word <= in_word;
    end
  end

  assign window = {previous_word, in_word};

  // Coarse shift by 16-bit steps
  logic         valid_1;
  logic         in_frame_1;
  logic [12:0]  word_index_1;
  logic [3:0]   fine_1;
  logic [142:0] coarse_1;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_1 <= 1'b0;
      in_frame_1 <= 1'b0;
      word_index_1 <= '0;
      fine_1 <= '0;
    end else begin
      valid_1 <= in_valid;
      in_frame_1 <= in_frame;
      word_index_1 <= word_index;
      fine_1 <= offset[3:0];
    end
  end

  always_ff @(posedge clk) begin
    coarse_1 <= window[255 - 16 * offset[6:4] -: 143];
  end

  // Fine shift by single bits
  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      out_in_frame <= 1'b0;
      out_word_index <= '0;
    end else begin
      out_valid <= valid_1;
      out_in_frame <= in_frame_1;
      out_word_index <= word_index_1;
    end
  end

  always_ff @(posedge clk) begin
    out_word <= coarse_1[142 - fine_1 -: 128];
  end

endmodule
