// Receive lane: frame search and lock, aligning shifter, multiframe lock and deskew writes

module dmx_lane #(
  parameter int SEARCH_WIDTH = 128
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         in_valid,
  input  logic [127:0] in_word,
  input  logic         mem_phase,
  output logic         write_request,
  output logic [7:0]   write_row,
  output logic [255:0] write_data,
  output logic         frame_lock,
  output logic         mf_lock,
  output logic [20:0]  wr_pos,
  output logic [12:0]  wr_word,
  output logic [7:0]   iid
);

  // Frame search
  logic         search_valid;
  logic [127:0] search_word;
  logic         found;
  logic [6:0]   found_offset;
  logic         locked_match;
  logic         hunting;
  logic [6:0]   offset;
  logic [12:0]  word_index;

  dmx_frame_search #(
    .SEARCH_WIDTH (SEARCH_WIDTH)
  ) u_frame_search (
    .clk           (clk),
    .reset         (reset),
    .in_valid      (in_valid),
    .in_word       (in_word),
    .hold_group    (!hunting),
    .locked_offset (offset),
    .out_valid     (search_valid),
    .out_word      (search_word),
    .found         (found),
    .found_offset  (found_offset),
    .locked_match  (locked_match)
  );

  dmx_frame_lock u_frame_lock (
    .clk          (clk),
    .reset        (reset),
    .valid        (search_valid),
    .found        (found),
    .found_offset (found_offset),
    .locked_match (locked_match),
    .in_frame     (frame_lock),
    .hunting      (hunting),
    .offset       (offset),
    .word_index   (word_index)
  );

  // Alignment
  logic         aligned_valid;
  logic [127:0] aligned_word;
  logic         aligned_in_frame;
  logic [12:0]  aligned_word_index;

  dmx_aligner u_aligner (
    .clk            (clk),
    .reset          (reset),
    .in_valid       (search_valid),
    .in_word        (search_word),
    .in_frame       (frame_lock),
    .word_index     (word_index),
    .offset         (offset),
    .out_valid      (aligned_valid),
    .out_word       (aligned_word),
    .out_in_frame   (aligned_in_frame),
    .out_word_index (aligned_word_index)
  );

  // Multiframe lock
  logic         located_valid;
  logic [127:0] located_word;
  logic [12:0]  located_word_index;
  logic [20:0]  position;
  logic         mf_locked;

  dmx_mf_lock u_mf_lock (
    .clk            (clk),
    .reset          (reset),
    .in_valid       (aligned_valid),
    .in_word        (aligned_word),
    .in_frame       (aligned_in_frame),
    .word_index     (aligned_word_index),
    .out_valid      (located_valid),
    .out_word       (located_word),
    .out_word_index (located_word_index),
    .position       (position),
    .mf_locked      (mf_locked),
    .iid            (iid)
  );

  // Deskew writes
  dmx_deskew_write u_deskew_write (
    .clk           (clk),
    .reset         (reset),
    .in_valid      (located_valid),
    .in_word       (located_word),
    .word_index    (located_word_index),
    .position      (position),
    .mf_locked     (mf_locked),
    .mem_phase     (mem_phase),
    .write_request (write_request),
    .write_row     (write_row),
    .write_data    (write_data),
    .writing       (mf_lock),
    .wr_pos        (wr_pos),
    .wr_word       (wr_word)
  );

endmodule
