module edt_registers (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        bus_valid,
  input  wire        bus_write,
  input  wire [9:0]  bus_addr,
  input  wire [31:0] bus_wdata,
  output wire [31:0] bus_rdata,
  output wire        cfg_enable,
  output wire [7:0]  cfg_incr_ns,
  output wire [31:0] cfg_incr_frac,
  output wire [31:0] cfg_coarse_ns,
  output wire [31:0] cfg_horizon_ns,
  output wire [7:0]  cfg_cascade_lead,
  output wire [3:0]  cfg_inject,
  output wire        time_write_valid,
  output wire [63:0] time_write_ns,
  input  wire        time_loaded,
  input  wire        init_done,
  input  wire [63:0] now_ns,
  input  wire [31:0] now_frac,
  input  wire        ev_enq_accepted,
  input  wire        ev_enq_due,
  input  wire        ev_enq_level0,
  input  wire        ev_enq_level1,
  input  wire        ev_enq_overflow,
  input  wire        ev_reject_horizon,
  input  wire        ev_reject_full,
  input  wire [1:0]  ev_release,
  input  wire [1:0]  ev_order_flag,
  input  wire [1:0]  ev_parity_error,
  input  wire [1:0]  ev_lost,
  input  wire [11:0] lost0_count,
  input  wire [11:0] lost1_count,
  input  wire        ev_step,
  input  wire        ev_load
);

  localparam [31:0] ID_VALUE = 32'h4544_5401;

  localparam [9:0] ADDR_ID           = 10'h000;
  localparam [9:0] ADDR_CONTROL      = 10'h001;
  localparam [9:0] ADDR_STATUS       = 10'h002;
  localparam [9:0] ADDR_INCR_NS      = 10'h003;
  localparam [9:0] ADDR_INCR_FRAC    = 10'h004;
  localparam [9:0] ADDR_COARSE_STEP  = 10'h005;
  localparam [9:0] ADDR_HORIZON      = 10'h006;
  localparam [9:0] ADDR_CASCADE_LEAD = 10'h007;
  localparam [9:0] ADDR_TIME_NS_LO   = 10'h008;
  localparam [9:0] ADDR_TIME_NS_HI   = 10'h009;
  localparam [9:0] ADDR_TIME_FRAC    = 10'h00A;
  localparam [9:0] ADDR_ERROR_INJECT = 10'h00B;

  // counters from ENQ_ACCEPTED (0x040) up to LOADS (0x078)
  localparam COUNTERS = 15;

  wire read_access;
  wire write_access;

  assign read_access = bus_valid & ~bus_write;
  assign write_access = bus_valid & bus_write;

  // configuration
  reg        enable;
  reg [7:0]  incr_ns;
  reg [31:0] incr_frac;
  reg [31:0] coarse_ns;
  reg [31:0] horizon_ns;
  reg [7:0]  cascade_lead;
  reg [31:0] time_high_staged;

  always @(posedge clk) begin
    if (!rst_n) begin
      enable <= 1'b0;
      incr_ns <= 8'd0;
      incr_frac <= 32'd0;
      coarse_ns <= 32'd0;
      horizon_ns <= 32'd0;
      cascade_lead <= 8'd128;
      time_high_staged <= 32'd0;
    end else if (write_access) begin
      case (bus_addr)
        ADDR_CONTROL:      enable <= bus_wdata[0];
        ADDR_INCR_NS:      incr_ns <= bus_wdata[7:0];
        ADDR_INCR_FRAC:    incr_frac <= bus_wdata;
        ADDR_COARSE_STEP:  coarse_ns <= bus_wdata;
        ADDR_HORIZON:      horizon_ns <= bus_wdata;
        ADDR_CASCADE_LEAD: cascade_lead <= bus_wdata[7:0];
        ADDR_TIME_NS_HI:   time_high_staged <= bus_wdata;
        default:           ;
      endcase
    end
  end

  // time write and error injection pulses
  reg       time_write_q;
  reg [3:0] inject_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      time_write_q <= 1'b0;
      inject_q <= 4'd0;
    end else begin
      time_write_q <= write_access & (bus_addr == ADDR_TIME_NS_LO);
      inject_q <= (write_access & (bus_addr == ADDR_ERROR_INJECT)) ? bus_wdata[3:0] : 4'd0;
    end
  end

  // time snapshot, taken by a read of TIME_NS_LO
  reg [31:0] snapshot_high;
  reg [31:0] snapshot_frac;

  always @(posedge clk) begin
    if (!rst_n) begin
      snapshot_high <= 32'd0;
      snapshot_frac <= 32'd0;
    end else if (read_access & (bus_addr == ADDR_TIME_NS_LO)) begin
      snapshot_high <= now_ns[63:32];
      snapshot_frac <= now_frac;
    end
  end

  // event registers
  reg [12:0] events_q;
  reg [1:0]  parity_errors_q;
  reg [12:0] records_lost_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      events_q <= 13'd0;
      parity_errors_q <= 2'd0;
      records_lost_q <= 13'd0;
    end else begin
      events_q <= {ev_load, ev_step, ev_order_flag, ev_release, ev_reject_full, ev_reject_horizon,
                   ev_enq_overflow, ev_enq_level1, ev_enq_level0, ev_enq_due, ev_enq_accepted};
      parity_errors_q <= {1'b0, ev_parity_error[0]} + {1'b0, ev_parity_error[1]};
      records_lost_q <= {1'b0, lost0_count & {12{ev_lost[0]}}} + {1'b0, lost1_count & {12{ev_lost[1]}}};
    end
  end

  // counters, in register map order
  wire [13*COUNTERS-1:0] count_steps;
  reg  [32*COUNTERS-1:0] counters;
  integer index;

  assign count_steps = {
    {12'd0, events_q[12]},
    {12'd0, events_q[11]},
    records_lost_q,
    {11'd0, parity_errors_q},
    {12'd0, events_q[10]},
    {12'd0, events_q[9]},
    {12'd0, events_q[8]},
    {12'd0, events_q[7]},
    {12'd0, events_q[6]},
    {12'd0, events_q[5]},
    {12'd0, events_q[4]},
    {12'd0, events_q[3]},
    {12'd0, events_q[2]},
    {12'd0, events_q[1]},
    {12'd0, events_q[0]}
  };

  always @(posedge clk) begin
    for (index = 0; index < COUNTERS; index = index + 1) begin
      if (!rst_n) begin
        counters[32*index +: 32] <= 32'd0;
      end else if (|count_steps[13*index +: 13]) begin
        counters[32*index +: 32] <= counters[32*index +: 32] + {19'd0, count_steps[13*index +: 13]};
      end
    end
  end

  // read data
  wire        ready;
  wire        counter_access;
  reg  [31:0] read_value;

  assign ready = enable & time_loaded & init_done;
  assign counter_access = (bus_addr[9:4] == 6'h01) & (bus_addr[3:0] != 4'hF);

  always @(*) begin
    case (bus_addr)
      ADDR_ID:           read_value = ID_VALUE;
      ADDR_CONTROL:      read_value = {31'd0, enable};
      ADDR_STATUS:       read_value = {28'd0, ready, init_done, time_loaded, 1'b0};
      ADDR_INCR_NS:      read_value = {24'd0, incr_ns};
      ADDR_INCR_FRAC:    read_value = incr_frac;
      ADDR_COARSE_STEP:  read_value = coarse_ns;
      ADDR_HORIZON:      read_value = horizon_ns;
      ADDR_CASCADE_LEAD: read_value = {24'd0, cascade_lead};
      ADDR_TIME_NS_LO:   read_value = now_ns[31:0];
      ADDR_TIME_NS_HI:   read_value = snapshot_high;
      ADDR_TIME_FRAC:    read_value = snapshot_frac;
      default:           read_value = counter_access ? counters[32*bus_addr[3:0] +: 32] : 32'd0;
    endcase
  end

  assign bus_rdata = read_value;
  assign cfg_enable = enable;
  assign cfg_incr_ns = incr_ns;
  assign cfg_incr_frac = incr_frac;
  assign cfg_coarse_ns = coarse_ns;
  assign cfg_horizon_ns = horizon_ns;
  assign cfg_cascade_lead = cascade_lead;
  assign cfg_inject = inject_q;
  assign time_write_valid = time_write_q;

  // the slave holds bus_wdata until the next access, so it still carries the
  // written low word in the cycle of the pulse
  assign time_write_ns = {time_high_staged, bus_wdata};

endmodule
