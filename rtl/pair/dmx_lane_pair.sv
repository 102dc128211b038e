// Lane-pair partition: two receive lanes, their eight deskew macros and the memory BIST
//
// Every output leaves from a register. The read address, read enable and phase go from the ports
// through the BIST select straight into the collar registers, so a row reaches rd_data four edges
// after the spine issues its address (word 1 at five).

module dmx_lane_pair #(
  parameter int SEARCH_WIDTH = 128
) (
  input  logic         clk,
  input  logic         part_reset,
  input  logic [255:0] lane_data,
  input  logic [1:0]   lane_valid,
  input  logic         mem_phase,
  input  logic         rd_en,
  input  logic [7:0]   rd_addr,
  output logic [255:0] rd_data,
  output logic         rd_valid,
  output logic [1:0]   frame_lock,
  output logic [1:0]   mf_lock,
  output logic [41:0]  wr_pos,
  output logic [25:0]  wr_word,
  output logic [15:0]  lane_iid,
  input  logic         bist_start,
  output logic         bist_busy,
  output logic         bist_done,
  output logic [7:0]   bist_fail,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [5:0]   scan_in,
  output logic [5:0]   scan_out
);

  // Reset and input registers
  logic         reset;
  logic [255:0] lane_data_q;
  logic [1:0]   lane_valid_q;
  logic         bist_start_q;

  // The registered part_reset is the synchronous reset of the whole partition.
  always_ff @(posedge clk) begin
    reset <= part_reset;
  end

  always_ff @(posedge clk) begin
    lane_data_q <= lane_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      lane_valid_q <= '0;
      bist_start_q <= 1'b0;
    end else begin
      lane_valid_q <= lane_valid;
      bist_start_q <= bist_start;
    end
  end

  // Memory phase
  // The phase alternates in every cycle, so the port's value one cycle ago, inverted, is this
  // cycle's phase. The write and read selects then start from a flop here rather than from a
  // port that arrives half a period late and fans out to every collar.
  logic phase_q;
  logic memory_phase;

  always_ff @(posedge clk) begin
    phase_q <= mem_phase;
  end

  assign memory_phase = !phase_q;

  // Lanes
  logic [1:0]        write_request;
  logic [1:0][7:0]   write_row;
  logic [1:0][255:0] write_data;
  logic [1:0]        lane_frame_lock;
  logic [1:0]        lane_mf_lock;
  logic [1:0][20:0]  lane_wr_pos;
  logic [1:0][12:0]  lane_wr_word;
  logic [1:0][7:0]   lane_iid_value;

  for (genvar lane = 0; lane < 2; lane++) begin : gen_lane
    dmx_lane #(
      .SEARCH_WIDTH (SEARCH_WIDTH)
    ) u_lane (
      .clk           (clk),
      .reset         (reset),
      .in_valid      (lane_valid_q[lane]),
      .in_word       (lane_data_q[128 * lane +: 128]),
      .mem_phase     (memory_phase),
      .write_request (write_request[lane]),
      .write_row     (write_row[lane]),
      .write_data    (write_data[lane]),
      .frame_lock    (lane_frame_lock[lane]),
      .mf_lock       (lane_mf_lock[lane]),
      .wr_pos        (lane_wr_pos[lane]),
      .wr_word       (lane_wr_word[lane]),
      .iid           (lane_iid_value[lane])
    );
  end

  // Functional macro requests
  logic            read_request;
  logic [1:0]      memory_ce;
  logic [1:0][7:0] memory_addr;

  assign read_request = memory_phase && rd_en;

  for (genvar lane = 0; lane < 2; lane++) begin : gen_request
    assign memory_ce[lane] = read_request || write_request[lane];
    assign memory_addr[lane] = memory_phase ? rd_addr : write_row[lane];
  end

  // BIST controller
  logic              bist_select;
  logic              bist_select_next;
  logic              bist_ce;
  logic              bist_we;
  logic [7:0]        bist_addr;
  logic              bist_bit;
  logic [63:0]       bist_row;
  logic              bist_finished;
  logic [7:0]        bist_failed;
  logic [1:0][255:0] macro_rows;
  logic [1:0][255:0] read_rows;

  assign bist_row = {64{bist_bit}};

  dmx_bist u_bist (
    .clk       (clk),
    .reset     (reset),
    .start     (bist_start_q),
    .read_rows (read_rows),
    .select    (bist_select),
    .select_next (bist_select_next),
    .ce        (bist_ce),
    .we        (bist_we),
    .addr      (bist_addr),
    .data      (bist_bit),
    .done      (bist_finished),
    .fail      (bist_failed)
  );

  // SRAM collars
  dmx_sram_collar u_sram_l0_c0 (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .bist_select_next (bist_select_next),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_data   (bist_row),
    .ce          (memory_ce[0]),
    .we          (write_request[0]),
    .addr        (memory_addr[0]),
    .write_data  (write_data[0][63:0]),
    .read_data   (macro_rows[0][63:0])
  );

  dmx_sram_collar u_sram_l0_c1 (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .bist_select_next (bist_select_next),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_data   (bist_row),
    .ce          (memory_ce[0]),
    .we          (write_request[0]),
    .addr        (memory_addr[0]),
    .write_data  (write_data[0][127:64]),
    .read_data   (macro_rows[0][127:64])
  );

  dmx_sram_collar u_sram_l0_c2 (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .bist_select_next (bist_select_next),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_data   (bist_row),
    .ce          (memory_ce[0]),
    .we          (write_request[0]),
    .addr        (memory_addr[0]),
    .write_data  (write_data[0][191:128]),
    .read_data   (macro_rows[0][191:128])
  );

  dmx_sram_collar u_sram_l0_c3 (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .bist_select_next (bist_select_next),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_data   (bist_row),
    .ce          (memory_ce[0]),
    .we          (write_request[0]),
    .addr        (memory_addr[0]),
    .write_data  (write_data[0][255:192]),
    .read_data   (macro_rows[0][255:192])
  );

  dmx_sram_collar u_sram_l1_c0 (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .bist_select_next (bist_select_next),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_data   (bist_row),
    .ce          (memory_ce[1]),
    .we          (write_request[1]),
    .addr        (memory_addr[1]),
    .write_data  (write_data[1][63:0]),
    .read_data   (macro_rows[1][63:0])
  );

  dmx_sram_collar u_sram_l1_c1 (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .bist_select_next (bist_select_next),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_data   (bist_row),
    .ce          (memory_ce[1]),
    .we          (write_request[1]),
    .addr        (memory_addr[1]),
    .write_data  (write_data[1][127:64]),
    .read_data   (macro_rows[1][127:64])
  );

  dmx_sram_collar u_sram_l1_c2 (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .bist_select_next (bist_select_next),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_data   (bist_row),
    .ce          (memory_ce[1]),
    .we          (write_request[1]),
    .addr        (memory_addr[1]),
    .write_data  (write_data[1][191:128]),
    .read_data   (macro_rows[1][191:128])
  );

  dmx_sram_collar u_sram_l1_c3 (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .bist_select_next (bist_select_next),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_data   (bist_row),
    .ce          (memory_ce[1]),
    .we          (write_request[1]),
    .addr        (memory_addr[1]),
    .write_data  (write_data[1][255:192]),
    .read_data   (macro_rows[1][255:192])
  );

  // Read pipeline
  // The row register of each lane loads after every read, functional or BIST. Only functional
  // reads are sent to rd_data.
  logic       read_issue;
  logic       read_issued;
  logic       row_load;
  logic [4:1] data_read;

  assign read_issue = bist_select ? bist_ce && !bist_we : read_request;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_issued <= 1'b0;
      row_load <= 1'b0;
      data_read <= '0;
    end else begin
      read_issued <= read_issue;
      row_load <= read_issued;
      data_read <= {data_read[3:1], read_request && !bist_select};
    end
  end

  for (genvar lane = 0; lane < 2; lane++) begin : gen_read
    dmx_read_data u_read_data (
      .clk        (clk),
      .scan_en    (scan_en),
      .load       (row_load),
      .select_low (data_read[3]),
      .row_in     (macro_rows[lane]),
      .row        (read_rows[lane]),
      .word       (rd_data[128 * lane +: 128])
    );
  end

  // Output registers
  always_ff @(posedge clk) begin
    if (reset) begin
      rd_valid <= 1'b0;
      frame_lock <= '0;
      mf_lock <= '0;
      bist_busy <= 1'b0;
      bist_done <= 1'b0;
      bist_fail <= '0;
    end else begin
      rd_valid <= data_read[3] || data_read[4];
      frame_lock <= lane_frame_lock;
      mf_lock <= lane_mf_lock;
      bist_busy <= bist_select;
      bist_done <= bist_finished;
      bist_fail <= bist_failed;
    end
  end

  always_ff @(posedge clk) begin
    wr_pos <= lane_wr_pos;
    wr_word <= lane_wr_word;
    lane_iid <= lane_iid_value;
  end

  // Scan chains are stitched after synthesis.
  assign scan_out = '0;

endmodule
