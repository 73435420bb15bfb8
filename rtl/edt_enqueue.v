module edt_enqueue (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         active,

  input  wire         enq_valid,
  output reg          enq_ready,
  input  wire [9:0]   enq_queue,
  input  wire [19:0]  enq_handle,
  input  wire [13:0]  enq_length,
  input  wire [47:0]  enq_time,

  input  wire [47:0]  wheel_time,
  input  wire [41:0]  wheel_slot,
  input  wire [31:0]  horizon,

  input  wire [41:0]  cursor0,
  input  wire [33:0]  period0,
  input  wire [255:0] l1_map0,
  input  wire         cascading0,
  input  wire [7:0]   cascade_index0,
  input  wire         level1_queued0,
  input  wire         record_ok0,
  input  wire         insert_room0,
  input  wire         due_room0,

  input  wire [41:0]  cursor1,
  input  wire [33:0]  period1,
  input  wire [255:0] l1_map1,
  input  wire         cascading1,
  input  wire [7:0]   cascade_index1,
  input  wire         level1_queued1,
  input  wire         record_ok1,
  input  wire         insert_room1,
  input  wire         due_room1,

  input  wire         overflow_room,
  input  wire         overflow_fifo_room,

  output wire         insert_valid0,
  output wire         insert_valid1,
  output wire         overflow_valid,
  output wire         due_valid0,
  output wire         due_valid1,
  output wire         item_level,
  output wire [47:0]  item_time,
  output wire [9:0]   item_queue,
  output wire [19:0]  item_handle,
  output wire [13:0]  item_length,
  output wire [1:0]   item_status,

  input  wire         scan_valid,
  input  wire         scan_due_pass,
  input  wire [9:0]   scan_queue,
  input  wire [19:0]  scan_handle,
  input  wire [13:0]  scan_length,
  input  wire [47:0]  scan_time,
  output wire         scan_take,
  output wire         scan_clear,
  output wire         scan_due_seen,

  output reg          ev_enq_accepted,
  output reg          ev_enq_due,
  output reg          ev_enq_level0,
  output reg          ev_enq_level1,
  output reg          ev_enq_overflow,
  output reg          ev_reject_horizon,
  output reg          ev_reject_full
);

  // port register with skid entry

  reg         main_valid;
  reg  [91:0] main_data;
  reg         skid_valid;
  reg  [91:0] skid_data;
  wire        main_take;

  wire        accept = enq_valid && enq_ready;
  wire [91:0] port_data = {enq_queue, enq_handle, enq_length, enq_time};
  wire        main_free = !main_valid || main_take;
  wire        skid_next = main_free ? (skid_valid && accept) : (skid_valid || accept);

  always @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
      enq_ready <= 1'b0;
    end else begin
      if (main_free)
        main_valid <= skid_valid || accept;
      skid_valid <= skid_next;
      enq_ready <= active && !skid_next;
    end
  end

  always @(posedge clk) begin
    if (main_free) begin
      if (skid_valid)
        main_data <= skid_data;
      else if (accept)
        main_data <= port_data;
    end
    if (accept && (skid_valid || !main_free))
      skid_data <= port_data;
  end

  // classification against the wheel time; rescanned overflow entries go first

  reg [41:0] level0_limit0;
  reg [41:0] level0_limit1;
  reg [47:0] horizon_limit;

  always @(posedge clk) begin
    level0_limit0 <= cursor0 + 42'd256;
    level0_limit1 <= cursor1 + 42'd256;
    horizon_limit <= wheel_time + {16'd0, horizon};
  end

  wire        from_scan = scan_valid;
  wire        item_valid = scan_valid || main_valid;

  assign item_queue = from_scan ? scan_queue : main_data[91:82];
  assign item_handle = from_scan ? scan_handle : main_data[81:62];
  assign item_length = from_scan ? scan_length : main_data[61:48];
  assign item_time = from_scan ? scan_time : main_data[47:0];

  wire        bank = ^item_queue;
  wire [47:0] late = wheel_time - item_time;
  wire        due = !late[47];

  // A slot 2^41 or more ahead of the limit counts as behind it modulo 2^42.
  // Level 0 is closed while every slot within its reach has ended, since
  // those slots hold only due descriptors, and the test uses registers alone
  // to stay off the classification path.
  wire [41:0] gap0_bank0 = item_time[47:6] - level0_limit0;
  wire [41:0] gap0_bank1 = item_time[47:6] - level0_limit1;
  wire [41:0] past0_bank0 = wheel_slot - level0_limit0;
  wire [41:0] past0_bank1 = wheel_slot - level0_limit1;
  wire [33:0] gap1_bank0 = item_time[47:14] - period0;
  wire [33:0] gap1_bank1 = item_time[47:14] - period1;
  wire [7:0]  period_index = item_time[21:14];

  wire busy1_bank0 = l1_map0[period_index] || (cascading0 && (cascade_index0 == period_index)) || level1_queued0;
  wire busy1_bank1 = l1_map1[period_index] || (cascading1 && (cascade_index1 == period_index)) || level1_queued1;

  wire reach0 = bank ? (gap0_bank1[41] && past0_bank1[41]) : (gap0_bank0[41] && past0_bank0[41]);
  wire window1 = bank ? (gap1_bank1[33:8] == 26'd0) : (gap1_bank0[33:8] == 26'd0);
  wire busy1 = bank ? busy1_bank1 : busy1_bank0;
  // the due pass of a rescan links nothing, and the first pass releases nothing
  wire scan_link = !(from_scan && scan_due_pass);
  wire scan_lane = !(from_scan && !scan_due_pass);
  wire records = (bank ? record_ok1 : record_ok0) && scan_link;

  // level 0 only while the period's level-1 slot holds nothing of this bank
  wire level0 = !due && reach0 && !(window1 && busy1);
  wire level1 = !due && !level0 && window1;
  wire [47:0] spare = horizon_limit - item_time;
  wire        in_horizon = !spare[47];
  wire        beyond = !due && !level0 && !level1;

  wire to_insert = (level0 || level1) && records;
  wire to_overflow = beyond && in_horizon && !from_scan && overflow_room;
  wire reject_horizon = beyond && !in_horizon;
  wire reject_full = !from_scan && (((level0 || level1) && !records) || (beyond && in_horizon && !overflow_room));
  wire to_lane = due || reject_horizon || reject_full;

  // a rescanned entry never goes to the store queue, which stops draining
  // during the due pass of a rescan
  wire rooms = due_room0 && due_room1 && insert_room0 && insert_room1 && (overflow_fifo_room || from_scan);
  wire advance = item_valid && rooms;

  assign main_take = advance && !from_scan;
  assign scan_take = advance && from_scan;
  assign scan_clear = scan_take && (scan_due_pass ? to_lane : to_insert);
  assign scan_due_seen = scan_take && !scan_due_pass && to_lane;

  assign insert_valid0 = advance && to_insert && !bank;
  assign insert_valid1 = advance && to_insert && bank;
  assign overflow_valid = advance && to_overflow;
  assign due_valid0 = advance && to_lane && scan_lane && !bank;
  assign due_valid1 = advance && to_lane && scan_lane && bank;
  assign item_level = level1;
  assign item_status = due ? 2'd0 : reject_horizon ? 2'd2 : 2'd3;

  // events; a status-3 reject counts in REJECT_FULL alone

  wire port_advance = main_take;

  always @(posedge clk) begin
    if (!rst_n) begin
      ev_enq_accepted <= 1'b0;
      ev_enq_due <= 1'b0;
      ev_enq_level0 <= 1'b0;
      ev_enq_level1 <= 1'b0;
      ev_enq_overflow <= 1'b0;
      ev_reject_horizon <= 1'b0;
      ev_reject_full <= 1'b0;
    end else begin
      ev_enq_accepted <= accept;
      ev_enq_due <= port_advance && due;
      ev_enq_level0 <= port_advance && level0 && records;
      ev_enq_level1 <= port_advance && level1 && records;
      ev_enq_overflow <= port_advance && to_overflow;
      ev_reject_horizon <= advance && reject_horizon && scan_lane;
      ev_reject_full <= advance && reject_full;
    end
  end

endmodule
