module edt_cascade (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         running,
  input  wire [41:0]  wheel_slot,
  input  wire [7:0]   lead,

  input  wire [41:0]  cursor0,
  input  wire [33:0]  period0,
  output wire         period0_load,
  output wire [33:0]  period0_value,
  input  wire [255:0] l1_map0,
  input  wire         level1_pending0,
  output wire         request0,
  output wire         remainder0,
  output wire [7:0]   slot0,
  input  wire         started0,
  input  wire         busy0,
  input  wire         remainder_empty0,
  input  wire         link_busy0,
  input  wire         record_valid0,
  input  wire [13:0]  record_fine0,
  output wire         link_valid0,
  output wire         link_remainder0,
  output wire [33:0]  link_period0,
  output wire         cascading0,
  output wire [7:0]   cascade_index0,

  input  wire [41:0]  cursor1,
  input  wire [33:0]  period1,
  output wire         period1_load,
  output wire [33:0]  period1_value,
  input  wire [255:0] l1_map1,
  input  wire         level1_pending1,
  output wire         request1,
  output wire         remainder1,
  output wire [7:0]   slot1,
  input  wire         started1,
  input  wire         busy1,
  input  wire         remainder_empty1,
  input  wire         link_busy1,
  input  wire         record_valid1,
  input  wire [13:0]  record_fine1,
  output wire         link_valid1,
  output wire         link_remainder1,
  output wire [33:0]  link_period1,
  output wire         cascading1,
  output wire [7:0]   cascade_index1,

  input  wire         overflow_valid,
  input  wire [9:0]   overflow_queue,
  input  wire [19:0]  overflow_handle,
  input  wire [13:0]  overflow_length,
  input  wire [47:0]  overflow_time,
  output wire         overflow_room,
  output wire         overflow_fifo_room,

  output reg          scan_valid,
  output reg          scan_due_pass,
  output reg  [9:0]   scan_queue,
  output reg  [19:0]  scan_handle,
  output reg  [13:0]  scan_length,
  output reg  [47:0]  scan_time,
  input  wire         scan_take,
  input  wire         scan_clear,
  input  wire         scan_due_seen,

  output reg          ev_parity_error,
  output reg          ev_lost
);

  // per-bank cascade of level-1 slots

  wire [41:0]  cursor [0:1];
  wire [33:0]  period [0:1];
  wire [255:0] l1_map [0:1];
  wire [1:0]   level1_pending = {level1_pending1, level1_pending0};
  wire [1:0]   started = {started1, started0};
  wire [1:0]   busy = {busy1, busy0};
  wire [1:0]   remainder_empty = {remainder_empty1, remainder_empty0};
  wire [1:0]   link_busy = {link_busy1, link_busy0};
  wire [1:0]   record_valid = {record_valid1, record_valid0};
  wire [13:0]  record_fine [0:1];

  assign cursor[0] = cursor0;
  assign cursor[1] = cursor1;
  assign period[0] = period0;
  assign period[1] = period1;
  assign l1_map[0] = l1_map0;
  assign l1_map[1] = l1_map1;
  assign record_fine[0] = record_fine0;
  assign record_fine[1] = record_fine1;

  wire [1:0]  period_load;
  wire [33:0] period_value [0:1];
  wire [1:0]  request;
  wire [1:0]  from_remainder;
  wire [1:0]  link_remainder;
  wire [1:0]  cascading;
  wire [1:0]  turn;
  wire        rescan_busy;

  genvar b;
  generate
    for (b = 0; b < 2; b = b + 1) begin : bank
      reg        active;
      reg [1:0]  settle;
      reg        ask;
      reg        ask_remainder;
      reg [8:0]  min_remainder;
      reg [41:0] start_gap;
      reg [41:0] cursor_gap;
      reg [33:0] behind;
      reg        map_empty;

      wire [41:0] period_start = {period[b], 8'd0};

      always @(posedge clk) begin
        start_gap <= wheel_slot - period_start;
        cursor_gap <= cursor[b] - period_start;
        behind <= wheel_slot[41:8] - period[b] - 34'd1;
        map_empty <= ~|l1_map[b];
      end

      // window opens lead slots before the period; slots of the period are
      // free once the lane has walked the same slot of the period before
      wire [8:0] lead_sum = {1'b0, start_gap[7:0]} + {1'b0, lead};
      wire       begun = !start_gap[41];
      wire       open = begun || ((&start_gap[41:8]) && lead_sum[8]);
      wire       drain = begun && !cursor_gap[41];
      wire [8:0] free_limit = !cursor_gap[41] ? 9'd256 : (&cursor_gap[41:8]) ? {1'b0, cursor_gap[7:0]} : 9'd0;

      wire quiet = !ask && !busy[b] && !link_busy[b];
      wire walk_remainder = active && quiet && drain && !remainder_empty[b];
      wire walk_slot = active && quiet && !walk_remainder && l1_map[b][period[b][7:0]];
      wire finish = active && quiet && !walk_remainder && !walk_slot && drain && remainder_empty[b] && !level1_pending[b];
      wire skip = map_empty && !behind[33] && (behind != 34'd0);
      wire [33:0] next_period = skip ? wheel_slot[41:8] : period[b] + 34'd1;

      // a period is not cascaded while the overflow table is rescanned, so
      // that entries of that period are linked ahead of its list first
      always @(posedge clk) begin
        if (!rst_n || !running) begin
          active <= 1'b0;
          settle <= 2'd3;
          ask <= 1'b0;
          min_remainder <= 9'd256;
        end else begin
          if (!active) begin
            if (settle != 2'd0)
              settle <= settle - 2'd1;
            else if (open && !rescan_busy)
              active <= 1'b1;
          end
          if (ask && started[b])
            ask <= 1'b0;
          else if (walk_remainder || walk_slot)
            ask <= 1'b1;
          if (walk_remainder || finish)
            min_remainder <= 9'd256;
          else if (record_valid[b] && link_remainder[b] && ({1'b0, record_fine[b][13:6]} < min_remainder))
            min_remainder <= {1'b0, record_fine[b][13:6]};
          if (finish) begin
            active <= 1'b0;
            settle <= 2'd3;
          end
        end
      end

      always @(posedge clk) begin
        if (walk_remainder || walk_slot)
          ask_remainder <= walk_remainder;
      end

      // a record stays behind while its level-0 slot is not free, and so
      // does any later record for a slot that already has one behind
      wire [8:0] index = {1'b0, record_fine[b][13:6]};

      assign link_remainder[b] = !((index < free_limit) && (index < min_remainder));
      assign request[b] = ask;
      assign from_remainder[b] = ask_remainder;
      assign period_load[b] = finish;
      assign period_value[b] = next_period;
      assign cascading[b] = active && (ask || busy[b] || !remainder_empty[b] || link_busy[b]);
      assign turn[b] = finish && (next_period[33:8] != period[b][33:8]);
    end
  endgenerate

  assign period0_load = period_load[0];
  assign period0_value = period_value[0];
  assign request0 = request[0];
  assign remainder0 = from_remainder[0];
  assign slot0 = period0[7:0];
  assign link_valid0 = record_valid0;
  assign link_remainder0 = link_remainder[0];
  assign link_period0 = period0;
  assign cascading0 = cascading[0];
  assign cascade_index0 = period0[7:0];

  assign period1_load = period_load[1];
  assign period1_value = period_value[1];
  assign request1 = request[1];
  assign remainder1 = from_remainder[1];
  assign slot1 = period1[7:0];
  assign link_valid1 = record_valid1;
  assign link_remainder1 = link_remainder[1];
  assign link_period1 = period1;
  assign cascading1 = cascading[1];
  assign cascade_index1 = period1[7:0];

  // overflow table, a ring in enqueue order from head to tail

  reg  [91:0] pending_fifo [0:3];
  reg  [1:0]  pending_read;
  reg  [1:0]  pending_write;
  reg  [2:0]  pending_count;
  reg  [8:0]  used;
  reg  [8:0]  stored;
  reg  [7:0]  head;
  reg  [7:0]  tail;

  reg         rescan_request;
  reg         scanning;
  reg         starting;
  reg         due_seen;
  reg  [7:0]  scan_pointer;
  reg  [7:0]  keep_pointer;
  reg  [8:0]  remaining;
  reg  [8:0]  removed;
  reg         reading;
  reg         write_back;
  wire [127:0] entry_read;

  wire [91:0] pending_head = pending_fifo[pending_read];
  wire        store = (pending_count != 3'd0) && !(scanning && scan_due_pass);

  always @(posedge clk) begin
    if (overflow_valid)
      pending_fifo[pending_write] <= {overflow_queue, overflow_handle, overflow_length, overflow_time};
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      pending_read <= 2'd0;
      pending_write <= 2'd0;
      pending_count <= 3'd0;
    end else begin
      if (overflow_valid)
        pending_write <= pending_write + 2'd1;
      if (store)
        pending_read <= pending_read + 2'd1;
      if (overflow_valid && !store)
        pending_count <= pending_count + 3'd1;
      else if (!overflow_valid && store)
        pending_count <= pending_count - 3'd1;
    end
  end

  assign overflow_fifo_room = (pending_count != 3'd4);
  assign overflow_room = !used[8];

  // rescan once per level-1 turn of either bank
  // The first pass runs from the newest entry to the oldest and links each
  // entry that enters the wheel at the front of its list, so every slot stays
  // in enqueue order. Entries that stay move up behind the newest, which keeps
  // the ring whole while stores go on. Due entries stay too, and a second pass
  // from the oldest entry releases them in enqueue order.
  wire [7:0] step = scan_due_pass ? 8'd1 : 8'd255;
  wire       scan_read = scanning && !starting && (remaining != 9'd0) && !reading && !scan_valid && !write_back && !store;
  wire       read_error = reading && (^entry_read[92:0]);
  wire       kept_now = scan_take && !scan_clear && (keep_pointer == scan_pointer);
  wire       write_now = write_back && !store;
  wire       left_now = read_error || (scan_take && scan_clear);
  wire       entry_done = left_now || kept_now || write_now;
  wire       entry_kept = kept_now || write_now;
  wire       pass_end = scanning && !starting && (remaining == 9'd0) && !reading && !scan_valid && !write_back;

  assign rescan_busy = rescan_request || scanning;

  always @(posedge clk) begin
    if (!rst_n) begin
      rescan_request <= 1'b0;
      scanning <= 1'b0;
      starting <= 1'b0;
      scan_due_pass <= 1'b0;
      due_seen <= 1'b0;
      reading <= 1'b0;
      write_back <= 1'b0;
      scan_valid <= 1'b0;
      head <= 8'd0;
      tail <= 8'd0;
      stored <= 9'd0;
      used <= 9'd0;
    end else begin
      if (|turn)
        rescan_request <= 1'b1;
      else if (!scanning)
        rescan_request <= 1'b0;

      if (!scanning && rescan_request) begin
        scanning <= 1'b1;
        starting <= 1'b1;
        scan_due_pass <= 1'b0;
        due_seen <= 1'b0;
      end else if (pass_end) begin
        scanning <= !scan_due_pass && due_seen;
        starting <= 1'b1;
        scan_due_pass <= !scan_due_pass && due_seen;
        due_seen <= 1'b0;
      end else begin
        starting <= 1'b0;
        if (scan_due_seen)
          due_seen <= 1'b1;
      end

      reading <= scan_read;
      if (reading && !read_error)
        scan_valid <= 1'b1;
      else if (scan_take)
        scan_valid <= 1'b0;
      if (scan_take && !scan_clear && (keep_pointer != scan_pointer))
        write_back <= 1'b1;
      else if (write_now)
        write_back <= 1'b0;

      if (pass_end && !scan_due_pass)
        head <= keep_pointer + 8'd1;
      if (pass_end && scan_due_pass)
        tail <= keep_pointer;
      else if (store)
        tail <= tail + 8'd1;
      stored <= stored + {8'd0, store} - (pass_end ? removed : 9'd0);
      used <= used + {8'd0, overflow_valid} - (pass_end ? removed : 9'd0);
    end
  end

  always @(posedge clk) begin
    if (starting) begin
      scan_pointer <= scan_due_pass ? head : tail - 8'd1;
      keep_pointer <= scan_due_pass ? head : tail - 8'd1;
      remaining <= stored;
      removed <= 9'd0;
    end else if (entry_done) begin
      scan_pointer <= scan_pointer + step;
      remaining <= remaining - 9'd1;
      if (entry_kept)
        keep_pointer <= keep_pointer + step;
      if (left_now)
        removed <= removed + 9'd1;
    end
  end

  always @(posedge clk) begin
    if (reading) begin
      scan_queue <= entry_read[92:83];
      scan_handle <= entry_read[82:63];
      scan_length <= entry_read[62:49];
      scan_time <= entry_read[48:1];
    end
  end

  wire [91:0]  write_fields = store ? pending_head : {scan_queue, scan_handle, scan_length, scan_time};
  wire [127:0] entry_write = {35'd0, write_fields, ^write_fields};

  edt_sram_256x128 u_overflow (
    .clk        (clk),
    .enable     (store || scan_read || write_now),
    .write      (store || write_now),
    .address    (store ? tail : write_now ? keep_pointer : scan_pointer),
    .write_data (entry_write),
    .read_data  (entry_read)
  );

  always @(posedge clk) begin
    if (!rst_n) begin
      ev_parity_error <= 1'b0;
      ev_lost <= 1'b0;
    end else begin
      ev_parity_error <= read_error;
      ev_lost <= read_error;
    end
  end

endmodule
