// Multiframe lock, instance ID and multiframe position of one lane
//
// MFAS and IID are read from word 10 of every in-frame frame. The lane locks when two consecutive
// frames carry consecutive MFAS values and unlocks after five consecutive frames whose MFAS is not
// the expected one, or at once when the frame is lost. While locked, every valid word gets its
// position P = MFAS * 5140 + word in the 1,315,840-word multiframe.

module dmx_mf_lock (
  input  logic         clk,
  input  logic         reset,
  input  logic         in_valid,
  input  logic [127:0] in_word,
  input  logic         in_frame,
  input  logic [12:0]  word_index,
  output logic         out_valid,
  output logic [127:0] out_word,
  output logic [12:0]  out_word_index,
  output logic [20:0]  position,
  output logic         mf_locked,
  output logic [7:0]   iid
);

  localparam int MULTIFRAME_WORDS = 1315840;
  localparam int MISS_LIMIT = 5;
  localparam logic [12:0] OH_WORD = 13'd10;

  logic [7:0] mfas;
  logic       overhead_word;
  logic       mfas_match;
  logic       acquire;
  logic       miss;
  logic       lose;
  logic       have_previous;
  logic [7:0] expected_mfas;
  logic [2:0] misses;

  assign mfas = in_word[127:120];
  assign overhead_word = in_valid && in_frame && word_index == OH_WORD;
  assign mfas_match = mfas == expected_mfas;
  assign acquire = overhead_word && !mf_locked && have_previous && mfas_match;
  assign miss = overhead_word && mf_locked && !mfas_match;
  assign lose = mf_locked && (!in_frame || (miss && misses == 3'(MISS_LIMIT - 1)));

  // MFAS tracking
  always_ff @(posedge clk) begin
    if (reset) begin
      have_previous <= 1'b0;
      expected_mfas <= '0;
      mf_locked <= 1'b0;
      misses <= '0;
      iid <= '0;
    end else begin
      if (!in_frame) begin
        have_previous <= 1'b0;
      end else if (overhead_word) begin
        have_previous <= 1'b1;
      end

      // A locked lane counts on from the expected value through a miss.
      if (overhead_word) begin
        if (miss && !lose) begin
          expected_mfas <= expected_mfas + 1'b1;
        end else begin
          expected_mfas <= mfas + 1'b1;
        end
      end

      mf_locked <= acquire || (mf_locked && !lose);

      if (!mf_locked || lose) begin
        misses <= '0;
      end else if (overhead_word) begin
        misses <= miss ? misses + 1'b1 : 3'd0;
      end

      if (overhead_word) begin
        iid <= in_word[119:112];
      end
    end
  end

  // Position at lock
  // expected_mfas * 5140 + 10 is built over three registers from a value that stands for a whole
  // frame before it is used. With n5 = 5 * expected_mfas it is n5 * 1024 + (n5 + 2) * 4 + 2.
  logic [10:0] times_five;
  logic [10:0] times_five_2;
  logic [10:0] times_five_plus_two;
  logic [20:0] lock_position;

  always_ff @(posedge clk) begin
    times_five <= {1'b0, expected_mfas, 2'b00} + {3'b000, expected_mfas};
    times_five_2 <= times_five;
    times_five_plus_two <= times_five + 11'd2;
    lock_position <= {times_five_2 + {8'd0, times_five_plus_two[10:8]}, times_five_plus_two[7:0], 2'b10};
  end

  // Position of the word in the output register
  always_ff @(posedge clk) begin
    if (reset) begin
      position <= '0;
    end else if (acquire) begin
      position <= lock_position;
    end else if (in_valid) begin
      if (position == 21'(MULTIFRAME_WORDS - 1)) begin
        position <= '0;
      end else begin
        position <= position + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      out_word_index <= '0;
    end else begin
      out_valid <= in_valid;
      out_word_index <= word_index;
    end
  end

  always_ff @(posedge clk) begin
    out_word <= in_word;
  end

endmodule
