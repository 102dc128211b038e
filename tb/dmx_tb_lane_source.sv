// Eight FlexO lane streams with bit offset, skew, shuffled IIDs and gaps

module dmx_tb_lane_source (
  input  logic          clk,
  input  logic          enable,
  output logic [1023:0] lane_data,
  output logic [7:0]    lane_valid
);

  import dmx_tb_pkg::*;

  // Gap control, set by the test
  int          gap_per_64;                  // balanced gaps: this many idle cycles in every 64
  int          stall [8];                   // idle cycles still to come on input lane i

  // Stream state per input lane
  logic [127:0] previous_word [8];
  logic [63:0]  gap_mask [8];
  int           gap_slot;

  initial begin
    gap_per_64 = 0;
    gap_slot = 0;
    lane_data = '0;
    lane_valid = '0;
    for (int lane = 0; lane < 8; lane++) begin
      stall[lane] = 0;
      next_position[lane] = 0;
      previous_word[lane] = '0;
      gap_mask[lane] = '0;
      for (int index = 0; index < HISTORY; index++) begin
        sent_cycle[lane][index] = -1;
      end
    end
  end

  // First position of every lane, called by the test once the scenario is loaded
  function automatic void start();
    for (int lane = 0; lane < 8; lane++) begin
      next_position[lane] = scenario_base() + longint'(lane_lead(lane));
      previous_word[lane] = hash_word(lane_iid(lane) ^ 15, next_position[lane] - 1);
    end
  endfunction

  // Idle cycles at random places, the same number on every lane in each 64 cycles
  function automatic void draw_gaps();
    for (int lane = 0; lane < 8; lane++) begin
      gap_mask[lane] = '0;
      for (int count = 0; count < gap_per_64; ) begin
        int bit_index;
        bit_index = int'($urandom_range(63, 0));
        if (!gap_mask[lane][bit_index]) begin
          gap_mask[lane][bit_index] = 1'b1;
          count++;
        end
      end
    end
  endfunction

  // Inputs change at the falling edge, away from the design's sampling edge
  always @(negedge clk) begin
    if (gap_slot == 0 && gap_per_64 > 0) begin
      draw_gaps();
    end
    gap_slot = (gap_slot + 1) % 64;
    for (int lane = 0; lane < 8; lane++) begin
      logic         send;
      logic [127:0] current;
      int           offset;
      send = enable && stall[lane] == 0 && !(gap_per_64 > 0 && gap_mask[lane][gap_slot]);
      if (stall[lane] > 0 && enable) begin
        stall[lane] = stall[lane] - 1;
      end
      if (send) begin
        current = flexo_word(lane_iid(lane), next_position[lane]);
        offset = lane_offset(lane);
        if (offset == 0) begin
          lane_data[128 * lane +: 128] = current;
        end else begin
          lane_data[128 * lane +: 128] = (previous_word[lane] << (128 - offset)) | (current >> offset);
        end
        lane_valid[lane] = 1'b1;
        previous_word[lane] = current;
        sent_cycle[lane][int'(next_position[lane] % HISTORY)] = core_cycle;
        next_position[lane] = next_position[lane] + 1;
      end else begin
        lane_data[128 * lane +: 128] = {$urandom, $urandom, $urandom, $urandom};
        lane_valid[lane] = 1'b0;
      end
    end
  end

endmodule
