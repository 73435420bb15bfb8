module edt_list_manager (
  input  wire         clk,
  input  wire         rst_n,
  input  wire [41:0]  wheel_slot,
  input  wire [8:0]   lane_lag,
  output reg          late_link,
  output wire         barrier_open,
  output reg  [41:0]  barrier_first,
  input  wire         slot_tick,
  input  wire         slot_tick_one,
  input  wire         inject_link,
  input  wire         inject_free,

  input  wire [255:0] l0_map,
  input  wire [255:0] l1_map,
  output wire         map_valid,
  output wire         map_level,
  output wire         map_set,
  output wire [7:0]   map_index,

  input  wire         insert_valid,
  input  wire         insert_level,
  input  wire         insert_front,
  input  wire [47:0]  insert_time,
  input  wire [9:0]   insert_queue,
  input  wire [19:0]  insert_handle,
  input  wire [13:0]  insert_length,
  output wire         insert_room,
  output wire [2:0]   insert_wait,
  output wire [2:0]   insert_granted,
  output wire         insert_leaving,
  output wire         level1_pending,
  output wire         level1_queued,
  output wire         record_ok,

  input  wire         link_valid,
  input  wire         link_remainder,
  input  wire [33:0]  link_period,
  input  wire [13:0]  link_fine,
  input  wire [10:0]  link_record,
  input  wire [19:0]  link_handle,
  input  wire [9:0]   link_queue,
  input  wire [13:0]  link_length,
  output wire         link_busy,

  input  wire         lane_request,
  input  wire [7:0]   lane_slot,
  input  wire [5:0]   lane_credit,
  output reg          lane_started,
  output wire         lane_busy,
  output wire         lane_grant,
  output wire         lane_drop,
  output wire         lane_valid,
  output wire [9:0]   lane_queue,
  output wire [19:0]  lane_handle,
  output wire [13:0]  lane_length,
  output wire [13:0]  lane_fine,

  input  wire         cascade_request,
  input  wire         cascade_remainder,
  input  wire [7:0]   cascade_slot,
  output reg          cascade_started,
  output wire         cascade_busy,
  output wire         remainder_empty,
  output wire         cascade_valid,
  output wire [10:0]  cascade_record,
  output wire [19:0]  cascade_handle,
  output wire [9:0]   cascade_queue,
  output wire [13:0]  cascade_length,
  output wire [13:0]  cascade_fine,

  output wire         direct_valid,
  output wire [9:0]   direct_queue,
  output wire [19:0]  direct_handle,
  output wire [13:0]  direct_length,
  output wire [30:0]  direct_time,
  output wire [1:0]   direct_status,
  input  wire         direct_pop,

  input  wire         extra_error,
  input  wire         extra_lost,
  output reg          ev_parity_error,
  output reg          ev_lost,
  output reg  [11:0]  lost_count
);

  localparam OP_INSERT        = 3'd0;
  localparam OP_LINK          = 3'd1;
  localparam OP_REMAINDER     = 3'd2;
  localparam OP_LANE_START    = 3'd3;
  localparam OP_CASCADE_START = 3'd4;
  localparam OP_STEP          = 3'd5;
  localparam OP_PUSH          = 3'd6;

  localparam ENGINE_LANE    = 2'd0;
  localparam ENGINE_CASCADE = 2'd1;
  localparam ENGINE_FREE    = 2'd2;

  // request queues

  // inserts from the classifier
  reg  [93:0] insert_fifo [0:3];
  reg  [1:0]  insert_read;
  reg  [1:0]  insert_write;
  reg  [2:0]  insert_count;
  wire        insert_pop;

  wire [93:0] insert_head = insert_fifo[insert_read];
  wire        head_front = insert_head[93];
  wire        head_level = insert_head[92];
  wire [47:0] head_time = insert_head[91:44];
  wire [9:0]  head_queue = insert_head[43:34];
  wire [19:0] head_handle = insert_head[33:14];
  wire [13:0] head_length = insert_head[13:0];

  always @(posedge clk) begin
    if (insert_valid)
      insert_fifo[insert_write] <= {insert_front, insert_level, insert_time, insert_queue, insert_handle, insert_length};
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      insert_read <= 2'd0;
      insert_write <= 2'd0;
      insert_count <= 3'd0;
    end else begin
      if (insert_valid)
        insert_write <= insert_write + 2'd1;
      if (insert_pop)
        insert_read <= insert_read + 2'd1;
      if (insert_valid && !insert_pop)
        insert_count <= insert_count + 3'd1;
      else if (!insert_valid && insert_pop)
        insert_count <= insert_count - 3'd1;
    end
  end

  assign insert_room = (insert_count != 3'd4);

  // relinks from the cascade
  reg  [103:0] link_fifo [0:7];
  reg  [2:0]   link_read;
  reg  [2:0]   link_write;
  reg  [3:0]   link_count;
  wire         link_pop;

  wire [103:0] link_head = link_fifo[link_read];
  wire         link_head_rem = link_head[103];
  wire [33:0]  link_head_period = link_head[102:69];
  wire [13:0]  link_head_fine = link_head[68:55];
  wire [10:0]  link_head_record = link_head[54:44];
  wire [19:0]  link_head_handle = link_head[43:24];
  wire [9:0]   link_head_queue = link_head[23:14];
  wire [13:0]  link_head_length = link_head[13:0];

  always @(posedge clk) begin
    if (link_valid)
      link_fifo[link_write] <= {link_remainder, link_period, link_fine, link_record, link_handle, link_queue, link_length};
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      link_read <= 3'd0;
      link_write <= 3'd0;
      link_count <= 4'd0;
    end else begin
      if (link_valid)
        link_write <= link_write + 3'd1;
      if (link_pop)
        link_read <= link_read + 3'd1;
      if (link_valid && !link_pop)
        link_count <= link_count + 4'd1;
      else if (!link_valid && link_pop)
        link_count <= link_count - 4'd1;
    end
  end

  // pipeline registers (A arbitrate, R table read, M table data, X element
  // access and table write, D element data, E deliver)

  reg         r_valid;
  reg  [2:0]  r_op;
  reg         r_front;
  reg  [1:0]  r_engine;
  reg         r_level;
  reg  [7:0]  r_slot;
  reg  [10:0] r_record;
  reg  [19:0] r_handle;
  reg  [9:0]  r_queue;
  reg  [13:0] r_length;
  reg  [13:0] r_fine;
  reg  [30:0] r_time;
  reg         r_to_fifo;
  reg         r_direct;
  reg  [1:0]  r_status;
  reg         r_last;
  reg  [10:0] r_link_tail;
  reg  [19:0] r_link_handle;
  reg         r_link_has;

  reg         m_valid;
  reg  [2:0]  m_op;
  reg         m_front;
  reg  [1:0]  m_engine;
  reg         m_level;
  reg  [7:0]  m_slot;
  reg  [10:0] m_record;
  reg  [19:0] m_handle;
  reg  [9:0]  m_queue;
  reg  [13:0] m_length;
  reg  [13:0] m_fine;
  reg         m_last;
  reg  [10:0] m_link_tail;
  reg  [19:0] m_link_handle;
  reg         m_link_has;
  reg         m_reads;
  reg         m_occupied;
  reg         m_to_fifo;

  reg         x_valid;
  reg  [2:0]  x_op;
  reg         x_front;
  reg  [1:0]  x_engine;
  reg         x_level;
  reg  [7:0]  x_slot;
  reg  [10:0] x_record;
  reg  [19:0] x_handle;
  reg  [9:0]  x_queue;
  reg  [13:0] x_length;
  reg  [13:0] x_fine;
  reg         x_last;
  reg  [10:0] x_link_tail;
  reg  [19:0] x_link_handle;
  reg         x_link_has;
  reg         x_reads;
  reg         x_occupied;
  reg         x_to_fifo;
  reg         x_ok;
  reg  [10:0] x_entry_head;
  reg  [10:0] x_entry_tail;
  reg  [19:0] x_entry_handle;
  reg  [11:0] x_entry_count;
  reg  [10:0] x_address_a;
  reg  [10:0] x_address_b;
  reg         x_loop;

  reg         d_valid;
  reg  [1:0]  d_engine;
  reg         d_suppressed;
  reg         d_last;
  reg         d_to_fifo;
  reg  [10:0] d_address;

  reg         e_valid;
  reg  [1:0]  e_engine;
  reg         e_suppressed;
  reg         e_last;
  reg         e_to_fifo;
  reg  [10:0] e_address;
  reg  [10:0] e_next;
  reg  [19:0] e_handle;
  reg         e_ok_a;
  reg  [9:0]  e_queue;
  reg  [13:0] e_length;
  reg  [13:0] e_fine;
  reg         e_ok_b;

  // free records

  localparam RECYCLE_BITS = 4;
  localparam [RECYCLE_BITS:0] RECYCLE_FULL = 1 << RECYCLE_BITS;
  localparam [RECYCLE_BITS:0] PUSH_LEVEL = RECYCLE_FULL;
  localparam [RECYCLE_BITS:0] REFILL_LEVEL = 3;
  // an open chain is closed only once the FIFO has drained to half, because a
  // closed chain costs a splice before the next one can open
  localparam [RECYCLE_BITS:0] CLOSE_LEVEL = RECYCLE_FULL / 2;

  reg  [10:0] recycle [0:RECYCLE_FULL-1];
  reg  [RECYCLE_BITS-1:0] recycle_read;
  reg  [RECYCLE_BITS-1:0] recycle_write;
  reg  [RECYCLE_BITS:0]   recycle_count;
  reg  [RECYCLE_BITS:0]   promised;
  reg  [11:0] never_used;
  reg  [10:0] free_head;
  reg  [11:0] free_length;
  reg  [12:0] unreserved;

  wire [10:0] recycle_head = recycle[recycle_read];

  // Records freed by a lane walk while the FIFO is full are collected as a
  // chain. They stay linked through their own half A, and one half-A write at
  // the chain tail splices the chain onto the free list.
  reg         chain_valid;
  reg  [10:0] chain_head;
  reg  [10:0] chain_tail;
  reg  [11:0] chain_length;
  reg  [2:0]  chain_inflight;
  reg         chain_closed;

  // remainder list of the cascade
  reg         rem_valid;
  reg  [10:0] rem_head;
  reg  [10:0] rem_tail;
  reg  [19:0] rem_handle;
  reg  [11:0] rem_count;

  // walk engines: lane, cascade and free-list refill

  wire [2:0]  engine_active;
  wire [2:0]  engine_abort;
  wire [2:0]  engine_fail;
  wire [10:0] engine_next [0:2];
  wire [11:0] engine_count [0:2];
  wire [11:0] engine_issued [0:2];
  wire [11:0] engine_lost [0:2];
  wire [19:0] engine_tail [0:2];
  wire [2:0]  engine_more;

  reg  [3:0]  cascade_inflight;

  // A: requests and round-robin grant

  wire m_write_t0 = m_valid && !m_level && (m_op == OP_INSERT || m_op == OP_LINK);
  wire m_write_t1 = m_valid && m_level && (m_op == OP_INSERT);

  // a table read is refused only when two writes would then be waiting
  wire t0_block;
  wire t1_block;

  wire        lane_step_in_r = r_valid && (r_op == OP_STEP) && (r_engine == ENGINE_LANE);
  wire [6:0]  lane_need = lane_step_in_r ? 7'd2 : 7'd1;
  wire        lane_room = ({1'b0, lane_credit} >= lane_need);
  wire        free_room = (promised < RECYCLE_FULL);

  reg  [2:0]  direct_count;
  wire        direct_room = (direct_count <= 3'd2);

  wire [7:0]  insert_slot = head_level ? head_time[21:14] : head_time[13:6];
  wire [41:0] insert_lead = head_time[47:6] - wheel_slot;
  wire        insert_ended = !head_level && insert_lead[41];
  wire        record_here = (recycle_count != 0) || !never_used[11];
  wire        record_none = !record_here && (free_length == 12'd0) && !engine_active[2] && !chain_valid;
  wire        from_recycle = (recycle_count != 0);
  wire [10:0] new_record = from_recycle ? recycle_head : never_used[10:0];

  wire [41:0] link_target = {link_head_period, link_head_fine[13:6]};
  wire [41:0] link_lead = link_target - wheel_slot;
  wire        link_ended = link_lead[41];

  // A walk record is sent to the FIFO or to the chain when its step is
  // granted, leaving room for the steps that a running refill still has to
  // make. A chain holds consecutive records of the walk, so once a record has
  // gone to the FIFO behind it, the chain is closed and is spliced before the
  // walk may open another; a step that would need it waits for the splice.
  wire [2:0]  refill_left = engine_active[2] ? engine_count[2][2:0] - engine_issued[2][2:0] : 3'd0;
  wire [RECYCLE_BITS+1:0] fifo_taken = {1'b0, promised} + {{(RECYCLE_BITS-1){1'b0}}, refill_left};
  wire        fifo_open = (fifo_taken < {1'b0, RECYCLE_FULL});
  wire        fifo_drained = (fifo_taken < {1'b0, CLOSE_LEVEL});
  wire        chain_used = chain_valid || (chain_inflight != 3'd0);
  wire        step_to_fifo = chain_used ? (chain_closed ? fifo_open : fifo_drained) : fifo_open;

  wire lane_start_ok = lane_request && !engine_active[0] && !chain_valid && !t0_block;
  wire lane_step_ok = engine_more[0] && lane_room && (!chain_closed || fifo_open);

  // An insert or link whose level-0 slot has ended is released directly.
  // When the direct-release queue is full, an insert whose slot is the one
  // that ended last is linked into that slot instead (late link), since the
  // lane's cursor never passes it before the lane has seen it. The lag is a
  // cycle old, so it must stay below 254 slots and W must not have jumped, or
  // the slot index could still hold a list of the period before. A link
  // waits for room instead, holding up only the cascade.
  wire        lane_near = (lane_lag < 9'd254) && !(slot_tick && !slot_tick_one);
  reg  [2:0]  barrier_left;
  wire        direct_open = !barrier_open && direct_room;
  wire        insert_late = insert_ended && !direct_open && (&insert_lead) && lane_near;
  wire        link_direct = !link_head_rem && link_ended;

  wire link_ok = (link_count != 4'd0) && (link_head_rem || (link_direct ? direct_open && free_room : !t0_block));
  wire cascade_step_ok = engine_more[1] && (({1'b0, link_count} + {1'b0, cascade_inflight}) < 5'd8);
  wire cascade_start_ok = cascade_request && !engine_active[1] && (cascade_remainder ? rem_valid : !t1_block);

  wire insert_direct = insert_ended ? !insert_late : !record_here;
  wire insert_ok = (insert_count != 3'd0) && (insert_direct ? (insert_ended ? direct_open : record_none && direct_room)
                                                           : record_here && !(head_level ? t1_block : t0_block));

  // the chain is spliced once its walk is over or it is closed, or earlier when
  // the FIFO runs low with the free list empty; a push makes room for a
  // waiting link only
  wire chain_short = (promised <= REFILL_LEVEL) && (free_length == 12'd0);
  wire link_waits = (link_count != 4'd0) && link_direct;
  wire free_step_ok = engine_more[2] && free_room;
  wire splice_ok = chain_valid && (chain_inflight == 3'd0) && !engine_active[2]
                   && (!engine_active[0] || chain_short || chain_closed);
  wire push_ok = !engine_active[2] && (promised >= PUSH_LEVEL) && (recycle_count != 0) && link_waits;
  wire refill_ok = !engine_active[2] && (promised <= REFILL_LEVEL) && (free_length != 12'd0);

  wire [3:0] request;
  assign request[0] = lane_start_ok | lane_step_ok;
  assign request[1] = link_ok | cascade_step_ok | cascade_start_ok;
  assign request[2] = insert_ok;
  assign request[3] = free_step_ok | splice_ok | push_ok | refill_ok;

  reg  [1:0] last_grant;
  wire [1:0] try0 = last_grant + 2'd1;
  wire [1:0] try1 = last_grant + 2'd2;
  wire [1:0] try2 = last_grant + 2'd3;
  wire [1:0] try3 = last_grant;
  reg  [3:0] grant;
  reg  [1:0] grant_index;

  always @(*) begin
    grant = 4'd0;
    grant_index = last_grant;
    if (request[try0]) begin
      grant[try0] = 1'b1;
      grant_index = try0;
    end else if (request[try1]) begin
      grant[try1] = 1'b1;
      grant_index = try1;
    end else if (request[try2]) begin
      grant[try2] = 1'b1;
      grant_index = try2;
    end else if (request[try3]) begin
      grant[try3] = 1'b1;
      grant_index = try3;
    end
  end

  always @(posedge clk) begin
    if (!rst_n)
      last_grant <= 2'd3;
    else if (|request)
      last_grant <= grant_index;
  end

  wire do_lane_start = grant[0] && lane_start_ok;
  wire do_lane_step = grant[0] && !lane_start_ok;
  wire do_link = grant[1] && link_ok;
  wire do_cascade_step = grant[1] && !link_ok && cascade_step_ok;
  wire do_cascade_start = grant[1] && !link_ok && !cascade_step_ok;
  wire do_insert = grant[2];
  wire do_free_step = grant[3] && free_step_ok;
  wire do_splice = grant[3] && !free_step_ok && splice_ok;
  wire do_push = grant[3] && !free_step_ok && !splice_ok && push_ok;
  wire do_refill = grant[3] && !free_step_ok && !splice_ok && !push_ok;

  wire do_link_rem = do_link && link_head_rem;
  wire do_rem_start = do_cascade_start && cascade_remainder;
  wire insert_alloc = do_insert && !insert_direct;

  assign insert_pop = do_insert;
  assign link_pop = do_link;

  wire recycle_pop = (insert_alloc && from_recycle) || do_push;

  always @(posedge clk) begin
    if (!rst_n) begin
      lane_started <= 1'b0;
      cascade_started <= 1'b0;
    end else begin
      lane_started <= do_lane_start;
      cascade_started <= do_cascade_start;
    end
  end

  // A to R
  always @(posedge clk) begin
    if (!rst_n)
      r_valid <= 1'b0;
    else
      r_valid <= do_lane_start | do_lane_step | do_link | do_cascade_step | (do_cascade_start && !cascade_remainder)
                 | do_insert | do_free_step | do_push | do_splice;
  end

  always @(posedge clk) begin
    r_direct <= 1'b0;
    r_to_fifo <= 1'b0;
    r_status <= 2'd0;
    r_link_has <= 1'b0;
    r_front <= 1'b0;
    if (do_insert) begin
      r_op <= OP_INSERT;
      r_front <= head_front;
      r_level <= head_level;
      r_slot <= insert_slot;
      r_record <= new_record;
      r_handle <= head_handle;
      r_queue <= head_queue;
      r_length <= head_length;
      r_fine <= head_time[13:0];
      r_time <= head_time[30:0];
      r_direct <= insert_direct;
      r_status <= insert_ended ? 2'd0 : 2'd3;
    end else if (do_link) begin
      r_op <= link_head_rem ? OP_REMAINDER : OP_LINK;
      r_level <= 1'b0;
      r_slot <= link_head_fine[13:6];
      r_record <= link_head_record;
      r_handle <= link_head_handle;
      r_queue <= link_head_queue;
      r_length <= link_head_length;
      r_fine <= link_head_fine;
      r_time <= {link_head_period[16:0], link_head_fine};
      r_direct <= link_direct;
      r_link_tail <= rem_tail;
      r_link_handle <= rem_handle;
      r_link_has <= rem_valid;
    end else if (do_lane_start) begin
      r_op <= OP_LANE_START;
      r_engine <= ENGINE_LANE;
      r_level <= 1'b0;
      r_slot <= lane_slot;
    end else if (do_cascade_start) begin
      r_op <= OP_CASCADE_START;
      r_engine <= ENGINE_CASCADE;
      r_level <= 1'b1;
      r_slot <= cascade_slot;
    end else if (do_lane_step || do_cascade_step || do_free_step) begin
      r_op <= OP_STEP;
      r_engine <= do_lane_step ? ENGINE_LANE : do_cascade_step ? ENGINE_CASCADE : ENGINE_FREE;
      r_to_fifo <= do_lane_step && step_to_fifo;
      r_last <= do_lane_step ? (engine_issued[0] + 12'd1 == engine_count[0])
              : do_cascade_step ? (engine_issued[1] + 12'd1 == engine_count[1])
              : (engine_issued[2] + 12'd1 == engine_count[2]);
    end else if (do_push || do_splice) begin
      r_op <= OP_PUSH;
      r_record <= do_push ? recycle_head : chain_tail;
      r_link_tail <= free_head;
    end
  end

  // R: table read, occupancy update, direct release

  wire r_table_op = (r_op == OP_INSERT) || (r_op == OP_LINK) || (r_op == OP_LANE_START) || (r_op == OP_CASCADE_START);
  wire r_table_read = r_valid && !r_direct && r_table_op;
  wire r_occupied = r_level ? l1_map[r_slot] : l0_map[r_slot];
  wire r_push_direct = r_valid && r_direct;

  assign map_valid = r_table_read;
  assign map_level = r_level;
  assign map_set = (r_op == OP_INSERT) || (r_op == OP_LINK);
  assign map_index = r_slot;

  // direct releases to the lane
  reg  [76:0] direct_fifo [0:3];
  reg  [1:0]  direct_read;
  reg  [1:0]  direct_write;

  always @(posedge clk) begin
    if (r_push_direct)
      direct_fifo[direct_write] <= {r_status, r_time, r_queue, r_handle, r_length};
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      direct_read <= 2'd0;
      direct_write <= 2'd0;
      direct_count <= 3'd0;
    end else begin
      if (r_push_direct)
        direct_write <= direct_write + 2'd1;
      if (direct_pop)
        direct_read <= direct_read + 2'd1;
      if (r_push_direct && !direct_pop)
        direct_count <= direct_count + 3'd1;
      else if (!r_push_direct && direct_pop)
        direct_count <= direct_count - 3'd1;
    end
  end

  wire [76:0] direct_head = direct_fifo[direct_read];
  assign direct_valid = (direct_count != 3'd0);
  assign direct_status = direct_head[76:75];
  assign direct_time = direct_head[74:44];
  assign direct_queue = direct_head[43:34];
  assign direct_handle = direct_head[33:14];
  assign direct_length = direct_head[13:0];

  // R to M
  always @(posedge clk) begin
    if (!rst_n)
      m_valid <= 1'b0;
    else
      m_valid <= r_valid && !r_direct;
  end

  always @(posedge clk) begin
    m_op <= r_op;
    m_front <= r_front;
    m_engine <= r_engine;
    m_level <= r_level;
    m_slot <= r_slot;
    m_record <= r_record;
    m_handle <= r_handle;
    m_queue <= r_queue;
    m_length <= r_length;
    m_fine <= r_fine;
    m_last <= r_last;
    m_link_tail <= r_link_tail;
    m_link_handle <= r_link_handle;
    m_link_has <= r_link_has;
    m_reads <= r_table_read;
    m_to_fifo <= r_to_fifo;
    m_occupied <= r_table_read && r_occupied;
  end

  // M: table data, bypassed from the write in X or a held write

  wire [63:0] t0_read;
  wire [63:0] t1_read;
  wire [38:0] a_read;
  wire [38:0] b_read;
  wire [10:0] read_next = a_read[38:28];

  wire        x_table_write = x_valid && ((x_op == OP_INSERT) || (x_op == OP_LINK));
  // an insert at the front of a list keeps the old tail and its handle
  wire        x_fresh = !x_occupied || !x_ok;
  wire        x_ahead = x_front && !x_fresh;
  wire [10:0] new_head = (x_fresh || x_front) ? x_record : x_entry_head;
  wire [10:0] new_tail = x_ahead ? x_entry_tail : x_record;
  wire [19:0] new_handle = x_ahead ? x_entry_handle : x_handle;
  wire [11:0] new_count = x_fresh ? 12'd1 : x_entry_count + 12'd1;
  wire        new_parity = ^{new_head, new_tail, new_handle, new_count};
  wire [63:0] new_entry = {new_head, new_tail, new_handle, new_count, 9'd0, new_parity};

  wire [63:0] m_table = m_level ? t1_read : t0_read;
  reg         held0_valid;
  reg  [7:0]  held0_slot;
  reg  [63:0] held0_entry;
  reg         held1_valid;
  reg  [7:0]  held1_slot;
  reg  [63:0] held1_entry;

  wire        held_valid = m_level ? held1_valid : held0_valid;
  wire [7:0]  held_slot = m_level ? held1_slot : held0_slot;
  wire [63:0] held_entry = m_level ? held1_entry : held0_entry;
  wire        m_bypass_x = m_reads && x_table_write && (x_level == m_level) && (x_slot == m_slot);
  wire        m_bypass_held = m_reads && held_valid && (held_slot == m_slot);
  wire        m_bypass = m_bypass_x || m_bypass_held;
  wire [63:0] m_entry = m_bypass_x ? new_entry : m_bypass_held ? held_entry : m_table;
  wire        m_table_good = m_bypass || !m_occupied || !(^m_table);

  wire        d_same = d_valid && !d_suppressed && (d_engine == m_engine);
  wire [10:0] m_step_address = d_same ? read_next : engine_next[m_engine];

  always @(posedge clk) begin
    if (!rst_n)
      x_valid <= 1'b0;
    else
      x_valid <= m_valid;
  end

  always @(posedge clk) begin
    x_op <= m_op;
    x_front <= m_front;
    x_engine <= m_engine;
    x_level <= m_level;
    x_slot <= m_slot;
    x_record <= m_record;
    x_handle <= m_handle;
    x_queue <= m_queue;
    x_length <= m_length;
    x_fine <= m_fine;
    x_last <= m_last;
    x_link_tail <= m_link_tail;
    x_link_handle <= m_link_handle;
    x_link_has <= m_link_has;
    x_reads <= m_reads;
    x_to_fifo <= m_to_fifo;
    x_occupied <= m_occupied;
    x_ok <= !m_reads || m_table_good;
    x_entry_head <= m_entry[63:53];
    x_entry_tail <= m_entry[52:42];
    x_entry_handle <= m_entry[41:22];
    x_entry_count <= m_entry[21:10];
    x_loop <= m_valid && (m_op == OP_STEP) && x_valid && (x_op == OP_STEP) && (x_engine == m_engine);
    if (m_op == OP_STEP)
      x_address_a <= m_step_address;
    else if (m_op == OP_REMAINDER)
      x_address_a <= m_link_tail;
    else if ((m_op == OP_PUSH) || m_front)
      x_address_a <= m_record;
    else
      x_address_a <= m_entry[52:42];
    x_address_b <= (m_op == OP_STEP) ? m_step_address : m_record;
  end

  // X: element store access and table write

  wire [2:0]  engine_stop = engine_abort | engine_fail;
  wire        x_stop = engine_stop[x_engine];
  wire        x_read = x_valid && (x_op == OP_STEP) && !x_stop;
  wire        x_link_write = x_valid && ((x_op == OP_INSERT) || (x_op == OP_LINK)) && x_occupied && x_ok;
  wire        x_rem_write = x_valid && (x_op == OP_REMAINDER) && x_link_has;
  wire        x_push_write = x_valid && (x_op == OP_PUSH);
  wire        x_write_a = x_link_write || x_rem_write || x_push_write;
  wire        x_write_b = x_valid && (x_op == OP_INSERT);

  reg         link_armed;
  reg         free_armed;

  always @(posedge clk) begin
    if (!rst_n) begin
      link_armed <= 1'b0;
      free_armed <= 1'b0;
    end else begin
      if (inject_link)
        link_armed <= 1'b1;
      else if (x_link_write || x_rem_write)
        link_armed <= 1'b0;
      if (inject_free)
        free_armed <= 1'b1;
      else if (x_push_write)
        free_armed <= 1'b0;
    end
  end

  // parity is taken before the injected flip, so the next read of this half catches it
  wire [10:0] a_next = x_push_write ? x_link_tail : x_front ? x_entry_head : x_record;
  wire [19:0] a_handle = x_push_write ? 20'd0 : x_rem_write ? x_link_handle : x_front ? x_handle : x_entry_handle;
  wire        a_parity = ^{a_next, a_handle};
  wire        a_flip = x_push_write ? free_armed : link_armed;
  wire [38:0] a_write = {a_next[10:1], a_next[0] ^ a_flip, a_handle, 7'd0, a_parity};
  wire [38:0] b_write = {x_queue, x_length, x_fine, ^{x_queue, x_length, x_fine}};

  // list-walk loop: read data of macro A straight back to both address pins
  wire [10:0] a_address = x_loop ? read_next : x_address_a;
  wire [10:0] b_address = x_loop ? read_next : x_address_b;

  edt_sram_2048x39 u_half_a (
    .clk        (clk),
    .enable     (x_read || x_write_a),
    .write      (x_write_a),
    .address    (a_address),
    .write_data (a_write),
    .read_data  (a_read)
  );

  edt_sram_2048x39 u_half_b (
    .clk        (clk),
    .enable     ((x_read && (x_engine != ENGINE_FREE)) || x_write_b),
    .write      (x_write_b),
    .address    (b_address),
    .write_data (b_write),
    .read_data  (b_read)
  );

  // table writes: a write that meets a read waits in a held entry and goes
  // out, oldest first, in the next cycle without a read of that table
  wire t0_new = x_table_write && !x_level;
  wire t1_new = x_table_write && x_level;
  wire t0_read_now = r_table_read && !r_level;
  wire t1_read_now = r_table_read && r_level;
  wire t0_write = !t0_read_now && (held0_valid || t0_new);
  wire t1_write = !t1_read_now && (held1_valid || t1_new);
  wire t0_keep = held0_valid ? t0_new || t0_read_now : t0_new && t0_read_now;
  wire t1_keep = held1_valid ? t1_new || t1_read_now : t1_new && t1_read_now;

  assign t0_block = t0_keep && m_write_t0;
  assign t1_block = t1_keep && m_write_t1;

  always @(posedge clk) begin
    if (!rst_n) begin
      held0_valid <= 1'b0;
      held1_valid <= 1'b0;
    end else begin
      held0_valid <= t0_keep;
      held1_valid <= t1_keep;
    end
  end

  always @(posedge clk) begin
    if (t0_new && (held0_valid || t0_read_now)) begin
      held0_slot <= x_slot;
      held0_entry <= new_entry;
    end
    if (t1_new && (held1_valid || t1_read_now)) begin
      held1_slot <= x_slot;
      held1_entry <= new_entry;
    end
  end

  edt_sram_256x64 u_table_level0 (
    .clk        (clk),
    .enable     (t0_read_now || t0_write),
    .write      (t0_write),
    .address    (t0_read_now ? r_slot : held0_valid ? held0_slot : x_slot),
    .write_data (held0_valid ? held0_entry : new_entry),
    .read_data  (t0_read)
  );

  edt_sram_256x64 u_table_level1 (
    .clk        (clk),
    .enable     (t1_read_now || t1_write),
    .write      (t1_write),
    .address    (t1_read_now ? r_slot : held1_valid ? held1_slot : x_slot),
    .write_data (held1_valid ? held1_entry : new_entry),
    .read_data  (t1_read)
  );

  wire        x_start = x_valid && ((x_op == OP_LANE_START) || (x_op == OP_CASCADE_START));
  wire        x_table_error = x_valid && x_reads && !x_ok;
  wire [11:0] x_lost = x_table_error ? x_entry_count : 12'd0;

  // X to D
  always @(posedge clk) begin
    if (!rst_n)
      d_valid <= 1'b0;
    else
      d_valid <= x_valid && (x_op == OP_STEP);
  end

  always @(posedge clk) begin
    d_engine <= x_engine;
    d_suppressed <= x_stop;
    d_last <= x_last;
    d_to_fifo <= x_to_fifo;
    d_address <= a_address;
  end

  // D: element data and parity

  always @(posedge clk) begin
    if (!rst_n)
      e_valid <= 1'b0;
    else
      e_valid <= d_valid;
  end

  always @(posedge clk) begin
    e_engine <= d_engine;
    e_suppressed <= d_suppressed;
    e_last <= d_last;
    e_to_fifo <= d_to_fifo;
    e_address <= d_address;
    e_next <= read_next;
    e_handle <= a_read[27:8];
    e_ok_a <= !(^a_read);
    e_queue <= b_read[38:29];
    e_length <= b_read[28:15];
    e_fine <= b_read[14:1];
    e_ok_b <= !(^b_read);
  end

  // E: deliver, free or abort

  // the tail half A of a list is never written, so its parity is not checked,
  // and a free-list pop reads half A alone
  wire e_is_free = (e_engine == ENGINE_FREE);
  wire e_data_good = e_is_free ? e_ok_a : (e_last || e_ok_a) && e_ok_b;
  wire e_live = e_valid && !e_suppressed && !engine_abort[e_engine];
  wire e_good = e_live && e_data_good;

  assign engine_fail[0] = e_live && (e_engine == ENGINE_LANE) && !e_data_good;
  assign engine_fail[1] = e_live && (e_engine == ENGINE_CASCADE) && !e_data_good;
  assign engine_fail[2] = e_live && (e_engine == ENGINE_FREE) && !e_data_good;

  assign lane_valid = e_good && (e_engine == ENGINE_LANE);
  assign lane_drop = e_valid && (e_engine == ENGINE_LANE) && !e_good;
  assign lane_queue = e_queue;
  assign lane_handle = e_last ? engine_tail[0] : e_handle;
  assign lane_length = e_length;
  assign lane_fine = e_fine;
  assign lane_grant = lane_step_in_r;
  assign lane_busy = engine_active[0];

  assign cascade_valid = e_good && (e_engine == ENGINE_CASCADE);
  assign cascade_record = e_address;
  assign cascade_queue = e_queue;
  assign cascade_handle = e_last ? engine_tail[1] : e_handle;
  assign cascade_length = e_length;
  assign cascade_fine = e_fine;
  assign cascade_busy = engine_active[1];
  assign remainder_empty = !rem_valid;

  wire [11:0] e_lost = engine_fail[0] ? engine_lost[0] : engine_fail[1] ? engine_lost[1] : engine_fail[2] ? free_length : 12'd0;

  // engine state

  genvar g;
  generate
    for (g = 0; g < 3; g = g + 1) begin : engine
      reg        active;
      reg        run;
      reg        abort;
      reg [10:0] next;
      reg [11:0] count;
      reg [11:0] issued;
      reg [11:0] retired;
      reg [11:0] delivered;
      reg [19:0] tail;

      wire start = (g == 0) ? do_lane_start : (g == 1) ? do_cascade_start : do_refill;
      wire quick_load = (g == 1) ? do_rem_start : (g == 2) ? do_refill : 1'b0;
      wire step = (g == 0) ? do_lane_step : (g == 1) ? do_cascade_step : do_free_step;
      wire table_load = x_start && (x_engine == g);
      wire good_load = table_load && x_occupied && x_ok;
      wire retire = e_valid && (e_engine == g);
      wire done = run && (abort || (issued == count)) && (issued == retired);

      always @(posedge clk) begin
        if (!rst_n) begin
          active <= 1'b0;
          run <= 1'b0;
          abort <= 1'b0;
        end else begin
          if (start)
            active <= 1'b1;
          else if ((table_load && !good_load) || done)
            active <= 1'b0;
          if (quick_load || good_load)
            run <= 1'b1;
          else if (done)
            run <= 1'b0;
          if (engine_fail[g])
            abort <= 1'b1;
          else if (done)
            abort <= 1'b0;
        end
      end

      always @(posedge clk) begin
        if (quick_load || table_load) begin
          issued <= 12'd0;
          retired <= 12'd0;
          delivered <= 12'd0;
          if (g == 1 && quick_load) begin
            next <= rem_head;
            count <= rem_count;
            tail <= rem_handle;
          end else if (g == 2) begin
            next <= free_head;
            count <= (free_length > 12'd4) ? 12'd4 : free_length;
            tail <= 20'd0;
          end else begin
            next <= x_entry_head;
            count <= x_entry_count;
            tail <= x_entry_handle;
          end
        end else begin
          if (step)
            issued <= issued + 12'd1;
          if (retire)
            retired <= retired + 12'd1;
          if (retire && e_good)
            delivered <= delivered + 12'd1;
          if (d_valid && !d_suppressed && (d_engine == g))
            next <= read_next;
        end
      end

      assign engine_active[g] = active;
      assign engine_abort[g] = abort;
      assign engine_next[g] = next;
      assign engine_count[g] = count;
      assign engine_issued[g] = issued;
      assign engine_lost[g] = count - delivered;
      assign engine_tail[g] = tail;
      assign engine_more[g] = run && !abort && (issued != count);
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n)
      cascade_inflight <= 4'd0;
    else if (do_cascade_step && !(e_valid && (e_engine == ENGINE_CASCADE)))
      cascade_inflight <= cascade_inflight + 4'd1;
    else if (!do_cascade_step && e_valid && (e_engine == ENGINE_CASCADE))
      cascade_inflight <= cascade_inflight - 4'd1;
  end

  // recycle FIFO, free list and record accounting

  wire        lane_retired = e_valid && (e_engine == ENGINE_LANE);
  wire        lane_freed = e_good && (e_engine == ENGINE_LANE);
  wire        refill_good = e_good && e_is_free;
  wire        lane_to_recycle = lane_freed && e_to_fifo;
  wire        lane_to_chain = lane_freed && !e_to_fifo;
  wire        free_from_walk = refill_good || lane_to_recycle;
  wire        free_from_link = r_valid && r_direct && (r_op == OP_LINK);
  wire [RECYCLE_BITS-1:0] second_slot = recycle_write + {{(RECYCLE_BITS-1){1'b0}}, free_from_walk};
  wire        refill_dropped = e_valid && e_is_free && !e_good;
  wire        lane_dropped = lane_retired && e_to_fifo && !e_good;

  always @(posedge clk) begin
    if (free_from_walk)
      recycle[recycle_write] <= e_address;
    if (free_from_link)
      recycle[second_slot] <= r_record;
  end

  wire [RECYCLE_BITS:0] recycle_in = {{RECYCLE_BITS{1'b0}}, free_from_walk} + {{RECYCLE_BITS{1'b0}}, free_from_link};
  wire                  promise_granted = do_free_step || (do_link && link_direct) || (do_lane_step && step_to_fifo);
  wire [RECYCLE_BITS:0] promise_up = {{RECYCLE_BITS{1'b0}}, promise_granted};
  wire [RECYCLE_BITS:0] promise_down = {{RECYCLE_BITS{1'b0}}, recycle_pop} + {{RECYCLE_BITS{1'b0}}, refill_dropped}
                                       + {{RECYCLE_BITS{1'b0}}, lane_dropped};

  always @(posedge clk) begin
    if (!rst_n) begin
      recycle_read <= {RECYCLE_BITS{1'b0}};
      recycle_write <= {RECYCLE_BITS{1'b0}};
      recycle_count <= {(RECYCLE_BITS+1){1'b0}};
      promised <= {(RECYCLE_BITS+1){1'b0}};
    end else begin
      recycle_write <= recycle_write + recycle_in[RECYCLE_BITS-1:0];
      if (recycle_pop)
        recycle_read <= recycle_read + 1'b1;
      recycle_count <= recycle_count + recycle_in - {{RECYCLE_BITS{1'b0}}, recycle_pop};
      promised <= promised + promise_up - promise_down;
    end
  end

  always @(posedge clk) begin
    if (!rst_n)
      never_used <= 12'd0;
    else if (insert_alloc && !from_recycle)
      never_used <= never_used + 12'd1;
  end

  // chain of freed walk records
  always @(posedge clk) begin
    if (!rst_n)
      chain_valid <= 1'b0;
    else if (do_splice)
      chain_valid <= 1'b0;
    else if (lane_to_chain)
      chain_valid <= 1'b1;
  end

  always @(posedge clk) begin
    if (lane_to_chain) begin
      if (!chain_valid) begin
        chain_head <= e_address;
        chain_length <= 12'd1;
      end else begin
        chain_length <= chain_length + 12'd1;
      end
      chain_tail <= e_address;
    end
  end

  wire chain_step = do_lane_step && !step_to_fifo;
  wire chain_retired = lane_retired && !e_to_fifo;
  wire close_step = do_lane_step && step_to_fifo && chain_used;

  always @(posedge clk) begin
    if (!rst_n) begin
      chain_inflight <= 3'd0;
      chain_closed <= 1'b0;
    end else begin
      if (chain_step && !chain_retired)
        chain_inflight <= chain_inflight + 3'd1;
      else if (!chain_step && chain_retired)
        chain_inflight <= chain_inflight - 3'd1;
      if (do_splice || !chain_used)
        chain_closed <= 1'b0;
      else if (close_step)
        chain_closed <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      free_head <= 11'd0;
      free_length <= 12'd0;
    end else if (engine_fail[2]) begin
      free_length <= 12'd0;
    end else if (do_push) begin
      free_head <= recycle_head;
      free_length <= free_length + 12'd1;
    end else if (do_splice) begin
      free_head <= chain_head;
      free_length <= free_length + chain_length;
    end else if (refill_good) begin
      free_head <= e_next;
      free_length <= free_length - 12'd1;
    end
  end

  // records not yet promised to a classified insert
  wire        insert_released = r_valid && r_direct && (r_op == OP_INSERT);
  wire [12:0] unreserved_up = {12'd0, lane_freed} + {12'd0, free_from_link} + {12'd0, insert_released};
  wire [12:0] unreserved_down = {12'd0, insert_valid} + (engine_fail[2] ? {1'b0, free_length} : 13'd0);

  always @(posedge clk) begin
    if (!rst_n)
      unreserved <= 13'd2048;
    else
      unreserved <= unreserved + unreserved_up - unreserved_down;
  end

  assign record_ok = !unreserved[12] && (unreserved != 13'd0);

  // remainder list
  always @(posedge clk) begin
    if (!rst_n) begin
      rem_valid <= 1'b0;
    end else if (do_rem_start) begin
      rem_valid <= 1'b0;
    end else if (do_link_rem) begin
      rem_valid <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (do_link_rem) begin
      if (!rem_valid) begin
        rem_head <= link_head_record;
        rem_count <= 12'd1;
      end else begin
        rem_count <= rem_count + 12'd1;
      end
      rem_tail <= link_head_record;
      rem_handle <= link_head_handle;
    end
  end

  // The direct releases waiting at a late link are older than it, so the
  // lane lets them go ahead of the walk of its slot (the barrier), and no
  // ended insert goes direct until they have left.
  wire        do_late = do_insert && insert_late;
  wire [2:0]  direct_next = direct_count + {2'd0, r_valid && r_direct} - {2'd0, direct_pop};

  always @(posedge clk) begin
    if (!rst_n)
      late_link <= 1'b0;
    else
      late_link <= do_late;
  end

  always @(posedge clk) begin
    if (!rst_n)
      barrier_left <= 3'd0;
    else if (do_late && !barrier_open)
      barrier_left <= direct_next;
    else if (direct_pop && barrier_open)
      barrier_left <= barrier_left - 3'd1;
  end

  always @(posedge clk) begin
    if (do_late && !barrier_open)
      barrier_first <= head_time[47:6];
  end

  assign barrier_open = (barrier_left != 3'd0);

  // pending work seen by the classifier, the lane and the cascade

  reg [2:0] level1_count;
  wire      level1_done = r_valid && (r_op == OP_INSERT) && r_level;
  wire      level1_added = insert_valid && insert_level;

  always @(posedge clk) begin
    if (!rst_n)
      level1_count <= 3'd0;
    else if (level1_added && !level1_done)
      level1_count <= level1_count + 3'd1;
    else if (!level1_added && level1_done)
      level1_count <= level1_count - 3'd1;
  end

  assign level1_pending = (level1_count != 3'd0);

  // a level-1 insert for the period of the descriptor being classified is
  // queued or in R, so that period's level-1 slot is about to be occupied
  reg  [3:0] level1_held;
  wire [3:0] level1_same;

  always @(posedge clk) begin
    if (!rst_n)
      level1_held <= 4'd0;
    else
      level1_held <= (level1_held & ~(insert_pop ? (4'd1 << insert_read) : 4'd0))
                     | ((insert_valid && insert_level) ? (4'd1 << insert_write) : 4'd0);
  end

  genvar q;
  generate
    for (q = 0; q < 4; q = q + 1) begin : level1_entry
      assign level1_same[q] = level1_held[q] && (insert_fifo[q][65:58] == insert_time[21:14]);
    end
  endgenerate

  assign level1_queued = (|level1_same) || (level1_done && (r_slot == insert_time[21:14]));

  // Only an insert classified before the latest slot boundary can find its
  // slot ended at the grant, so a due descriptor waits for those alone. The
  // lane holds it until the grant count reaches insert_wait, and for one more
  // cycle while a direct release of an insert is in R.
  reg  [2:0] entered_count;
  reg  [2:0] granted_count;
  reg  [2:0] older_end;

  always @(posedge clk) begin
    if (!rst_n) begin
      entered_count <= 3'd0;
      granted_count <= 3'd0;
      older_end <= 3'd0;
    end else begin
      entered_count <= entered_count + {2'd0, insert_valid};
      granted_count <= granted_count + {2'd0, do_insert};
      if (slot_tick)
        older_end <= entered_count;
      else if (older_end == granted_count)
        older_end <= granted_count + {2'd0, do_insert};
    end
  end

  assign insert_wait = slot_tick ? entered_count : older_end;
  assign insert_granted = granted_count;
  assign insert_leaving = r_valid && r_direct && (r_op == OP_INSERT);
  assign link_busy = (link_count != 4'd0) || (r_valid && ((r_op == OP_LINK) || (r_op == OP_REMAINDER)));

  // events

  wire [11:0] lost_sum = x_lost + e_lost + {11'd0, extra_lost};

  always @(posedge clk) begin
    if (!rst_n) begin
      ev_parity_error <= 1'b0;
      ev_lost <= 1'b0;
      lost_count <= 12'd0;
    end else begin
      ev_parity_error <= x_table_error || (|engine_fail) || extra_error;
      ev_lost <= (lost_sum != 12'd0);
      lost_count <= lost_sum;
    end
  end

endmodule
