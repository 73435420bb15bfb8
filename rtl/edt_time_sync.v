module edt_time_sync (
  input  wire        ts_clk,
  input  wire        ts_rst_n,
  input  wire        ts_step_strobe,
  input  wire [1:0]  ts_step_code,
  input  wire        ts_time_load,
  input  wire [63:0] ts_time_ns,
  input  wire [31:0] ts_time_frac,
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_mode,
  output wire        step_valid,
  output wire [1:0]  step_code,
  output wire        load_valid,
  output wire [63:0] load_ns,
  output wire [31:0] load_frac
);

  // crossing reset
  // asserted in both domains when either domain reset is asserted, released
  // on ts_clk first and two clk edges later on the receiving side.
  wire both_rst_n;
  wire cross_ts_rst_n;
  wire receive_rst_n;
  wire cross_clk_rst_n;

  assign both_rst_n = ts_rst_n & rst_n;
  assign receive_rst_n = both_rst_n & cross_ts_rst_n;

  edt_reset_sync u_cross_reset_ts (
    .clk       (ts_clk),
    .rst_n_in  (both_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (cross_ts_rst_n)
  );

  edt_reset_sync u_cross_reset_clk (
    .clk       (clk),
    .rst_n_in  (receive_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (cross_clk_rst_n)
  );

  // ts_clk capture
  // A step and a load on the same ts_clk edge share one toggle, so that they
  // reach the timer in the same clk cycle.
  wire       ts_event;
  reg        event_toggle;
  reg        held_step;
  reg        held_load;
  reg [1:0]  held_code;
  reg [95:0] held_time;

  assign ts_event = ts_step_strobe | ts_time_load;

  always @(posedge ts_clk) begin
    if (!cross_ts_rst_n) begin
      event_toggle <= 1'b0;
      held_step <= 1'b0;
      held_load <= 1'b0;
    end else if (ts_event) begin
      event_toggle <= ~event_toggle;
      held_step <= ts_step_strobe;
      held_load <= ts_time_load;
    end
  end

  // the held code and time have no reset, because the crossing reset asserts
  // at any time and must not change them while clk is still taking them
  always @(posedge ts_clk) begin
    if (ts_step_strobe)
      held_code <= ts_step_code;
  end

  always @(posedge ts_clk) begin
    if (ts_time_load)
      held_time <= {ts_time_ns, ts_time_frac};
  end

  // toggle synchronizer and edge detect
  wire event_synced;
  reg  event_seen;
  wire event_arrived;

  edt_sync u_event_sync (
    .clk   (clk),
    .rst_n (cross_clk_rst_n),
    .d     (event_toggle),
    .q     (event_synced)
  );

  assign event_arrived = event_synced ^ event_seen;

  // clk side registers
  // the held ts_clk data is stable for a whole ts_clk period after the toggle,
  // and is taken here three or four clk edges after it changed.
  reg        step_valid_q;
  reg        load_valid_q;
  reg [1:0]  step_code_q;
  reg [95:0] load_time_q;

  always @(posedge clk) begin
    if (!cross_clk_rst_n) begin
      event_seen <= 1'b0;
      step_valid_q <= 1'b0;
      load_valid_q <= 1'b0;
    end else begin
      event_seen <= event_synced;
      step_valid_q <= event_arrived & held_step;
      load_valid_q <= event_arrived & held_load;
    end
  end

  // A crossing reset that asserts close to a clk edge can reach these flops
  // at different edges. The valid flops above are cleared at the next edge,
  // so a false edge in between is never applied, and the code and time keep
  // no reset, so that a request applied at that edge carries its own value.
  always @(posedge clk) begin
    if (event_arrived) begin
      step_code_q <= held_code;
      load_time_q <= held_time;
    end
  end

  assign step_valid = step_valid_q;
  assign step_code = step_code_q;
  assign load_valid = load_valid_q;
  assign load_ns = load_time_q[95:32];
  assign load_frac = load_time_q[31:0];

endmodule
