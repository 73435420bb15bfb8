module edt_wheel_state (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         loaded,
  input  wire [63:0]  now_ns,

  output wire         running,
  output reg  [47:0]  wheel_time,
  output reg  [41:0]  wheel_slot,
  output reg  [41:0]  ended_slot,
  output wire         slot_tick,
  output wire         slot_tick_one,
  output wire [7:0]   ended_index,

  input  wire         map0_valid,
  input  wire         map0_level,
  input  wire         map0_set,
  input  wire [7:0]   map0_index,
  input  wire         map1_valid,
  input  wire         map1_level,
  input  wire         map1_set,
  input  wire [7:0]   map1_index,
  output reg  [255:0] l0_map0,
  output reg  [255:0] l0_map1,
  output reg  [255:0] l1_map0,
  output reg  [255:0] l1_map1,

  input  wire         cursor0_step,
  input  wire         cursor0_load,
  input  wire [41:0]  cursor0_value,
  input  wire         cursor1_step,
  input  wire         cursor1_load,
  input  wire [41:0]  cursor1_value,
  output reg  [41:0]  cursor0,
  output reg  [41:0]  cursor1,
  output reg  [8:0]   lag0,
  output reg  [8:0]   lag1,

  input  wire         period0_load,
  input  wire [33:0]  period0_value,
  input  wire         period1_load,
  input  wire [33:0]  period1_value,
  output reg  [33:0]  period0,
  output reg  [33:0]  period1
);

  // the wheel starts two cycles after the first load, so that the wheel
  // time and then the cursors take the loaded value unconditionally
  reg [1:0] settle;

  always @(posedge clk) begin
    if (!rst_n) begin
      settle <= 2'b00;
    end else begin
      settle <= {settle[0], loaded};
    end
  end

  assign running = settle[1];

  // wheel time, held while local time steps back
  wire [47:0] ahead = now_ns[47:0] - wheel_time;

  // a slot has ended once W is at its last ns, so the slot index is taken
  // from W + 1
  wire [41:0] now_slot = now_ns[47:6] + {41'd0, &now_ns[5:0]};

  always @(posedge clk) begin
    if (!rst_n) begin
      wheel_time <= 48'd0;
      wheel_slot <= 42'd0;
      ended_slot <= {42{1'b1}};
    end else if (!settle[0] || !ahead[47]) begin
      wheel_time <= now_ns[47:0];
      wheel_slot <= now_slot;
      ended_slot <= now_slot - 42'd1;
    end
  end

  // slot boundary seen this cycle
  reg [41:0] last_slot;
  reg [41:0] last_slot_next;

  always @(posedge clk) begin
    if (!rst_n) begin
      last_slot <= 42'd0;
      last_slot_next <= 42'd1;
    end else begin
      last_slot <= wheel_slot;
      last_slot_next <= wheel_slot + 42'd1;
    end
  end

  assign slot_tick = (wheel_slot != last_slot);
  assign slot_tick_one = (wheel_slot == last_slot_next);
  assign ended_index = last_slot[7:0];

  // occupancy maps
  always @(posedge clk) begin
    if (!rst_n) begin
      l0_map0 <= 256'd0;
      l1_map0 <= 256'd0;
    end else if (map0_valid) begin
      if (map0_level)
        l1_map0[map0_index] <= map0_set;
      else
        l0_map0[map0_index] <= map0_set;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      l0_map1 <= 256'd0;
      l1_map1 <= 256'd0;
    end else if (map1_valid) begin
      if (map1_level)
        l1_map1[map1_index] <= map1_set;
      else
        l0_map1[map1_index] <= map1_set;
    end
  end

  // level-0 cursors follow the last ended slot until the time is loaded
  always @(posedge clk) begin
    if (!rst_n) begin
      cursor0 <= 42'd0;
    end else if (!running) begin
      cursor0 <= ended_slot;
    end else if (cursor0_load) begin
      cursor0 <= cursor0_value;
    end else if (cursor0_step) begin
      cursor0 <= cursor0 + 42'd1;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      cursor1 <= 42'd0;
    end else if (!running) begin
      cursor1 <= ended_slot;
    end else if (cursor1_load) begin
      cursor1 <= cursor1_value;
    end else if (cursor1_step) begin
      cursor1 <= cursor1 + 42'd1;
    end
  end

  // ended slots ahead of each cursor, saturated at a full turn
  wire [41:0] behind0 = wheel_slot - cursor0;
  wire [41:0] behind1 = wheel_slot - cursor1;

  always @(posedge clk) begin
    if (!rst_n) begin
      lag0 <= 9'd0;
      lag1 <= 9'd0;
    end else begin
      lag0 <= (|behind0[41:8]) ? 9'd256 : {1'b0, behind0[7:0]};
      lag1 <= (|behind1[41:8]) ? 9'd256 : {1'b0, behind1[7:0]};
    end
  end

  // level-1 cursors
  always @(posedge clk) begin
    if (!rst_n) begin
      period0 <= 34'd0;
    end else if (!running) begin
      period0 <= wheel_time[47:14];
    end else if (period0_load) begin
      period0 <= period0_value;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      period1 <= 34'd0;
    end else if (!running) begin
      period1 <= wheel_time[47:14];
    end else if (period1_load) begin
      period1 <= period1_value;
    end
  end

endmodule
