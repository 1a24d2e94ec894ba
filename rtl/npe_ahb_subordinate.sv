module npe_ahb_subordinate (
  input  logic        hclk,
  input  logic        early_reset_n,
  input  logic        sync_reset_n,
  input  logic        fabric_reset,
  input  logic        fabric_reset_ending,
  input  logic        core_up,
  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,
  output logic        request,
  output logic [13:0] request_addr,
  output logic        request_write,
  output logic [31:0] request_wdata,
  input  logic        acknowledge,
  input  logic [31:0] response_rdata
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] LAUNCH = 2'd1;
  localparam logic [1:0] WAIT = 2'd2;
  localparam logic [1:0] ERROR = 2'd3;

  logic [1:0]  state;
  logic        hreadyout_q;
  logic        hresp_q;
  logic [31:0] hrdata_q;
  logic        reset_seen;
  logic        core_down;
  logic        accept;
  logic        word_access;
  logic        take_address;
  logic        launch;
  logic        acknowledge_sync;
  logic        complete;
  logic [13:0] address_addr;
  logic        address_write;

  // the first synchronizer stage stays low from any hresetn pulse until the next edge
  assign reset_seen = ~early_reset_n;
  assign core_down = ~core_up;

  assign accept = ahb_hsel & ahb_htrans[1] & ahb_hready;
  assign word_access = ahb_hsize == 3'd2 && ahb_haddr[1:0] == 2'b00;
  assign take_address = reset_seen || state == IDLE;
  assign launch = !take_address && state == LAUNCH && !core_down && !fabric_reset;

  npe_sync u_acknowledge_sync (
    .clk      (hclk),
    .reset_n  (sync_reset_n),
    .clear    (fabric_reset | core_down),
    .data_in  (acknowledge),
    .data_out (acknowledge_sync)
  );

  assign complete = !take_address && state == WAIT && !core_down && acknowledge_sync == request;

  // data phase
  // a reset returns to the address phase but still takes a transfer offered in the same cycle, so the
  // first cycle after hresetn rises is not lost
  always_ff @(posedge hclk) begin
    if (take_address) begin
      if (accept) begin
        state <= word_access ? LAUNCH : ERROR;
        hreadyout_q <= 1'b0;
        hresp_q <= ~word_access;
      end else begin
        state <= IDLE;
        hreadyout_q <= 1'b1;
        hresp_q <= 1'b0;
      end
    end else begin
      case (state)
        LAUNCH: begin
          if (fabric_reset) begin
            state <= LAUNCH;
          end else if (core_down) begin
            state <= ERROR;
            hresp_q <= 1'b1;
          end else begin
            state <= WAIT;
          end
        end
        WAIT: begin
          if (core_down) begin
            state <= ERROR;
            hresp_q <= 1'b1;
          end else if (complete) begin
            state <= IDLE;
            hreadyout_q <= 1'b1;
          end
        end
        default: begin
          state <= IDLE;
          hreadyout_q <= 1'b1;
        end
      endcase
    end
  end

  // address phase
  always_ff @(posedge hclk) begin
    if (take_address && accept) begin
      address_addr <= ahb_haddr[15:2];
      address_write <= ahb_hwrite;
    end
  end

  // request fields for the core
  // they load only at launch, so a transfer taken after a short hresetn pulse cannot change the fields of a
  // request whose toggle is still in flight
  always_ff @(posedge hclk) begin
    if (launch) begin
      request_addr <= address_addr;
      request_write <= address_write;
      request_wdata <= ahb_hwdata;
    end
  end

  always_ff @(posedge hclk) begin
    if (complete) begin
      hrdata_q <= response_rdata;
    end
  end

  // request toggle
  // it is cleared only at the end of the own stretch, after the core has seen the fabric reset, and while
  // the core is seen in reset
  always_ff @(posedge hclk) begin
    if (fabric_reset_ending || core_down) begin
      request <= 1'b0;
    end else if (launch) begin
      request <= ~request;
    end
  end

  assign ahb_hreadyout = hreadyout_q | reset_seen;
  assign ahb_hresp = hresp_q & ~reset_seen;
  assign ahb_hrdata = hrdata_q;

endmodule
