// Lane reorder crossbar keyed by instance ID

module dmx_lane_xbar (
  input  logic          clk,
  input  logic          reset,
  input  logic          load,
  input  logic [63:0]   lane_iid,
  input  logic [1023:0] lane_data,
  output logic [1023:0] ordered_data
);

  // One-hot select of each logical lane
  // It loads only when the deskew starts, so it is static while the deskew runs. One-hot selects
  // make each output bit a single AND-OR of eight inputs, about half the cells of a binary mux tree.
  logic [7:0][7:0] select;

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int j = 0; j < 8; j++) begin
        select[j] <= 8'(1) << j;
      end
    end else if (load) begin
      for (int j = 0; j < 8; j++) begin
        for (int i = 0; i < 8; i++) begin
          select[j][i] <= lane_iid[8*i +: 3] == 3'(j);
        end
      end
    end
  end

  // Word multiplexers
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      ordered_data[128*j +: 128] = '0;
      for (int i = 0; i < 8; i++) begin
        ordered_data[128*j +: 128] = ordered_data[128*j +: 128] | (lane_data[128*i +: 128] & {128{select[j][i]}});
      end
    end
  end

endmodule
