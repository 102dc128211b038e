// Frame lock of one lane
//
// A match found while hunting becomes a candidate, and that word becomes word 0 of the frame. The
// lane goes in-frame when the pattern is found at the same offset exactly one frame (5140 valid
// words) later, and out-of-frame after five consecutive frames whose word 0 misses it. While a
// candidate or the frame is held, matches at other places are ignored.

module dmx_frame_lock (
  input  logic        clk,
  input  logic        reset,
  input  logic        valid,
  input  logic        found,
  input  logic [6:0]  found_offset,
  input  logic        locked_match,
  output logic        in_frame,
  output logic        hunting,
  output logic [6:0]  offset,
  output logic [12:0] word_index
);

  localparam int FRAME_WORDS = 5140;
  localparam int MISS_LIMIT = 5;

  logic       candidate;
  logic [2:0] misses;
  logic       frame_word;
  logic       confirm;
  logic       candidate_failed;
  logic       take_candidate;
  logic       lose;

  assign hunting = !in_frame && !candidate;
  assign frame_word = valid && word_index == 13'd0;
  assign confirm = candidate && frame_word && locked_match;
  assign candidate_failed = candidate && frame_word && !locked_match;
  assign take_candidate = valid && found && (hunting || candidate_failed);
  assign lose = in_frame && frame_word && !locked_match && misses == 3'(MISS_LIMIT - 1);

  // Lock state
  always_ff @(posedge clk) begin
    if (reset) begin
      candidate <= 1'b0;
      in_frame <= 1'b0;
      offset <= '0;
    end else begin
      candidate <= take_candidate || (candidate && !frame_word);
      in_frame <= confirm || (in_frame && !lose);
      if (take_candidate) begin
        offset <= found_offset;
      end
    end
  end

  // Consecutive misses at word 0
  always_ff @(posedge clk) begin
    if (reset) begin
      misses <= '0;
    end else if (frame_word) begin
      if (in_frame && !locked_match && !lose) begin
        misses <= misses + 1'b1;
      end else begin
        misses <= '0;
      end
    end
  end

  // Word in frame
  always_ff @(posedge clk) begin
    if (reset) begin
      word_index <= '0;
    end else if (take_candidate) begin
      word_index <= 13'd1;
    end else if (valid) begin
      if (word_index == 13'(FRAME_WORDS - 1)) begin
        word_index <= '0;
      end else begin
        word_index <= word_index + 1'b1;
      end
    end
  end

endmodule
