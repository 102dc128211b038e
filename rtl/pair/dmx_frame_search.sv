// Frame alignment search over the bit offsets of one lane
//
// The window joins the previous valid word (upper half) and the current one, and offset o means
// that the aligned word starts at window bit 255-o. Stage 1 registers one compare flag per offset
// searched, and stage 2 registers the lowest matching offset and whether the offset held by the
// frame lock matched. With fewer than 128 offsets per word the search moves to the next group of
// offsets after each frame period (5140 valid words) while the frame lock is hunting.

module dmx_frame_search #(
  parameter int SEARCH_WIDTH = 128
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         in_valid,
  input  logic [127:0] in_word,
  input  logic         hold_group,
  input  logic [6:0]   locked_offset,
  output logic         out_valid,
  output logic [127:0] out_word,
  output logic         found,
  output logic [6:0]   found_offset,
  output logic         locked_match
);

  localparam logic [47:0] FAS = 48'h5956_5595_6549;
  localparam int FRAME_WORDS = 5140;
  localparam int INDEX_BITS = (SEARCH_WIDTH == 128) ? 7 : (SEARCH_WIDTH == 64) ? 6 : 5;
  localparam int GROUP_BITS = 7 - INDEX_BITS;
  localparam int SLICE_BITS = SEARCH_WIDTH + 47;

  // Lowest set flag, as a balanced tree of two-way picks
  function automatic logic [INDEX_BITS:0] lowest_match(input logic [SEARCH_WIDTH-1:0] match);
    logic [SEARCH_WIDTH-1:0] node_valid;
    logic [INDEX_BITS-1:0]   node_index [SEARCH_WIDTH];
    node_valid = match;
    for (int node = 0; node < SEARCH_WIDTH; node++) begin
      node_index[node] = '0;
    end
    for (int level = 0; level < INDEX_BITS; level++) begin
      for (int node = 0; node < (SEARCH_WIDTH >> (level + 1)); node++) begin
        if (node_valid[2 * node]) begin
          node_index[node] = node_index[2 * node];
        end else begin
          node_index[node] = node_index[2 * node + 1];
          node_index[node][level] = 1'b1;
        end
        node_valid[node] = node_valid[2 * node] | node_valid[2 * node + 1];
      end
    end
    return {node_valid[0], node_index[0]};
  endfunction

  // Search window
  logic [127:0] previous_word;
  logic         previous_loaded;
  logic [255:0] window;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      previous_word <= in_word;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      previous_loaded <= 1'b0;
    end else if (in_valid) begin
      previous_loaded <= 1'b1;
    end
  end

  assign window = {previous_word, in_word};

  // Offset groups
  logic [6:0]            group_base;
  logic [SLICE_BITS-1:0] slice;
  logic [6:0]            group_base_1;
  logic                  locked_in_group;

  if (GROUP_BITS == 0) begin : gen_all_offsets
    assign group_base = 7'd0;
    assign slice = window[255 -: SLICE_BITS];
    assign locked_in_group = 1'b1;
  end else begin : gen_offset_groups
    logic [GROUP_BITS-1:0] group;
    logic [12:0]           group_words;

    always_ff @(posedge clk) begin
      if (reset) begin
        group <= '0;
        group_words <= '0;
      end else if (in_valid && !hold_group) begin
        if (group_words == 13'(FRAME_WORDS - 1)) begin
          group_words <= '0;
          group <= group + 1'b1;
        end else begin
          group_words <= group_words + 1'b1;
        end
      end
    end

    assign group_base = {group, {INDEX_BITS{1'b0}}};
    assign slice = window[255 - group_base -: SLICE_BITS];
    assign locked_in_group = locked_offset[6:INDEX_BITS] == group_base_1[6:INDEX_BITS];
  end

  // Stage 1: compare
  logic                    valid_1;
  logic [127:0]            word_1;
  logic [SEARCH_WIDTH-1:0] match_1;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= in_valid && previous_loaded;
    end
  end

  always_ff @(posedge clk) begin
    word_1 <= in_word;
    group_base_1 <= group_base;
    for (int offset = 0; offset < SEARCH_WIDTH; offset++) begin
      match_1[offset] <= slice[SLICE_BITS - 1 - offset -: 48] == FAS;
    end
  end

  // Stage 2: priority encode
  logic [INDEX_BITS:0] lowest;

  assign lowest = lowest_match(match_1);

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      found <= 1'b0;
      found_offset <= '0;
      locked_match <= 1'b0;
    end else begin
      out_valid <= valid_1;
      found <= lowest[INDEX_BITS];
      found_offset <= group_base_1 | 7'(lowest[INDEX_BITS-1:0]);
      locked_match <= match_1[locked_offset[INDEX_BITS-1:0]] & locked_in_group;
    end
  end

  always_ff @(posedge clk) begin
    out_word <= word_1;
  end

endmodule
