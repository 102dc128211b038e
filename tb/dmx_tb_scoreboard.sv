// South output checker with a reference OTUC framer, slot map and GMP decoder
//
// Every valid cycle must carry the words that the eight FlexO instances sent at one common
// position, in IID order, and positions must follow on without a gap. A jump is accepted only
// where the test allows a deskew restart, and the first row after it must have been sent by every
// lane after the restart. Tributary IDs and data flags are computed from the output stream by the
// rules of the specification and compared block by block.

module dmx_tb_scoreboard (
  input logic          clk,
  input logic          rst_n,
  input logic [1023:0] odu_data,
  input logic [39:0]   odu_trib,
  input logic [7:0]    odu_is_data,
  input logic          odu_valid
);

  import dmx_tb_pkg::*;

  localparam int SEARCH_BEHIND = 4096;

  // Position tracking
  logic   synced;
  longint expected_position;
  longint last_valid_cycle;
  longint reset_low_cycles;
  logic   lock_frame_reported;

  // Reference receiver
  longint      block_count;
  logic        fas_seen;
  longint      fas_seen_at;
  logic        otuc_locked;
  logic        misaligned;
  logic        marking;
  int          misses;
  int          omfi;
  int          in_frame;
  longint      lock_frame;
  logic [23:0] jc_high [8];
  logic [23:0] jc_low [8];
  logic [17:0] next_cm [32];
  logic        next_valid [32];
  longint      accumulator [32];

  initial begin
    synced = 1'b0;
    expected_position = 0;
    last_valid_cycle = 0;
    reset_low_cycles = 0;
    lock_frame_reported = 1'b0;
    receiver_restart();
  end

  function automatic void receiver_restart();
    block_count = 0;
    fas_seen = 1'b0;
    fas_seen_at = 0;
    otuc_locked = 1'b0;
    misaligned = 1'b0;
    marking = 1'b0;
    misses = 0;
    omfi = 0;
    in_frame = 0;
    lock_frame = -1;
    reference_locked = 1'b0;
    for (int trib = 0; trib < 32; trib++) begin
      trib_hold[trib] = 0;
      next_cm[trib] = '0;
      next_valid[trib] = 1'b0;
      active_cm[trib] = '0;
      active_valid[trib] = 1'b0;
      accumulator[trib] = 0;
    end
    for (int lane = 0; lane < 8; lane++) begin
      jc_high[lane] = '0;
      jc_low[lane] = '0;
    end
  endfunction

  function automatic void period_start();
    for (int trib = 0; trib < 32; trib++) begin
      if (trib_hold[trib] > 0) begin
        trib_hold[trib]--;
      end
      if (next_valid[trib]) begin
        active_cm[trib] = next_cm[trib];
        active_valid[trib] = 1'b1;
      end
      accumulator[trib] = 0;
    end
  endfunction

  function automatic longint server_blocks(input int trib);
    return longint'(OPUC_FRAME_PAYLOAD) * longint'(trib_slots[trib]);
  endfunction

  function automatic void read_jc(input logic [127:0] blocks [8], input int row);
    for (int lane = 0; lane < 8; lane++) begin
      jc_high[lane] = (row == 0) ? 24'(blocks[lane][7:0]) : {jc_high[lane][15:0], blocks[lane][7:0]};
      jc_low[lane] = (row == 0) ? 24'(blocks[lane][15:8]) : {jc_low[lane][15:0], blocks[lane][15:8]};
    end
    if (row != 2) begin
      return;
    end
    for (int lane = 0; lane < 8; lane++) begin
      int slot;
      logic [5:0] entry;
      slot = 20 * lane + omfi;
      entry = slot_pending[slot] ? slot_next[slot] : slot_entry[slot];
      if (!entry[5]) begin
        continue;
      end
      if (jc_low[lane] != ~jc_high[lane]) begin
        cm_failures++;
        continue;
      end
      if (longint'(jc_high[lane][23:6]) <= server_blocks(int'(entry[4:0]))) begin
        next_cm[entry[4:0]] = jc_high[lane][23:6];
        next_valid[entry[4:0]] = 1'b1;
      end else begin
        cm_rejects++;
      end
    end
  endfunction

  function automatic logic gmp_step(input int trib);
    longint period;
    if (!active_valid[trib]) begin
      return 1'b0;
    end
    period = server_blocks(trib);
    if (period == 0) begin
      return 1'b0;
    end
    accumulator[trib] = (accumulator[trib] + longint'(active_cm[trib])) % period;
    return accumulator[trib] < longint'(active_cm[trib]);
  endfunction

  // Slot-map entry used for one block; while a write is in flight either entry may be used
  function automatic logic [5:0] slot_used(input int slot, input logic [4:0] seen_trib);
    logic [4:0] new_trib;
    if (!slot_pending[slot]) begin
      return slot_entry[slot];
    end
    new_trib = slot_next[slot][5] ? slot_next[slot][4:0] : 5'd0;
    if (seen_trib == new_trib) begin
      return slot_next[slot];
    end
    return slot_entry[slot];
  endfunction

  // Expected tributary IDs and data flags of one output position
  function automatic void reference(input longint position, input logic [127:0] blocks [8],
                                    output logic [39:0] trib, output logic [7:0] data);
    longint otuc_frame;
    int     row;
    int     column;
    int     place_omfi;
    int     period;
    logic   fas;
    int     slot;

    trib = '0;
    data = '0;
    if (position % FRAME_WORDS < OVERHEAD_WORDS) begin
      return;
    end
    otuc_place(position, otuc_frame, row, column, place_omfi, period);
    fas = 1'b1;
    for (int lane = 0; lane < 8; lane++) begin
      if (blocks[lane][127:80] != OTUC_FAS) begin
        fas = 1'b0;
      end
    end
    fas = fas && column == 0;
    block_count++;

    // OTUC frame lock; marking starts with the frame after the one that confirmed the lock
    if (otuc_locked) begin
      in_frame = (in_frame + 1) % OTUC_FRAME_BLOCKS;
      if (in_frame == 0) begin
        if (misses >= 5) begin
          receiver_restart();
          return;
        end else begin
          misses = fas ? 0 : misses + 1;
          omfi = (omfi + 1) % OMFI_FRAMES;
          marking = !misaligned;
          if (omfi == 0) begin
            period_start();
          end
        end
      end
    end else if (fas && fas_seen && block_count - fas_seen_at == OTUC_FRAME_BLOCKS
                 && blocks[0][71:64] >= 8'(OMFI_FRAMES)) begin
      // An OMFI out of range at the confirming FAS sends the framers back to hunting
      fas_seen = 1'b0;
    end else if (fas && fas_seen && block_count - fas_seen_at == OTUC_FRAME_BLOCKS) begin
      // Framers that lock with different OMFI are not aligned, and no block is marked
      misaligned = 1'b0;
      for (int lane = 1; lane < 8; lane++) begin
        if (blocks[lane][71:64] != blocks[0][71:64]) misaligned = 1'b1;
      end
      otuc_locked = 1'b1;
      reference_locked = 1'b1;
      marking = 1'b0;
      lock_frame = otuc_frame;
      otuc_lock_count++;
      in_frame = 0;
      misses = 0;
      omfi = int'(blocks[0][71:64]);
    end else if (fas) begin
      fas_seen = 1'b1;
      fas_seen_at = block_count;
    end
    if (!marking) begin
      return;
    end

    // Overhead block
    if (in_frame % OTUC_ROW_BLOCKS == 0) begin
      if (in_frame / OTUC_ROW_BLOCKS < 3) begin
        read_jc(blocks, in_frame / OTUC_ROW_BLOCKS);
      end
      return;
    end

    // OPUC payload block
    slot = opuc_slot(in_frame / OTUC_ROW_BLOCKS, in_frame % OTUC_ROW_BLOCKS, omfi);
    for (int lane = 0; lane < 8; lane++) begin
      logic [5:0] entry;
      entry = slot_used(20 * lane + slot, odu_trib[5 * lane +: 5]);
      if (entry[5]) begin
        trib[5 * lane +: 5] = entry[4:0];
        data[lane] = gmp_step(int'(entry[4:0]));
        if (active_valid[entry[4:0]] && active_cm[entry[4:0]] != 0
            && longint'(active_cm[entry[4:0]]) < server_blocks(int'(entry[4:0]))) begin
          pair_blocks[lane][entry[4:0]]++;
        end
      end
    end
  endfunction

  // Position whose eight words are on the outputs, or -1
  function automatic longint find_position();
    longint low;
    longint high;
    low = next_position[0];
    high = next_position[0];
    for (int lane = 1; lane < 8; lane++) begin
      if (next_position[lane] < low) low = next_position[lane];
      if (next_position[lane] > high) high = next_position[lane];
    end
    for (longint position = high - 1; position >= low - SEARCH_BEHIND; position--) begin
      logic match;
      if (flexo_word(0, position) != odu_data[127:0]) begin
        continue;
      end
      match = 1'b1;
      for (int lane = 1; lane < 8; lane++) begin
        if (flexo_word(lane, position) != odu_data[128 * lane +: 128]) begin
          match = 1'b0;
        end
      end
      if (match) begin
        return position;
      end
    end
    return -1;
  endfunction

  // First position after a start or a restart
  function automatic void synchronize();
    longint position;
    longint barrier;
    position = find_position();
    if (position < 0) begin
      tb_error($sformatf("output is not the words of one position (lane 0 %h)", odu_data[127:0]));
      return;
    end
    barrier = barrier_cycle;
    if (synced) begin
      if (restarts_allowed == 0) begin
        tb_error($sformatf("output jumps from position %0d to %0d without a cause for a restart",
                           expected_position, position));
      end else begin
        restarts_allowed--;
      end
      if (position <= expected_position) begin
        tb_error($sformatf("output goes back from position %0d to %0d", expected_position, position));
      end
      if (last_valid_cycle - 10 > barrier) begin
        barrier = last_valid_cycle - 10;
      end
    end
    for (int lane = 0; lane < 8; lane++) begin
      if (sent_at(lane, position) < barrier) begin
        tb_error($sformatf("row of position %0d was written by input lane %0d at cycle %0d, before the restart at %0d",
                           position, lane, sent_at(lane, position), barrier));
      end
    end
    if (first_sync_position < 0) begin
      first_sync_position = position;
    end
    $display("cycle %0d: output starts at position %0d (MFAS %0d, word %0d)", core_cycle, position,
             (position / FRAME_WORDS) % 256, position % FRAME_WORDS);
    restarts_seen++;
    synced = 1'b1;
    expected_position = position;
    receiver_restart();
  endfunction

  function automatic void check_cycle();
    logic [127:0] blocks [8];
    logic         match;
    logic [39:0]  trib;
    logic [7:0]   data;

    if (synced) begin
      match = 1'b1;
      for (int lane = 0; lane < 8; lane++) begin
        blocks[lane] = flexo_word(lane, expected_position);
        if (blocks[lane] != odu_data[128 * lane +: 128]) begin
          match = 1'b0;
        end
      end
      if (!match) begin
        if (restarts_allowed == 0) begin
          for (int lane = 0; lane < 8; lane++) begin
            if (blocks[lane] != odu_data[128 * lane +: 128]) begin
              tb_error($sformatf("lane %0d position %0d: expected %h, seen %h", lane, expected_position,
                                 blocks[lane], odu_data[128 * lane +: 128]));
            end
          end
        end
        synchronize();
      end
    end else begin
      synchronize();
    end
    if (!synced) begin
      return;
    end
    for (int lane = 0; lane < 8; lane++) begin
      blocks[lane] = flexo_word(lane, expected_position);
    end
    reference(expected_position, blocks, trib, data);
    for (int lane = 0; lane < 8; lane++) begin
      if (trib_hold[trib[5 * lane +: 5]] > 0) begin
        data[lane] = odu_is_data[lane];
      end
      if (odu_trib[5 * lane +: 5] != trib[5 * lane +: 5] || odu_is_data[lane] != data[lane]) begin
        tb_error($sformatf("lane %0d position %0d: expected trib %0d data %0d, seen trib %0d data %0d",
                           lane, expected_position, trib[5 * lane +: 5], data[lane],
                           odu_trib[5 * lane +: 5], odu_is_data[lane]));
      end
    end
    for (int lane = 0; lane < 8; lane++) begin
      data_blocks += longint'(odu_is_data[lane]);
      tributary_blocks += longint'(odu_trib[5 * lane +: 5] != 0);
    end
    check_vector(trib, data);
    expected_position++;
    outputs_checked++;
  endfunction

  // Cross-check of the reference against the model's vectors
  function automatic void check_vector(input logic [39:0] trib, input logic [7:0] data);
    longint start;
    longint count;
    start = longint'(setup[SETUP_EXPECT_START]);
    count = longint'(setup[SETUP_EXPECT_COUNT]);
    if (count == 0 || expected_position < start || expected_position >= start + count) begin
      return;
    end
    if (lock_frame != longint'(setup[SETUP_LOCK_FRAME])) begin
      if (!lock_frame_reported) begin
        tb_error($sformatf("OTUC lock in frame %0d, the model's vectors assume frame %0d",
                           lock_frame, setup[SETUP_LOCK_FRAME]));
        lock_frame_reported = 1'b1;
      end
      return;
    end
    if (expect_lines[int'(expected_position - start)] != {data, trib}) begin
      tb_error($sformatf("position %0d: testbench reference %h, model %h", expected_position, {data, trib},
                         expect_lines[int'(expected_position - start)]));
    end
    vector_checked++;
  endfunction

  // Commit slot-map changes whose time is up
  function automatic void commit_slots();
    for (int slot = 0; slot < 160; slot++) begin
      if (slot_pending[slot] && core_cycle >= slot_deadline[slot]) begin
        slot_entry[slot] = slot_next[slot];
        slot_pending[slot] = 1'b0;
      end
    end
  endfunction

  always @(posedge clk) begin
    commit_slots();
    if (!rst_n) begin
      reset_low_cycles++;
      if (reset_low_cycles > 8 && (odu_valid || odu_trib != '0 || odu_is_data != '0)) begin
        tb_error($sformatf("odu_valid %b, odu_trib %h, odu_is_data %h while the core reset is held", odu_valid,
                           odu_trib, odu_is_data));
      end
      synced = 1'b0;
      receiver_restart();
    end else begin
      reset_low_cycles = 0;
      if (odu_valid) begin
        check_cycle();
        last_valid_cycle = core_cycle;
        if (core_cycle >= measure_from && core_cycle < measure_to) begin
          measure_valid++;
        end
      end
    end
  end

endmodule
