// Apalis-DMX top-level testbench; the run is chosen with +test=<name>

`timescale 1ns/1ps

module apalis_dmx_tb;

  import dmx_tb_pkg::*;

  // Clocks and resets
  logic clk;
  logic hclk;
  logic rst_n;
  logic hresetn;
  real  clk_period_ns;

  // Lanes and south outputs
  logic [1023:0] lane_data;
  logic [7:0]    lane_valid;
  logic [1023:0] odu_data;
  logic [39:0]   odu_trib;
  logic [7:0]    odu_is_data;
  logic          odu_valid;

  // AHB-Lite
  logic        hsel;
  logic [11:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [31:0] hwdata;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;

  // Scan
  logic        scan_en;
  logic        scan_mode;
  logic [23:0] scan_in;
  logic [23:0] scan_out;

  logic  source_enable;
  string test_name;

  apalis_dmx dut (
    .clk         (clk),
    .hclk        (hclk),
    .rst_n       (rst_n),
    .hresetn     (hresetn),
    .lane_data   (lane_data),
    .lane_valid  (lane_valid),
    .odu_data    (odu_data),
    .odu_trib    (odu_trib),
    .odu_is_data (odu_is_data),
    .odu_valid   (odu_valid),
    .hsel        (hsel),
    .haddr       (haddr),
    .htrans      (htrans),
    .hwrite      (hwrite),
    .hsize       (hsize),
    .hwdata      (hwdata),
    .hready      (hreadyout),
    .hreadyout   (hreadyout),
    .hresp       (hresp),
    .hrdata      (hrdata),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  dmx_tb_lane_source u_source (
    .clk        (clk),
    .enable     (source_enable),
    .lane_data  (lane_data),
    .lane_valid (lane_valid)
  );

  dmx_tb_scoreboard u_scoreboard (
    .clk         (clk),
    .rst_n       (rst_n),
    .odu_data    (odu_data),
    .odu_trib    (odu_trib),
    .odu_is_data (odu_is_data),
    .odu_valid   (odu_valid)
  );

  // Register map
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] ALARM = 12'h00C;
  localparam logic [11:0] IID_LO = 12'h010;
  localparam logic [11:0] IID_HI = 12'h014;
  localparam logic [11:0] BIST_CTRL = 12'h020;
  localparam logic [11:0] BIST_STATUS = 12'h024;
  localparam logic [11:0] BIST_FAIL = 12'h028;
  localparam logic [11:0] SLOT_MAP = 12'h100;
  localparam logic [11:0] TRIB_SLOTS = 12'h400;
  localparam logic [11:0] TRIB_CM = 12'h480;
  localparam logic [31:0] ID_VALUE = 32'h444D_5801;

  localparam int OKAY = 0;
  localparam int ERROR = 1;
  localparam int ABANDONED = 2;
  localparam int HANG = 3;

  localparam real RST_N_MIN_NS = 8.0;
  localparam real HCLK_PERIOD_NS = 2.0;
  localparam int  OKAY_WAIT_LIMIT = 10;
  localparam int  MARCH_LIMIT = 4000;
  localparam int  PAIR_MARKS = 16;

  longint watchdog_cycles;
  realtime rst_n_rise_time;

  // Clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) begin
      clk_period_ns = 0.941176;
    end
    clk = 1'b0;
    hclk = 1'b0;
  end

  initial begin : core_clock
    realtime edge_time;
    edge_time = 0.0;
    forever begin
      edge_time = edge_time + clk_period_ns / 2.0;
      #(edge_time - $realtime);
      clk = ~clk;
    end
  end

  realtime hclk_phase;

  initial begin : ahb_clock
    hclk_phase = 0.137 + 0.001 * real'($urandom_range(1500, 0));
    #(hclk_phase);
    forever begin
      #(HCLK_PERIOD_NS / 2.0);
      hclk = ~hclk;
    end
  end

  // Rising hclk edges, which place an access in the 16 ns beat of the two clocks
  longint hclk_count;

  always @(posedge hclk) begin
    hclk_count <= hclk_count + 1;
  end

  always @(posedge clk) begin
    core_cycle <= core_cycle + 1;
    if (core_cycle >= watchdog_cycles) begin
      tb_error($sformatf("watchdog: test %s still running after %0d cycles", test_name, core_cycle));
      finish_run();
    end
  end

  // Helpers shared by the tests
  function automatic void finish_run();
    $display("checked %0d output cycles (%0d data blocks, %0d blocks of a tributary), %0d positions against the model's vectors, %0d starts",
             outputs_checked, data_blocks, tributary_blocks, vector_checked, restarts_seen);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic hclk_cycles(input int count);
    repeat (count) @(negedge hclk);
  endtask

  // Moves off an hclk edge by a few ps, so that no input changes at a rising edge
  task automatic avoid_hclk_edge();
    real offset;
    offset = $realtime - hclk_phase;
    offset = offset - HCLK_PERIOD_NS / 2.0 * $floor(offset / (HCLK_PERIOD_NS / 2.0));
    if (offset < 0.002 || offset > HCLK_PERIOD_NS / 2.0 - 0.002) begin
      #0.003;
    end
  endtask

  // AHB-Lite master
  //
  // The testbench changes its inputs to the design only away from the rising edges (at the falling
  // edge or at a random time) and reads the outputs at the rising edge, before they change.
  int ahb_transfers;

  task automatic ahb_transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                              input logic [2:0] size, output logic [31:0] read_data,
                              output int response, output int waits);
    read_data = '0;
    waits = 0;
    avoid_hclk_edge();
    hsel = 1'b1;
    haddr = address;
    htrans = 2'b10;
    hwrite = write;
    hsize = size;

    // Address phase
    @(posedge hclk);
    if (!hresetn) begin
      @(negedge hclk);
      hsel = 1'b0;
      htrans = 2'b00;
      response = ABANDONED;
      return;
    end
    if (!hreadyout) begin
      tb_error("hreadyout low at the end of an address phase with no transfer before it");
    end
    ahb_transfers++;
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = data;

    // Data phase
    forever begin
      @(posedge hclk);
      if (!hresetn) begin
        @(negedge hclk);
        response = ABANDONED;
        return;
      end
      if (hreadyout) begin
        break;
      end
      waits++;
      if (waits > 200) begin
        tb_error($sformatf("AHB-Lite transfer to %h hangs", address));
        @(negedge hclk);
        response = HANG;
        return;
      end
    end
    read_data = hrdata;
    response = hresp ? ERROR : OKAY;
    @(negedge hclk);
    if (response == OKAY && waits > OKAY_WAIT_LIMIT) begin
      tb_error($sformatf("transfer to %h ended OKAY after %0d wait states", address, waits));
    end
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    int          response;
    int          waits;
    ahb_transfer(1'b1, address, data, 3'b010, unused, response, waits);
    if (response != OKAY) begin
      tb_error($sformatf("write %h to %h: response %0d", data, address, response));
    end
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    int response;
    int waits;
    ahb_transfer(1'b0, address, 32'd0, 3'b010, data, response, waits);
    if (response != OKAY) begin
      tb_error($sformatf("read of %h: response %0d", address, response));
    end
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value,
                            input string what);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) != (value & mask)) begin
      tb_error($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, data,
                         value, mask));
    end
  endtask

  // AHB-Lite response checks
  logic previous_hresp;
  logic previous_hreadyout;
  logic ahb_in_data_phase;
  int   hresetn_low_edges;
  logic ahb_trace;

  initial ahb_trace = $test$plusargs("ahb_trace");

  always @(posedge hclk) begin
    if (ahb_trace) begin
      $display("%0t: hresetn %b hsel %b htrans %b haddr %h hwrite %b hreadyout %b hresp %b hrdata %h data %b",
               $realtime, hresetn, hsel, htrans, haddr, hwrite, hreadyout, hresp, hrdata, ahb_in_data_phase);
    end
    if (hresetn_low_edges > 0 && (!hreadyout || hresp)) begin
      tb_error("front end not idle with OKAY after a rising edge with hresetn low");
    end
    if (!hresetn) begin
      hresetn_low_edges++;
      ahb_in_data_phase = 1'b0;
    end else begin
      hresetn_low_edges = 0;
      if (hreadyout && hresp && !(previous_hresp && !previous_hreadyout)) begin
        tb_error("ERROR response without its first cycle");
      end
      if (previous_hresp && !previous_hreadyout && !(hresp && hreadyout)) begin
        tb_error("ERROR response not completed in its second cycle");
      end
      if (!hreadyout && !ahb_in_data_phase) begin
        tb_error("hreadyout low with no transfer in its data phase");
      end
      if (hreadyout) begin
        ahb_in_data_phase = hsel && htrans[1];
      end
    end
    previous_hresp = hresp;
    previous_hreadyout = hreadyout;
  end

  // Scan outputs stay low out of scan mode
  always @(posedge clk) begin
    if (!scan_mode && scan_out != '0) begin
      tb_error("scan_out not low with scan_mode low");
    end
  end

  // Slot map and tributary sizes, with the reference kept in step
  task automatic slot_write(input int slot, input logic [5:0] entry);
    logic [5:0] canonical;
    logic       held;
    canonical = entry[5] ? entry : 6'd0;
    held = 1'b0;
    if (canonical != slot_entry[slot]) begin
      slot_next[slot] = canonical;
      slot_pending[slot] = 1'b1;
      slot_deadline[slot] = 64'h7FFF_FFFF_FFFF_FFFF;
      if (reference_locked) begin
        held = 1'b1;
        if (slot_entry[slot][5]) trib_hold[slot_entry[slot][4:0]] = 3;
        if (canonical[5]) trib_hold[canonical[4:0]] = 3;
      end
    end
    reg_write(SLOT_MAP + 12'(4 * slot), 32'(entry));
    if (slot_pending[slot]) begin
      slot_deadline[slot] = core_cycle + 9;
    end
    if (held) begin
      if (slot_entry[slot][5]) trib_hold[slot_entry[slot][4:0]] = 2;
      if (canonical[5]) trib_hold[canonical[4:0]] = 2;
    end
  endtask

  task automatic program_slots();
    for (int slot = 0; slot < 160; slot++) begin
      if (setup[SETUP_SLOT_MAP + slot][5]) begin
        slot_write(slot, setup[SETUP_SLOT_MAP + slot][5:0]);
      end
    end
    for (int trib = 0; trib < 32; trib++) begin
      if (setup[SETUP_TRIB_SLOTS + trib] != 0) begin
        reg_write(TRIB_SLOTS + 12'(4 * trib), 32'(setup[SETUP_TRIB_SLOTS + trib]));
        trib_slots[trib] = int'(setup[SETUP_TRIB_SLOTS + trib]);
      end
    end
  endtask

  // Reference state after a core reset
  function automatic void clear_reference_registers();
    for (int slot = 0; slot < 160; slot++) begin
      slot_entry[slot] = '0;
      slot_next[slot] = '0;
      slot_pending[slot] = 1'b0;
    end
    for (int trib = 0; trib < 32; trib++) begin
      trib_slots[trib] = 0;
      trib_hold[trib] = 0;
    end
    cm_failures = 0;
    cm_rejects = 0;
  endfunction

  // Core reset at its minimum length, asserted now
  task automatic pulse_rst_n(input real length_ns);
    rst_n = 1'b0;
    clear_reference_registers();
    #(length_ns);
    rst_n = 1'b1;
    rst_n_rise_time = $realtime;
    barrier_cycle = core_cycle + 1;
  endtask

  // AHB reset, low at exactly the given number of rising edges; called at a falling edge
  task automatic pulse_hresetn(input int edges);
    hresetn = 1'b0;
    repeat (edges) @(negedge hclk);
    hresetn = 1'b1;
  endtask

  // Polls ID until the core answers; returns the time of the first OKAY
  task automatic wait_core_ready(input int limit);
    logic [31:0] data;
    int          response;
    int          waits;
    for (int attempt = 0; attempt < limit; attempt++) begin
      ahb_transfer(1'b0, ID, 32'd0, 3'b010, data, response, waits);
      if (response == OKAY) begin
        if (data != ID_VALUE) begin
          tb_error($sformatf("ID reads %h", data));
        end
        return;
      end
    end
    tb_error("core never answers after reset");
  endtask

  // Scenario
  task automatic load_scenario(input string name);
    logic [255:0] words [512];
    string        folder;
    folder = "tests/cases/";
    for (int index = 0; index < SETUP_LINES; index++) setup[index] = '0;
    for (int index = 0; index < 512; index++) words[index] = '1;
    $readmemh({folder, name, ".setup.hex"}, setup);
    $readmemh({folder, name, ".words.hex"}, words);
    $readmemh({folder, name, ".expect.hex"}, expect_lines);
    if (setup[0] != 64'h444D_5801_0000_0001) begin
      tb_error($sformatf("cannot read %s%s.setup.hex", folder, name));
      finish_run();
    end

    // Generator against the model's sample words
    for (int index = 0; index < 512 && words[index] != '1; index++) begin
      int     iid;
      longint position;
      iid = int'(words[index][255:248]);
      position = longint'(words[index][191:128]);
      if (flexo_word(iid, position) != words[index][127:0]) begin
        tb_error($sformatf("lane source and model differ: iid %0d position %0d: %h, model %h", iid, position,
                           flexo_word(iid, position), words[index][127:0]));
      end
    end
  endtask

  // Bit offsets differ from run to run, so that the runs together lock at 48 offsets in each lane
  // of a pair: 32j + 3r for even lane 2j and 32j + 16 + 3r for odd lane 2j + 1, in run r. The
  // restarts run then relocks the lanes at the other 80.
  localparam int SPREAD_RUNS = 12;

  function automatic int spread_offset(input int lane, input int run);
    return (32 * (lane / 2) + 16 * (lane % 2) + 3 * run) % 128;
  endfunction

  function automatic void spread_offsets(input int run);
    for (int lane = 0; lane < 8; lane++) begin
      setup[SETUP_LANES + lane][15:8] = 8'(spread_offset(lane, run));
    end
  endfunction

  // Waits until the output has passed a position
  task automatic wait_position(input longint position, input string what);
    while (!(u_scoreboard.synced && u_scoreboard.expected_position >= position)) begin
      @(posedge clk);
    end
  endtask

  // Waits until blocks are marked and then until the output has passed a FlexO overhead
  task automatic wait_marked_overhead(input string what);
    longint next_frame;
    while (!(u_scoreboard.synced && u_scoreboard.marking)) @(posedge clk);
    next_frame = (u_scoreboard.expected_position / FRAME_WORDS + 1) * FRAME_WORDS;
    wait_position(next_frame + OVERHEAD_WORDS + 16, what);
  endtask

  task automatic wait_synced_for(input int positions);
    longint start;
    while (!u_scoreboard.synced) @(posedge clk);
    start = u_scoreboard.expected_position;
    wait_position(start + positions, "steady traffic");
  endtask

  // Lock status after traffic has started
  task automatic check_running(input string what);
    logic [31:0] data;
    logic [7:0]  iid_of_lane [8];
    reg_read(STATUS, data);
    if (data[7:0] != 8'hFF || data[15:8] != 8'hFF || !data[16]) begin
      tb_error($sformatf("%s: STATUS %h, expected all lanes locked and the deskew running", what, data));
    end
    reg_read(IID_LO, data);
    for (int lane = 0; lane < 4; lane++) begin
      if (data[8 * lane +: 8] != 8'(lane_iid(lane))) begin
        tb_error($sformatf("%s: IID_LO %h, lane %0d carries IID %0d", what, data, lane, lane_iid(lane)));
      end
    end
    reg_read(IID_HI, data);
    for (int lane = 0; lane < 4; lane++) begin
      if (data[8 * lane +: 8] != 8'(lane_iid(lane + 4))) begin
        tb_error($sformatf("%s: IID_HI %h, lane %0d carries IID %0d", what, data, lane + 4, lane_iid(lane + 4)));
      end
    end
  endtask

  // Active Cm registers against the reference, read away from a period start
  task automatic check_cm_registers(input string what);
    logic [31:0] data;
    for (int trib = 0; trib < 32; trib++) begin
      logic [31:0] expected;
      expected = {active_valid[trib], 13'd0, active_cm[trib]};
      reg_read(TRIB_CM + 12'(4 * trib), data);
      if (data != expected) begin
        tb_error($sformatf("%s: TRIB_CM[%0d] reads %h, reference %h", what, trib, data, expected));
      end
    end
  endtask

  // Every lane and tributary of the slot map marked with a Cm below P. The decoder selects the
  // stored accumulator per lane and tributary, so a pair that is never marked leaves its select
  // untested.
  task automatic check_pair_coverage(input int minimum, input string what);
    longint fewest;
    int     pairs;
    fewest = -1;
    pairs = 0;
    for (int slot = 0; slot < 160; slot++) begin
      int     lane;
      longint count;
      if (!slot_entry[slot][5]) continue;
      lane = slot / 20;
      count = pair_blocks[lane][slot_entry[slot][4:0]];
      if (count < longint'(minimum)) begin
        tb_error($sformatf("%s: logical lane %0d tributary %0d marked %0d times with 0 < Cm < P, expected %0d",
                           what, lane, slot_entry[slot][4:0], count, minimum));
      end
      if (fewest < 0 || count < fewest) fewest = count;
      pairs++;
    end
    $display("%s: %0d slots checked, fewest marks of a lane and tributary %0d", what, pairs, fewest);
  endtask

  task automatic check_alarm(input logic [4:0] expected, input logic [4:0] mask, input string what);
    reg_expect(ALARM, 32'(mask), 32'(expected), what);
  endtask

  // Faults on the stream of one input lane
  int fault_count;

  function automatic void add_fault(input int kind, input int lane, input longint first, input longint last);
    if (fault_count == FAULTS) begin
      tb_error("too many faults");
      return;
    end
    fault_iid[fault_count] = lane_iid(lane);
    fault_first[fault_count] = first;
    fault_last[fault_count] = last;
    fault_value[fault_count] = '0;
    fault_kind[fault_count] = kind;
    fault_count++;
  endfunction

  function automatic void add_otuc_fault(input int kind, input int iid, input longint first,
                                         input longint last, input logic [7:0] value);
    if (fault_count == FAULTS) begin
      tb_error("too many faults");
      return;
    end
    fault_iid[fault_count] = iid;
    fault_first[fault_count] = first;
    fault_last[fault_count] = last;
    fault_value[fault_count] = value;
    fault_kind[fault_count] = kind;
    fault_count++;
  endfunction

  function automatic void add_iid_fault(input int lane, input longint first, input longint last,
                                        input logic [7:0] value);
    add_fault(IID_WRONG, lane, first, last);
    fault_value[fault_count - 1] = value;
  endfunction

  // The pattern at a search offset of the window whose upper half holds word `word` of a frame.
  // That input word starts lane_offset bits before the aligned word.
  function automatic void add_extra_fas(input int lane, input longint frame, input int word, input int offset);
    longint first;
    first = (frame * FRAME_WORDS + longint'(word)) * 128 - longint'(lane_offset(lane)) + longint'(offset);
    add_fault(EXTRA_FAS, lane, first, first);
  endfunction

  function automatic longint lane_frame(input int lane);
    return next_position[lane] / FRAME_WORDS;
  endfunction

  // STATUS lock bits of one lane in the middle of one of its frames
  task automatic expect_lane_lock(input int lane, input longint frame, input logic frame_lock,
                                  input logic check_mf, input logic mf_lock, input string what);
    logic [31:0] data;
    while (next_position[lane] < frame * FRAME_WORDS + FRAME_WORDS / 2) @(posedge clk);
    if (next_position[lane] > frame * FRAME_WORDS + FRAME_WORDS / 2 + 100) begin
      tb_error($sformatf("%s: lane %0d already past the middle of frame %0d", what, lane, frame));
    end
    reg_read(STATUS, data);
    if (data[lane] != frame_lock || (check_mf && data[8 + lane] != mf_lock)) begin
      tb_error($sformatf("%s: lane %0d frame %0d: STATUS %h, expected frame lock %b%s", what, lane, frame,
                         data, frame_lock, check_mf ? $sformatf(" and multiframe lock %b", mf_lock) : ""));
    end
  endtask

  // STATUS lock bits of all lanes, read once every lane is in the middle of the frame
  task automatic expect_all_locks(input longint frame, input logic [7:0] frame_lock, input logic [7:0] mf_lock,
                                  input string what);
    logic [31:0] data;
    longint      lowest;
    longint      highest;
    do begin
      @(posedge clk);
      lowest = next_position[0];
      highest = next_position[0];
      for (int lane = 1; lane < 8; lane++) begin
        if (next_position[lane] < lowest) lowest = next_position[lane];
        if (next_position[lane] > highest) highest = next_position[lane];
      end
    end while (lowest < frame * FRAME_WORDS + FRAME_WORDS / 2);
    if (highest > frame * FRAME_WORDS + FRAME_WORDS - 1000) begin
      tb_error($sformatf("%s: a lane is already near the end of frame %0d", what, frame));
    end
    reg_read(STATUS, data);
    if (data[7:0] != frame_lock || data[15:8] != mf_lock) begin
      tb_error($sformatf("%s: frame %0d: STATUS %h, expected frame lock %b and multiframe lock %b", what, frame,
                         data, frame_lock, mf_lock));
    end
  endtask

  // Start of every run: resets, core ready, registers, lanes
  task automatic bring_up(input logic min_length);
    rst_n = 1'b0;
    hresetn = 1'b0;
    clear_reference_registers();
    if (min_length) begin
      #(RST_N_MIN_NS);
    end else begin
      #(20.0);
    end
    rst_n = 1'b1;
    rst_n_rise_time = $realtime;
    @(negedge hclk);
    hresetn = 1'b1;
    barrier_cycle = core_cycle;
  endtask

  task automatic start_traffic();
    wait_core_ready(100);
    reg_expect(ALARM, 32'h1F, 32'h0, "ALARM after reset");
    reg_expect(CTRL, 32'h3, 32'h1, "CTRL after reset");
    u_source.start();
    source_enable = 1'b1;
    program_slots();
  endtask

  // workload: sustained full rate, skew, shuffled IIDs; measures the throughput
  task automatic run_workload();
    longint window_start;
    real    bits_per_cycle;
    bring_up(1'b0);
    start_traffic();
    wait_synced_for(1000);
    check_running("workload");
    window_start = core_cycle + 2;
    measure_from = window_start;
    measure_to = window_start + 4096;
    wait_position(longint'(setup[SETUP_EXPECT_START]) + 1500, "middle of the model's vectors");
    check_cm_registers("workload");
    wait_position(longint'(setup[SETUP_EXPECT_START] + setup[SETUP_EXPECT_COUNT]), "end of the model's vectors");
    if (core_cycle < measure_to) begin
      tb_error("measurement window not over");
    end
    bits_per_cycle = 128.0 * real'(measure_valid) / real'(measure_to - measure_from);
    $display("FIGURE lane_bits_per_cycle %0.2f", bits_per_cycle);
    $display("FIGURE cycles %0d", core_cycle);
    check_alarm(5'h00, 5'h1F, "workload");
    reg_expect(STATUS, 32'h3_FFFF, 32'h3_FFFF, "STATUS in traffic");
    check_pair_coverage(PAIR_MARKS, "workload");
  endtask

  // skew_limit: 425 words of skew run clean; past the buffer the deskew alarms and restarts, and
  // IDLE raises the skew and IID alarms together
  task automatic run_skew_limit();
    int     lagging;
    int     iid_lane;
    longint frame;
    bring_up(1'b0);
    start_traffic();
    wait_synced_for(2000);
    check_running("skew_limit");
    check_alarm(5'h00, 5'h1F, "425 words of skew");

    // Lagging lane stalls until the spread passes the alarm threshold
    lagging = 0;
    for (int lane = 1; lane < 8; lane++) begin
      if (lane_lead(lane) < lane_lead(lagging)) lagging = lane;
    end
    restarts_allowed = 1;
    u_source.stall[lagging] = 80;
    core_cycles(400);
    check_alarm(5'h01, 5'h1F, "skew past the buffer");
    reg_expect(STATUS, 32'h1_0000, 32'h0, "deskew left RUN");
    if (odu_valid) begin
      tb_error("odu_valid high with the spread past the buffer");
    end

    // The spread is still too large, so the alarm is raised again in IDLE
    reg_write(ALARM, 32'h1);
    core_cycles(50);
    check_alarm(5'h01, 5'h1F, "spread still past the buffer in IDLE");

    // Both IDLE alarms at once: input lane 2 sends its pair neighbour's IID for one frame while
    // the lagging lane falls 600 words behind the leading ones
    u_source.stall[lagging] = 95;
    core_cycles(100);
    iid_lane = 2;
    frame = lane_frame(iid_lane) + 1;
    add_iid_fault(iid_lane, frame, frame, 8'(lane_iid(iid_lane ^ 1)));
    while (next_position[iid_lane] < frame * FRAME_WORDS + 60) @(posedge clk);
    reg_write(ALARM, 32'h3);
    core_cycles(2000);
    check_alarm(5'h03, 5'h1F, "duplicate IID with 600 words of spread in IDLE");
    reg_expect(IID_LO, 32'hFF << (8 * iid_lane), 32'(lane_iid(iid_lane ^ 1)) << (8 * iid_lane),
               "IID_LO with the duplicate");
    reg_expect(STATUS, 32'h1_FFFF, 32'h0_FFFF, "lanes locked, deskew in IDLE");

    // Leading lanes stall and the spread comes back within the buffer, which leaves the IID alarm
    for (int lane = 0; lane < 8; lane++) begin
      if (lane != lagging) u_source.stall[lane] = 195;
    end
    core_cycles(300);
    reg_write(ALARM, 32'h3);
    core_cycles(50);
    check_alarm(5'h02, 5'h1F, "duplicate IID alone in IDLE");
    if (next_position[iid_lane] >= (frame + 1) * FRAME_WORDS) begin
      tb_error("duplicate IID over before the IID alarm was read");
    end

    // The IID comes back and the deskew starts again
    while (next_position[iid_lane] < (frame + 1) * FRAME_WORDS + 200) @(posedge clk);
    reg_write(ALARM, 32'h2);
    wait_synced_for(1500);
    if (restarts_allowed != 0) begin
      tb_error("no restart after the skew came back within the buffer");
    end
    check_alarm(5'h00, 5'h1F, "after the restart");
    check_running("skew_limit after the restart");
  endtask

  // mfas_wrap: skew straddles the MFAS wrap while the read position crosses it
  task automatic run_mfas_wrap();
    longint wrap;
    bring_up(1'b0);
    start_traffic();
    wait_synced_for(100);
    wrap = (u_scoreboard.expected_position / MULTIFRAME_WORDS + 1) * MULTIFRAME_WORDS;
    $display("read position %0d, MFAS wrap at %0d", u_scoreboard.expected_position, wrap);
    wait_position(wrap + 1000, "past the MFAS wrap");
    check_alarm(5'h00, 5'h1F, "across the MFAS wrap");
    wait_position(longint'(setup[SETUP_EXPECT_START] + setup[SETUP_EXPECT_COUNT]), "end of the model's vectors");
    check_running("mfas_wrap");
  endtask

  // gaps: balanced input gaps that leave write slots idle
  task automatic run_gaps();
    bring_up(1'b0);
    u_source.gap_per_64 = 8;
    start_traffic();
    wait_synced_for(2000);
    u_source.gap_per_64 = 29;
    wait_synced_for(1500);
    u_source.gap_per_64 = 1;
    wait_synced_for(1000);
    check_alarm(5'h00, 5'h1F, "gaps");
    check_running("gaps");
  endtask

  // Offset of the false pattern that each lane finds while it hunts in the relock run, one in each
  // group of 16 offsets
  function automatic int hunt_offset(input int lane);
    int offsets [8] = '{40, 104, 56, 120, 88, 8, 24, 72};
    return offsets[lane];
  endfunction

  // relock: every lane loses frame after five missing patterns, the leading lane and its pair
  // neighbour hunt through false patterns, then two other lanes miss MFAS for four and then five
  // frames
  task automatic run_relock();
    longint bad_first;
    longint bad_last;
    int     locks;
    int     lost [2];
    int     missing [2];
    longint first;

    // The lane with the scenario's missing patterns, and the other lane of its pair
    lost[0] = 0;
    for (int lane = 0; lane < 8; lane++) begin
      if (lane_iid(lane) == int'(setup[SETUP_BAD_FAS][55:48])) lost[0] = lane;
    end
    lost[1] = lost[0] ^ 1;
    if (lane_lead(lost[1]) > lane_lead(lost[0])) begin
      lost[0] = lost[1];
      lost[1] = lost[1] ^ 1;
    end
    bad_first = longint'(setup[SETUP_BAD_FAS][47:24]);
    bad_last = longint'(setup[SETUP_BAD_FAS][23:0]);

    // Offsets high enough for a false pattern 48 bits or more below the true one
    setup[SETUP_LANES + lost[0]][15:8] = 8'd100;
    setup[SETUP_LANES + lost[1]][15:8] = 8'd121;

    // Every lane misses its pattern in the same five frames. The scenario has them on one lane,
    // and the testbench adds them to the others.
    for (int lane = 0; lane < 8; lane++) begin
      if (lane_iid(lane) != int'(setup[SETUP_BAD_FAS][55:48])) add_fault(FAS_MISSING, lane, bad_first, bad_last);
    end

    // While hunting, offsets 20 and 80 match together and then 80 alone one frame later, so the
    // lane holds the candidate at 20, moves it to 80 and drops it, and its true pattern comes
    // in the frame after. The other lane of the pair does the same at offsets 24 and 72. A false
    // match below the true offset at the confirming word is ignored.
    for (int index = 0; index < 2; index++) begin
      add_extra_fas(lost[index], bad_last, 1000, index == 0 ? 20 : 24);
      add_extra_fas(lost[index], bad_last, 1000, index == 0 ? 80 : 72);
      add_extra_fas(lost[index], bad_last + 1, 1000, index == 0 ? 80 : 72);
      add_extra_fas(lost[index], bad_last + 4, 0, 30);
    end

    // Every other lane finds one false pattern while it hunts, at an offset of its own, and holds
    // that candidate for a frame, so it locks one frame later than it would without it
    for (int lane = 0; lane < 8; lane++) begin
      if (lane != lost[0] && lane != lost[1]) add_extra_fas(lane, bad_last, 1000, hunt_offset(lane));
    end

    bring_up(1'b0);
    start_traffic();
    wait_synced_for(1000);
    check_running("relock");
    restarts_allowed = 1;
    wait_position(bad_first * FRAME_WORDS + 2 * FRAME_WORDS, "corrupted frames");
    check_alarm(5'h00, 5'h1F, "before the lane loses lock");
    locks = otuc_lock_count;

    // Four misses keep the frame and the fifth loses it. The pair with two false candidates hunts
    // for four more frames, every other lane for three.
    for (longint frame = bad_last - 1; frame <= bad_last + 5; frame++) begin
      logic [7:0] frame_expected;
      logic [7:0] mf_expected;
      for (int lane = 0; lane < 8; lane++) begin
        if (lane == lost[0] || lane == lost[1]) begin
          frame_expected[lane] = frame == bad_last - 1 || frame >= bad_last + 4;
          mf_expected[lane] = frame == bad_last - 1 || frame == bad_last + 5;
        end else begin
          frame_expected[lane] = frame == bad_last - 1 || frame >= bad_last + 3;
          mf_expected[lane] = frame == bad_last - 1 || frame >= bad_last + 4;
        end
      end
      expect_all_locks(frame, frame_expected, mf_expected, "missing pattern and hunt");
    end

    // Output stops when the lane leaves multiframe lock, then starts again after relock
    while (restarts_allowed != 0) @(posedge clk);
    check_alarm(5'h04, 5'h1F, "lane left multiframe lock");
    for (int trib = 0; trib < 32; trib++) begin
      if (active_valid[trib]) tb_error("reference keeps a Cm after the restart");
    end
    check_cm_registers("after relock");
    while (otuc_lock_count == locks) @(posedge clk);
    wait_synced_for(1200);
    check_running("relock");

    // Two lanes of another pair: four frames without pattern and with a wrong MFAS, one good frame,
    // then five frames of wrong MFAS that end the multiframe lock until two good frames follow
    missing[0] = (lost[0] + 4) % 8;
    missing[1] = missing[0] ^ 1;
    if (lane_lead(missing[1]) > lane_lead(missing[0])) begin
      missing[1] = missing[0];
      missing[0] = missing[0] ^ 1;
    end
    first = lane_frame(missing[1]) + 2;
    for (int index = 0; index < 2; index++) begin
      add_fault(FAS_MISSING, missing[index], first, first + 3);
      add_fault(MFAS_WRONG, missing[index], first, first + 3);
      add_fault(MFAS_WRONG, missing[index], first + 5, first + 9);
    end
    restarts_allowed = 1;
    locks = otuc_lock_count;
    for (longint frame = first; frame <= first + 11; frame++) begin
      for (int index = 0; index < 2; index++) begin
        expect_lane_lock(missing[index], frame, 1'b1, 1'b1, frame < first + 9 || frame == first + 11,
                         "wrong MFAS");
      end
    end
    while (restarts_allowed != 0) @(posedge clk);
    while (otuc_lock_count == locks) @(posedge clk);
    wait_synced_for(1200);
    check_running("relock after the wrong MFAS");
    check_pair_coverage(PAIR_MARKS, "relock");
  endtask

  // otuc_gmp: OTUC overhead, Cm changes, a failed Cm check and slot-map changes
  task automatic run_otuc_gmp();
    longint vector_end;
    longint otuc_frame;
    int     row;
    int     column;
    int     omfi;
    int     period;
    longint first;
    int     locks;
    bring_up(1'b0);
    start_traffic();
    wait_synced_for(1000);
    check_running("otuc_gmp");
    vector_end = longint'(setup[SETUP_EXPECT_START] + setup[SETUP_EXPECT_COUNT]);
    wait_position(vector_end - 1500, "period 3");
    check_cm_registers("otuc_gmp period 3");
    wait_position(vector_end, "end of the model's vectors");
    check_alarm(5'h10, 5'h1F, "failed Cm check");
    if (cm_failures == 0 || cm_rejects == 0) begin
      tb_error($sformatf("stimulus gave %0d failed and %0d rejected Cm", cm_failures, cm_rejects));
    end

    // Slot-map changes in traffic: assign, remove and move a slot
    slot_write(121, 6'h20 | 6'd10);
    slot_write(45, 6'h00);
    slot_write(66, 6'h20 | 6'd31);
    wait_position(vector_end + 1500, "after the slot-map changes");
    reg_expect(SLOT_MAP + 12'(4 * 66), 32'h3F, 32'h3F, "SLOT_MAP[66]");
    reg_expect(SLOT_MAP + 12'(4 * 45), 32'h3F, 32'h00, "SLOT_MAP[45]");
    reg_write(ALARM, 32'h10);
    check_alarm(5'h00, 5'h1F, "after clearing");

    // OTUC FAS missing on every lane for seven frames: the framers lose lock after five. The first
    // FAS after the gap is followed by one with OMFI out of range, so they hunt again, and they
    // lock at OMFI 19, except the framer of logical lane 5, which reads OMFI 7. They are then not
    // aligned, so the alarm is raised and no block is marked.
    otuc_place(u_scoreboard.expected_position + 4 * OTUC_FRAME_BLOCKS, otuc_frame, row, column, omfi,
               period);
    first = otuc_frame + longint'((29 - omfi) % OMFI_FRAMES);
    add_otuc_fault(OTUC_FAS_MISSING, -1, first, first + 6, 8'd0);
    add_otuc_fault(OMFI_WRONG, -1, first + 8, first + 8, 8'd23);
    add_otuc_fault(OMFI_WRONG, 5, first + 10, first + 10, 8'd7);
    while (u_scoreboard.otuc_locked) @(posedge clk);
    reg_expect(STATUS, 32'h2_0000, 32'h0, "STATUS after the OTUC lock is lost");
    locks = otuc_lock_count;
    while (otuc_lock_count == locks) @(posedge clk);
    if (u_scoreboard.lock_frame != first + 10) begin
      tb_error($sformatf("reference OTUC lock in frame %0d, expected %0d", u_scoreboard.lock_frame, first + 10));
    end
    wait_position(u_scoreboard.expected_position + 2 * OTUC_FRAME_BLOCKS, "after the relock");
    check_alarm(5'h08, 5'h1F, "framers not aligned");
    reg_expect(STATUS, 32'h3_FFFF, 32'h1_FFFF, "STATUS with the framers not aligned");
  endtask

  // A register access with rst_n falling after the given number of core cycles
  task automatic access_with_core_reset(input int delay_cycles, input int index);
    logic [31:0] data;
    int          response;
    int          waits;
    fork
      ahb_transfer(1'b1, SLOT_MAP + 12'(4 * 150), 32'h2A, 3'b010, data, response, waits);
      begin
        core_cycles(delay_cycles);
        #(0.1 + 0.0003 * real'($urandom_range(2000, 0)));
        pulse_rst_n(RST_N_MIN_NS);
      end
    join
    if (response != OKAY && response != ERROR) begin
      tb_error($sformatf("access with rst_n after %0d cycles did not end", delay_cycles));
    end
  endtask

  // A register access whose address phase ends the given number of hclk cycles after rst_n falls
  task automatic access_after_rst_n(input int lead_cycles);
    logic [31:0] data;
    int          response;
    int          waits;
    fork
      pulse_rst_n(RST_N_MIN_NS);
      begin
        hclk_cycles(lead_cycles - 1);
        #(0.1 + 0.0003 * real'($urandom_range(2000, 0)));
        ahb_transfer(1'b1, SLOT_MAP + 12'(4 * 150), 32'h2A, 3'b010, data, response, waits);
      end
    join
    if (response != ERROR) begin
      tb_error($sformatf("access %0d hclk cycles after rst_n falls: response %0d", lead_cycles, response));
    end
  endtask

  // Accesses from the first hclk cycle after rst_n rises: ERROR first, never performed, then OKAY
  task automatic access_after_core_reset(input int index, input logic bist_start);
    logic [31:0] data;
    int          response;
    int          waits;
    int          attempts;
    realtime     start;
    logic        first;
    first = 1'b1;
    attempts = 0;
    response = ERROR;
    while (response != OKAY && attempts < 40) begin
      start = $realtime;
      if (bist_start) begin
        ahb_transfer(1'b1, BIST_CTRL, 32'h1, 3'b010, data, response, waits);
      end else begin
        ahb_transfer(1'b1, SLOT_MAP + 12'(4 * (attempts % 8)), 32'h20 | 32'(attempts), 3'b010, data,
                     response, waits);
      end
      if (first && response != ERROR) begin
        tb_error("access in the first hclk cycle after rst_n rises is not ERROR");
      end
      if (response != OKAY && start - rst_n_rise_time >= 16.0) begin
        tb_error($sformatf("access %0.1f ns after rst_n rises is not served", start - rst_n_rise_time));
      end
      first = 1'b0;
      attempts++;
    end
    if (bist_start) begin
      reg_read(BIST_STATUS, data);
      if (data[1:0] == 2'b00) begin
        tb_error("BIST start right after reset did not start the march");
      end
      return;
    end

    // The access in flight at the reset is not performed after it
    reg_expect(SLOT_MAP + 12'(4 * 150), 32'h3F, 32'h0, "write in flight at the reset");

    // Only the write that ended OKAY is in the map
    for (int slot = 0; slot < 8; slot++) begin
      logic [31:0] expected;
      expected = (slot == (attempts - 1) % 8) ? 32'h20 | 32'(attempts - 1) : 32'h0;
      reg_read(SLOT_MAP + 12'(4 * slot), data);
      if (data != expected) begin
        tb_error($sformatf("after reset %0d: SLOT_MAP[%0d] reads %h, expected %h", index, slot, data, expected));
      end
      if (expected != 0) reg_write(SLOT_MAP + 12'(4 * slot), 32'h0);
    end
  endtask

  // rst_n released a given number of clk edges before an hclk edge, the anchor, and an ID read
  // whose address phase ends two hclk cycles after the anchor. The read is served only if the
  // flag showed the core ready when the anchor sampled it.
  task automatic probe_release(input logic scan, input int edges, output logic served);
    logic [31:0] data;
    int          response;
    int          waits;
    realtime     start;
    realtime     anchor;
    realtime     offset;
    realtime     release_time;

    // Anchor at least 0.25 ns from every clk edge
    @(posedge clk);
    start = $realtime;
    anchor = hclk_phase + HCLK_PERIOD_NS / 2.0
             + HCLK_PERIOD_NS * $ceil((start + 10.0 + real'(edges + 1) * clk_period_ns - hclk_phase
                                       - HCLK_PERIOD_NS / 2.0) / HCLK_PERIOD_NS);
    forever begin
      offset = anchor - start - clk_period_ns * $floor((anchor - start) / clk_period_ns);
      if (offset >= 0.25 && offset <= clk_period_ns - 0.25) break;
      anchor = anchor + HCLK_PERIOD_NS;
    end

    // Release 0.2 ns after a clk edge, so that no edge can just miss it
    release_time = anchor - offset - real'(edges) * clk_period_ns + 0.2;
    scan_mode = scan;
    #(release_time - RST_N_MIN_NS - $realtime);
    pulse_rst_n(RST_N_MIN_NS);

    // Probe
    #(anchor + 1.5 * HCLK_PERIOD_NS - $realtime);
    ahb_transfer(1'b0, ID, 32'd0, 3'b010, data, response, waits);
    scan_mode = 1'b0;
    served = response == OKAY;
    if (served && data != ID_VALUE) begin
      tb_error($sformatf("ID reads %h after a release %0d clk edges before the anchor", data, edges));
    end
  endtask

  // Scan mode bypasses the reset synchronizer, which holds the reset for two clk edges after the
  // release, so out of scan mode the flag needs exactly two edges more. For a release that no edge
  // can miss, the count out of scan mode must also lie within the stated four to eight edges.
  task automatic check_release_edges();
    int ready_edges [2];
    for (int scan = 0; scan < 2; scan++) begin
      ready_edges[scan] = 0;
      for (int edges = 1; edges <= 9; edges++) begin
        logic served;
        probe_release(scan[0], edges, served);
        if (served && ready_edges[scan] == 0) begin
          ready_edges[scan] = edges;
        end
        if (!served && ready_edges[scan] != 0) begin
          tb_error($sformatf("ID read refused with %0d clk edges after the release, served with %0d (scan mode %0d)",
                             edges, ready_edges[scan], scan));
        end
      end
    end
    $display("core ready after %0d clk edges, %0d in scan mode", ready_edges[0], ready_edges[1]);
    if (ready_edges[0] < 4 || ready_edges[0] > 8) begin
      tb_error($sformatf("core ready after %0d clk edges, expected 4 to 8", ready_edges[0]));
    end
    if (ready_edges[1] == 0 || ready_edges[0] - ready_edges[1] != 2) begin
      tb_error($sformatf("core ready after %0d clk edges and after %0d in scan mode, expected two more out of scan mode",
                         ready_edges[0], ready_edges[1]));
    end
  endtask

  // Length of an idle access in core cycles
  task automatic measure_access(output int cycles);
    logic [31:0] data;
    longint      start;
    @(negedge hclk);
    start = core_cycle;
    reg_read(CTRL, data);
    cycles = int'(core_cycle - start);
  endtask

  // core_reset: rst_n alone in traffic and in each cycle of an access
  task automatic run_core_reset();
    int          access_cycles;
    logic [31:0] data;
    bring_up(1'b0);
    start_traffic();
    wait_synced_for(1000);
    check_running("core_reset");
    measure_access(access_cycles);
    $display("an access takes %0d core cycles", access_cycles);
    for (int delay = 0; delay <= access_cycles + 2; delay++) begin
      @(negedge hclk);
      access_with_core_reset(delay, delay);
      access_after_core_reset(delay, 1'b0);
      reg_expect(ALARM, 32'h1F, 32'h0, "ALARM after core reset");
    end

    // rst_n falling half a cycle to three and a half hclk cycles before the address phase ends, so
    // that the flag is seen in the address phase or in the first data-phase cycle
    for (int lead = 1; lead <= 4; lead++) begin
      @(negedge hclk);
      access_after_rst_n(lead);
      access_after_core_reset(100 + lead, 1'b0);
      reg_expect(ALARM, 32'h1F, 32'h0, "ALARM after core reset");
    end

    // Release through the synchronizer and past it
    check_release_edges();

    // After the last reset the first access that ends OKAY starts the march
    @(negedge hclk);
    pulse_rst_n(RST_N_MIN_NS);
    access_after_core_reset(99, 1'b1);
    do reg_read(BIST_STATUS, data); while (!data[0]);
    reg_expect(BIST_FAIL, 32'hFFFF_FFFF, 32'h0, "march after core reset");

    // The lanes lock again from scratch and traffic comes back
    program_slots();
    wait_synced_for(1200);
    check_running("core_reset after the resets");
  endtask

  // An access with hresetn falling after the given number of hclk cycles. Low at the edge that
  // ends the first data-phase cycle, hresetn keeps req from rising, so the write is not performed.
  // Later it may find req still low, because the handshake can be busy with the access before.
  task automatic access_with_ahb_reset(input int delay_cycles, input int slot, input logic [5:0] value,
                                       output logic may_be_written);
    logic [31:0] data;
    int          response;
    int          waits;
    fork
      ahb_transfer(1'b1, SLOT_MAP + 12'(4 * slot), 32'(value), 3'b010, data, response, waits);
      begin
        hclk_cycles(delay_cycles);
        pulse_hresetn(2);
      end
    join
    if (response == HANG) begin
      tb_error("access did not end at hresetn");
    end
    may_be_written = delay_cycles > 1;
  endtask

  // A write that starts with the handshake idle, its address phase ending on an hclk edge that is
  // phase + 1 modulo 8, and hresetn low from data-phase edge low_edge. Edge 1 ends the first
  // data-phase cycle, where req rises, so from edge 2 on the write must be performed exactly once.
  task automatic write_cut_by_ahb_reset(input int low_edge, input int phase, input int slot,
                                        input logic [5:0] value, inout logic [5:0] held,
                                        output realtime clk_delay);
    logic [31:0] data;
    int          response;
    int          waits;
    realtime     req_time;
    realtime     release_time;

    // Four idle cycles let the previous ack fall, so that req rises at data-phase edge 1
    hclk_cycles(4);
    while (hclk_count % 8 != longint'(phase)) begin
      @(negedge hclk);
    end

    fork
      ahb_transfer(1'b1, SLOT_MAP + 12'(4 * slot), 32'(value), 3'b010, data, response, waits);
      begin
        hclk_cycles(low_edge);
        pulse_hresetn(2);
      end
      begin
        repeat (2) @(posedge hclk);
        req_time = $realtime;
        @(posedge clk);
        clk_delay = $realtime - req_time;
      end
    join
    release_time = $realtime;
    if (response != ABANDONED) begin
      tb_error($sformatf("write with hresetn low from data-phase edge %0d: response %0d, expected it abandoned",
                         low_edge, response));
    end
    if (low_edge >= 2) begin
      held = value;
    end

    // Read back twice after the release
    #30.0;
    reg_read(SLOT_MAP + 12'(4 * slot), data);
    if (data != 32'(held)) begin
      tb_error($sformatf("hresetn low from data-phase edge %0d, clk edge %0.3f ns after req: SLOT_MAP[%0d] reads %h 30 ns after the release, expected %h",
                         low_edge, clk_delay, slot, data, 32'(held)));
    end
    #(release_time + 200.0 - $realtime);
    reg_read(SLOT_MAP + 12'(4 * slot), data);
    if (data != 32'(held)) begin
      tb_error($sformatf("hresetn low from data-phase edge %0d, clk edge %0.3f ns after req: SLOT_MAP[%0d] reads %h 200 ns after the release, expected %h",
                         low_edge, clk_delay, slot, data, 32'(held)));
    end
  endtask

  // ahb_reset: hresetn alone in each cycle of an access; the core and traffic carry on
  task automatic run_ahb_reset();
    logic [31:0] data;
    logic        may_be_written;
    logic [5:0]  held;
    int          response;
    int          waits;
    bring_up(1'b0);
    start_traffic();
    wait_synced_for(500);
    check_running("ahb_reset");
    for (int delay = 0; delay <= 9; delay++) begin
      logic [5:0] old_value;
      logic [5:0] new_value;
      int         slot;
      slot = 156 + delay % 4;
      reg_read(SLOT_MAP + 12'(4 * slot), data);
      old_value = data[5:0];
      new_value = 6'(delay + 1);
      @(negedge hclk);
      access_with_ahb_reset(delay, slot, new_value, may_be_written);

      // Access in the first hclk cycle after release: taken, OKAY, performed once
      ahb_transfer(1'b1, SLOT_MAP + 12'(4 * 152), 32'(delay + 7), 3'b010, data, response, waits);
      if (response != OKAY) begin
        tb_error($sformatf("access in the first cycle after hresetn: response %0d", response));
      end
      reg_expect(SLOT_MAP + 12'(4 * 152), 32'h3F, 32'(delay + 7), "write after hresetn");
      reg_read(SLOT_MAP + 12'(4 * slot), data);
      if (data[5:0] != new_value && !(data[5:0] == old_value)) begin
        tb_error($sformatf("abandoned write to SLOT_MAP[%0d]: reads %h", slot, data));
      end
      if (data[5:0] == new_value && !may_be_written) begin
        tb_error($sformatf("write with hresetn low %0d hclk cycles into the access was performed before req rose",
                           delay));
      end
    end

    // hresetn at the edge where req rises and at the two edges after it, in each of the eight
    // phases of clk against hclk. At the nominal periods eight hclk cycles take 17 clk cycles, so
    // each edge of that beat meets the clk edges an eighth of a clk period later than the one before.
    held = 6'd0;
    for (int phase = 0; phase < 8; phase++) begin
      realtime clk_delay;
      for (int low_edge = 1; low_edge <= 3; low_edge++) begin
        write_cut_by_ahb_reset(low_edge, phase, 154, 6'(3 * phase + low_edge), held, clk_delay);
      end
      $display("ahb_reset: phase %0d, first clk edge %0.3f ns after req rises", phase, clk_delay);
    end

    // A transfer driven while hresetn is low is not taken
    @(negedge hclk);
    hresetn = 1'b0;
    @(negedge hclk);
    hsel = 1'b1;
    haddr = SLOT_MAP + 12'(4 * 153);
    htrans = 2'b10;
    hwrite = 1'b1;
    hsize = 3'b010;
    @(negedge hclk);
    hwdata = 32'h1F;
    hsel = 1'b0;
    htrans = 2'b00;
    @(negedge hclk);
    hresetn = 1'b1;
    reg_expect(SLOT_MAP + 12'(4 * 153), 32'h3F, 32'h0, "transfer during hresetn");
    wait_synced_for(500);
    check_alarm(5'h00, 5'h1F, "ahb_reset");
  endtask

  // both_resets: together from a random state, in each cycle of an access, then traffic again
  task automatic run_both_resets();
    int          access_cycles;
    logic [31:0] data;
    int          response;
    int          waits;
    bring_up(1'b1);
    ahb_transfer(1'b0, ID, 32'd0, 3'b010, data, response, waits);
    if (response != ERROR) begin
      tb_error("access in the first cycle after both resets is not ERROR");
    end
    start_traffic();
    wait_synced_for(500);
    measure_access(access_cycles);
    for (int delay = 0; delay <= access_cycles / 2 + 2; delay++) begin
      @(negedge hclk);
      fork
        ahb_transfer(1'b1, SLOT_MAP + 12'(4 * 150), 32'h2A, 3'b010, data, response, waits);
        begin
          hclk_cycles(delay);
          fork
            pulse_rst_n(RST_N_MIN_NS);
            pulse_hresetn(2);
          join
        end
      join
      access_after_core_reset(delay, 1'b0);
    end
    program_slots();
    wait_synced_for(1000);
    check_running("both_resets after the resets");
    check_alarm(5'h00, 5'h1F, "both_resets");
  endtask

  // mbist: the march in traffic on all 32 macros, or one stuck bit
  task automatic run_march(input logic [31:0] expected_fail, input int delay = 0);
    logic [31:0] data;
    longint      start;
    int          polls;
    start = core_cycle;
    reg_write(BIST_CTRL, 32'h1);
    reg_read(BIST_STATUS, data);
    if (data[1:0] != 2'b10) begin
      tb_error($sformatf("BIST_STATUS %h after the start, expected busy and not done", data));
    end
    reg_expect(STATUS, 32'hC_0000, 32'h4_0000, "STATUS during the march");
    core_cycles(delay);
    polls = 0;
    while (!data[0] && polls < 1000) begin
      reg_read(BIST_STATUS, data);
      if (data[1:0] == 2'b11) begin
        tb_error("BIST_STATUS shows busy and done together");
      end
      polls++;
    end
    $display("FIGURE march_cycles %0d", core_cycle - start);
    if (core_cycle - start > MARCH_LIMIT) begin
      tb_error($sformatf("march took up to %0d core cycles", core_cycle - start));
    end
    reg_expect(BIST_FAIL, 32'hFFFF_FFFF, expected_fail, "BIST_FAIL");
    reg_expect(STATUS, 32'hC_0000, 32'h8_0000, "STATUS after the march");
  endtask

  task automatic run_mbist();
    int stuck_macro;
    bring_up(1'b0);
    if ($value$plusargs("stuck_macro=%d", stuck_macro)) begin
      wait_core_ready(100);
      reg_expect(BIST_STATUS, 32'h3, 32'h0, "BIST_STATUS after reset");
      run_march(32'h1 << stuck_macro);
      run_march(32'h1 << stuck_macro);
      for (int delay = 1; delay <= 17; delay++) run_march(32'h1 << stuck_macro, delay);
      return;
    end
    start_traffic();
    wait_synced_for(800);
    restarts_allowed = 1;
    run_march(32'h0);
    wait_synced_for(1000);
    if (restarts_allowed != 0) begin
      tb_error("traffic did not start again after the march");
    end
    check_alarm(5'h00, 5'h1F, "mbist");
    check_running("after the march");
  endtask

  // restarts: CTRL and IID restart events, a start from IDLE while the lanes straddle the MFAS
  // wrap, then core resets that relock the lanes at every bit offset the other runs leave out
  task automatic run_restarts();
    logic [31:0] data;
    longint      wrap;
    longint      frame;
    int          iid_lane;
    int          lagging;
    int          unused_offsets [2][$];
    int          steps;

    // Deskew held in IDLE by CTRL while the lanes lock and input lane 0, the leading one, passes
    // the wrap ahead of the others
    bring_up(1'b0);
    start_traffic();
    reg_write(CTRL, 32'h0);
    wrap = (next_position[0] / MULTIFRAME_WORDS + 1) * MULTIFRAME_WORDS;
    while (next_position[0] < wrap + 100) begin
      @(posedge clk);
      if (odu_valid) begin
        tb_error("odu_valid high with the deskew disabled");
      end
    end
    lagging = 0;
    for (int lane = 1; lane < 8; lane++) begin
      if (lane_lead(lane) < lane_lead(lagging)) lagging = lane;
    end
    if (next_position[lagging] >= wrap - 200) begin
      tb_error($sformatf("lagging input lane %0d too close to the MFAS wrap", lagging));
    end
    reg_expect(STATUS, 32'h1_FFFF, 32'h0_FFFF, "lanes locked, deskew disabled");
    check_alarm(5'h00, 5'h1F, "deskew disabled");

    // Enable and restart in one write: the restart finds the deskew in IDLE and has no effect
    reg_write(CTRL, 32'h3);
    reg_expect(STATUS, 32'h1_0000, 32'h1_0000, "deskew enabled with the lanes across the MFAS wrap");
    if (next_position[lagging] >= wrap) begin
      tb_error("lagging lane passed the MFAS wrap before the deskew was seen running");
    end
    wait_synced_for(300);
    check_running("start across the MFAS wrap");
    reg_expect(CTRL, 32'h3, 32'h1, "CTRL after the start");

    // Restart in RUN, then enable low and high again, each without an alarm
    restarts_allowed = 1;
    reg_write(CTRL, 32'h3);
    wait_synced_for(300);
    if (restarts_allowed != 0) begin
      tb_error("no restart after a CTRL restart in RUN");
    end
    restarts_allowed = 1;
    reg_write(CTRL, 32'h0);
    core_cycles(100);
    reg_expect(STATUS, 32'h1_0000, 32'h0, "deskew disabled in RUN");
    if (odu_valid) begin
      tb_error("odu_valid high after the deskew was disabled");
    end
    reg_write(CTRL, 32'h1);
    wait_synced_for(300);
    if (restarts_allowed != 0) begin
      tb_error("no start after the enable");
    end
    check_alarm(5'h00, 5'h1F, "CTRL restarts");

    // One lane sends its pair neighbour's IID for two frames: restart with the IID alarm, which
    // IDLE raises again while the IIDs are not distinct, then a start once the IID is back
    iid_lane = 2;
    frame = lane_frame(iid_lane) + 1;
    add_iid_fault(iid_lane, frame, frame + 1, 8'(lane_iid(iid_lane ^ 1)));
    restarts_allowed = 1;
    while (next_position[iid_lane] < frame * FRAME_WORDS + FRAME_WORDS) @(posedge clk);
    check_alarm(5'h02, 5'h1F, "IID change in RUN");
    reg_expect(STATUS, 32'h1_0000, 32'h0, "deskew left RUN at the IID change");
    reg_expect(IID_LO, 32'hFF << (8 * iid_lane), 32'(lane_iid(iid_lane ^ 1)) << (8 * iid_lane), "IID_LO with the duplicate");
    reg_write(ALARM, 32'h2);
    core_cycles(50);
    check_alarm(5'h02, 5'h1F, "duplicate IID in IDLE");
    while (next_position[iid_lane] < (frame + 2) * FRAME_WORDS + 20) @(posedge clk);
    wait_synced_for(300);
    if (restarts_allowed != 0) begin
      tb_error("no restart after the IID came back");
    end
    reg_write(ALARM, 32'h2);
    check_alarm(5'h00, 5'h1F, "after the IID came back");
    check_running("after the IID change");

    // Offsets that no run locks at, four per lane type and reset
    for (int kind = 0; kind < 2; kind++) begin
      for (int offset = 0; offset < 128; offset++) begin
        logic used;
        used = 1'b0;
        for (int pair = 0; pair < 4; pair++) begin
          for (int run = 0; run < SPREAD_RUNS; run++) begin
            if (spread_offset(2 * pair + kind, run) == offset) used = 1'b1;
          end
        end
        if (!used) unused_offsets[kind].push_back(offset);
      end
    end
    steps = (unused_offsets[0].size() + 3) / 4;

    // Each reset sends the lanes back to hunting at their new offsets. One reset is applied in scan
    // mode, where the port drives the core reset past the synchronizer.
    for (int step = 0; step < steps; step++) begin
      longint deadline;
      for (int lane = 0; lane < 8; lane++) begin
        int pick;
        pick = (4 * step + lane / 2) % unused_offsets[lane % 2].size();
        setup[SETUP_LANES + lane][15:8] = 8'(unused_offsets[lane % 2][pick]);
      end
      @(negedge hclk);
      scan_mode = (step == 1);
      pulse_rst_n(RST_N_MIN_NS);
      deadline = core_cycle + 2 * FRAME_WORDS + 100;
      wait_core_ready(100);
      do begin
        reg_read(STATUS, data);
      end while (data[7:0] != 8'hFF && core_cycle < deadline);
      if (data[7:0] != 8'hFF) begin
        tb_error($sformatf("reset %0d: STATUS %h two frames after the reset, lanes at offsets %0d to %0d",
                           step, data, lane_offset(0), lane_offset(7)));
      end
      scan_mode = 1'b0;
    end

    // Traffic from the last offsets, marked through a FlexO overhead, which shows that the start
    // took its word in frame from the leading lane
    program_slots();
    wait_synced_for(1000);
    wait_marked_overhead("restarts");

    // Once more after a restart with the leading lane one cycle later, so that its pairs end in the
    // other phase of the write cycle
    restarts_allowed = 1;
    u_source.stall[0] = 1;
    core_cycles(50);
    reg_write(CTRL, 32'h3);
    while (restarts_allowed != 0) @(posedge clk);
    wait_marked_overhead("restarts, leading lane one cycle later");
    check_running("restarts");
    check_alarm(5'h00, 5'h1F, "restarts");
  endtask

  initial begin
    int seed;
    rst_n = 1'b0;
    hresetn = 1'b0;
    hsel = 1'b0;
    haddr = '0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'b010;
    hwdata = '0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    source_enable = 1'b0;
    ahb_in_data_phase = 1'b0;
    ahb_transfers = 0;
    previous_hresp = 1'b0;
    previous_hreadyout = 1'b1;
    hresetn_low_edges = 0;
    hclk_count = 0;
    core_cycle = 0;
    barrier_cycle = 0;
    restarts_allowed = 0;
    restarts_seen = 0;
    errors = 0;
    outputs_checked = 0;
    vector_checked = 0;
    data_blocks = 0;
    tributary_blocks = 0;
    for (int lane = 0; lane < 8; lane++) begin
      for (int trib = 0; trib < 32; trib++) pair_blocks[lane][trib] = 0;
    end
    measure_from = 0;
    measure_to = 0;
    measure_valid = 0;
    first_sync_position = -1;
    otuc_lock_count = 0;
    cm_failures = 0;
    cm_rejects = 0;
    reference_locked = 1'b0;
    rst_n_rise_time = 0.0;
    fault_count = 0;
    for (int fault = 0; fault < FAULTS; fault++) fault_kind[fault] = NO_FAULT;
    for (int slot = 0; slot < 160; slot++) slot_deadline[slot] = 0;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    case (test_name)
      "workload":    watchdog_cycles = 30000;
      "skew_limit":  watchdog_cycles = 40000;
      "mfas_wrap":   watchdog_cycles = 30000;
      "gaps":        watchdog_cycles = 35000;
      "relock":      watchdog_cycles = 200000;
      "otuc_gmp":    watchdog_cycles = 90000;
      "core_reset":  watchdog_cycles = 45000;
      "ahb_reset":   watchdog_cycles = 35000;
      "both_resets": watchdog_cycles = 45000;
      "mbist":       watchdog_cycles = 60000;
      "restarts":    watchdog_cycles = 300000;
      default: begin
        watchdog_cycles = 1000;
        tb_error($sformatf("unknown test %s", test_name));
        finish_run();
      end
    endcase
    load_scenario(test_name);
    case (test_name)
      "workload":    spread_offsets(0);
      "skew_limit":  spread_offsets(1);
      "mfas_wrap":   spread_offsets(2);
      "gaps":        spread_offsets(3);
      "relock":      spread_offsets(4);
      "otuc_gmp":    spread_offsets(5);
      "core_reset":  spread_offsets(6);
      "ahb_reset":   spread_offsets(7);
      "both_resets": spread_offsets(8);
      "mbist":       spread_offsets($test$plusargs("stuck_macro") ? 10 : 9);
      "restarts":    spread_offsets(11);
      default: ;
    endcase
    $display("test %s, clk period %0.6f ns, read start estimate %0d", test_name, clk_period_ns,
             setup[SETUP_READ_ESTIMATE]);
    case (test_name)
      "workload":    run_workload();
      "skew_limit":  run_skew_limit();
      "mfas_wrap":   run_mfas_wrap();
      "gaps":        run_gaps();
      "relock":      run_relock();
      "otuc_gmp":    run_otuc_gmp();
      "core_reset":  run_core_reset();
      "ahb_reset":   run_ahb_reset();
      "both_resets": run_both_resets();
      "mbist":       run_mbist();
      "restarts":    run_restarts();
      default: ;
    endcase
    if (first_sync_position >= 0) begin
      $display("first output position %0d, model's estimate %0d", first_sync_position,
               setup[SETUP_READ_ESTIMATE]);
    end
    finish_run();
  end

endmodule
