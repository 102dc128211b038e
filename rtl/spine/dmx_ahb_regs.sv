// AHB-Lite front end of the register block
//
// Every register lives in the core domain, so each access is passed to the core clock with a
// four-phase request and acknowledge, and HREADYOUT stays low until the acknowledge is seen. The core
// copies the held address and data in the cycle after it sees the request, performs the access from
// the copies in the next cycle and holds read data in a register without reset, which stays stable
// while hclk samples it even if the core reset asserts then.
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
  output logic        register_access,
  output logic        register_write,
  output logic [11:2] register_addr,
  output logic [31:0] register_wdata,
  input  logic [31:0] register_rdata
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

  // The held access keeps the access_ names, which the crossing list of the sign-off
  // configuration matches. Its registers have no reset and are loaded only in IDLE and DATA, so
  // they hold from before req rises until the core has copied them, whatever hresetn does.
  state_t      state;
  logic        transfer;
  logic        size_ok;
  logic        access_write;
  logic [11:2] access_addr;
  logic [31:0] access_wdata;
  logic [31:0] read_hold;

  assign transfer = hsel && hready && htrans[1];
  assign size_ok  = (hsize == 3'b010);

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      state        <= IDLE;
      hreadyout    <= 1'b1;
      hresp        <= 1'b0;
      hrdata       <= '0;
      request      <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          hreadyout <= 1'b1;
          hresp     <= 1'b0;
          if (transfer) begin
            access_write <= hwrite;
            access_addr  <= haddr[11:2];
            hreadyout    <= 1'b0;
            if (ready_sync && size_ok) begin
              state <= DATA;
            end else begin
              hresp <= 1'b1;
              state <= ERROR;
            end
          end
        end
        DATA: begin
          if (access_write) begin
            access_wdata <= hwdata;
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
  // The address, write flag and write data are copied into core registers before the access, so
  // the read multiplexer and the write decode start from core flops and have a whole cycle.
  logic capture;

  assign capture = request_sync && !acknowledge && !register_access;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      register_access <= 1'b0;
      acknowledge     <= 1'b0;
    end else begin
      register_access <= capture;
      acknowledge     <= request_sync && (acknowledge || register_access);
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      register_write <= access_write;
      register_addr  <= access_addr;
      register_wdata <= access_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (register_access) begin
      read_hold <= register_rdata;
    end
  end

endmodule
