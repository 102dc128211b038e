// Deskew read control
//
// In IDLE we wait until all eight lanes are in multiframe lock with distinct instance IDs below 8
// and their write positions lie within 480 words, then start reading at the leading lane's
// position. In RUN a row is read in a decision slot once every lane has written it, and a lane that
// runs more than 480 words ahead of the read position restarts the alignment. Positions are compared
// as signed differences modulo the multiframe of 1,315,840 words. The differences, the 8-way maximum
// and minimum and the spread take three register stages, so a decision sees the read position from
// before the previous decision slot and raises its thresholds by 2 words when that slot read a row.

module dmx_deskew_read (
  input  logic         clk,
  input  logic         reset,
  input  logic         decide_slot,
  input  logic         enable,
  input  logic         force_restart,
  input  logic         bist_active,
  input  logic [7:0]   mf_lock,
  input  logic [167:0] wr_pos,
  input  logic [103:0] wr_word,
  input  logic [63:0]  lane_iid,
  output logic         running,
  output logic         read_go,
  output logic [7:0]   read_row,
  output logic         word_valid,
  output logic [12:0]  word_index,
  output logic         alarm_skew,
  output logic         alarm_iid,
  output logic         alarm_lock
);

  localparam logic [20:0] MULTIFRAME_WORDS = 21'd1315840;
  localparam logic [12:0] LAST_PAIR_WORD   = 13'd5138;
  localparam logic [11:0] KEY_ZERO         = 12'd2048;
  localparam logic [11:0] READY_KEY        = KEY_ZERO + 12'd2;
  localparam logic [11:0] OVERRUN_KEY      = KEY_ZERO + 12'd480;
  localparam logic [12:0] SPREAD_LIMIT     = 13'd480;

  logic [20:0] read_pos;
  logic [12:0] read_word;

  // Lane status, delayed to match the position pipeline
  logic        locked_a;
  logic        iid_ok_a;
  logic        iid_changed_a;
  logic        locked_b;
  logic        iid_ok_b;
  logic        iid_changed_b;
  logic        all_locked;
  logic        iid_ok;
  logic        iid_changed;
  logic [7:0]  iid_seen;
  logic [63:0] run_iid;

  always_comb begin
    iid_seen = '0;
    for (int i = 0; i < 8; i++) begin
      iid_seen[lane_iid[8*i +: 3]] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      locked_a      <= 1'b0;
      iid_ok_a      <= 1'b0;
      iid_changed_a <= 1'b0;
      locked_b      <= 1'b0;
      iid_ok_b      <= 1'b0;
      iid_changed_b <= 1'b0;
      all_locked    <= 1'b0;
      iid_ok        <= 1'b0;
      iid_changed   <= 1'b0;
    end else begin
      locked_a      <= &mf_lock;
      iid_ok_a      <= (iid_seen == 8'hff);
      iid_changed_a <= running && (lane_iid != run_iid);
      for (int i = 0; i < 8; i++) begin
        if (lane_iid[8*i+3 +: 5] != 5'd0) begin
          iid_ok_a <= 1'b0;
        end
      end
      locked_b      <= locked_a;
      iid_ok_b      <= iid_ok_a;
      iid_changed_b <= iid_changed_a;
      all_locked    <= locked_b;
      iid_ok        <= iid_ok_b;
      iid_changed   <= iid_changed_b;
    end
  end

  // Stage A: modular difference to the reference
  // The reference is lane 0 while idle (spread) and the read position while running (readiness).
  // M is 1,285 x 1,024, so a wrap by one multiframe changes only bits 10 and up of the difference.
  // The difference and its two wraps are therefore told apart by range checks on its upper 13 bits
  // (in units of 1,024 words), and a wrap only steps bits 11 and 10 of the key. The upper bits and
  // their checks are formed for both values of the borrow from bit 9, beside the lower subtraction,
  // which then selects one of them.
  localparam logic [12:0] NEAR_BELOW_LOW  = 13'd1283;
  localparam logic [12:0] NEAR_BELOW_HIGH = 13'd1286;
  localparam logic [12:0] NEAR_ABOVE_LOW  = -13'd1287;
  localparam logic [12:0] NEAR_ABOVE_HIGH = -13'd1284;

  // far flag and key bits 11 and 10 from the upper bits of a difference
  function automatic logic [2:0] wrap_check(input logic [12:0] upper);
    logic       raw_near;
    logic       below_near;
    logic       above_near;
    logic [1:0] step;
    raw_near   = upper[12:1] == '0 || upper[12:1] == '1;
    below_near = upper >= NEAR_BELOW_LOW && upper <= NEAR_BELOW_HIGH;
    above_near = upper >= NEAR_ABOVE_LOW && upper <= NEAR_ABOVE_HIGH;
    step       = upper[1:0] - 2'(below_near) + 2'(above_near);
    return {!(raw_near || below_near || above_near), ~step[1], step[0]};
  endfunction

  logic [20:0]      reference;
  logic [7:0][11:0] key_a;
  logic [7:0]       far_a;

  assign reference = running ? read_pos : wr_pos[20:0];

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      logic [10:0] lower;
      logic [12:0] upper_no_borrow;
      logic [12:0] upper_borrow;
      logic [2:0]  check;
      lower           = {1'b0, wr_pos[21*i +: 10]} - {1'b0, reference[9:0]};
      upper_no_borrow = {2'b00, wr_pos[21*i+10 +: 11]} - {2'b00, reference[20:10]};
      upper_borrow    = {2'b00, wr_pos[21*i+10 +: 11]} + {2'b11, ~reference[20:10]};
      check           = lower[10] ? wrap_check(upper_borrow) : wrap_check(upper_no_borrow);

      far_a[i] <= check[2];
      key_a[i] <= check[2] ? KEY_ZERO : {check[1:0], lower[9:0]};
    end
  end

  // Stage B1: maximum and minimum of pairs, then of quads
  logic [1:0][11:0] max_b;
  logic [1:0][11:0] min_b;
  logic [1:0][2:0]  arg_b;
  logic             far_b;

  always_ff @(posedge clk) begin
    far_b <= |far_a;
    for (int h = 0; h < 2; h++) begin
      logic [1:0][11:0] pair_max;
      logic [1:0][11:0] pair_min;
      logic [1:0][2:0]  pair_arg;
      for (int q = 0; q < 2; q++) begin
        int lane;
        lane = 4*h + 2*q;
        if (key_a[lane+1] > key_a[lane]) begin
          pair_max[q] = key_a[lane+1];
          pair_arg[q] = 3'(lane + 1);
          pair_min[q] = key_a[lane];
        end else begin
          pair_max[q] = key_a[lane];
          pair_arg[q] = 3'(lane);
          pair_min[q] = key_a[lane+1];
        end
      end
      if (pair_max[1] > pair_max[0]) begin
        max_b[h] <= pair_max[1];
        arg_b[h] <= pair_arg[1];
      end else begin
        max_b[h] <= pair_max[0];
        arg_b[h] <= pair_arg[0];
      end
      min_b[h] <= (pair_min[1] < pair_min[0]) ? pair_min[1] : pair_min[0];
    end
  end

  // Stage B2: overall maximum, minimum and spread
  logic [11:0] max_key;
  logic [11:0] min_key;
  logic [2:0]  lead_lane;
  logic        far_any;
  logic        spread_ok;

  always_ff @(posedge clk) begin
    logic [11:0] high;
    logic [11:0] low;
    high = (max_b[1] > max_b[0]) ? max_b[1] : max_b[0];
    low  = (min_b[1] < min_b[0]) ? min_b[1] : min_b[0];
    max_key   <= high;
    min_key   <= low;
    lead_lane <= (max_b[1] > max_b[0]) ? arg_b[1] : arg_b[0];
    far_any   <= far_b;
    spread_ok <= ({1'b0, high} - {1'b0, low}) <= SPREAD_LIMIT;
  end

  // Decision
  typedef enum logic {IDLE, RUN} state_t;
  state_t state;
  logic   fresh;
  logic   read_previous;
  logic   restart_request;
  logic   stop;
  logic   start_ok;
  logic   lane_ready;
  logic   overrun;
  logic   do_read;
  logic [11:0] ready_key;
  logic [11:0] overrun_key;

  assign ready_key   = read_previous ? READY_KEY + 12'd2 : READY_KEY;
  assign overrun_key = read_previous ? OVERRUN_KEY + 12'd2 : OVERRUN_KEY;
  assign lane_ready  = !far_any && (min_key >= ready_key);
  assign overrun     = far_any || (max_key > overrun_key);
  assign stop        = !enable || bist_active || restart_request;
  assign start_ok    = !stop && all_locked && iid_ok && !far_any && spread_ok;
  assign do_read     = decide_slot && (state == RUN) && !fresh && !stop && all_locked
                       && !iid_changed && !overrun && lane_ready;
  assign running     = (state == RUN);

  always_ff @(posedge clk) begin
    if (reset) begin
      state           <= IDLE;
      fresh           <= 1'b0;
      read_previous   <= 1'b0;
      restart_request <= 1'b0;
      alarm_skew      <= 1'b0;
      alarm_iid       <= 1'b0;
      alarm_lock      <= 1'b0;
      read_pos        <= '0;
      read_word       <= '0;
      run_iid         <= '0;
    end else begin
      alarm_skew <= 1'b0;
      alarm_iid  <= 1'b0;
      alarm_lock <= 1'b0;
      if (force_restart) begin
        restart_request <= 1'b1;
      end
      if (decide_slot) begin
        read_previous <= do_read;
      end

      if (state == IDLE) begin
        if (decide_slot) begin
          restart_request <= 1'b0;
          if (start_ok) begin
            state     <= RUN;
            fresh     <= 1'b1;
            read_pos  <= wr_pos[21*lead_lane +: 21];
            read_word <= wr_word[13*lead_lane +: 13];
            run_iid   <= lane_iid;
          end else begin
            alarm_iid  <= !stop && all_locked && !iid_ok;
            alarm_skew <= !stop && all_locked && (far_any || !spread_ok);
          end
        end
      end else if (bist_active) begin
        state <= IDLE;
      end else if (decide_slot) begin
        fresh <= 1'b0;
        if (stop) begin
          state <= IDLE;
        end else if (!fresh && !all_locked) begin
          state      <= IDLE;
          alarm_lock <= 1'b1;
        end else if (!fresh && iid_changed) begin
          state     <= IDLE;
          alarm_iid <= 1'b1;
        end else if (!fresh && overrun) begin
          state      <= IDLE;
          alarm_skew <= 1'b1;
        end else if (do_read) begin
          read_pos  <= (read_pos == MULTIFRAME_WORDS - 21'd2) ? '0 : read_pos + 21'd2;
          read_word <= (read_word == LAST_PAIR_WORD) ? '0 : read_word + 13'd2;
        end
      end
    end
  end

  // Read request and word sequence
  always_ff @(posedge clk) begin
    if (reset || state == IDLE) begin
      read_go    <= 1'b0;
      read_row   <= '0;
      word_valid <= 1'b0;
      word_index <= '0;
    end else begin
      read_go    <= do_read;
      word_valid <= do_read || read_go;
      if (do_read) begin
        read_row   <= read_pos[8:1];
        word_index <= read_word;
      end else if (read_go) begin
        word_index <= word_index + 13'd1;
      end
    end
  end

endmodule
