module edt_ahb_slave (
  input  wire        ahb_hclk,
  input  wire        ahb_rst_n,
  input  wire        ahb_hsel,
  input  wire [11:0] ahb_haddr,
  input  wire [1:0]  ahb_htrans,
  input  wire        ahb_hwrite,
  input  wire [2:0]  ahb_hsize,
  input  wire [31:0] ahb_hwdata,
  input  wire        ahb_hready,
  output wire        ahb_hreadyout,
  output wire [31:0] ahb_hrdata,
  output wire        ahb_hresp,
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_mode,
  output wire        bus_valid,
  output wire        bus_write,
  output wire [9:0]  bus_addr,
  output wire [31:0] bus_wdata,
  input  wire [31:0] bus_rdata
);

  localparam [9:0] ADDR_STATUS = 10'h002;

  // crossing reset
  // asserted on both sides when either domain reset is asserted, released
  // on ahb_hclk first and two clk edges later on the register side.
  wire both_rst_n;
  wire cross_ahb_rst_n;
  wire receive_rst_n;
  wire cross_clk_rst_n;

  assign both_rst_n = ahb_rst_n & rst_n;
  assign receive_rst_n = both_rst_n & cross_ahb_rst_n;

  edt_reset_sync u_cross_reset_ahb (
    .clk       (ahb_hclk),
    .rst_n_in  (both_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (cross_ahb_rst_n)
  );

  edt_reset_sync u_cross_reset_clk (
    .clk       (clk),
    .rst_n_in  (receive_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (cross_clk_rst_n)
  );

  // the crossing reset asserts asynchronously to ahb_hclk, so the state
  // machine and the status bit see it through a synchronizer.
  wire link_up;

  edt_sync u_link_sync (
    .clk   (ahb_hclk),
    .rst_n (ahb_rst_n),
    .d     (cross_ahb_rst_n),
    .q     (link_up)
  );

  // transfer state, encoded as {hresp, not hreadyout, wait}
  localparam [2:0] STATE_IDLE      = 3'b000;
  localparam [2:0] STATE_SEND      = 3'b010;
  localparam [2:0] STATE_WAIT      = 3'b011;
  localparam [2:0] STATE_ERROR     = 3'b110;
  localparam [2:0] STATE_ERROR_END = 3'b100;

  reg  [2:0] state;
  wire       transfer;
  wire       word_access;
  wire       start;
  wire       send;
  wire       acknowledged;

  // htrans[0] only tells SEQ from NONSEQ and BUSY from IDLE, which are
  // handled alike here
  wire unused_htrans;

  assign unused_htrans = ahb_htrans[0];
  assign transfer = ahb_hsel & ahb_hready & ahb_htrans[1];
  assign word_access = (ahb_hsize == 3'b010) & (ahb_haddr[1:0] == 2'b00);
  assign start = transfer & word_access & link_up;
  assign send = (state == STATE_SEND) & link_up;

  // ahb_rst_n is released two edges after the bus reset ends, so a master
  // can start a transfer while this side is still in reset. Such a transfer
  // is answered with ERROR instead of a silent OKAY. The bus drives IDLE
  // during its own reset, so the state is IDLE then.
  always @(posedge ahb_hclk) begin
    if (!ahb_rst_n) begin
      if (state == STATE_ERROR) begin
        state <= STATE_ERROR_END;
      end else if (transfer) begin
        state <= STATE_ERROR;
      end else begin
        state <= STATE_IDLE;
      end
    end else begin
      case (state)
        STATE_SEND: begin
          if (link_up) begin
            state <= STATE_WAIT;
          end else begin
            state <= STATE_ERROR;
          end
        end
        STATE_WAIT: begin
          if (acknowledged) begin
            state <= STATE_IDLE;
          end else if (!link_up) begin
            state <= STATE_ERROR;
          end
        end
        STATE_ERROR: begin
          state <= STATE_ERROR_END;
        end
        default: begin
          if (start) begin
            state <= STATE_SEND;
          end else if (transfer) begin
            state <= STATE_ERROR;
          end else begin
            state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  // request side, held until the acknowledge returns
  reg        request_toggle;
  reg        request_write;
  reg [9:0]  request_addr;
  reg [31:0] request_wdata;

  // held data have no reset, because the crossing reset asserts at any time
  // and must not change them while the other side is still taking them
  always @(posedge ahb_hclk) begin
    if (start & ~state[1]) begin
      request_write <= ahb_hwrite;
      request_addr <= ahb_haddr[11:2];
    end
  end

  always @(posedge ahb_hclk) begin
    if (send)
      request_wdata <= ahb_hwdata;
  end

  always @(posedge ahb_hclk) begin
    if (!cross_ahb_rst_n) begin
      request_toggle <= 1'b0;
    end else if (send) begin
      request_toggle <= ~request_toggle;
    end
  end

  // acknowledge toggle synchronizer and edge detect
  wire ack_toggle_synced;
  reg  ack_seen;
  reg  ack_arrived;
  reg  ack_toggle;

  edt_sync u_ack_sync (
    .clk   (ahb_hclk),
    .rst_n (cross_ahb_rst_n),
    .d     (ack_toggle),
    .q     (ack_toggle_synced)
  );

  // The crossing reset asserts asynchronously, so at its first edge the
  // synchronizer and ack_seen can take it one edge apart and show a false
  // edge. The edge is therefore registered under the same reset, which is
  // certain at the next edge, before the state machine takes it.
  always @(posedge ahb_hclk) begin
    if (!cross_ahb_rst_n) begin
      ack_seen <= 1'b0;
      ack_arrived <= 1'b0;
    end else begin
      ack_seen <= ack_toggle_synced;
      ack_arrived <= ack_toggle_synced ^ ack_seen;
    end
  end

  // an edge, not a compare with the request toggle, ends the wait, because
  // the crossing reset clears both toggles before link_up falls.
  assign acknowledged = (state == STATE_WAIT) & ack_arrived;

  // core reset status bit, write 1 to clear
  reg  core_reset_seen;
  wire status_access;

  assign status_access = (request_addr == ADDR_STATUS);

  always @(posedge ahb_hclk) begin
    if (!ahb_rst_n) begin
      core_reset_seen <= 1'b1;
    end else if (!link_up) begin
      core_reset_seen <= 1'b1;
    end else if (acknowledged & request_write & status_access & request_wdata[0]) begin
      core_reset_seen <= 1'b0;
    end
  end

  // read data
  reg [31:0] response_data;
  reg [31:0] hrdata_q;

  always @(posedge ahb_hclk) begin
    if (!ahb_rst_n) begin
      hrdata_q <= 32'd0;
    end else if (acknowledged & ~request_write) begin
      hrdata_q <= {response_data[31:1], response_data[0] | (status_access & core_reset_seen)};
    end
  end

  assign ahb_hreadyout = ~state[1];
  assign ahb_hresp = state[2];
  assign ahb_hrdata = hrdata_q;

  // register side
  wire request_synced;
  reg  request_seen;
  wire request_arrived;
  reg  bus_valid_q;
  reg  bus_write_q;
  reg  [9:0] bus_addr_q;
  reg  [31:0] bus_wdata_q;

  edt_sync u_request_sync (
    .clk   (clk),
    .rst_n (cross_clk_rst_n),
    .d     (request_toggle),
    .q     (request_synced)
  );

  assign request_arrived = request_synced ^ request_seen;

  always @(posedge clk) begin
    if (!cross_clk_rst_n) begin
      request_seen <= 1'b0;
      bus_valid_q <= 1'b0;
    end else begin
      request_seen <= request_synced;
      bus_valid_q <= request_arrived;
    end
  end

  // the bus outputs hold their values until the next request
  always @(posedge clk) begin
    if (request_arrived) begin
      bus_write_q <= request_write;
      bus_addr_q <= request_addr;
      bus_wdata_q <= request_wdata;
    end
  end

  // the register file answers in the cycle of the access, so the read data
  // and the acknowledge leave together
  always @(posedge clk) begin
    if (!cross_clk_rst_n) begin
      ack_toggle <= 1'b0;
    end else if (bus_valid_q) begin
      ack_toggle <= ~ack_toggle;
    end
  end

  always @(posedge clk) begin
    if (bus_valid_q)
      response_data <= bus_rdata;
  end

  assign bus_valid = bus_valid_q;
  assign bus_write = bus_write_q;
  assign bus_addr = bus_addr_q;
  assign bus_wdata = bus_wdata_q;

endmodule
