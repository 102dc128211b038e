// SRAM collar: BIST select ahead of the macro input registers
//
// The select sits ahead of the registers, so nothing but the chip-enable gate lies between a
// register and the macro. Chip enable is gated with scan_en after its register because in shift
// that register loads from the chain. Each collar keeps its own copy of the BIST select register,
// loaded with the controller's next select, so the copy equals the controller's select in every
// cycle while one flop drives only this collar's 74 multiplexers.

module dmx_sram_collar (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        bist_select_next,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic [63:0] bist_data,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic        bist_select;
  logic        ce_q;
  logic        we_q;
  logic [7:0]  addr_q;
  logic [63:0] data_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      bist_select <= 1'b0;
      ce_q <= 1'b0;
      we_q <= 1'b0;
    end else begin
      bist_select <= bist_select_next;
      ce_q <= bist_select ? bist_ce : ce;
      we_q <= bist_select ? bist_we : we;
    end
  end

  always_ff @(posedge clk) begin
    addr_q <= bist_select ? bist_addr : addr;
    data_q <= bist_select ? bist_data : write_data;
  end

  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (ce_q & ~scan_en),
    .we_in   (we_q),
    .addr_in (addr_q),
    .wd_in   (data_q),
    .rd_out  (read_data)
  );

endmodule
