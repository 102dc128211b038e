// OTUC framer of one logical lane
//
// The framer looks at the payload blocks of its lane as they leave the south output register, each
// tagged with its index since the deskew start modulo 956. It goes in-frame after finding the OTUC
// frame alignment signal twice 956 blocks apart and out of frame after five consecutive misses, and
// it counts the OPUC multiframe indicator from the value read at lock. In labelled frames it also
// collects the justification control bytes of rows 0 to 2 and reports Cm with its complement check.

module dmx_otuc_frame (
  input  logic         clk,
  input  logic         reset,
  input  logic         block_valid,
  input  logic         block_payload,
  input  logic [9:0]   block_tag,
  input  logic         block_overhead,
  input  logic [1:0]   block_row,
  input  logic [127:0] block_data,
  output logic         locked,
  output logic [9:0]   phase,
  output logic [4:0]   next_omfi,
  output logic         jc_valid,
  output logic [17:0]  jc_cm,
  output logic         jc_ok
);

  localparam logic [47:0] OTUC_FAS = 48'hf6f6f6282828;

  typedef enum logic [1:0] {HUNT, PRESYNC, SYNC} state_t;

  state_t     state;
  logic [2:0] misses;
  logic       step;
  logic       fas_found;
  logic       at_phase;
  logic [7:0] omfi_byte;

  assign step      = block_valid && block_payload;
  assign fas_found = (block_data[127:80] == OTUC_FAS);
  assign at_phase  = (block_tag == phase);
  assign omfi_byte = block_data[71:64];
  assign locked    = (state == SYNC);

  // Frame alignment
  always_ff @(posedge clk) begin
    if (reset) begin
      state     <= HUNT;
      phase     <= '0;
      misses    <= '0;
      next_omfi <= '0;
    end else if (step) begin
      case (state)
        HUNT: begin
          if (fas_found) begin
            state <= PRESYNC;
            phase <= block_tag;
          end
        end
        PRESYNC: begin
          if (at_phase) begin
            if (fas_found && omfi_byte < 8'd20) begin
              state     <= SYNC;
              misses    <= '0;
              next_omfi <= (omfi_byte == 8'd19) ? 5'd0 : omfi_byte[4:0] + 5'd1;
            end else begin
              state <= HUNT;
            end
          end
        end
        default: begin
          if (at_phase) begin
            next_omfi <= (next_omfi == 5'd19) ? 5'd0 : next_omfi + 5'd1;
            if (fas_found) begin
              misses <= '0;
            end else if (misses == 3'd4) begin
              state <= HUNT;
            end else begin
              misses <= misses + 3'd1;
            end
          end
        end
      endcase
    end
  end

  // Justification control
  // JC1 to JC3 are byte 15 and JC4 to JC6 byte 14 of the overhead blocks of rows 0 to 2.
  logic [15:0] jc_main;
  logic [15:0] jc_check;
  logic [1:0]  rows_seen;

  always_ff @(posedge clk) begin
    if (reset) begin
      rows_seen <= '0;
      jc_valid  <= 1'b0;
    end else begin
      jc_valid <= 1'b0;
      if (step && block_overhead) begin
        case (block_row)
          2'd0: rows_seen <= 2'b01;
          2'd1: rows_seen <= {rows_seen[0], rows_seen[0]};
          2'd2: begin
            jc_valid  <= &rows_seen;
            rows_seen <= '0;
          end
          default: rows_seen <= '0;
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (step && block_overhead && block_row != 2'd3) begin
      jc_main  <= {jc_main[7:0], block_data[7:0]};
      jc_check <= {jc_check[7:0], block_data[15:8]};
    end
    if (step && block_overhead && block_row == 2'd2) begin
      jc_cm <= {jc_main, block_data[7:6]};
      jc_ok <= ({jc_check, block_data[15:8]} == ~{jc_main, block_data[7:0]});
    end
  end

endmodule
