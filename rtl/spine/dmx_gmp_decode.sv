// GMP decoder for 32 tributaries
//
// A block of rank k among the blocks of its tributary in one cycle is data when (a + m) mod P < Cm,
// with a the tributary's accumulator before the cycle and m = k x Cm mod P, formed per lane in
// stages 4 to 6 from the Cm and slot count selected in stage 3. In stage 7 each lane forms
// (a + m) mod P itself, and the last lane of a tributary writes it back in stage 8, so the
// tributary state needs no adders of its own. The value a is read in stage 6 and takes the
// writes of the two younger cycles from the stage 8 lane registers, by bypass and by forwarding.

module dmx_gmp_decode (
  input  logic           clk,
  input  logic           reset,
  input  logic           clear,
  // labelled blocks
  input  logic           period_start,
  input  logic [7:0]     lane_carries,
  input  logic [39:0]    lane_trib,
  output logic [7:0]     lane_data,
  output logic [39:0]    lane_trib_out,
  // tributary sizes
  input  logic [255:0]   trib_slots,
  // justification reports
  input  logic [7:0]     jc_valid,
  input  logic [143:0]   jc_cm,
  input  logic [7:0]     jc_ok,
  input  logic [4:0]     jc_omfi,
  output logic [2:0]     lookup_lane,
  output logic [4:0]     lookup_slot,
  input  logic [5:0]     lookup_entry,
  output logic           alarm_cm,
  // active Cm readback
  output logic [607:0]   cm_status
);

  localparam int LANES = 8;
  localparam int TRIBS = 32;

  // Tributary Cm
  logic [TRIBS-1:0][17:0] cm_active;
  logic [TRIBS-1:0]       cm_active_valid;
  logic [TRIBS-1:0][17:0] cm_next;
  logic [TRIBS-1:0]       cm_next_valid;

  // JC report sequencer
  logic [LANES-1:0][17:0] report_cm;
  logic [LANES-1:0]       report_ok;
  logic [LANES-1:0]       report_pending;
  logic [4:0]             report_omfi;
  logic [2:0]             report_lane;
  logic                   check_valid;
  logic [17:0]            check_cm;
  logic                   check_ok;
  logic [5:0]             check_entry;
  logic                   limit_valid;
  logic [17:0]            limit_cm;
  logic                   limit_ok;
  logic [4:0]             limit_trib;
  logic [17:0]            limit_p;
  logic                   write_next;
  logic [4:0]             write_trib;
  logic [17:0]            write_cm;

  always_comb begin
    report_lane = 3'd0;
    for (int j = LANES - 1; j >= 0; j--) begin
      if (report_pending[j]) begin
        report_lane = 3'(j);
      end
    end
  end

  // Selections are written as AND-OR trees, because an indexed part-select becomes a shifter.
  logic [17:0] report_select;
  logic [7:0]  limit_slots;

  always_comb begin
    report_select = '0;
    for (int j = 0; j < LANES; j++) begin
      report_select = report_select | (report_cm[j] & {18{report_lane == 3'(j)}});
    end
    limit_slots = '0;
    for (int t = 0; t < TRIBS; t++) begin
      limit_slots = limit_slots | (trib_slots[8*t +: 8] & {8{check_entry[4:0] == 5'(t)}});
    end
  end

  assign lookup_lane = report_lane;
  assign lookup_slot = report_omfi;

  always_ff @(posedge clk) begin
    if (reset || clear) begin
      report_pending <= '0;
      check_valid    <= 1'b0;
      limit_valid    <= 1'b0;
      write_next     <= 1'b0;
      alarm_cm       <= 1'b0;
    end else begin
      if (|jc_valid) begin
        report_pending <= jc_valid;
      end else if (|report_pending) begin
        report_pending[report_lane] <= 1'b0;
      end
      check_valid <= !(|jc_valid) && (|report_pending) && lookup_entry[5];
      limit_valid <= check_valid;
      write_next  <= limit_valid && limit_ok && (limit_cm <= limit_p);
      alarm_cm    <= limit_valid && !(limit_ok && (limit_cm <= limit_p));
    end
  end

  always_ff @(posedge clk) begin
    if (|jc_valid) begin
      report_cm   <= jc_cm;
      report_ok   <= jc_ok;
      report_omfi <= jc_omfi;
    end
    check_cm    <= report_select;
    check_ok    <= report_ok[report_lane];
    check_entry <= lookup_entry;
    limit_cm    <= check_cm;
    limit_ok    <= check_ok;
    limit_trib  <= check_entry[4:0];
    limit_p     <= 18'(limit_slots * 10'd952);
    write_trib  <= limit_trib;
    write_cm    <= limit_cm;
  end

  always_ff @(posedge clk) begin
    if (reset || clear) begin
      cm_active       <= '0;
      cm_active_valid <= '0;
      cm_next         <= '0;
      cm_next_valid   <= '0;
    end else begin
      if (period_start) begin
        for (int t = 0; t < TRIBS; t++) begin
          if (cm_next_valid[t]) begin
            cm_active[t]       <= cm_next[t];
            cm_active_valid[t] <= 1'b1;
          end
        end
        cm_next_valid <= '0;
      end
      for (int t = 0; t < TRIBS; t++) begin
        if (write_next && write_trib == 5'(t)) begin
          cm_next[t]       <= write_cm;
          cm_next_valid[t] <= 1'b1;
        end
      end
    end
  end

  // Stage 3: rank, Cm and slot count per lane
  // Cm becomes active while the period-start block passes here, so later blocks see the new value.
  // The valid bit of the active Cm is not carried, because an invalid Cm is always zero and a
  // zero Cm never marks a block as data.
  logic [LANES-1:0]       s3_carries;
  logic [LANES-1:0][4:0]  s3_trib;
  logic [LANES-1:0][3:0]  s3_rank;
  logic [LANES-1:0]       s3_last;
  logic [LANES-1:0][17:0] s3_cm;
  logic [LANES-1:0][7:0]  s3_slots;
  logic                   s3_period_start;

  always_ff @(posedge clk) begin
    if (reset || clear) begin
      s3_carries      <= '0;
      s3_period_start <= 1'b0;
    end else begin
      s3_carries      <= lane_carries;
      s3_period_start <= period_start;
    end
  end

  logic [LANES-1:0][17:0] lane_cm;
  logic [LANES-1:0][7:0]  lane_slots;

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      lane_cm[j]    = '0;
      lane_slots[j] = '0;
      for (int t = 0; t < TRIBS; t++) begin
        logic hit;
        hit           = lane_trib[5*j +: 5] == 5'(t);
        lane_cm[j]    = lane_cm[j] | (cm_active[t] & {18{hit}});
        lane_slots[j] = lane_slots[j] | (trib_slots[8*t +: 8] & {8{hit}});
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < LANES; j++) begin
      logic [3:0] rank;
      logic       last;
      rank = 4'd1;
      last = 1'b1;
      for (int i = 0; i < LANES; i++) begin
        if (lane_carries[i] && lane_trib[5*i +: 5] == lane_trib[5*j +: 5]) begin
          if (i < j) begin
            rank = rank + 4'd1;
          end
          if (i > j) begin
            last = 1'b0;
          end
        end
      end
      s3_trib[j]  <= lane_trib[5*j +: 5];
      s3_rank[j]  <= rank;
      s3_last[j]  <= last && lane_carries[j];
      s3_cm[j]    <= lane_cm[j];
      s3_slots[j] <= lane_slots[j];
    end
  end

  // Stage 4: k x Cm and P / 8
  // P = 952 x slots = 8 x 119 x slots, so P is carried without its three low zero bits.
  logic [LANES-1:0]       s4_carries;
  logic [LANES-1:0][4:0]  s4_trib;
  logic [LANES-1:0]       s4_last;
  logic [LANES-1:0][17:0] s4_cm;
  logic [LANES-1:0][20:0] s4_product;
  logic [LANES-1:0][14:0] s4_p;
  logic                   s4_period_start;

  always_ff @(posedge clk) begin
    if (reset || clear) begin
      s4_carries      <= '0;
      s4_period_start <= 1'b0;
    end else begin
      s4_carries      <= s3_carries;
      s4_period_start <= s3_period_start;
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < LANES; j++) begin
      s4_trib[j]    <= s3_trib[j];
      s4_last[j]    <= s3_last[j];
      s4_cm[j]      <= s3_cm[j];
      if (s3_rank[j][3]) begin
        s4_product[j] <= {s3_cm[j], 3'b000};
      end else begin
        s4_product[j] <= (s3_rank[j][0] ? 21'(s3_cm[j]) : 21'd0)
                       + (s3_rank[j][1] ? 21'({s3_cm[j], 1'b0}) : 21'd0)
                       + (s3_rank[j][2] ? 21'({s3_cm[j], 2'b00}) : 21'd0);
      end
      s4_p[j]       <= 15'({s3_slots[j], 7'd0}) - 15'({s3_slots[j], 3'd0}) - 15'(s3_slots[j]);
    end
  end

  // Stages 5 to 7: reduce k x Cm modulo P
  // Cm <= P and k <= 8 keep the product below 8P unless Cm = P, where the remainder is 0. Each
  // step compares and subtracts only the bits above the zero bits of 4P, 2P or P.
  logic [LANES-1:0]       s5_carries;
  logic [LANES-1:0][4:0]  s5_trib;
  logic [LANES-1:0]       s5_last;
  logic [LANES-1:0][17:0] s5_cm;
  logic [LANES-1:0][20:0] s5_rest;
  logic [LANES-1:0][14:0] s5_p;
  logic [LANES-1:0]       s5_full;
  logic                   s5_period_start;

  logic [LANES-1:0]       s6_carries;
  logic [LANES-1:0][4:0]  s6_trib;
  logic [LANES-1:0]       s6_last;
  logic [LANES-1:0][17:0] s6_cm;
  logic [LANES-1:0][20:0] s6_rest;
  logic [LANES-1:0][14:0] s6_p;
  logic [LANES-1:0]       s6_full;
  logic                   s6_period_start;

  logic [LANES-1:0]       s7_carries;
  logic [LANES-1:0][4:0]  s7_trib;
  logic [LANES-1:0]       s7_last;
  logic [LANES-1:0][17:0] s7_cm;
  logic [LANES-1:0][17:0] s7_m;
  logic [LANES-1:0][14:0] s7_p;
  logic                   s7_period_start;

  always_ff @(posedge clk) begin
    if (reset || clear) begin
      s5_carries      <= '0;
      s6_carries      <= '0;
      s7_carries      <= '0;
      s5_period_start <= 1'b0;
      s6_period_start <= 1'b0;
      s7_period_start <= 1'b0;
    end else begin
      s5_carries      <= s4_carries;
      s6_carries      <= s5_carries;
      s7_carries      <= s6_carries;
      s5_period_start <= s4_period_start;
      s6_period_start <= s5_period_start;
      s7_period_start <= s6_period_start;
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < LANES; j++) begin
      logic [16:0] four_p_rest;
      logic [17:0] two_p_rest;
      logic [18:0] one_p_rest;
      four_p_rest = {1'b0, s4_product[j][20:5]} - {2'b00, s4_p[j]};
      two_p_rest  = {1'b0, s5_rest[j][20:4]} - {3'b000, s5_p[j]};
      one_p_rest  = {1'b0, s6_rest[j][20:3]} - {4'b0000, s6_p[j]};

      s5_trib[j] <= s4_trib[j];
      s5_last[j] <= s4_last[j];
      s5_cm[j]   <= s4_cm[j];
      s5_p[j]    <= s4_p[j];
      s5_full[j] <= (s4_cm[j] == {s4_p[j], 3'b000});
      if (four_p_rest[16]) begin
        s5_rest[j] <= s4_product[j];
      end else begin
        s5_rest[j] <= {four_p_rest[15:0], s4_product[j][4:0]};
      end

      s6_trib[j] <= s5_trib[j];
      s6_last[j] <= s5_last[j];
      s6_cm[j]   <= s5_cm[j];
      s6_p[j]    <= s5_p[j];
      s6_full[j] <= s5_full[j];
      if (two_p_rest[17]) begin
        s6_rest[j] <= s5_rest[j];
      end else begin
        s6_rest[j] <= {two_p_rest[16:0], s5_rest[j][3:0]};
      end

      s7_trib[j] <= s6_trib[j];
      s7_last[j] <= s6_last[j];
      s7_cm[j]   <= s6_cm[j];
      s7_p[j]    <= s6_p[j];
      if (s6_full[j]) begin
        s7_m[j] <= '0;
      end else if (one_p_rest[18]) begin
        s7_m[j] <= s6_rest[j][17:0];
      end else begin
        s7_m[j] <= {one_p_rest[14:0], s6_rest[j][2:0]};
      end
    end
  end

  // Stages 6 to 8: accumulators
  // A lane in stage 7 forms (a + m) mod P, and the last lane of each tributary writes it to the
  // accumulator in stage 8. The stage 6 read misses the write of the cycle in stage 8 and the
  // stage 7 value misses the one in stage 8 a cycle later, so both take it from the stage 8 lane
  // registers. A period start clears every accumulator for the cycles behind it and drops its
  // own write.
  logic [TRIBS-1:0][17:0]            accumulator;
  logic [LANES-1:0][17:0]            s7_a;
  logic [LANES-1:0][LANES-1:0]       s7_forward;
  logic [LANES-1:0]                  s8_carries;
  logic [LANES-1:0][4:0]             s8_trib;
  logic [LANES-1:0]                  s8_last;
  logic [LANES-1:0][17:0]            s8_cm;
  logic [LANES-1:0][18:0]            s8_sum;
  logic                              s8_period_start;

  always_ff @(posedge clk) begin
    for (int j = 0; j < LANES; j++) begin
      logic [17:0] stored;
      logic [17:0] bypass;
      logic        bypass_hit;
      stored     = '0;
      bypass     = '0;
      bypass_hit = 1'b0;
      for (int t = 0; t < TRIBS; t++) begin
        stored = stored | (accumulator[t] & {18{s6_trib[j] == 5'(t)}});
      end
      for (int i = 0; i < LANES; i++) begin
        logic hit;
        hit        = s8_carries[i] && s8_last[i] && s8_trib[i] == s6_trib[j];
        bypass_hit = bypass_hit | hit;
        bypass     = bypass | (s8_sum[i][17:0] & {18{hit}});
        s7_forward[j][i] <= s7_carries[i] && s7_last[i] && s7_trib[i] == s6_trib[j];
      end
      if (s8_period_start) begin
        s7_a[j] <= '0;
      end else if (bypass_hit) begin
        s7_a[j] <= bypass;
      end else begin
        s7_a[j] <= stored;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset || clear) begin
      s8_carries      <= '0;
      s8_period_start <= 1'b0;
    end else begin
      s8_carries      <= s7_carries;
      s8_period_start <= s7_period_start;
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < LANES; j++) begin
      logic [17:0] a;
      logic [18:0] sum;
      logic [19:0] wrapped;
      a = (|s7_forward[j]) ? 18'd0 : s7_a[j];
      for (int i = 0; i < LANES; i++) begin
        a = a | (s8_sum[i][17:0] & {18{s7_forward[j][i]}});
      end
      if (s8_period_start) begin
        a = '0;
      end
      sum     = {1'b0, a} + {1'b0, s7_m[j]};
      wrapped = {1'b0, a} + {2'b00, s7_m[j]} - {2'b00, s7_p[j], 3'b000};

      s8_trib[j] <= s7_trib[j];
      s8_last[j] <= s7_last[j];
      s8_cm[j]   <= s7_cm[j];
      s8_sum[j]  <= wrapped[19] ? sum : wrapped[18:0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset || clear || s8_period_start) begin
      accumulator <= '0;
    end else begin
      for (int t = 0; t < TRIBS; t++) begin
        logic        write;
        logic [17:0] value;
        write = 1'b0;
        value = '0;
        for (int j = 0; j < LANES; j++) begin
          logic hit;
          hit   = s8_carries[j] && s8_last[j] && s8_trib[j] == 5'(t);
          write = write | hit;
          value = value | (s8_sum[j][17:0] & {18{hit}});
        end
        if (write) begin
          accumulator[t] <= value;
        end
      end
    end
  end

  // Stage 9: data flag
  // The sum is (a + m) mod P while a and m are below P, and it is compared in full otherwise.
  always_ff @(posedge clk) begin
    if (reset || clear) begin
      lane_data     <= '0;
      lane_trib_out <= '0;
    end else begin
      for (int j = 0; j < LANES; j++) begin
        lane_trib_out[5*j +: 5] <= s8_carries[j] ? s8_trib[j] : 5'd0;
        lane_data[j]            <= s8_carries[j] && (s8_sum[j] < {1'b0, s8_cm[j]});
      end
    end
  end

  // Active Cm readback
  always_comb begin
    for (int t = 0; t < TRIBS; t++) begin
      cm_status[19*t +: 19] = {cm_active_valid[t], cm_active[t]};
    end
  end

endmodule
