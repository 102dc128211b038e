// GMP decoder for 32 tributaries
//
// Server block j of a period (1 to P, P = 952 x slots) is data when (j x Cm) mod P < Cm. A block
// with rank k among the blocks of its tributary in one cycle is data when (a + (k x Cm mod P)) mod P
// < Cm, where a is the tributary's accumulator at the start of the cycle. k x Cm mod P does not
// depend on a, so only one modular addition per lane remains in the loop, and the result of the
// tributary's last block is the new accumulator.
// Stages, counted from the labelled block of stage 2 of the slot demultiplexer:
//   3  rank and last block of each tributary, Cm and slot count of each lane's tributary
//   4  k x Cm and P = 952 x slots
//   5  subtract 4P
//   6  subtract 2P
//   7  subtract P, giving m = k x Cm mod P
//   8  accumulator of each lane's tributary, matches against the two groups ahead, P + Cm
//   9  a from the accumulator or forwarded, new accumulator (a + m) mod P, data flag
//  10  accumulator write (outside the data path)
// Stage 9 is registered in the south output register together with the data of the block.
// The new Cm of each tributary is taken from the framers' JC reports one lane per cycle, in lane
// order, and becomes active at the next period start (OMFI 0, row 0).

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
    check_cm    <= report_cm[report_lane];
    check_ok    <= report_ok[report_lane];
    check_entry <= lookup_entry;
    limit_cm    <= check_cm;
    limit_ok    <= check_ok;
    limit_trib  <= check_entry[4:0];
    limit_p     <= 18'(trib_slots[8*check_entry[4:0] +: 8] * 10'd952);
    write_trib  <= limit_trib;
    write_cm    <= limit_cm;
  end

  // Stage 2 to 3: rank, Cm and slot count per lane
  // Cm becomes active while the period-start block passes here, so later blocks see the new value.
  // A tributary without an active Cm keeps Cm = 0, which marks each of its blocks as stuff.
  logic [LANES-1:0]       s3_carries;
  logic [LANES-1:0][4:0]  s3_trib;
  logic [LANES-1:0][3:0]  s3_rank;
  logic [LANES-1:0]       s3_last;
  logic [LANES-1:0][17:0] s3_cm;
  logic [LANES-1:0][7:0]  s3_slots;
  logic                   s3_period_start;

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
      if (write_next) begin
        cm_next[write_trib]       <= write_cm;
        cm_next_valid[write_trib] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset || clear) begin
      s3_carries      <= '0;
      s3_period_start <= 1'b0;
    end else begin
      s3_carries      <= lane_carries;
      s3_period_start <= period_start;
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
      s3_trib[j]     <= lane_trib[5*j +: 5];
      s3_rank[j]     <= rank;
      s3_last[j]     <= last && lane_carries[j];
      s3_cm[j]       <= cm_active[lane_trib[5*j +: 5]];
      s3_slots[j]    <= trib_slots[8*lane_trib[5*j +: 5] +: 8];
    end
  end

  // Stage 4: k x Cm and P
  logic [LANES-1:0]       s4_carries;
  logic [LANES-1:0][4:0]  s4_trib;
  logic [LANES-1:0]       s4_last;
  logic [LANES-1:0][17:0] s4_cm;
  logic [LANES-1:0][20:0] s4_product;
  logic [LANES-1:0][17:0] s4_p;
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
      s4_trib[j]     <= s3_trib[j];
      s4_last[j]     <= s3_last[j];
      s4_cm[j]       <= s3_cm[j];
      s4_product[j]  <= 21'(s3_cm[j] * s3_rank[j]);
      s4_p[j]        <= 18'(s3_slots[j] * 10'd952);
    end
  end

  // Stages 5 to 7: reduce k x Cm modulo P
  // Cm <= P and k <= 8 keep the product below 8P unless Cm = P, where the remainder is 0.
  logic [LANES-1:0]       s5_carries;
  logic [LANES-1:0][4:0]  s5_trib;
  logic [LANES-1:0]       s5_last;
  logic [LANES-1:0][17:0] s5_cm;
  logic [LANES-1:0][20:0] s5_rest;
  logic [LANES-1:0][17:0] s5_p;
  logic [LANES-1:0]       s5_full;
  logic                   s5_period_start;

  logic [LANES-1:0]       s6_carries;
  logic [LANES-1:0][4:0]  s6_trib;
  logic [LANES-1:0]       s6_last;
  logic [LANES-1:0][17:0] s6_cm;
  logic [LANES-1:0][20:0] s6_rest;
  logic [LANES-1:0][17:0] s6_p;
  logic [LANES-1:0]       s6_full;
  logic                   s6_period_start;

  logic [LANES-1:0]       s7_carries;
  logic [LANES-1:0][4:0]  s7_trib;
  logic [LANES-1:0]       s7_last;
  logic [LANES-1:0][17:0] s7_cm;
  logic [LANES-1:0][17:0] s7_m;
  logic [LANES-1:0][17:0] s7_p;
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
      logic [20:0] four_p;
      logic [20:0] two_p;
      logic [20:0] one_p;
      four_p = {1'b0, s4_p[j], 2'b00};
      two_p  = {2'b00, s5_p[j], 1'b0};
      one_p  = {3'b000, s6_p[j]};

      s5_trib[j]     <= s4_trib[j];
      s5_last[j]     <= s4_last[j];
      s5_cm[j]       <= s4_cm[j];
      s5_p[j]        <= s4_p[j];
      s5_full[j]     <= (s4_cm[j] == s4_p[j]);
      s5_rest[j]     <= (s4_product[j] >= four_p) ? s4_product[j] - four_p : s4_product[j];

      s6_trib[j]     <= s5_trib[j];
      s6_last[j]     <= s5_last[j];
      s6_cm[j]       <= s5_cm[j];
      s6_p[j]        <= s5_p[j];
      s6_full[j]     <= s5_full[j];
      s6_rest[j]     <= (s5_rest[j] >= two_p) ? s5_rest[j] - two_p : s5_rest[j];

      s7_trib[j]     <= s6_trib[j];
      s7_last[j]     <= s6_last[j];
      s7_cm[j]       <= s6_cm[j];
      s7_p[j]        <= s6_p[j];
      if (s6_full[j]) begin
        s7_m[j] <= '0;
      end else if (s6_rest[j] >= one_p) begin
        s7_m[j] <= 18'(s6_rest[j] - one_p);
      end else begin
        s7_m[j] <= s6_rest[j][17:0];
      end
    end
  end

  // Stage 8: accumulator read and forwarding matches
  // The accumulators are written from the stage 9 results one cycle later, so the value read here
  // misses the two groups ahead. Stage 9 takes a tributary's value from those groups instead when
  // one of them holds its last block, or 0 when one of them was the period start.
  logic [TRIBS-1:0][17:0] accumulator;
  logic [LANES-1:0]       s8_carries;
  logic [LANES-1:0][4:0]  s8_trib;
  logic [LANES-1:0]       s8_last;
  logic [LANES-1:0][17:0] s8_a;
  logic [LANES-1:0][17:0] s8_m;
  logic [LANES-1:0][17:0] s8_cm;
  logic [LANES-1:0][17:0] s8_p;
  logic [LANES-1:0][18:0] s8_p_cm;
  logic [LANES-1:0][7:0]  s8_match_near;
  logic [LANES-1:0][7:0]  s8_match_far;
  logic                   s8_period_start;
  logic                   s8_zero_near;
  logic                   s8_zero_far;

  logic [LANES-1:0][17:0] near_value;
  logic [LANES-1:0][4:0]  near_trib;
  logic [LANES-1:0]       near_last;
  logic                   near_period_start;
  logic [LANES-1:0][17:0] far_value;

  always_ff @(posedge clk) begin
    if (reset || clear) begin
      s8_carries      <= '0;
      s8_last         <= '0;
      s8_period_start <= 1'b0;
      s8_zero_near    <= 1'b0;
      s8_zero_far     <= 1'b0;
      s8_match_near   <= '0;
      s8_match_far    <= '0;
    end else begin
      s8_carries      <= s7_carries;
      s8_last         <= s7_last;
      s8_period_start <= s7_period_start;
      s8_zero_near    <= s8_period_start;
      s8_zero_far     <= near_period_start;
      for (int j = 0; j < LANES; j++) begin
        for (int i = 0; i < LANES; i++) begin
          s8_match_near[j][i] <= s8_last[i] && (s8_trib[i] == s7_trib[j]);
          s8_match_far[j][i]  <= near_last[i] && (near_trib[i] == s7_trib[j]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < LANES; j++) begin
      s8_trib[j]     <= s7_trib[j];
      s8_a[j]        <= accumulator[s7_trib[j]];
      s8_m[j]        <= s7_m[j];
      s8_cm[j]       <= s7_cm[j];
      s8_p[j]        <= s7_p[j];
      s8_p_cm[j]     <= {1'b0, s7_p[j]} + {1'b0, s7_cm[j]};
    end
  end

  // Stage 9: new accumulator and data flag
  // With u = a + m < 2P, u mod P < Cm is u < Cm when u < P and u < P + Cm otherwise.
  always_ff @(posedge clk) begin
    if (reset || clear) begin
      lane_data         <= '0;
      lane_trib_out     <= '0;
      near_last         <= '0;
      near_period_start <= 1'b0;
    end else begin
      near_last         <= s8_last;
      near_period_start <= s8_period_start;
      for (int j = 0; j < LANES; j++) begin
        logic [17:0] start;
        logic [18:0] sum;
        logic [19:0] wrapped;
        logic        below_p;
        logic        below_cm;
        logic        below_p_cm;
        start = s8_a[j];
        if (s8_zero_near) begin
          start = '0;
        end else if (|s8_match_near[j]) begin
          start = '0;
          for (int i = 0; i < LANES; i++) begin
            start = start | (s8_match_near[j][i] ? near_value[i] : 18'd0);
          end
        end else if (s8_zero_far) begin
          start = '0;
        end else if (|s8_match_far[j]) begin
          start = '0;
          for (int i = 0; i < LANES; i++) begin
            start = start | (s8_match_far[j][i] ? far_value[i] : 18'd0);
          end
        end
        sum        = {1'b0, start} + {1'b0, s8_m[j]};
        wrapped    = {1'b0, sum} - {2'b00, s8_p[j]};
        below_p    = wrapped[19];
        below_cm   = sum < {1'b0, s8_cm[j]};
        below_p_cm = sum < s8_p_cm[j];
        near_value[j] <= below_p ? sum[17:0] : wrapped[17:0];
        lane_data[j]  <= s8_carries[j] && (below_p ? below_cm : below_p_cm);
        lane_trib_out[5*j +: 5] <= s8_carries[j] ? s8_trib[j] : 5'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    near_trib <= s8_trib;
    far_value <= near_value;
  end

  // Accumulator write from the stage 9 results
  always_ff @(posedge clk) begin
    if (reset || clear || near_period_start) begin
      accumulator <= '0;
    end else begin
      for (int t = 0; t < TRIBS; t++) begin
        for (int i = 0; i < LANES; i++) begin
          if (near_last[i] && near_trib[i] == 5'(t)) begin
            accumulator[t] <= near_value[i];
          end
        end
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
