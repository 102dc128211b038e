// Apalis-DMX: 800G FlexO receive deskew and ODU demultiplexer

module apalis_dmx (
  input  logic          clk,
  input  logic          hclk,
  input  logic          rst_n,
  input  logic          hresetn,
  input  logic [1023:0] lane_data,
  input  logic [7:0]    lane_valid,
  output logic [1023:0] odu_data,
  output logic [39:0]   odu_trib,
  output logic [7:0]    odu_is_data,
  output logic          odu_valid,
  input  logic          hsel,
  input  logic [11:0]   haddr,
  input  logic [1:0]    htrans,
  input  logic          hwrite,
  input  logic [2:0]    hsize,
  input  logic [31:0]   hwdata,
  input  logic          hready,
  output logic          hreadyout,
  output logic          hresp,
  output logic [31:0]   hrdata,
  input  logic          scan_en,
  input  logic          scan_mode,
  input  logic [23:0]   scan_in,
  output logic [23:0]   scan_out
);

  logic [3:0]    part_reset;
  logic [7:0]    rd_addr_west;
  logic          rd_en_west;
  logic          mem_phase_west;
  logic [7:0]    rd_addr_east;
  logic          rd_en_east;
  logic          mem_phase_east;
  logic [1023:0] part_rd_data;
  logic [3:0]    part_rd_valid;
  logic [7:0]    part_frame_lock;
  logic [7:0]    part_mf_lock;
  logic [167:0]  part_wr_pos;
  logic [103:0]  part_wr_word;
  logic [63:0]   part_lane_iid;
  logic [3:0]    part_bist_start;
  logic [3:0]    part_bist_busy;
  logic [3:0]    part_bist_done;
  logic [31:0]   part_bist_fail;
  logic [23:0]   part_scan_out;

  // Partitions, two lanes each, west to east
  dmx_lane_pair u_pair_0 (
    .clk        (clk),
    .part_reset (part_reset[0]),
    .lane_data  (lane_data[255:0]),
    .lane_valid (lane_valid[1:0]),
    .mem_phase  (mem_phase_west),
    .rd_en      (rd_en_west),
    .rd_addr    (rd_addr_west),
    .rd_data    (part_rd_data[255:0]),
    .rd_valid   (part_rd_valid[0]),
    .frame_lock (part_frame_lock[1:0]),
    .mf_lock    (part_mf_lock[1:0]),
    .wr_pos     (part_wr_pos[41:0]),
    .wr_word    (part_wr_word[25:0]),
    .lane_iid   (part_lane_iid[15:0]),
    .bist_start (part_bist_start[0]),
    .bist_busy  (part_bist_busy[0]),
    .bist_done  (part_bist_done[0]),
    .bist_fail  (part_bist_fail[7:0]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[5:0]),
    .scan_out   (part_scan_out[5:0])
  );

  dmx_lane_pair u_pair_1 (
    .clk        (clk),
    .part_reset (part_reset[1]),
    .lane_data  (lane_data[511:256]),
    .lane_valid (lane_valid[3:2]),
    .mem_phase  (mem_phase_west),
    .rd_en      (rd_en_west),
    .rd_addr    (rd_addr_west),
    .rd_data    (part_rd_data[511:256]),
    .rd_valid   (part_rd_valid[1]),
    .frame_lock (part_frame_lock[3:2]),
    .mf_lock    (part_mf_lock[3:2]),
    .wr_pos     (part_wr_pos[83:42]),
    .wr_word    (part_wr_word[51:26]),
    .lane_iid   (part_lane_iid[31:16]),
    .bist_start (part_bist_start[1]),
    .bist_busy  (part_bist_busy[1]),
    .bist_done  (part_bist_done[1]),
    .bist_fail  (part_bist_fail[15:8]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[11:6]),
    .scan_out   (part_scan_out[11:6])
  );

  dmx_lane_pair u_pair_2 (
    .clk        (clk),
    .part_reset (part_reset[2]),
    .lane_data  (lane_data[767:512]),
    .lane_valid (lane_valid[5:4]),
    .mem_phase  (mem_phase_east),
    .rd_en      (rd_en_east),
    .rd_addr    (rd_addr_east),
    .rd_data    (part_rd_data[767:512]),
    .rd_valid   (part_rd_valid[2]),
    .frame_lock (part_frame_lock[5:4]),
    .mf_lock    (part_mf_lock[5:4]),
    .wr_pos     (part_wr_pos[125:84]),
    .wr_word    (part_wr_word[77:52]),
    .lane_iid   (part_lane_iid[47:32]),
    .bist_start (part_bist_start[2]),
    .bist_busy  (part_bist_busy[2]),
    .bist_done  (part_bist_done[2]),
    .bist_fail  (part_bist_fail[23:16]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[17:12]),
    .scan_out   (part_scan_out[17:12])
  );

  dmx_lane_pair u_pair_3 (
    .clk        (clk),
    .part_reset (part_reset[3]),
    .lane_data  (lane_data[1023:768]),
    .lane_valid (lane_valid[7:6]),
    .mem_phase  (mem_phase_east),
    .rd_en      (rd_en_east),
    .rd_addr    (rd_addr_east),
    .rd_data    (part_rd_data[1023:768]),
    .rd_valid   (part_rd_valid[3]),
    .frame_lock (part_frame_lock[7:6]),
    .mf_lock    (part_mf_lock[7:6]),
    .wr_pos     (part_wr_pos[167:126]),
    .wr_word    (part_wr_word[103:78]),
    .lane_iid   (part_lane_iid[63:48]),
    .bist_start (part_bist_start[3]),
    .bist_busy  (part_bist_busy[3]),
    .bist_done  (part_bist_done[3]),
    .bist_fail  (part_bist_fail[31:24]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[23:18]),
    .scan_out   (part_scan_out[23:18])
  );

  // Spine
  dmx_spine u_spine (
    .clk             (clk),
    .hclk            (hclk),
    .rst_n           (rst_n),
    .hresetn         (hresetn),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .part_reset      (part_reset),
    .rd_addr_west    (rd_addr_west),
    .rd_en_west      (rd_en_west),
    .mem_phase_west  (mem_phase_west),
    .rd_addr_east    (rd_addr_east),
    .rd_en_east      (rd_en_east),
    .mem_phase_east  (mem_phase_east),
    .part_rd_data    (part_rd_data),
    .part_rd_valid   (part_rd_valid),
    .part_frame_lock (part_frame_lock),
    .part_mf_lock    (part_mf_lock),
    .part_wr_pos     (part_wr_pos),
    .part_wr_word    (part_wr_word),
    .part_lane_iid   (part_lane_iid),
    .part_bist_start (part_bist_start),
    .part_bist_busy  (part_bist_busy),
    .part_bist_done  (part_bist_done),
    .part_bist_fail  (part_bist_fail),
    .odu_data        (odu_data),
    .odu_trib        (odu_trib),
    .odu_is_data     (odu_is_data),
    .odu_valid       (odu_valid),
    .hsel            (hsel),
    .haddr           (haddr),
    .htrans          (htrans),
    .hwrite          (hwrite),
    .hsize           (hsize),
    .hwdata          (hwdata),
    .hready          (hready),
    .hreadyout       (hreadyout),
    .hresp           (hresp),
    .hrdata          (hrdata)
  );

  // Scan outputs
  // The chains are stitched after synthesis. Until then the partitions tie their scan outputs low.
  assign scan_out = part_scan_out & {24{scan_mode}};

endmodule
