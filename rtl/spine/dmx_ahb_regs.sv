// AHB-Lite front end of the register block
//
// Every register lives in the core domain, so each access is passed to the core clock with a
// four-phase request and acknowledge, and HREADYOUT stays low until the acknowledge is seen. The core
// performs the access in the cycle after it sees the request and holds read data in a register
// without reset, which stays stable while hclk samples it even if the core reset asserts then.
// While the synchronized core-ready flag is low every access ends with ERROR, and an access still
// waiting for its acknowledge when the flag falls ends with ERROR too.

module dmx_ahb_regs (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,
  // core side
  input  logic        clk,
  input  logic        core_reset,
  input  logic        core_ready,
  output logic        access,
  output logic        access_write,
  output logic [11:2] access_addr,
  output logic [31:0] access_wdata,
  input  logic [31:0] access_rdata
);

  // Synchronizers
  // The core-ready synchronizer is not cleared by hresetn: HRESETn lasts at least two hclk cycles,
  // so it shows the core's state when the AHB reset ends and an access in the first cycle after it
  // is served.
  logic request;
  logic acknowledge;
  logic ready_sync;
  logic acknowledge_sync;
  logic request_sync;

  dmx_sync #(.RESET_VALUE(1'b0)) u_ready_sync (
    .clk   (hclk),
    .reset (1'b0),
    .d     (core_ready),
    .q     (ready_sync)
  );

  dmx_sync #(.RESET_VALUE(1'b1)) u_acknowledge_sync (
    .clk   (hclk),
    .reset (!hresetn),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  dmx_sync #(.RESET_VALUE(1'b0)) u_request_sync (
    .clk   (clk),
    .reset (core_reset),
    .d     (request),
    .q     (request_sync)
  );

  // Transfer state
  typedef enum logic [1:0] {IDLE, DATA, WAIT, ERROR} state_t;

  state_t      state;
  logic        transfer;
  logic        size_ok;
  logic        write_q;
  logic [11:2] addr_q;
  logic [31:0] wdata_q;
  logic [31:0] read_hold;

  assign transfer = hsel && hready && htrans[1];
  assign size_ok  = (hsize == 3'b010);

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      state     <= IDLE;
      hreadyout <= 1'b1;
      hresp     <= 1'b0;
      hrdata    <= '0;
      request   <= 1'b0;
      write_q   <= 1'b0;
      addr_q    <= '0;
      wdata_q   <= '0;
    end else begin
      case (state)
        IDLE: begin
          hreadyout <= 1'b1;
          hresp     <= 1'b0;
          if (transfer) begin
            write_q   <= hwrite;
            addr_q    <= haddr[11:2];
            hreadyout <= 1'b0;
            if (ready_sync && size_ok) begin
              state <= DATA;
            end else begin
              hresp <= 1'b1;
              state <= ERROR;
            end
          end
        end
        DATA: begin
          if (write_q) begin
            wdata_q <= hwdata;
          end
          if (!ready_sync) begin
            hresp <= 1'b1;
            state <= ERROR;
          end else begin
            request <= !acknowledge_sync;
            state   <= WAIT;
          end
        end
        WAIT: begin
          if (request && acknowledge_sync) begin
            request   <= 1'b0;
            hrdata    <= read_hold;
            hreadyout <= 1'b1;
            state     <= IDLE;
          end else if (!ready_sync) begin
            request <= 1'b0;
            hresp   <= 1'b1;
            state   <= ERROR;
          end else if (!request && !acknowledge_sync) begin
            request <= 1'b1;
          end
        end
        default: begin
          hreadyout <= 1'b1;
          state     <= IDLE;
        end
      endcase
    end
  end

  // Core side
  always_ff @(posedge clk) begin
    if (core_reset) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_sync;
    end
  end

  assign access       = request_sync && !acknowledge;
  assign access_write = write_q;
  assign access_addr  = addr_q;
  assign access_wdata = wdata_q;

  always_ff @(posedge clk) begin
    if (access) begin
      read_hold <= access_rdata;
    end
  end

endmodule
