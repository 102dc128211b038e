// Simulation model of the 256x64 single-port SRAM macro, used in place of the kit's model
//
// A write replaces the word (the kit's model ORs it into the old one), the read output shows the
// old word during a write, and the read output is unknown after a cycle without chip enable.
// A stuck bit can be injected for the memory BIST test: +stuck_macro=m +stuck_bit=b
// (+stuck_value=0 or 1, default 1), where m = 8p + 4l + k is taken from this instance's path,
// which holds "u_pair_<p>" (absent means partition 0) and "sram_l<l>_c<k>".

module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] mem [0:255];

  logic        stuck_enable;
  int unsigned stuck_bit;
  logic        stuck_value;

  // Index of the first digit after text in path, or -1
  function automatic int find_after(input string path, input int from, input string text);
    int same;
    int i;
    int j;
    find_after = -1;
    for (i = from; i + text.len() < path.len() && find_after < 0; i++) begin
      same = 1;
      for (j = 0; j < text.len(); j++) begin
        if (path[i + j] != text[j]) begin
          same = 0;
        end
      end
      if (same == 1 && path[i + text.len()] >= "0" && path[i + text.len()] <= "9") begin
        find_after = i + text.len();
      end
    end
  endfunction

  function automatic int digits_at(input string path, input int start);
    int i;
    digits_at = 0;
    for (i = start; i < path.len() && path[i] >= "0" && path[i] <= "9"; i++) begin
      digits_at = digits_at * 10 + int'(path[i]) - 48;
    end
  endfunction

  // Macro number from the instance path
  initial begin
    string path;
    int    pair_at;
    int    lane_at;
    int    column_at;
    int    macro_number;
    int    wanted_macro;
    int    wanted_bit;
    int    wanted_value;

    stuck_enable = 1'b0;
    stuck_bit = 0;
    stuck_value = 1'b1;
    path = $sformatf("%m");
    pair_at = find_after(path, 0, "u_pair_");
    lane_at = find_after(path, 0, "sram_l");
    column_at = (lane_at < 0) ? -1 : find_after(path, lane_at, "_c");
    if (lane_at >= 0 && column_at >= 0) begin
      macro_number = 4 * digits_at(path, lane_at) + digits_at(path, column_at);
      if (pair_at >= 0) begin
        macro_number += 8 * digits_at(path, pair_at);
      end
      if ($value$plusargs("stuck_macro=%d", wanted_macro) && wanted_macro == macro_number) begin
        if (!$value$plusargs("stuck_bit=%d", wanted_bit)) begin
          wanted_bit = 0;
        end
        if (!$value$plusargs("stuck_value=%d", wanted_value)) begin
          wanted_value = 1;
        end
        stuck_enable = 1'b1;
        stuck_bit = wanted_bit % 64;
        stuck_value = (wanted_value != 0);
        $display("fakeram_256x64: macro %0d (%s) bit %0d stuck at %0d", macro_number, path,
                 stuck_bit, stuck_value);
      end
    end
  end

  // Stored word as the faulty cell returns it
  function automatic logic [63:0] faulty(input logic [63:0] word);
    logic [63:0] result;
    result = word;
    if (stuck_enable) begin
      result[stuck_bit] = stuck_value;
    end
    return result;
  endfunction

  always @(posedge clk) begin
    if (ce_in === 1'b1) begin
      if (we_in === 1'b1) begin
        mem[addr_in] <= faulty(wd_in);
      end else if (we_in !== 1'b0) begin
        mem[addr_in] <= 'x;
      end
      rd_out <= faulty(mem[addr_in]);
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
