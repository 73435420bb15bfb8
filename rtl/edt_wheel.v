module edt_wheel #(
  parameter STAGE_DEPTH = 8
) (
  // core clock and reset
  input  wire        clk,
  input  wire        rst_n,

  // enqueue
  input  wire        enq_valid,
  output wire        enq_ready,
  input  wire [9:0]  enq_queue,
  input  wire [19:0] enq_handle,
  input  wire [13:0] enq_length,
  input  wire [47:0] enq_time,

  // release lane 0
  output wire        rel0_valid,
  input  wire        rel0_ready,
  output wire [9:0]  rel0_queue,
  output wire [19:0] rel0_handle,
  output wire [13:0] rel0_length,
  output wire [1:0]  rel0_status,

  // release lane 1
  output wire        rel1_valid,
  input  wire        rel1_ready,
  output wire [9:0]  rel1_queue,
  output wire [19:0] rel1_handle,
  output wire [13:0] rel1_length,
  output wire [1:0]  rel1_status,

  // AHB-Lite
  input  wire        ahb_hclk,
  input  wire        ahb_hresetn,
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

  // time distribution
  input  wire        ts_clk,
  input  wire        ts_rst_n,
  input  wire        ts_step_strobe,
  input  wire [1:0]  ts_step_code,
  input  wire        ts_time_load,
  input  wire [63:0] ts_time_ns,
  input  wire [31:0] ts_time_frac,

  // scan
  input  wire        scan_en,
  input  wire        scan_mode,
  input  wire [9:0]  scan_in,
  output wire [9:0]  scan_out
);

  // resets

  wire core_rst_n;
  wire ahb_rst_n;
  wire ts_sync_rst_n;

  edt_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_n)
  );

  edt_reset_sync u_ahb_reset (
    .clk       (ahb_hclk),
    .rst_n_in  (ahb_hresetn),
    .scan_mode (scan_mode),
    .rst_n_out (ahb_rst_n)
  );

  edt_reset_sync u_ts_reset (
    .clk       (ts_clk),
    .rst_n_in  (ts_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (ts_sync_rst_n)
  );

  // chains are stitched after placement
  assign scan_out = 10'd0;

  // time

  wire        step_valid;
  wire [1:0]  step_code;
  wire        load_valid;
  wire [63:0] load_ns;
  wire [31:0] load_frac;
  wire [63:0] now_ns;
  wire [31:0] now_frac;
  wire        loaded;

  wire        cfg_enable;
  wire [7:0]  cfg_incr_ns;
  wire [31:0] cfg_incr_frac;
  wire [31:0] cfg_coarse_ns;
  wire [31:0] cfg_horizon_ns;
  wire [7:0]  cfg_cascade_lead;
  wire [3:0]  cfg_inject;
  wire        time_write_valid;
  wire [63:0] time_write_ns;

  edt_time_sync u_time_sync (
    .ts_clk         (ts_clk),
    .ts_rst_n       (ts_sync_rst_n),
    .ts_step_strobe (ts_step_strobe),
    .ts_step_code   (ts_step_code),
    .ts_time_load   (ts_time_load),
    .ts_time_ns     (ts_time_ns),
    .ts_time_frac   (ts_time_frac),
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_mode      (scan_mode),
    .step_valid     (step_valid),
    .step_code      (step_code),
    .load_valid     (load_valid),
    .load_ns        (load_ns),
    .load_frac      (load_frac)
  );

  edt_time_base u_time_base (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .incr_ns     (cfg_incr_ns),
    .incr_frac   (cfg_incr_frac),
    .coarse_ns   (cfg_coarse_ns),
    .step_valid  (step_valid),
    .step_code   (step_code),
    .load_valid  (load_valid),
    .load_ns     (load_ns),
    .load_frac   (load_frac),
    .write_valid (time_write_valid),
    .write_ns    (time_write_ns),
    .now_ns      (now_ns),
    .now_frac    (now_frac),
    .loaded      (loaded)
  );

  // registers

  wire        bus_valid;
  wire        bus_write;
  wire [9:0]  bus_addr;
  wire [31:0] bus_wdata;
  wire [31:0] bus_rdata;

  wire        init_done;
  wire        ev_enq_accepted;
  wire        ev_enq_due;
  wire        ev_enq_level0;
  wire        ev_enq_level1;
  wire        ev_enq_overflow;
  wire        ev_reject_horizon;
  wire        ev_reject_full;
  wire [1:0]  ev_release;
  wire [1:0]  ev_order_flag;
  wire [1:0]  ev_parity_error;
  wire [1:0]  ev_lost;
  wire [11:0] lost0_count;
  wire [11:0] lost1_count;

  edt_ahb_slave u_ahb_slave (
    .ahb_hclk      (ahb_hclk),
    .ahb_rst_n     (ahb_rst_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_mode     (scan_mode),
    .bus_valid     (bus_valid),
    .bus_write     (bus_write),
    .bus_addr      (bus_addr),
    .bus_wdata     (bus_wdata),
    .bus_rdata     (bus_rdata)
  );

  edt_registers u_registers (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .bus_valid         (bus_valid),
    .bus_write         (bus_write),
    .bus_addr          (bus_addr),
    .bus_wdata         (bus_wdata),
    .bus_rdata         (bus_rdata),
    .cfg_enable        (cfg_enable),
    .cfg_incr_ns       (cfg_incr_ns),
    .cfg_incr_frac     (cfg_incr_frac),
    .cfg_coarse_ns     (cfg_coarse_ns),
    .cfg_horizon_ns    (cfg_horizon_ns),
    .cfg_cascade_lead  (cfg_cascade_lead),
    .cfg_inject        (cfg_inject),
    .time_write_valid  (time_write_valid),
    .time_write_ns     (time_write_ns),
    .time_loaded       (loaded),
    .init_done         (init_done),
    .now_ns            (now_ns),
    .now_frac          (now_frac),
    .ev_enq_accepted   (ev_enq_accepted),
    .ev_enq_due        (ev_enq_due),
    .ev_enq_level0     (ev_enq_level0),
    .ev_enq_level1     (ev_enq_level1),
    .ev_enq_overflow   (ev_enq_overflow),
    .ev_reject_horizon (ev_reject_horizon),
    .ev_reject_full    (ev_reject_full),
    .ev_release        (ev_release),
    .ev_order_flag     (ev_order_flag),
    .ev_parity_error   (ev_parity_error),
    .ev_lost           (ev_lost),
    .lost0_count       (lost0_count),
    .lost1_count       (lost1_count),
    .ev_step           (step_valid),
    .ev_load           (load_valid || time_write_valid)
  );

  // wheel state

  wire         running;
  wire [47:0]  wheel_time;
  wire [41:0]  wheel_slot;
  wire [41:0]  ended_slot;
  wire         slot_tick;
  wire         slot_tick_one;
  wire [7:0]   ended_index;
  wire [255:0] l0_map0;
  wire [255:0] l0_map1;
  wire [255:0] l1_map0;
  wire [255:0] l1_map1;
  wire [41:0]  cursor0;
  wire [41:0]  cursor1;
  wire [8:0]   lag0;
  wire [8:0]   lag1;
  wire [33:0]  period0;
  wire [33:0]  period1;

  wire         map0_valid;
  wire         map0_level;
  wire         map0_set;
  wire [7:0]   map0_index;
  wire         map1_valid;
  wire         map1_level;
  wire         map1_set;
  wire [7:0]   map1_index;
  wire         cursor0_step;
  wire         cursor0_load;
  wire [41:0]  cursor0_value;
  wire         cursor1_step;
  wire         cursor1_load;
  wire [41:0]  cursor1_value;
  wire         period0_load;
  wire [33:0]  period0_value;
  wire         period1_load;
  wire [33:0]  period1_value;

  edt_wheel_state u_wheel_state (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .loaded        (loaded),
    .now_ns        (now_ns),
    .running       (running),
    .wheel_time    (wheel_time),
    .wheel_slot    (wheel_slot),
    .ended_slot    (ended_slot),
    .slot_tick     (slot_tick),
    .slot_tick_one (slot_tick_one),
    .ended_index   (ended_index),
    .map0_valid    (map0_valid),
    .map0_level    (map0_level),
    .map0_set      (map0_set),
    .map0_index    (map0_index),
    .map1_valid    (map1_valid),
    .map1_level    (map1_level),
    .map1_set      (map1_set),
    .map1_index    (map1_index),
    .l0_map0       (l0_map0),
    .l0_map1       (l0_map1),
    .l1_map0       (l1_map0),
    .l1_map1       (l1_map1),
    .cursor0_step  (cursor0_step),
    .cursor0_load  (cursor0_load),
    .cursor0_value (cursor0_value),
    .cursor1_step  (cursor1_step),
    .cursor1_load  (cursor1_load),
    .cursor1_value (cursor1_value),
    .cursor0       (cursor0),
    .cursor1       (cursor1),
    .lag0          (lag0),
    .lag1          (lag1),
    .period0_load  (period0_load),
    .period0_value (period0_value),
    .period1_load  (period1_load),
    .period1_value (period1_value),
    .period0       (period0),
    .period1       (period1)
  );

  wire active = cfg_enable && loaded && init_done;

  // enqueue

  wire         insert_valid0;
  wire         insert_valid1;
  wire         overflow_valid;
  wire         due_valid0;
  wire         due_valid1;
  wire         item_level;
  wire [47:0]  item_time;
  wire [9:0]   item_queue;
  wire [19:0]  item_handle;
  wire [13:0]  item_length;
  wire [1:0]   item_status;

  wire         cascading0;
  wire         cascading1;
  wire [7:0]   cascade_index0;
  wire [7:0]   cascade_index1;
  wire         level1_pending0;
  wire         level1_pending1;
  wire         level1_queued0;
  wire         level1_queued1;
  wire         record_ok0;
  wire         record_ok1;
  wire         insert_room0;
  wire         insert_room1;
  wire [2:0]   insert_wait0;
  wire [2:0]   insert_wait1;
  wire [2:0]   insert_granted0;
  wire [2:0]   insert_granted1;
  wire         insert_leaving0;
  wire         insert_leaving1;
  wire         due_room0;
  wire         due_room1;
  wire         overflow_room;
  wire         overflow_fifo_room;
  wire         overflow_error;
  wire         overflow_lost;

  wire         scan_valid;
  wire         scan_due_pass;
  wire [9:0]   scan_queue;
  wire [19:0]  scan_handle;
  wire [13:0]  scan_length;
  wire [47:0]  scan_time;
  wire         scan_take;
  wire         scan_clear;
  wire         scan_due_seen;

  edt_enqueue u_enqueue (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .active             (active),
    .enq_valid          (enq_valid),
    .enq_ready          (enq_ready),
    .enq_queue          (enq_queue),
    .enq_handle         (enq_handle),
    .enq_length         (enq_length),
    .enq_time           (enq_time),
    .wheel_time         (wheel_time),
    .wheel_slot         (wheel_slot),
    .horizon            (cfg_horizon_ns),
    .cursor0            (cursor0),
    .period0            (period0),
    .l1_map0            (l1_map0),
    .cascading0         (cascading0),
    .cascade_index0     (cascade_index0),
    .level1_queued0     (level1_queued0),
    .record_ok0         (record_ok0),
    .insert_room0       (insert_room0),
    .due_room0          (due_room0),
    .cursor1            (cursor1),
    .period1            (period1),
    .l1_map1            (l1_map1),
    .cascading1         (cascading1),
    .cascade_index1     (cascade_index1),
    .level1_queued1     (level1_queued1),
    .record_ok1         (record_ok1),
    .insert_room1       (insert_room1),
    .due_room1          (due_room1),
    .overflow_room      (overflow_room),
    .overflow_fifo_room (overflow_fifo_room),
    .insert_valid0      (insert_valid0),
    .insert_valid1      (insert_valid1),
    .overflow_valid     (overflow_valid),
    .due_valid0         (due_valid0),
    .due_valid1         (due_valid1),
    .item_level         (item_level),
    .item_time          (item_time),
    .item_queue         (item_queue),
    .item_handle        (item_handle),
    .item_length        (item_length),
    .item_status        (item_status),
    .scan_valid         (scan_valid),
    .scan_due_pass      (scan_due_pass),
    .scan_queue         (scan_queue),
    .scan_handle        (scan_handle),
    .scan_length        (scan_length),
    .scan_time          (scan_time),
    .scan_take          (scan_take),
    .scan_clear         (scan_clear),
    .scan_due_seen      (scan_due_seen),
    .ev_enq_accepted    (ev_enq_accepted),
    .ev_enq_due         (ev_enq_due),
    .ev_enq_level0      (ev_enq_level0),
    .ev_enq_level1      (ev_enq_level1),
    .ev_enq_overflow    (ev_enq_overflow),
    .ev_reject_horizon  (ev_reject_horizon),
    .ev_reject_full     (ev_reject_full)
  );

  // bank 0: list manager, release lane and order check

  wire         link_busy0;
  wire         lane_request0;
  wire [7:0]   lane_slot0;
  wire [5:0]   lane_credit0;
  wire         lane_started0;
  wire         lane_busy0;
  wire         lane_grant0;
  wire         lane_drop0;
  wire         lane_valid0;
  wire [9:0]   lane_queue0;
  wire [19:0]  lane_handle0;
  wire [13:0]  lane_length0;
  wire [13:0]  lane_fine0;
  wire         cascade_request0;
  wire         cascade_remainder0;
  wire [7:0]   cascade_slot0;
  wire         cascade_started0;
  wire         cascade_busy0;
  wire         remainder_empty0;
  wire         cascade_valid0;
  wire [10:0]  cascade_record0;
  wire [19:0]  cascade_handle0;
  wire [9:0]   cascade_queue0;
  wire [13:0]  cascade_length0;
  wire [13:0]  cascade_fine0;
  wire         link_valid0;
  wire         link_remainder0;
  wire [33:0]  link_period0;
  wire         direct_valid0;
  wire [9:0]   direct_queue0;
  wire [19:0]  direct_handle0;
  wire [13:0]  direct_length0;
  wire [30:0]  direct_time0;
  wire [1:0]   direct_status0;
  wire         direct_pop0;
  wire         late_link0;
  wire         barrier_open0;
  wire [41:0]  barrier_first0;
  wire         check_valid0;
  wire [8:0]   check_queue0;
  wire [30:0]  check_time0;
  wire         check_flag0;
  wire         init_done0;

  edt_list_manager u_list_manager0 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .wheel_slot        (wheel_slot),
    .lane_lag          (lag0),
    .late_link         (late_link0),
    .barrier_open      (barrier_open0),
    .barrier_first     (barrier_first0),
    .slot_tick         (slot_tick),
    .slot_tick_one     (slot_tick_one),
    .inject_link       (cfg_inject[0]),
    .inject_free       (cfg_inject[2]),
    .l0_map            (l0_map0),
    .l1_map            (l1_map0),
    .map_valid         (map0_valid),
    .map_level         (map0_level),
    .map_set           (map0_set),
    .map_index         (map0_index),
    .insert_valid      (insert_valid0),
    .insert_level      (item_level),
    .insert_front      (scan_valid),
    .insert_time       (item_time),
    .insert_queue      (item_queue),
    .insert_handle     (item_handle),
    .insert_length     (item_length),
    .insert_room       (insert_room0),
    .insert_wait       (insert_wait0),
    .insert_granted    (insert_granted0),
    .insert_leaving    (insert_leaving0),
    .level1_pending    (level1_pending0),
    .level1_queued     (level1_queued0),
    .record_ok         (record_ok0),
    .link_valid        (link_valid0),
    .link_remainder    (link_remainder0),
    .link_period       (link_period0),
    .link_fine         (cascade_fine0),
    .link_record       (cascade_record0),
    .link_handle       (cascade_handle0),
    .link_queue        (cascade_queue0),
    .link_length       (cascade_length0),
    .link_busy         (link_busy0),
    .lane_request      (lane_request0),
    .lane_slot         (lane_slot0),
    .lane_credit       (lane_credit0),
    .lane_started      (lane_started0),
    .lane_busy         (lane_busy0),
    .lane_grant        (lane_grant0),
    .lane_drop         (lane_drop0),
    .lane_valid        (lane_valid0),
    .lane_queue        (lane_queue0),
    .lane_handle       (lane_handle0),
    .lane_length       (lane_length0),
    .lane_fine         (lane_fine0),
    .cascade_request   (cascade_request0),
    .cascade_remainder (cascade_remainder0),
    .cascade_slot      (cascade_slot0),
    .cascade_started   (cascade_started0),
    .cascade_busy      (cascade_busy0),
    .remainder_empty   (remainder_empty0),
    .cascade_valid     (cascade_valid0),
    .cascade_record    (cascade_record0),
    .cascade_handle    (cascade_handle0),
    .cascade_queue     (cascade_queue0),
    .cascade_length    (cascade_length0),
    .cascade_fine      (cascade_fine0),
    .direct_valid      (direct_valid0),
    .direct_queue      (direct_queue0),
    .direct_handle     (direct_handle0),
    .direct_length     (direct_length0),
    .direct_time       (direct_time0),
    .direct_status     (direct_status0),
    .direct_pop        (direct_pop0),
    .extra_error       (overflow_error),
    .extra_lost        (overflow_lost),
    .ev_parity_error   (ev_parity_error[0]),
    .ev_lost           (ev_lost[0]),
    .lost_count        (lost0_count)
  );

  edt_release_lane #(
    .STAGE_DEPTH (STAGE_DEPTH)
  ) u_lane0 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .active         (active),
    .running        (running),
    .ended_slot     (ended_slot),
    .slot_tick      (slot_tick),
    .slot_tick_one  (slot_tick_one),
    .ended_index    (ended_index),
    .l0_map         (l0_map0),
    .map_valid      (map0_valid),
    .map_level      (map0_level),
    .map_set        (map0_set),
    .map_index      (map0_index),
    .cursor         (cursor0),
    .lag            (lag0),
    .cursor_step    (cursor0_step),
    .cursor_load    (cursor0_load),
    .cursor_value   (cursor0_value),
    .walk_request   (lane_request0),
    .walk_slot      (lane_slot0),
    .walk_started   (lane_started0),
    .walk_busy      (lane_busy0),
    .walk_grant     (lane_grant0),
    .walk_drop      (lane_drop0),
    .walk_valid     (lane_valid0),
    .walk_queue     (lane_queue0),
    .walk_handle    (lane_handle0),
    .walk_length    (lane_length0),
    .walk_fine      (lane_fine0),
    .credit         (lane_credit0),
    .direct_valid   (direct_valid0),
    .direct_queue   (direct_queue0),
    .direct_handle  (direct_handle0),
    .direct_length  (direct_length0),
    .direct_time    (direct_time0),
    .direct_status  (direct_status0),
    .direct_pop     (direct_pop0),
    .late_link      (late_link0),
    .barrier_open   (barrier_open0),
    .barrier_first  (barrier_first0),
    .insert_wait    (insert_wait0),
    .insert_granted (insert_granted0),
    .insert_leaving (insert_leaving0),
    .due_valid      (due_valid0),
    .due_queue      (item_queue),
    .due_handle     (item_handle),
    .due_length     (item_length),
    .due_time       (item_time[30:0]),
    .due_status     (item_status),
    .due_room       (due_room0),
    .check_valid    (check_valid0),
    .check_queue    (check_queue0),
    .check_time     (check_time0),
    .check_flag     (check_flag0),
    .rel_valid      (rel0_valid),
    .rel_ready      (rel0_ready),
    .rel_queue      (rel0_queue),
    .rel_handle     (rel0_handle),
    .rel_length     (rel0_length),
    .rel_status     (rel0_status),
    .ev_release     (ev_release[0]),
    .ev_order_flag  (ev_order_flag[0])
  );

  edt_order_check u_order_check0 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .wheel_time  (wheel_time[30:0]),
    .check_valid (check_valid0),
    .check_queue (check_queue0),
    .check_time  (check_time0),
    .flag        (check_flag0),
    .init_done   (init_done0)
  );

  // bank 1: list manager, release lane and order check

  wire         link_busy1;
  wire         lane_request1;
  wire [7:0]   lane_slot1;
  wire [5:0]   lane_credit1;
  wire         lane_started1;
  wire         lane_busy1;
  wire         lane_grant1;
  wire         lane_drop1;
  wire         lane_valid1;
  wire [9:0]   lane_queue1;
  wire [19:0]  lane_handle1;
  wire [13:0]  lane_length1;
  wire [13:0]  lane_fine1;
  wire         cascade_request1;
  wire         cascade_remainder1;
  wire [7:0]   cascade_slot1;
  wire         cascade_started1;
  wire         cascade_busy1;
  wire         remainder_empty1;
  wire         cascade_valid1;
  wire [10:0]  cascade_record1;
  wire [19:0]  cascade_handle1;
  wire [9:0]   cascade_queue1;
  wire [13:0]  cascade_length1;
  wire [13:0]  cascade_fine1;
  wire         link_valid1;
  wire         link_remainder1;
  wire [33:0]  link_period1;
  wire         direct_valid1;
  wire [9:0]   direct_queue1;
  wire [19:0]  direct_handle1;
  wire [13:0]  direct_length1;
  wire [30:0]  direct_time1;
  wire [1:0]   direct_status1;
  wire         direct_pop1;
  wire         late_link1;
  wire         barrier_open1;
  wire [41:0]  barrier_first1;
  wire         check_valid1;
  wire [8:0]   check_queue1;
  wire [30:0]  check_time1;
  wire         check_flag1;
  wire         init_done1;

  edt_list_manager u_list_manager1 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .wheel_slot        (wheel_slot),
    .lane_lag          (lag1),
    .late_link         (late_link1),
    .barrier_open      (barrier_open1),
    .barrier_first     (barrier_first1),
    .slot_tick         (slot_tick),
    .slot_tick_one     (slot_tick_one),
    .inject_link       (cfg_inject[1]),
    .inject_free       (cfg_inject[3]),
    .l0_map            (l0_map1),
    .l1_map            (l1_map1),
    .map_valid         (map1_valid),
    .map_level         (map1_level),
    .map_set           (map1_set),
    .map_index         (map1_index),
    .insert_valid      (insert_valid1),
    .insert_level      (item_level),
    .insert_front      (scan_valid),
    .insert_time       (item_time),
    .insert_queue      (item_queue),
    .insert_handle     (item_handle),
    .insert_length     (item_length),
    .insert_room       (insert_room1),
    .insert_wait       (insert_wait1),
    .insert_granted    (insert_granted1),
    .insert_leaving    (insert_leaving1),
    .level1_pending    (level1_pending1),
    .level1_queued     (level1_queued1),
    .record_ok         (record_ok1),
    .link_valid        (link_valid1),
    .link_remainder    (link_remainder1),
    .link_period       (link_period1),
    .link_fine         (cascade_fine1),
    .link_record       (cascade_record1),
    .link_handle       (cascade_handle1),
    .link_queue        (cascade_queue1),
    .link_length       (cascade_length1),
    .link_busy         (link_busy1),
    .lane_request      (lane_request1),
    .lane_slot         (lane_slot1),
    .lane_credit       (lane_credit1),
    .lane_started      (lane_started1),
    .lane_busy         (lane_busy1),
    .lane_grant        (lane_grant1),
    .lane_drop         (lane_drop1),
    .lane_valid        (lane_valid1),
    .lane_queue        (lane_queue1),
    .lane_handle       (lane_handle1),
    .lane_length       (lane_length1),
    .lane_fine         (lane_fine1),
    .cascade_request   (cascade_request1),
    .cascade_remainder (cascade_remainder1),
    .cascade_slot      (cascade_slot1),
    .cascade_started   (cascade_started1),
    .cascade_busy      (cascade_busy1),
    .remainder_empty   (remainder_empty1),
    .cascade_valid     (cascade_valid1),
    .cascade_record    (cascade_record1),
    .cascade_handle    (cascade_handle1),
    .cascade_queue     (cascade_queue1),
    .cascade_length    (cascade_length1),
    .cascade_fine      (cascade_fine1),
    .direct_valid      (direct_valid1),
    .direct_queue      (direct_queue1),
    .direct_handle     (direct_handle1),
    .direct_length     (direct_length1),
    .direct_time       (direct_time1),
    .direct_status     (direct_status1),
    .direct_pop        (direct_pop1),
    .extra_error       (1'b0),
    .extra_lost        (1'b0),
    .ev_parity_error   (ev_parity_error[1]),
    .ev_lost           (ev_lost[1]),
    .lost_count        (lost1_count)
  );

  edt_release_lane #(
    .STAGE_DEPTH (STAGE_DEPTH)
  ) u_lane1 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .active         (active),
    .running        (running),
    .ended_slot     (ended_slot),
    .slot_tick      (slot_tick),
    .slot_tick_one  (slot_tick_one),
    .ended_index    (ended_index),
    .l0_map         (l0_map1),
    .map_valid      (map1_valid),
    .map_level      (map1_level),
    .map_set        (map1_set),
    .map_index      (map1_index),
    .cursor         (cursor1),
    .lag            (lag1),
    .cursor_step    (cursor1_step),
    .cursor_load    (cursor1_load),
    .cursor_value   (cursor1_value),
    .walk_request   (lane_request1),
    .walk_slot      (lane_slot1),
    .walk_started   (lane_started1),
    .walk_busy      (lane_busy1),
    .walk_grant     (lane_grant1),
    .walk_drop      (lane_drop1),
    .walk_valid     (lane_valid1),
    .walk_queue     (lane_queue1),
    .walk_handle    (lane_handle1),
    .walk_length    (lane_length1),
    .walk_fine      (lane_fine1),
    .credit         (lane_credit1),
    .direct_valid   (direct_valid1),
    .direct_queue   (direct_queue1),
    .direct_handle  (direct_handle1),
    .direct_length  (direct_length1),
    .direct_time    (direct_time1),
    .direct_status  (direct_status1),
    .direct_pop     (direct_pop1),
    .late_link      (late_link1),
    .barrier_open   (barrier_open1),
    .barrier_first  (barrier_first1),
    .insert_wait    (insert_wait1),
    .insert_granted (insert_granted1),
    .insert_leaving (insert_leaving1),
    .due_valid      (due_valid1),
    .due_queue      (item_queue),
    .due_handle     (item_handle),
    .due_length     (item_length),
    .due_time       (item_time[30:0]),
    .due_status     (item_status),
    .due_room       (due_room1),
    .check_valid    (check_valid1),
    .check_queue    (check_queue1),
    .check_time     (check_time1),
    .check_flag     (check_flag1),
    .rel_valid      (rel1_valid),
    .rel_ready      (rel1_ready),
    .rel_queue      (rel1_queue),
    .rel_handle     (rel1_handle),
    .rel_length     (rel1_length),
    .rel_status     (rel1_status),
    .ev_release     (ev_release[1]),
    .ev_order_flag  (ev_order_flag[1])
  );

  edt_order_check u_order_check1 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .wheel_time  (wheel_time[30:0]),
    .check_valid (check_valid1),
    .check_queue (check_queue1),
    .check_time  (check_time1),
    .flag        (check_flag1),
    .init_done   (init_done1)
  );

  assign init_done = init_done0 && init_done1;

  // cascade and overflow

  edt_cascade u_cascade (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .running            (running),
    .wheel_slot         (wheel_slot),
    .lead               (cfg_cascade_lead),
    .cursor0            (cursor0),
    .period0            (period0),
    .period0_load       (period0_load),
    .period0_value      (period0_value),
    .l1_map0            (l1_map0),
    .level1_pending0    (level1_pending0),
    .request0           (cascade_request0),
    .remainder0         (cascade_remainder0),
    .slot0              (cascade_slot0),
    .started0           (cascade_started0),
    .busy0              (cascade_busy0),
    .remainder_empty0   (remainder_empty0),
    .link_busy0         (link_busy0),
    .record_valid0      (cascade_valid0),
    .record_fine0       (cascade_fine0),
    .link_valid0        (link_valid0),
    .link_remainder0    (link_remainder0),
    .link_period0       (link_period0),
    .cascading0         (cascading0),
    .cascade_index0     (cascade_index0),
    .cursor1            (cursor1),
    .period1            (period1),
    .period1_load       (period1_load),
    .period1_value      (period1_value),
    .l1_map1            (l1_map1),
    .level1_pending1    (level1_pending1),
    .request1           (cascade_request1),
    .remainder1         (cascade_remainder1),
    .slot1              (cascade_slot1),
    .started1           (cascade_started1),
    .busy1              (cascade_busy1),
    .remainder_empty1   (remainder_empty1),
    .link_busy1         (link_busy1),
    .record_valid1      (cascade_valid1),
    .record_fine1       (cascade_fine1),
    .link_valid1        (link_valid1),
    .link_remainder1    (link_remainder1),
    .link_period1       (link_period1),
    .cascading1         (cascading1),
    .cascade_index1     (cascade_index1),
    .overflow_valid     (overflow_valid),
    .overflow_queue     (item_queue),
    .overflow_handle    (item_handle),
    .overflow_length    (item_length),
    .overflow_time      (item_time),
    .overflow_room      (overflow_room),
    .overflow_fifo_room (overflow_fifo_room),
    .scan_valid         (scan_valid),
    .scan_due_pass      (scan_due_pass),
    .scan_queue         (scan_queue),
    .scan_handle        (scan_handle),
    .scan_length        (scan_length),
    .scan_time          (scan_time),
    .scan_take          (scan_take),
    .scan_clear         (scan_clear),
    .scan_due_seen      (scan_due_seen),
    .ev_parity_error    (overflow_error),
    .ev_lost            (overflow_lost)
  );

endmodule
