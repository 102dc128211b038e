// Reset synchronizer wrapper: asynchronous assertion, synchronous release
//
// The two stages clear asynchronously, so they are the only flops of the core domain with an
// asynchronous reset and they stay out of the scan chains. In scan mode the tester drives the
// reset directly through the port.

module dmx_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic stage_1;
  logic stage_2;

  always_ff @(posedge clk or negedge rst_n_async) begin
    if (!rst_n_async) begin
      stage_1 <= 1'b0;
      stage_2 <= 1'b0;
    end else begin
      stage_1 <= 1'b1;
      stage_2 <= stage_1;
    end
  end

  assign rst_n_out = scan_mode ? rst_n_async : stage_2;

endmodule
