// Deskew buffer writes of one lane
//
// Words at an even position P and at P+1 form a pair, which is written as one 256-bit row at row
// P[8:1] in the next write-phase cycle after the pair is complete. Pairs complete at most every
// second cycle and wait at most two, so one pending pair register is enough. The lane reports
// the position after the last pair written, and reports lock only once it has written a pair.

module dmx_deskew_write (
  input  logic         clk,
  input  logic         reset,
  input  logic         in_valid,
  input  logic [127:0] in_word,
  input  logic [12:0]  word_index,
  input  logic [20:0]  position,
  input  logic         mf_locked,
  input  logic         mem_phase,
  output logic         write_request,
  output logic [7:0]   write_row,
  output logic [255:0] write_data,
  output logic         writing,
  output logic [20:0]  wr_pos,
  output logic [12:0]  wr_word
);

  localparam int MULTIFRAME_WORDS = 1315840;
  localparam int FRAME_WORDS = 5140;

  logic         pair_start;
  logic         pair_end;
  logic         have_even;
  logic [127:0] even_word;
  logic         pending;
  logic [20:0]  pending_end_position;
  logic [12:0]  pending_end_word;

  assign pair_start = in_valid && mf_locked && !position[0];
  assign pair_end = in_valid && mf_locked && position[0] && have_even;
  assign write_request = pending && !mem_phase;

  // Pair and pending state
  always_ff @(posedge clk) begin
    if (reset) begin
      have_even <= 1'b0;
      pending <= 1'b0;
      writing <= 1'b0;
      write_row <= '0;
      pending_end_position <= '0;
      pending_end_word <= '0;
      wr_pos <= '0;
      wr_word <= '0;
    end else begin
      if (pair_start) begin
        have_even <= 1'b1;
      end else if (pair_end || !mf_locked) begin
        have_even <= 1'b0;
      end

      pending <= mf_locked && (pair_end || (pending && !write_request));

      if (pair_end) begin
        write_row <= position[8:1];
        pending_end_position <= position == 21'(MULTIFRAME_WORDS - 1) ? 21'd0 : position + 1'b1;
        pending_end_word <= word_index == 13'(FRAME_WORDS - 1) ? 13'd0 : word_index + 1'b1;
      end

      writing <= mf_locked && (writing || write_request);

      if (write_request) begin
        wr_pos <= pending_end_position;
        wr_word <= pending_end_word;
      end
    end
  end

  // Pair data
  always_ff @(posedge clk) begin
    if (pair_start) begin
      even_word <= in_word;
    end
    if (pair_end) begin
      write_data <= {in_word, even_word};
    end
  end

endmodule
