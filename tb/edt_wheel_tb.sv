`timescale 1ns/1ps

module edt_wheel_tb;
  import edt_wheel_model_pkg::*;

  // clocks and resets
  real     period_ns = 1.241;
  realtime clk_high = 0.620;
  realtime clk_low = 0.621;
  logic    clk = 0;
  logic    ahb_hclk = 0;
  logic    ts_clk = 0;
  logic    rst_n = 0;
  logic    ahb_hresetn = 0;
  logic    ts_rst_n = 0;

  // enqueue port
  logic        enq_valid = 0;
  wire         enq_ready;
  logic [9:0]  enq_queue = 0;
  logic [19:0] enq_handle = 0;
  logic [13:0] enq_length = 0;
  logic [47:0] enq_time = 0;

  // release lanes
  wire         rel0_valid;
  logic        rel0_ready = 0;
  wire [9:0]   rel0_queue;
  wire [19:0]  rel0_handle;
  wire [13:0]  rel0_length;
  wire [1:0]   rel0_status;
  wire         rel1_valid;
  logic        rel1_ready = 0;
  wire [9:0]   rel1_queue;
  wire [19:0]  rel1_handle;
  wire [13:0]  rel1_length;
  wire [1:0]   rel1_status;

  // AHB-Lite
  logic        ahb_hsel = 0;
  logic [11:0] ahb_haddr = 0;
  logic [1:0]  ahb_htrans = 0;
  logic        ahb_hwrite = 0;
  logic [2:0]  ahb_hsize = 3'b010;
  logic [31:0] ahb_hwdata = 0;
  wire         ahb_hready;
  wire         ahb_hreadyout;
  wire [31:0]  ahb_hrdata;
  wire         ahb_hresp;

  // time distribution
  logic        ts_step_strobe = 0;
  logic [1:0]  ts_step_code = 0;
  logic        ts_time_load = 0;
  logic [63:0] ts_time_ns = 0;
  logic [31:0] ts_time_frac = 0;

  // scan, held off
  logic        scan_en = 0;
  logic        scan_mode = 0;
  logic [9:0]  scan_in = 0;
  wire [9:0]   scan_out;

  // single slave: its own HREADYOUT closes the loop
  assign ahb_hready = ahb_hreadyout;

  edt_wheel dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .enq_valid      (enq_valid),
    .enq_ready      (enq_ready),
    .enq_queue      (enq_queue),
    .enq_handle     (enq_handle),
    .enq_length     (enq_length),
    .enq_time       (enq_time),
    .rel0_valid     (rel0_valid),
    .rel0_ready     (rel0_ready),
    .rel0_queue     (rel0_queue),
    .rel0_handle    (rel0_handle),
    .rel0_length    (rel0_length),
    .rel0_status    (rel0_status),
    .rel1_valid     (rel1_valid),
    .rel1_ready     (rel1_ready),
    .rel1_queue     (rel1_queue),
    .rel1_handle    (rel1_handle),
    .rel1_length    (rel1_length),
    .rel1_status    (rel1_status),
    .ahb_hclk       (ahb_hclk),
    .ahb_hresetn    (ahb_hresetn),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hresp      (ahb_hresp),
    .ts_clk         (ts_clk),
    .ts_rst_n       (ts_rst_n),
    .ts_step_strobe (ts_step_strobe),
    .ts_step_code   (ts_step_code),
    .ts_time_load   (ts_time_load),
    .ts_time_ns     (ts_time_ns),
    .ts_time_frac   (ts_time_frac),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  edt_wheel_model m = new();

  string   test_name = "workload";
  bit      verbose = 0;
  // a build with another STAGE_DEPTH is run with +stage_depth
  int      stage_depth = STAGE_DEPTH;
  longint  seed = 1;
  realtime watchdog_ns = 100_000.0;
  realtime test_start_ns = 0;

  // clock generation; the core clock follows +period_ns
  initial begin
    int period_ps;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.241;
    period_ps = int'(period_ns * 1000.0 + 0.5);
    clk_high = realtime'(period_ps / 2) / 1000.0;
    clk_low = realtime'(period_ps - period_ps / 2) / 1000.0;
    forever begin
      #(clk_low) clk = 1;
      #(clk_high) clk = 0;
    end
  end

  initial begin
    #0.3;
    forever #1.25 ahb_hclk = ~ahb_hclk;
  end

  initial begin
    #0.77;
    forever #5 ts_clk = ~ts_clk;
  end

  // watchdog: a run that hangs must fail
  initial begin
    forever begin
      #1000;
      if ($realtime - test_start_ns > watchdog_ns) begin
        $display("BENCH FAIL: watchdog at %0t ns in test %s", $realtime, test_name);
        $finish;
      end
    end
  end

  // random numbers of the bench's own, so that gate runs repeat the stimulus
  longint unsigned rng_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic int unsigned rnd();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 7;
    rng_state ^= rng_state << 17;
    return rng_state[47:16];
  endfunction

  function automatic int urand(int lo, int hi);
    return lo + int'(rnd() % 32'(hi - lo + 1));
  endfunction

  function automatic bit [9:0] queue_on(int lane);
    bit [9:0] q;
    q = rnd() % 1024;
    if (lane_of(q) != lane)
      q[0] = ~q[0];
    return q;
  endfunction

  function automatic bit [9:0] any_queue();
    return 10'(rnd() % 1024);
  endfunction

  // handles are unique in a run but spread over all 20 bits: an odd multiplier
  // and a mask of the run's own make the count a bijection
  bit [19:0] handle_mask = 0;

  function automatic bit [19:0] handle_of(int n);
    return 20'(n * 20'h9E3B5) ^ handle_mask;
  endfunction

  // enqueue driver: offers change on the falling edge only

  stim_t  stim[$];
  stim_t  offer;
  bit     enq_taken = 0;
  int     front_wait = -1;
  int     next_handle = 1;
  longint enq_count = 0;

  always @(negedge clk) begin
    if (enq_taken) begin
      enq_valid = 0;
      enq_taken = 0;
    end
    if (!enq_valid && stim.size() > 0) begin
      if (front_wait < 0)
        front_wait = stim[0].gap;
      if (front_wait > 0)
        front_wait--;
      else if (m.cyc >= stim[0].not_before) begin
        offer = stim.pop_front();
        front_wait = -1;
        if (offer.relative)
          offer.tdep = longint'(m.now_ns()) + offer.offset;
        enq_queue = offer.queue;
        enq_handle = handle_of(next_handle);
        next_handle = (next_handle + 1) % (1 << 20);
        enq_length = offer.length;
        enq_time = offer.tdep[47:0];
        enq_valid = 1;
      end
    end
  end

  // release ready drivers
  int     ready_pct[2] = '{100, 100};
  longint hold_until[2] = '{0, 0};
  int     bubble_need[2] = '{0, 0};
  int     bubble_total[2] = '{0, 0};
  int     bubbles_checked = 0;
  longint recent_take[2][$];

  int     hold_request[2] = '{0, 0};

  // a hold of len cycles during a walk must be absorbed: once relN_ready returns,
  // the lane hands over what it walked meanwhile back to back
  function automatic void start_hold(int lane, int len);
    real rate;
    int need;
    hold_until[lane] = m.cyc + len;
    if (recent_take[lane].size() < 25)
      return;
    rate = real'(recent_take[lane].size() - 1) / real'(recent_take[lane][$] - recent_take[lane][0]);
    need = int'($floor(real'(len < stage_depth ? len : stage_depth) * rate));
    if (need < 1) need = 1;
    bubble_need[lane] = -len;
    bubble_total[lane] = need;
    bubbles_checked++;
  endfunction

  always @(negedge clk) begin
    for (int l = 0; l < 2; l++) begin
      bit r;
      if (hold_request[l] > 0) begin
        start_hold(l, hold_request[l]);
        hold_request[l] = 0;
      end
      if (m.cyc < hold_until[l])
        r = 0;
      else
        r = (ready_pct[l] >= 100) || (urand(0, 99) < ready_pct[l]);
      if (l == 0) rel0_ready = r;
      else rel1_ready = r;
    end
  end

  // clk-side monitor: samples are the values before this edge
  int     core_reset_edges = 0;
  bit     held[2] = '{0, 0};
  logic [45:0] held_data[2];
  longint released_total = 0;
  longint count_window_from = -1;
  longint count_window_to = -1;
  longint window_releases = 0;
  bit     enable_pending = 0;
  int     enq_stall_run = 0;
  int     enq_stall_max = 0;
  bit     log_taken = 0;
  edt_desc taken_log[$];
  bit     log_take_cycles = 0;
  longint take_cycles[2][$];
  int     offers[2] = '{0, 0};

  function automatic bit ready_possible();
    if (!rst_n || m.in_core_reset)
      return 0;
    if (!(m.enable || enable_pending || m.cyc < m.disable_since + 24))
      return 0;
    if (!(m.loaded || !m.loaded_known || m.sw_pending))
      return 0;
    if (m.cyc < m.init_release_cycle + 100)
      return 0;
    return 1;
  endfunction

  function automatic void lane_sample(int l, logic v, logic r, logic [9:0] q, logic [19:0] h, logic [13:0] len, logic [1:0] st);
    logic [45:0] data;
    data = {q, h, len, st};
    if (held[l] && (!v || data != held_data[l]))
      m.error($sformatf("lane %0d dropped or changed an offer that was not taken (handle %0d)", l, held_data[l][35:16]));
    if (v && !(held[l] && data == held_data[l])) begin
      offers[l]++;
      m.appear(l, q, h, len, st);
    end
    if (v && r) begin
      if (log_take_cycles)
        take_cycles[l].push_back(m.cyc);
      recent_take[l].push_back(m.cyc);
      if (recent_take[l].size() > 25)
        void'(recent_take[l].pop_front());
      if (log_taken && m.book.exists(int'(h)))
        taken_log.push_back(m.book[int'(h)]);
      m.handshake(l, h);
      released_total++;
      if (m.cyc >= count_window_from && m.cyc < count_window_to && st <= 1)
        window_releases++;
    end
    if (v && !r)
      m.stall(l);
    if (bubble_need[l] < 0) begin
      bubble_need[l]++;
      if (bubble_need[l] == 0)
        bubble_need[l] = bubble_total[l];
    end else if (bubble_need[l] > 0) begin
      if (!(v && r))
        m.error($sformatf("lane %0d: bubble %0d cycles after relN_ready returned, %0d expected back to back",
                          l, bubble_total[l] - bubble_need[l], bubble_total[l]));
      bubble_need[l]--;
    end
    held[l] = v && !r;
    held_data[l] = data;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      core_reset_edges++;
      if (core_reset_edges >= 2 && (enq_ready || rel0_valid || rel1_valid))
        m.error($sformatf("outputs not low during core reset: enq_ready %0b rel0_valid %0b rel1_valid %0b",
                          enq_ready, rel0_valid, rel1_valid));
      held[0] = 0;
      held[1] = 0;
      bubble_need[0] = 0;
      bubble_need[1] = 0;
      enq_taken = 0;
    end else begin
      core_reset_edges = 0;
      // an offer made before ENABLE was cleared stays until it is taken
      if (!ready_possible() && (enq_ready || (rel0_valid && !held[0]) || (rel1_valid && !held[1])))
        m.error($sformatf("block not ready yet but enq_ready %0b rel0_valid %0b rel1_valid %0b",
                          enq_ready, rel0_valid, rel1_valid));
      if (!enq_ready)
        m.port_holds++;
      if (enq_valid && !enq_ready) begin
        enq_stall_run++;
        if (enq_stall_run > enq_stall_max)
          enq_stall_max = enq_stall_run;
      end else
        enq_stall_run = 0;
      if (enq_valid && enq_ready) begin
        enq_taken = 1;
        enq_count++;
        m.enqueue(offer, int'(enq_handle), longint'(enq_time));
      end
      lane_sample(0, rel0_valid, rel0_ready, rel0_queue, rel0_handle, rel0_length, rel0_status);
      lane_sample(1, rel1_valid, rel1_ready, rel1_queue, rel1_handle, rel1_length, rel1_status);
    end
    if (rst_n)
      m.update_open(enq_ready && !(rel0_valid && !rel0_ready) && !(rel1_valid && !rel1_ready));
    m.tick(!rst_n);
    if (m.errors >= m.max_errors) begin
      $display("BENCH FAIL: %0d errors, run stopped", m.errors);
      $finish;
    end
  end

  // AHB-Lite master

  int  ahb_edges_since_reset = 0;
  bit  ahb_busy = 0;
  int  ahb_transfers = 0;
  int  ahb_last_waits = 0;
  int  crossings = 0;
  realtime core_reset_fall = 0;
  realtime core_reset_rise = -1.0e9;
  realtime ahb_reset_rise = -1.0e9;

  always @(posedge ahb_hclk) begin
    if (!ahb_hresetn)
      ahb_edges_since_reset = 0;
    else
      ahb_edges_since_reset++;
    if (ahb_hresetn && ahb_edges_since_reset > 3 && !ahb_busy && (!ahb_hreadyout || ahb_hresp))
      m.error($sformatf("AHB slave not idle outside a transfer: hreadyout %0b hresp %0b", ahb_hreadyout, ahb_hresp));
  end

  // one bus process runs every transfer; it is called on a falling edge
  task automatic ahb_raw(input bit [11:0] addr, input bit write, input bit [2:0] size, input bit [31:0] wdata,
                         input bit [1:0] trans, input bit sel, output bit [31:0] rdata, output bit resp,
                         output bit aborted, output longint begin_cycle);
    bit prev_first;
    int n;
    aborted = 0;
    resp = 0;
    rdata = 0;
    ahb_busy = 1;
    ahb_hsel = sel;
    ahb_htrans = trans;
    ahb_haddr = addr;
    ahb_hwrite = write;
    ahb_hsize = size;
    begin_cycle = m.cyc;
    n = 0;
    forever begin
      @(posedge ahb_hclk);
      if (!ahb_hresetn) begin
        aborted = 1;
        break;
      end
      if (ahb_hready)
        break;
      n++;
      if (n > 1000) begin
        m.error($sformatf("AHB address phase to 0x%03x never accepted", addr));
        aborted = 1;
        break;
      end
    end
    @(negedge ahb_hclk);
    ahb_hsel = 0;
    ahb_htrans = 0;
    ahb_hwrite = 0;
    ahb_hwdata = wdata;
    if (aborted)
      return;
    prev_first = 0;
    n = 0;
    forever begin
      @(posedge ahb_hclk);
      if (!ahb_hresetn) begin
        aborted = 1;
        break;
      end
      ahb_last_waits = n;
      if (ahb_hreadyout) begin
        resp = ahb_hresp;
        rdata = ahb_hrdata;
        if (resp && !prev_first)
          m.error($sformatf("AHB ERROR to 0x%03x without its first cycle (hreadyout low)", addr));
        break;
      end
      if (prev_first && !ahb_hresp)
        m.error($sformatf("AHB ERROR to 0x%03x withdrawn after its first cycle", addr));
      prev_first = ahb_hresp;
      n++;
      if (n > 2000) begin
        m.error($sformatf("AHB transfer to 0x%03x never completed", addr));
        aborted = 1;
        break;
      end
    end
    ahb_transfers++;
  endtask

  // two transfers with the second address phase in the first data phase
  task automatic ahb_pair(input bit [11:0] a1, input bit w1, input bit [31:0] d1,
                          input bit [11:0] a2, input bit w2, input bit [31:0] d2,
                          output bit [31:0] r1, output bit [31:0] r2);
    bit e1, e2;
    ahb_busy = 1;
    ahb_hsel = 1;
    ahb_htrans = 2'b10;
    ahb_haddr = a1;
    ahb_hwrite = w1;
    ahb_hsize = 3'b010;
    do @(posedge ahb_hclk); while (!ahb_hready);
    @(negedge ahb_hclk);
    ahb_haddr = a2;
    ahb_hwrite = w2;
    ahb_hwdata = d1;
    do @(posedge ahb_hclk); while (!ahb_hready);
    r1 = ahb_hrdata;
    e1 = ahb_hresp;
    @(negedge ahb_hclk);
    ahb_hsel = 0;
    ahb_htrans = 0;
    ahb_hwrite = 0;
    ahb_hwdata = d2;
    do @(posedge ahb_hclk); while (!ahb_hready);
    r2 = ahb_hrdata;
    e2 = ahb_hresp;
    ahb_transfers += 2;
    crossings += 2;
    if (e1 || e2)
      m.error("pipelined AHB pair got ERROR");
    if (w1) m.reg_written(a1, d1, m.cyc);
    if (w2) m.reg_written(a2, d2, m.cyc);
  endtask

  // checked access: response, read data and the model's view of writes
  task automatic ahb_checked(input bit [11:0] addr, input bit write, input bit [31:0] wdata, input bit [2:0] size,
                             output bit [31:0] rdata, output bit resp, output bit aborted);
    bit [31:0] v0, k0, v1, k1;
    bit must_error, may_error;
    longint bc;
    longint unsigned tlo, thi;
    realtime t0;
    bit core_low_at_start;

    t0 = $realtime;
    core_low_at_start = !rst_n && ($realtime - core_reset_fall > 3.0);
    m.reg_expect(addr, m.cyc, v0, k0);
    tlo = m.band_lo();
    if (write && addr == A_CONTROL && wdata[0] && size == 3'b010)
      enable_pending = 1;
    if (write && addr == A_TIME_NS_LO && size == 3'b010 && rst_n)
      m.sw_time_begin({m.time_hi_stage, wdata});
    ahb_raw(addr, write, size, wdata, 2'b10, 1, rdata, resp, aborted, bc);
    enable_pending = 0;
    if (aborted) begin
      m.sw_time_end(0);
      return;
    end

    must_error = (size != 3'b010) || (addr[1:0] != 0) || (core_low_at_start && !rst_n);
    may_error = must_error || !rst_n || core_reset_fall > t0 || ($realtime - core_reset_rise < 200.0) ||
                ($realtime - ahb_reset_rise < 200.0);
    if (must_error && !resp)
      m.error($sformatf("AHB %s 0x%03x size %0d: OKAY, expected ERROR", write ? "write" : "read", addr, size));
    if (!may_error && resp)
      m.error($sformatf("AHB %s 0x%03x: ERROR, expected OKAY", write ? "write" : "read", addr));

    if (resp) begin
      if (write && addr == A_TIME_NS_LO)
        m.sw_time_end(0);
      return;
    end
    crossings++;

    if (write) begin
      if (addr == A_TIME_NS_LO)
        m.sw_time_end(1);
      m.reg_written(addr, wdata, bc);
      return;
    end

    // read data
    if (m.is_counter(addr)) begin
      longint lo, hi;
      int idx;
      idx = int'(addr - A_COUNTERS) / 4;
      m.counter_bounds(idx, bc, lo, hi);
      if (longint'(rdata) < lo || longint'(rdata) > hi)
        m.error($sformatf("counter at 0x%03x reads %0d, expected %0d to %0d", addr, rdata, lo, hi));
      return;
    end
    if (addr == A_TIME_NS_LO) begin
      thi = m.band_hi();
      m.time_read(rdata, bc, tlo, thi);
      return;
    end
    m.reg_expect(addr, m.cyc, v1, k1);
    k1 &= k0 & ~(v0 ^ v1);
    if (((rdata ^ v1) & k1) != 0)
      m.error($sformatf("register 0x%03x reads 0x%08x, expected 0x%08x (mask 0x%08x)", addr, rdata, v1, k1));
  endtask

  // requests to the bus process
  typedef struct {
    int        kind;
    bit [11:0] addr;
    bit        write;
    bit [31:0] wdata;
    bit [2:0]  size;
    bit [1:0]  trans;
    bit        sel;
    bit [11:0] addr2;
    bit        write2;
    bit [31:0] wdata2;
  } ahb_req_t;

  localparam int AHB_CHECKED = 0;
  localparam int AHB_IDLE = 1;
  localparam int AHB_PAIR = 2;

  ahb_req_t  ahb_q[$];
  int        ahb_issued = 0;
  int        ahb_done = 0;
  bit [31:0] ahb_res_data[64];
  bit [31:0] ahb_res_data2[64];
  bit        ahb_res_resp[64];
  bit        ahb_res_aborted[64];
  bit        last_resp;
  bit        last_aborted;

  initial begin
    ahb_req_t r;
    bit [31:0] d, d2;
    bit resp, aborted;
    longint bc;
    forever begin
      @(negedge ahb_hclk);
      ahb_busy = 0;
      if (ahb_q.size() > 0 && ahb_hresetn) begin
        r = ahb_q.pop_front();
        d2 = 0;
        case (r.kind)
          AHB_CHECKED: ahb_checked(r.addr, r.write, r.wdata, r.size, d, resp, aborted);
          AHB_IDLE: begin
            ahb_raw(r.addr, r.write, 3'b010, r.wdata, r.trans, r.sel, d, resp, aborted, bc);
            if (resp || aborted)
              m.error($sformatf("AHB htrans %0d hsel %0b: ERROR or no response", r.trans, r.sel));
            if (ahb_last_waits != 0)
              m.error($sformatf("AHB htrans %0d hsel %0b: %0d wait states", r.trans, r.sel, ahb_last_waits));
          end
          default: begin
            ahb_pair(r.addr, r.write, r.wdata, r.addr2, r.write2, r.wdata2, d, d2);
            resp = 0;
            aborted = 0;
          end
        endcase
        ahb_res_data[ahb_done % 64] = d;
        ahb_res_data2[ahb_done % 64] = d2;
        ahb_res_resp[ahb_done % 64] = resp;
        ahb_res_aborted[ahb_done % 64] = aborted;
        ahb_done++;
      end
    end
  end

  // time-distribution requests

  int      ts_edges = 0;
  int      ts_edges_since_reset = 0;
  int      ts_last_request = -100;
  realtime ts_reset_rise = -1.0e9;

  // 0: dropped, 1: applied, 2: either
  function automatic int ts_fate();
    if (!ts_rst_n || !rst_n)
      return 0;
    if (ts_edges_since_reset <= 8)
      return 2;
    if ($realtime - core_reset_rise < 150.0)
      return 2;
    return 1;
  endfunction

  int ts_last_fate = 1;
  int step_toggles = 0;
  int load_toggles = 0;

  always @(posedge ts_clk) begin
    ts_edges++;
    if (!ts_rst_n)
      ts_edges_since_reset = 0;
    else
      ts_edges_since_reset++;
    if (ts_time_load || ts_step_strobe) begin
      ts_last_fate = ts_fate();
      if (ts_last_fate != 0) begin
        if (ts_time_load && ts_step_strobe)
          m.ts_load_step(ts_time_ns, ts_time_frac, ts_step_code, ts_last_fate == 1);
        else if (ts_time_load)
          m.ts_load(ts_time_ns, ts_time_frac, ts_last_fate == 1);
        else
          m.ts_step(ts_step_code, ts_last_fate == 1);
        if (ts_last_fate == 1) begin
          if (ts_time_load) load_toggles++;
          if (ts_step_strobe) step_toggles++;
        end
      end
    end
  end

  typedef struct {
    bit        load;
    bit [1:0]  code;
    bit [63:0] value;
    bit [31:0] frac;
    bit        with_step;
  } ts_req_t;

  ts_req_t ts_q[$];
  int      ts_issued = 0;
  int      ts_done = 0;

  // requests at least six ts_clk cycles apart, driven on the falling edge
  initial begin
    ts_req_t r;
    forever begin
      @(negedge ts_clk);
      if (ts_q.size() > 0 && ts_edges >= ts_last_request + 6) begin
        r = ts_q.pop_front();
        if (r.load) begin
          ts_time_load = 1;
          ts_time_ns = r.value;
          ts_time_frac = r.frac;
        end
        if (!r.load || r.with_step) begin
          ts_step_strobe = 1;
          ts_step_code = r.code;
        end
        @(negedge ts_clk);
        ts_time_load = 0;
        ts_step_strobe = 0;
        ts_last_request = ts_edges;
        ts_done++;
      end
    end
  end

  // stimulus records

  function automatic stim_t mk(bit [9:0] queue, longint unsigned tdep);
    stim_t s;
    s.queue = queue;
    s.length = 14'(rnd());
    s.offset = 0;
    s.relative = 0;
    s.tdep = tdep;
    s.gap = 0;
    s.not_before = 0;
    s.status_ok = 0;
    s.max_latency = -1;
    s.plus_holds = 0;
    s.late_cycles = -1;
    s.may_be_lost = 0;
    return s;
  endfunction

  function automatic stim_t mk_rel(bit [9:0] queue, longint offset);
    stim_t s;
    s = mk(queue, 0);
    s.relative = 1;
    s.offset = offset;
    return s;
  endfunction

  function automatic void push(stim_t s);
    stim.push_back(s);
  endfunction

  function automatic longint unsigned period_start(longint unsigned t);
    return (t >> 14) << 14;
  endfunction

  function automatic longint unsigned slot_start(longint unsigned t);
    return (t >> 6) << 6;
  endfunction

  localparam bit [31:0] INCR_FRAC_805 = 32'h3DB2_2D0E;

  // sequences and tests run as methods, so each is compiled once
  class bench_sequences;

    task ahb_submit(input ahb_req_t r, output bit [31:0] rdata, output bit [31:0] rdata2);
      int id;
      id = ahb_issued;
      ahb_issued++;
      ahb_q.push_back(r);
      while (ahb_done <= id)
        @(posedge ahb_hclk or negedge ahb_hclk);
      rdata = ahb_res_data[id % 64];
      rdata2 = ahb_res_data2[id % 64];
      last_resp = ahb_res_resp[id % 64];
      last_aborted = ahb_res_aborted[id % 64];
    endtask

    task ahb_access(input bit [11:0] addr, input bit write, input bit [31:0] wdata, input bit [2:0] size,
                    output bit [31:0] rdata);
      ahb_req_t r;
      bit [31:0] unused;
      r = '{AHB_CHECKED, addr, write, wdata, size, 2'b10, 1'b1, 12'd0, 1'b0, 32'd0};
      ahb_submit(r, rdata, unused);
    endtask

    task wr(input bit [11:0] addr, input bit [31:0] data);
      bit [31:0] unused;
      ahb_access(addr, 1, data, 3'b010, unused);
    endtask

    task rd(input bit [11:0] addr, output bit [31:0] data);
      ahb_access(addr, 0, 0, 3'b010, data);
    endtask

    task rd_check(input bit [11:0] addr);
      bit [31:0] unused;
      ahb_access(addr, 0, 0, 3'b010, unused);
    endtask

    task ahb_wait_idle();
      while (ahb_q.size() > 0 || ahb_busy)
        @(posedge ahb_hclk);
    endtask

    task ts_request(input bit load, input bit [1:0] code, input bit [63:0] value, input bit [31:0] frac,
                    input bit with_step = 0);
      int id;
      id = ts_issued;
      ts_issued++;
      ts_q.push_back('{load, code, value, frac, with_step});
      while (ts_done <= id)
        @(posedge ts_clk or negedge ts_clk);
    endtask

    task ts_load(input bit [63:0] value);
      ts_request(1, 0, value, 0);
    endtask

    task ts_step(input bit [1:0] code);
      ts_request(0, code, 0, 0);
    endtask

    // a load and a step sampled on one ts_clk edge
    task ts_load_step(input bit [63:0] value, input bit [31:0] frac, input bit [1:0] code);
      ts_request(1, code, value, frac, 1);
    endtask

    task core_reset_on();
      rst_n = 0;
      crossings = 0;
      step_toggles = 0;
      load_toggles = 0;
      core_reset_fall = $realtime;
      m.core_reset_assert();
      enable_pending = 0;
    endtask

    task core_reset_off();
      rst_n = 1;
      core_reset_rise = $realtime;
      m.core_reset_release();
    endtask

    task cycles(input int n);
      repeat (n) @(posedge clk);
    endtask

    task wait_sent(input int limit = 100000);
      int n;
      n = 0;
      while (stim.size() > 0 || enq_valid) begin
        @(posedge clk);
        n++;
        if (n > limit) begin
          m.error($sformatf("enqueue port did not take %0d queued descriptors (enq_ready %0b, %0d taken)",
                            stim.size() + enq_valid, enq_ready, enq_count));
          return;
        end
      end
    endtask

    task wait_drain(input int limit = 50000);
      int n;
      wait_sent(limit);
      n = 0;
      while (m.outstanding_count > m.lost_count()) begin
        @(posedge clk);
        n++;
        if (n > limit) begin
          m.report_missing(8);
          return;
        end
      end
    endtask

    task wait_until_w(input longint unsigned t, input int limit = 200000);
      int n;
      n = 0;
      while (m.wlo < t) begin
        @(posedge clk);
        n++;
        if (n > limit) begin
          m.error($sformatf("time did not reach %0d (W at least %0d)", t, m.wlo));
          return;
        end
      end
    endtask

    task wait_quiet();
      int n;
      n = 0;
      while (!m.quiet()) begin
        @(posedge clk);
        n++;
        if (n > 20000) begin
          m.error("block did not become quiet");
          return;
        end
      end
    endtask

    task check_counters();
      bit [31:0] v;
      longint wheel;
      wait_quiet();
      wheel = 0;
      for (int i = 0; i < N_COUNTERS; i++) begin
        if (verbose)
          $display("counter 0x%03x expected %0d to %0d", A_COUNTERS + 12'(4 * i), m.cnt_lo[i], m.cnt_hi[i]);
        rd(A_COUNTERS + 12'(4 * i), v);
        if (i == C_ENQ_LEVEL0 || i == C_ENQ_LEVEL1 || i == C_ENQ_OVERFLOW)
          wheel += longint'(v);
      end
      // each descriptor counts in one class, so the wheel classes add up more exactly
      if (wheel < m.cnt_lo[C_WHEEL] || wheel > m.cnt_hi[C_WHEEL])
        m.error($sformatf("ENQ_LEVEL0 + ENQ_LEVEL1 + ENQ_OVERFLOW is %0d, expected %0d to %0d",
                          wheel, m.cnt_lo[C_WHEEL], m.cnt_hi[C_WHEEL]));
    endtask

    task poll_status(input int bit_index, input bit value, input int limit = 400);
      bit [31:0] v;
      for (int i = 0; i < limit; i++) begin
        rd(A_STATUS, v);
        if (!last_resp && v[bit_index] == value)
          return;
      end
      m.error($sformatf("STATUS bit %0d never read %0b", bit_index, value));
    endtask

    // start-up sequence
    task setup(input bit [7:0] incr_ns, input bit [31:0] incr_frac, input bit [31:0] coarse,
               input bit [31:0] horizon, input bit [7:0] lead, input longint unsigned t0);
      poll_status(2, 1);
      wr(A_INCR_NS, {24'd0, incr_ns});
      wr(A_INCR_FRAC, incr_frac);
      wr(A_COARSE_STEP, coarse);
      wr(A_HORIZON, horizon);
      wr(A_CASCADE_LEAD, {24'd0, lead});
      ts_load(t0);
      poll_status(1, 1);
      // the wheel catches up to the loaded time before traffic starts
      cycles(m.reach_lag + 20);
      wr(A_STATUS, 32'h1);
      rd_check(A_STATUS);
      cycles(4);
      if (enq_ready || rel0_valid || rel1_valid)
        m.error("enq_ready or relN_valid high before ENABLE");
      wr(A_CONTROL, 32'h1);
      for (int i = 0; i < 64 && !enq_ready; i++)
        @(posedge clk);
      if (!enq_ready)
        m.error("enq_ready did not rise after ENABLE");
    endtask

    task end_test(input int errors_before, input longint enq_before, input longint released_before,
                  input int ahb_before, input longint cycle_before);
      wait_drain(60000);
      m.forget_lost();
      m.report_missing(8);
      check_counters();
      $display("test %s: %0d errors, %0d enqueued, %0d released, %0d AHB transfers, %0d clk cycles, %0.1f ns",
               test_name, m.errors - errors_before, enq_count - enq_before, released_total - released_before,
               ahb_transfers - ahb_before, m.cyc - cycle_before, $realtime - test_start_ns);
    endtask

    // all three domains reset again between the tests of one run, as at power-on
    task restart();
      ahb_wait_idle();
      while (ts_q.size() > 0) @(posedge ts_clk);
      stim.delete();
      hold_until = '{0, 0};
      hold_request = '{0, 0};
      ready_pct = '{100, 100};
      bubble_need = '{0, 0};
      recent_take[0].delete();
      recent_take[1].delete();
      count_window_from = -1;
      count_window_to = -1;
      m.late_base = 150;
      m.late_per_record = 12;
      m.catch_up = 3000;
      m.reach_lag = 300;
      m.last_jump_cycle = -1000000;
      log_taken = 0;
      taken_log.delete();
      log_take_cycles = 0;
      take_cycles[0].delete();
      take_cycles[1].delete();
      @(negedge clk);
      core_reset_on();
      ahb_hresetn = 0;
      ts_rst_n = 0;
      #20;
      ahb_hresetn = 1;
      ahb_reset_rise = $realtime;
      ts_rst_n = 1;
      ts_reset_rise = $realtime;
      #3.3;
      core_reset_off();
      cycles(8);
    endtask

    `include "edt_wheel_tests.svh"

  endclass

  bench_sequences seq = new();

  // +test takes one name or several separated by commas
  function automatic void split_names(string list, ref string names[$]);
    int from;
    from = 0;
    for (int i = 0; i <= list.len(); i++)
      if (i == list.len() || list[i] == ",") begin
        if (i > from)
          names.push_back(list.substr(from, i - 1));
        from = i + 1;
      end
  endfunction

  initial begin
    bit [31:0] v;
    string names[$];
    int errors_before;
    longint enq_before, released_before, cycle_before;
    int ahb_before;
    if ($value$plusargs("test=%s", test_name)) ;
    split_names(test_name, names);
    if ($value$plusargs("seed=%d", seed)) ;
    if ($value$plusargs("trace_queue=%d", m.trace_queue)) ;
    if ($value$plusargs("stage_depth=%d", stage_depth)) ;
    m.stage_depth = stage_depth;
    verbose = $test$plusargs("verbose");
    rng_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'h2545_F491_4F6C_DD1D);
    for (int i = 0; i < 8; i++) v = rnd();
    handle_mask = rng_state[63:44];

    // power-on reset of all three domains
    seq.core_reset_on();
    ahb_hresetn = 0;
    ts_rst_n = 0;
    #20;
    ahb_hresetn = 1;
    ahb_reset_rise = $realtime;
    ts_rst_n = 1;
    ts_reset_rise = $realtime;
    #3.3;
    seq.core_reset_off();
    seq.cycles(8);

    if (names.size() == 0)
      m.error("no test named in +test");
    foreach (names[i]) begin
      if (i > 0)
        seq.restart();
      test_name = names[i];
      test_start_ns = $realtime;
      errors_before = m.errors;
      enq_before = enq_count;
      released_before = released_total;
      ahb_before = ahb_transfers;
      cycle_before = m.cyc;
      case (test_name)
        "workload":            seq.test_workload();
        "due_latency":         seq.test_due_latency();
        "cascade":             seq.test_cascade();
        "overflow":            seq.test_overflow();
        "backpressure":        seq.test_backpressure();
        "order":               seq.test_order();
        "steps":               seq.test_steps();
        "registers":           seq.test_registers();
        "parity":              seq.test_parity();
        "core_reset":          seq.test_core_reset();
        "resets":              seq.test_resets();
        "reach":               seq.test_reach();
        "empty_slot_cascade":  seq.test_empty_slot_cascade();
        "stale_level1_slot":   seq.test_stale_level1_slot();
        "time_wrap":           seq.test_time_wrap();
        "crossing_reset_race": seq.test_crossing_reset_race();
        "remainder_order":     seq.test_remainder_order();
        "overflow_order":      seq.test_overflow_order();
        "overflow_append":     seq.test_overflow_append();
        "overflow_due":        seq.test_overflow_due();
        "due_during_inserts":  seq.test_due_during_inserts();
        "walk_rate":           seq.test_walk_rate();
        "walk_inserts":        seq.test_walk_inserts();
        "late_due":            seq.test_late_due();
        "disable_offers":      seq.test_disable_offers();
        "full_reject_counts":  seq.test_full_reject_counts();
        "level0_after_level1": seq.test_level0_after_level1();
        "paced_one_queue":     seq.test_paced_one_queue();
        "one_bank_rate":       seq.test_one_bank_rate();
        "paced_limits":        seq.test_paced_limits();
        "paced_crowded":       seq.test_paced_crowded();
        "late_step":           seq.test_late_step();
        "late_order":          seq.test_late_order();
        "late_bound":          seq.test_late_bound();
        "late_behind":         seq.test_late_behind();
        default: m.error($sformatf("unknown test %s", test_name));
      endcase
      seq.end_test(errors_before, enq_before, released_before, ahb_before, cycle_before);
    end

    $display("FIGURE cycles %0d", m.cyc);
    if (m.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", m.errors);
    $finish;
  end

endmodule
