// Stream definition shared by the lane source and the scoreboard

package dmx_tb_pkg;

  localparam int FRAME_WORDS = 5140;
  localparam int OVERHEAD_WORDS = 15;
  localparam int PAYLOAD_WORDS = 5125;
  localparam int MULTIFRAME_WORDS = 256 * FRAME_WORDS;
  localparam int OTUC_ROW_BLOCKS = 239;
  localparam int OTUC_FRAME_BLOCKS = 956;
  localparam int OPUC_FRAME_PAYLOAD = 952;
  localparam int OMFI_FRAMES = 20;

  localparam logic [79:0]  AM_HEAD = {{4{10'b0101100101}}, {4{10'b0100100110}}};
  localparam logic [47:0]  OTUC_FAS = 48'hF6F6_F628_2828;
  localparam logic [63:0]  HASH_SALT = 64'h9E37_79B9_7F4A_7C15;

  // Scenario, loaded from tests/cases/NAME.setup.hex by the testbench top
  localparam int SETUP_LINES = 480;
  localparam int SETUP_BASE = 1;
  localparam int SETUP_ORIGIN = 2;
  localparam int SETUP_LANES = 4;
  localparam int SETUP_SLOT_MAP = 12;
  localparam int SETUP_TRIB_SLOTS = 172;
  localparam int SETUP_CM = 204;
  localparam int SETUP_BAD_JC = 460;
  localparam int SETUP_BAD_FAS = 468;
  localparam int SETUP_READ_ESTIMATE = 476;
  localparam int SETUP_EXPECT_START = 477;
  localparam int SETUP_EXPECT_COUNT = 478;
  localparam int SETUP_LOCK_FRAME = 479;

  logic [63:0] setup [SETUP_LINES];
  logic [47:0] expect_lines [4096];

  // Lane history, written by the lane source
  localparam int HISTORY = 8192;
  longint next_position [8];
  longint sent_cycle [8][HISTORY];

  // Reference slot map and tributary sizes, as written over AHB
  logic [5:0]  slot_entry [160];
  logic [5:0]  slot_next [160];
  logic        slot_pending [160];
  longint      slot_deadline [160];
  int          trib_slots [32];
  int          trib_hold [32];              // data flags unchecked until this many period starts
  logic        reference_locked;            // the reference OTUC framer is locked

  // Reference GMP state, read by the tests
  logic [17:0] active_cm [32];
  logic        active_valid [32];
  int          cm_failures;
  int          cm_rejects;

  // Scoreboard control and results
  longint      core_cycle;
  longint      barrier_cycle;
  int          restarts_allowed;
  int          restarts_seen;
  int          errors;
  longint      outputs_checked;
  longint      vector_checked;
  longint      data_blocks;
  longint      tributary_blocks;
  longint      pair_blocks [8][32];         // blocks marked per logical lane and tributary, 0 < Cm < P
  longint      measure_from;
  longint      measure_to;
  longint      measure_valid;
  longint      first_sync_position;
  int          otuc_lock_count;

  // Faults added by a test on top of the scenario, per instance ID
  localparam int FAULTS = 32;
  localparam int NO_FAULT = 0;
  localparam int FAS_MISSING = 1;           // word 0 of frames first to last
  localparam int MFAS_WRONG = 2;            // word 10 of frames first to last
  localparam int EXTRA_FAS = 3;             // the pattern from stream bit first on
  localparam int IID_WRONG = 4;             // word 10 of frames first to last carries fault_value
  localparam int OTUC_FAS_MISSING = 5;      // OTUC frames first to last, fault_iid -1 for all
  localparam int OMFI_WRONG = 6;            // OTUC frames first to last carry OMFI fault_value
  int          fault_kind [FAULTS];
  int          fault_iid [FAULTS];
  longint      fault_first [FAULTS];
  longint      fault_last [FAULTS];
  logic [7:0]  fault_value [FAULTS];

  function automatic void tb_error(input string text);
    errors++;
    if (errors <= 30) begin
      $display("ERROR cycle %0d: %s", core_cycle, text);
    end
  endfunction

  // Cycle at which input lane i sent a position, or -1
  function automatic longint sent_at(input int lane, input longint position);
    if (position >= next_position[lane] || position < next_position[lane] - HISTORY) begin
      return -1;
    end
    return sent_cycle[lane][int'(position % HISTORY)];
  endfunction

  function automatic logic [63:0] mix64(input logic [63:0] value);
    logic [63:0] x;
    x = value;
    x = x ^ (x >> 33);
    x = x * 64'hFF51_AFD7_ED55_8CCD;
    x = x ^ (x >> 33);
    x = x * 64'hC4CE_B9FE_1A85_EC53;
    x = x ^ (x >> 33);
    return x;
  endfunction

  function automatic logic [127:0] hash_word(input int iid, input longint position);
    logic [63:0] key;
    key = (64'(position) << 4) | (64'(iid) << 1);
    return {mix64(key ^ HASH_SALT), mix64(key ^ 64'd1 ^ HASH_SALT)};
  endfunction

  function automatic longint scenario_base();
    return longint'(setup[SETUP_BASE]);
  endfunction

  function automatic int lane_iid(input int lane);
    return int'(setup[SETUP_LANES + lane][7:0]);
  endfunction

  function automatic int lane_offset(input int lane);
    return int'(setup[SETUP_LANES + lane][15:8]);
  endfunction

  function automatic int lane_lead(input int lane);
    return int'(setup[SETUP_LANES + lane][47:16]);
  endfunction

  // OTUC place of a payload position
  function automatic void otuc_place(input longint position, output longint otuc_frame,
                                     output int row, output int column, output int omfi,
                                     output int period);
    longint frame;
    longint block;
    int     in_frame;
    frame = position / FRAME_WORDS;
    block = frame * PAYLOAD_WORDS + (position % FRAME_WORDS) - OVERHEAD_WORDS
            - longint'(setup[SETUP_ORIGIN]);
    otuc_frame = block / OTUC_FRAME_BLOCKS;
    in_frame = int'(block % OTUC_FRAME_BLOCKS);
    row = in_frame / OTUC_ROW_BLOCKS;
    column = in_frame % OTUC_ROW_BLOCKS;
    omfi = int'(otuc_frame % OMFI_FRAMES);
    period = int'(otuc_frame / OMFI_FRAMES);
  endfunction

  function automatic int opuc_slot(input int row, input int column, input int omfi);
    return (12 * omfi + row * (OTUC_ROW_BLOCKS - 1) + column - 1) % 20;
  endfunction

  // JC1..JC3 and JC4..JC6 sent by logical lane iid
  function automatic logic [47:0] justification(input int iid, input int omfi, input int period);
    logic [5:0]  entry;
    logic [17:0] cm;
    logic [23:0] high;
    logic [23:0] low;
    int          next_period;
    entry = setup[SETUP_SLOT_MAP + 20 * iid + omfi][5:0];
    cm = '0;
    next_period = (period + 1 > 7) ? 7 : period + 1;
    if (entry[5]) begin
      cm = setup[SETUP_CM + 8 * entry[4:0] + next_period][17:0];
    end
    high = {cm, 6'd0};
    low = ~high;
    for (int index = 0; index < 8; index++) begin
      if (entry[5] && setup[SETUP_BAD_JC + index][63] && int'(setup[SETUP_BAD_JC + index][15:8]) == period
          && setup[SETUP_BAD_JC + index][4:0] == entry[4:0]) begin
        low = low ^ 24'h000100;
      end
    end
    return {high, low};
  endfunction

  // Aligned word of FlexO instance iid at an absolute position, with the test's faults
  // Stream bit b is bit 127 - b % 128 of the word at position b / 128.
  function automatic logic [127:0] flexo_word(input int iid, input longint position);
    logic [127:0] value;
    longint       frame;
    int           index;
    value = scenario_word(iid, position);
    frame = position / FRAME_WORDS;
    index = int'(position % FRAME_WORDS);
    for (int fault = 0; fault < FAULTS; fault++) begin
      if (fault_kind[fault] == NO_FAULT || (fault_iid[fault] >= 0 && fault_iid[fault] != iid)) continue;
      if ((fault_kind[fault] == OTUC_FAS_MISSING || fault_kind[fault] == OMFI_WRONG)
          && index >= OVERHEAD_WORDS) begin
        longint otuc_frame;
        int     row;
        int     column;
        int     omfi;
        int     period;
        otuc_place(position, otuc_frame, row, column, omfi, period);
        if (row == 0 && column == 0 && otuc_frame >= fault_first[fault] && otuc_frame <= fault_last[fault]) begin
          if (fault_kind[fault] == OTUC_FAS_MISSING) begin
            value[127:120] = ~value[127:120];
          end else begin
            value[71:64] = fault_value[fault];
          end
        end
      end
      if (fault_kind[fault] == FAS_MISSING && index == 0 && frame >= fault_first[fault]
          && frame <= fault_last[fault]) begin
        value[127:120] = ~value[127:120];
      end
      if (fault_kind[fault] == MFAS_WRONG && index == 10 && frame >= fault_first[fault]
          && frame <= fault_last[fault]) begin
        value[127:120] = ~value[127:120];
      end
      if (fault_kind[fault] == IID_WRONG && index == 10 && frame >= fault_first[fault]
          && frame <= fault_last[fault]) begin
        value[119:112] = fault_value[fault];
      end
      if (fault_kind[fault] == EXTRA_FAS && position * 128 + 127 >= fault_first[fault]
          && position * 128 < fault_first[fault] + 48) begin
        for (int bit_index = 0; bit_index < 128; bit_index++) begin
          longint distance;
          distance = position * 128 + longint'(bit_index) - fault_first[fault];
          if (distance >= 0 && distance < 48) begin
            value[127 - bit_index] = AM_HEAD[79 - int'(distance)];
          end
        end
      end
    end
    return value;
  endfunction

  // Aligned word of the scenario alone
  function automatic logic [127:0] scenario_word(input int iid, input longint position);
    logic [127:0] value;
    longint       frame;
    int           index;
    longint       otuc_frame;
    int           row;
    int           column;
    int           omfi;
    int           period;
    logic [47:0]  jc;

    frame = position / FRAME_WORDS;
    index = int'(position % FRAME_WORDS);
    value = hash_word(iid, position);

    // FlexO overhead
    if (index == 0) begin
      value[127:48] = AM_HEAD;
      for (int entry = 0; entry < 8; entry++) begin
        if (setup[SETUP_BAD_FAS + entry][63] && int'(setup[SETUP_BAD_FAS + entry][55:48]) == iid
            && frame >= longint'(setup[SETUP_BAD_FAS + entry][47:24])
            && frame <= longint'(setup[SETUP_BAD_FAS + entry][23:0])) begin
          value[127:120] = ~value[127:120];
        end
      end
      return value;
    end
    if (index == 7) begin
      value[63:0] = '0;
      return value;
    end
    if (index == 8 || index == 9) begin
      return '0;
    end
    if (index == 10) begin
      value[127:120] = frame[7:0];
      value[119:112] = 8'(iid);
      return value;
    end
    if (index < OVERHEAD_WORDS) begin
      return value;
    end

    // OTUC overhead block
    otuc_place(position, otuc_frame, row, column, omfi, period);
    if (column != 0) begin
      return value;
    end
    if (row == 0) begin
      value[127:80] = OTUC_FAS;
      value[79:72] = otuc_frame[7:0];
      value[71:64] = 8'(omfi);
    end
    if (row < 3) begin
      jc = justification(iid, omfi, period);
      value[7:0] = jc[47 - 8 * row -: 8];
      value[15:8] = jc[23 - 8 * row -: 8];
    end
    return value;
  endfunction

endpackage
