module edt_release_lane #(
  parameter STAGE_DEPTH = 16
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         active,
  input  wire         running,

  input  wire [41:0]  ended_slot,
  input  wire         slot_tick,
  input  wire         slot_tick_one,
  input  wire [7:0]   ended_index,
  input  wire [255:0] l0_map,
  input  wire         map_valid,
  input  wire         map_level,
  input  wire         map_set,
  input  wire [7:0]   map_index,
  input  wire [41:0]  cursor,
  input  wire [8:0]   lag,
  output wire         cursor_step,
  output wire         cursor_load,
  output wire [41:0]  cursor_value,

  output wire         walk_request,
  output wire [7:0]   walk_slot,
  input  wire         walk_started,
  input  wire         walk_busy,
  input  wire         walk_grant,
  input  wire         walk_drop,
  input  wire         walk_valid,
  input  wire [9:0]   walk_queue,
  input  wire [19:0]  walk_handle,
  input  wire [13:0]  walk_length,
  input  wire [13:0]  walk_fine,
  output wire [5:0]   credit,

  input  wire         direct_valid,
  input  wire [9:0]   direct_queue,
  input  wire [19:0]  direct_handle,
  input  wire [13:0]  direct_length,
  input  wire [30:0]  direct_time,
  input  wire [1:0]   direct_status,
  output wire         direct_pop,
  input  wire         late_link,
  input  wire         barrier_open,
  input  wire [41:0]  barrier_first,
  input  wire [2:0]   insert_wait,
  input  wire [2:0]   insert_granted,
  input  wire         insert_leaving,

  input  wire         due_valid,
  input  wire [9:0]   due_queue,
  input  wire [19:0]  due_handle,
  input  wire [13:0]  due_length,
  input  wire [30:0]  due_time,
  input  wire [1:0]   due_status,
  output wire         due_room,

  output wire         check_valid,
  output wire [8:0]   check_queue,
  output wire [30:0]  check_time,
  input  wire         check_flag,

  output wire         rel_valid,
  input  wire         rel_ready,
  output wire [9:0]   rel_queue,
  output wire [19:0]  rel_handle,
  output wire [13:0]  rel_length,
  output wire [1:0]   rel_status,
  output wire         ev_release,
  output wire         ev_order_flag
);

  // search for the next ended slot

  reg  [41:0] ended_delayed;
  reg         cursor_changed;
  reg         clean;
  reg         searching;
  reg         acting;
  reg  [7:0]  launch_start;
  reg  [8:0]  launch_limit;
  reg  [41:0] launch_slot;
  reg  [41:0] launch_cursor;
  reg         act_hit;
  reg  [7:0]  act_offset;
  reg         pending;
  reg  [41:0] pending_slot;
  reg  [41:0] pending_next;
  reg         pending_last;
  reg  [16:0] walk_period;

  wire        search_valid;
  wire        search_found;
  wire [7:0]  search_index;

  wire launch = running && !clean && !searching && !pending && !cursor_changed;

  edt_slot_search u_search (
    .clk          (clk),
    .rst_n        (rst_n),
    .launch       (launch),
    .map          (l0_map),
    .start        (cursor[7:0]),
    .result_valid (search_valid),
    .found        (search_found),
    .index        (search_index)
  );

  wire [7:0] search_offset = search_index - launch_start;

  always @(posedge clk) begin
    ended_delayed <= ended_slot;
    if (launch) begin
      launch_start <= cursor[7:0];
      launch_limit <= lag;
      launch_slot <= ended_delayed;
      launch_cursor <= cursor;
    end
    if (search_valid) begin
      act_hit <= search_found && ({1'b0, search_offset} < launch_limit);
      act_offset <= search_offset;
    end
    if (acting && act_hit)
      pending_slot <= launch_cursor + {34'd0, act_offset};
    pending_next <= pending_slot + 42'd1;
    pending_last <= (pending_slot == ended_slot);
    if (walk_started)
      walk_period <= pending_slot[24:8];
  end

  // a slot that ends while the lane is clean is checked on its own; an
  // insert granted in the same cycle is seen through the map update
  wire ended_busy = l0_map[ended_index] || (map_valid && !map_level && map_set && (map_index == ended_index));
  wire tick_bad = slot_tick && !(slot_tick_one && !ended_busy);
  wire tick_clear = clean && slot_tick && !tick_bad;
  wire tick_dirty = clean && tick_bad;
  wire act_miss = acting && !act_hit;

  // slots that end during a search are checked the same way, so that a
  // miss leaves the lane clean even when W moves a slot every few cycles
  // (swept). An insert that finds its slot ended may be linked into the slot
  // that ended last (late link), whose map bit shows a cycle after the late
  // link, so a search that sampled the map before then must not leave the
  // lane clean. Its hit cannot lie beyond that slot.
  reg  swept;
  wire swept_now = swept && !tick_bad && !late_link;
  wire miss_clean = act_miss && swept_now;

  always @(posedge clk) begin
    if (!rst_n)
      swept <= 1'b0;
    else if (launch)
      swept <= !tick_bad && !late_link;
    else if (tick_bad || late_link)
      swept <= 1'b0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      searching <= 1'b0;
      acting <= 1'b0;
      pending <= 1'b0;
      clean <= 1'b0;
      cursor_changed <= 1'b0;
    end else begin
      if (launch)
        searching <= 1'b1;
      else if (acting)
        searching <= 1'b0;
      acting <= search_valid;
      if (acting && act_hit)
        pending <= 1'b1;
      else if (walk_started)
        pending <= 1'b0;
      if (!running || tick_dirty || late_link)
        clean <= 1'b0;
      else if (miss_clean)
        clean <= 1'b1;
      cursor_changed <= cursor_step || cursor_load;
    end
  end

  // The cursor never passes the slot that ended last, so that a late link
  // into it is found by a later search. The compare with that slot is a
  // cycle old, which errs towards the lower cursor.
  assign cursor_step = tick_clear && !late_link;
  assign cursor_load = act_miss || walk_started;
  assign cursor_value = walk_started ? (pending_last ? pending_slot : pending_next) : miss_clean ? ended_slot : launch_slot;

  // The direct releases held back by the barrier are older than every late
  // link, so once the next slot to walk is the barrier slot or a later one,
  // they leave before that walk starts. The comparison is registered, so
  // while the barrier is open a walk is requested only from the second cycle
  // of pending and of the barrier.
  reg         pending_seen;
  reg         barrier_armed;
  reg         barrier_reached;
  wire [41:0] barrier_gap = pending_slot - barrier_first;

  always @(posedge clk) begin
    if (!rst_n) begin
      pending_seen <= 1'b0;
      barrier_armed <= 1'b0;
    end else begin
      pending_seen <= pending;
      barrier_armed <= barrier_open;
    end
  end

  always @(posedge clk) begin
    barrier_reached <= !barrier_gap[41];
  end

  wire barrier_known = barrier_armed && pending_seen;
  wire at_barrier = barrier_open && barrier_known && barrier_reached && pending && !walk_busy;

  assign walk_request = pending && !(barrier_open && (!barrier_known || (at_barrier && direct_valid)));
  assign walk_slot = pending_slot[7:0];

  wire walk_idle = clean && !pending && !walk_busy;

  // due queue

  reg  [76:0] due_fifo [0:7];
  reg  [2:0]  due_wait [0:7];
  reg  [7:0]  due_clear;
  reg  [2:0]  due_read;
  reg  [2:0]  due_write;
  reg  [3:0]  due_count;
  wire        due_pop;

  always @(posedge clk) begin
    if (due_valid) begin
      due_fifo[due_write] <= {due_status, due_time, due_queue, due_handle, due_length};
      due_wait[due_write] <= insert_wait;
    end
  end

  // An entry is clear once the inserts it waits for have been granted. The
  // grant count steps by one at most, so each entry compares for equality
  // and then keeps the result.
  wire [7:0] due_through;
  wire [7:0] due_written = due_valid ? (8'd1 << due_write) : 8'd0;
  wire       fresh_clear = (insert_wait == insert_granted);

  genvar e;
  generate
    for (e = 0; e < 8; e = e + 1) begin : due_entry
      assign due_through[e] = due_clear[e] || (due_wait[e] == insert_granted);
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n)
      due_clear <= 8'd0;
    else
      due_clear <= (due_through & ~due_written) | (fresh_clear ? due_written : 8'd0);
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      due_read <= 3'd0;
      due_write <= 3'd0;
      due_count <= 4'd0;
    end else begin
      if (due_valid)
        due_write <= due_write + 3'd1;
      if (due_pop)
        due_read <= due_read + 3'd1;
      if (due_valid && !due_pop)
        due_count <= due_count + 4'd1;
      else if (!due_valid && due_pop)
        due_count <= due_count - 4'd1;
    end
  end

  wire [76:0] due_head = due_fifo[due_read];
  wire [1:0]  head_status = due_head[76:75];
  assign due_room = (due_count != 4'd8);

  // due work waits until no ended slot is left to walk and no insert
  // classified ahead of it can still be released directly; a late link
  // makes the lane unclean a cycle after its grant
  wire due_idle = walk_idle && due_through[due_read] && !insert_leaving && !late_link;

  // stage 1: pick walk record, direct release or due work; order-check read

  localparam [5:0] DEPTH = STAGE_DEPTH[5:0];
  localparam       INDEX_BITS = (STAGE_DEPTH > 16) ? 5 : (STAGE_DEPTH > 8) ? 4 : 3;
  localparam [5:0] LAST = STAGE_DEPTH[5:0] - 6'd1;
  localparam [INDEX_BITS-1:0] LAST_INDEX = LAST[INDEX_BITS-1:0];

  reg  [5:0] reserved;
  reg  [5:0] popped;
  wire [5:0] used = reserved - popped;
  assign credit = DEPTH - used;

  // while a walk runs, one credit is kept for a step that the list manager
  // may grant in the same cycle
  wire [6:0] take_need = 7'd1 + {6'd0, walk_grant} + {6'd0, walk_busy};
  wire       can_take = !walk_valid && ({1'b0, credit} >= take_need);
  wire       direct_ok = direct_valid && (direct_status[1] || walk_idle || at_barrier);
  wire       due_ok = (due_count != 4'd0) && (head_status[1] || due_idle);
  wire       take_direct = can_take && direct_ok;
  wire       take_due = can_take && !direct_ok && due_ok;

  assign direct_pop = take_direct;
  assign due_pop = take_due;

  wire        s1_valid = walk_valid || take_direct || take_due;
  reg  [9:0]  s1_queue;
  reg  [19:0] s1_handle;
  reg  [13:0] s1_length;
  reg  [30:0] s1_time;
  reg  [1:0]  s1_status;

  always @(*) begin
    if (walk_valid) begin
      s1_queue = walk_queue;
      s1_handle = walk_handle;
      s1_length = walk_length;
      s1_time = {walk_period, walk_fine};
      s1_status = 2'd0;
    end else if (take_direct) begin
      s1_queue = direct_queue;
      s1_handle = direct_handle;
      s1_length = direct_length;
      s1_time = direct_time;
      s1_status = direct_status;
    end else begin
      s1_queue = due_head[43:34];
      s1_handle = due_head[33:14];
      s1_length = due_head[13:0];
      s1_time = due_head[74:44];
      s1_status = head_status;
    end
  end

  assign check_valid = s1_valid && !s1_status[1];
  assign check_queue = s1_queue[9:1];
  assign check_time = s1_time;

  always @(posedge clk) begin
    if (!rst_n)
      reserved <= 6'd0;
    else
      reserved <= reserved + {5'd0, walk_grant} + {5'd0, take_direct} + {5'd0, take_due} - {5'd0, walk_drop};
  end

  // stage 2: order-check result, staging write

  reg         s2_valid;
  reg  [9:0]  s2_queue;
  reg  [19:0] s2_handle;
  reg  [13:0] s2_length;
  reg  [1:0]  s2_status;

  always @(posedge clk) begin
    if (!rst_n)
      s2_valid <= 1'b0;
    else
      s2_valid <= s1_valid;
  end

  always @(posedge clk) begin
    s2_queue <= s1_queue;
    s2_handle <= s1_handle;
    s2_length <= s1_length;
    s2_status <= s1_status;
  end

  wire [1:0]  final_status = s2_status[1] ? s2_status : {1'b0, check_flag};
  wire [45:0] stage_entry = {s2_queue, s2_handle, s2_length, final_status};

  // staging buffer on its own gated clock
  wire stage_clk;

  edt_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (s2_valid),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  reg [45:0] stage [0:STAGE_DEPTH-1];
  reg [INDEX_BITS-1:0] write_index;
  reg [INDEX_BITS-1:0] read_index;
  reg [5:0]  written;

  always @(posedge stage_clk) begin
    stage[write_index] <= stage_entry;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      write_index <= {INDEX_BITS{1'b0}};
      written <= 6'd0;
    end else if (s2_valid) begin
      written <= written + 6'd1;
      if (write_index == LAST_INDEX)
        write_index <= {INDEX_BITS{1'b0}};
      else
        write_index <= write_index + 1'b1;
    end
  end

  // output register; rel_ready only enables it and moves the read pointer,
  // and a new entry is loaded only while the block is active

  reg        out_valid;
  reg [45:0] out_entry;
  wire       stage_empty = (written == popped);
  wire       out_free = !out_valid || rel_ready;
  wire       out_pop = out_free && active && !stage_empty;

  always @(posedge clk) begin
    if (!rst_n)
      out_valid <= 1'b0;
    else if (out_free)
      out_valid <= out_pop;
  end

  always @(posedge clk) begin
    if (out_pop)
      out_entry <= stage[read_index];
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      read_index <= {INDEX_BITS{1'b0}};
      popped <= 6'd0;
    end else if (out_pop) begin
      popped <= popped + 6'd1;
      if (read_index == LAST_INDEX)
        read_index <= {INDEX_BITS{1'b0}};
      else
        read_index <= read_index + 1'b1;
    end
  end

  assign rel_valid = out_valid;
  assign rel_queue = out_entry[45:36];
  assign rel_handle = out_entry[35:16];
  assign rel_length = out_entry[15:2];
  assign rel_status = out_entry[1:0];

  // handshake events, recovered from the output register state a cycle later
  reg       seen_valid;
  reg [5:0] seen_popped;
  reg [1:0] seen_status;

  always @(posedge clk) begin
    if (!rst_n) begin
      seen_valid <= 1'b0;
      seen_popped <= 6'd0;
      seen_status <= 2'd0;
    end else begin
      seen_valid <= out_valid;
      seen_popped <= popped;
      seen_status <= out_entry[1:0];
    end
  end

  assign ev_release = seen_valid && (!out_valid || (popped != seen_popped));
  assign ev_order_flag = ev_release && (seen_status == 2'd1);

endmodule
