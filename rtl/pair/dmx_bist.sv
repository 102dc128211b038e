// Memory BIST controller of one partition
//
// Runs March C- on the eight macros in parallel, one operation per cycle: up(w0), up(r0,w1),
// up(r1,w0), down(r0,w1), down(r1,w0), up(r0), with all-0 and all-1 rows. Read data is compared
// in the read-data registers four cycles after the operation leaves this controller, and a
// mismatch sets the macro's fail bit until the next start.

module dmx_bist (
  input  logic         clk,
  input  logic         reset,
  input  logic         start,
  input  logic [511:0] read_rows,
  output logic         select,
  output logic         select_next,
  output logic         ce,
  output logic         we,
  output logic [7:0]   addr,
  output logic         data,
  output logic         done,
  output logic [7:0]   fail
);

  localparam logic [2:0] LAST_ELEMENT = 3'd5;
  localparam logic [2:0] DRAIN = 3'd6;
  localparam logic [7:0] DRAIN_CYCLES = 8'd4;

  logic [2:0] element;
  logic [7:0] count;
  logic       second;
  logic       two_operations;
  logic       descending;
  logic       issuing;
  logic       operation_write;

  assign two_operations = element != 3'd0 && element != LAST_ELEMENT;
  assign descending = element == 3'd3 || element == 3'd4;
  assign issuing = select && element != DRAIN;
  assign operation_write = element == 3'd0 || second;

  // Next select, registered again in every collar
  always_comb begin
    if (reset) begin
      select_next = 1'b0;
    end else if (!select) begin
      select_next = start;
    end else begin
      select_next = !(element == DRAIN && count == DRAIN_CYCLES - 1'b1);
    end
  end

  // Sequencer
  always_ff @(posedge clk) begin
    if (reset) begin
      select <= 1'b0;
      done <= 1'b0;
      element <= '0;
      count <= '0;
      second <= 1'b0;
    end else if (!select) begin
      if (start) begin
        select <= 1'b1;
        done <= 1'b0;
        element <= '0;
        count <= '0;
        second <= 1'b0;
      end
    end else if (element == DRAIN) begin
      if (count == DRAIN_CYCLES - 1'b1) begin
        select <= 1'b0;
        done <= 1'b1;
      end
      count <= count + 1'b1;
    end else if (two_operations && !second) begin
      second <= 1'b1;
    end else begin
      second <= 1'b0;
      count <= count + 1'b1;
      if (count == 8'hff) begin
        element <= element + 1'b1;
      end
    end
  end

  // Operation registers
  // A read expects the complement of the value that its element writes.
  always_ff @(posedge clk) begin
    if (reset) begin
      ce <= 1'b0;
      we <= 1'b0;
      addr <= '0;
      data <= 1'b0;
    end else begin
      ce <= issuing;
      we <= issuing && operation_write;
      addr <= descending ? ~count : count;
      data <= operation_write ? element[0] : !element[0];
    end
  end

  // Compare pipeline
  logic [3:1] read_stage;
  logic [3:1] expect_stage;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_stage <= '0;
      expect_stage <= '0;
    end else begin
      read_stage <= {read_stage[2:1], ce && !we};
      expect_stage <= {expect_stage[2:1], data};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fail <= '0;
    end else if (start && !select) begin
      fail <= '0;
    end else begin
      for (int macro = 0; macro < 8; macro++) begin
        if (read_stage[3] && read_rows[64 * macro +: 64] != {64{expect_stage[3]}}) begin
          fail[macro] <= 1'b1;
        end
      end
    end
  end

endmodule
