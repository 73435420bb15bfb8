package edt_wheel_model_pkg;

  // block constants
  localparam int  SLOT_NS          = 64;
  localparam int  PERIOD_NS        = 16384;
  localparam int  RECORDS          = 2048;
  localparam int  OVERFLOW_ENTRIES = 256;
  localparam int  STAGE_DEPTH      = 8;
  localparam int  QUEUES           = 1024;

  // register map
  localparam bit [11:0] A_ID           = 12'h000;
  localparam bit [11:0] A_CONTROL      = 12'h004;
  localparam bit [11:0] A_STATUS       = 12'h008;
  localparam bit [11:0] A_INCR_NS      = 12'h00C;
  localparam bit [11:0] A_INCR_FRAC    = 12'h010;
  localparam bit [11:0] A_COARSE_STEP  = 12'h014;
  localparam bit [11:0] A_HORIZON      = 12'h018;
  localparam bit [11:0] A_CASCADE_LEAD = 12'h01C;
  localparam bit [11:0] A_TIME_NS_LO   = 12'h020;
  localparam bit [11:0] A_TIME_NS_HI   = 12'h024;
  localparam bit [11:0] A_TIME_FRAC    = 12'h028;
  localparam bit [11:0] A_ERROR_INJECT = 12'h02C;
  localparam bit [11:0] A_COUNTERS     = 12'h040;
  localparam bit [31:0] ID_VALUE       = 32'h4544_5401;

  // counters, in register order from 0x040
  localparam int C_ENQ_ACCEPTED   = 0;
  localparam int C_ENQ_DUE        = 1;
  localparam int C_ENQ_LEVEL0     = 2;
  localparam int C_ENQ_LEVEL1     = 3;
  localparam int C_ENQ_OVERFLOW   = 4;
  localparam int C_REJECT_HORIZON = 5;
  localparam int C_REJECT_FULL    = 6;
  localparam int C_RELEASE0       = 7;
  localparam int C_RELEASE1       = 8;
  localparam int C_ORDER_FLAG0    = 9;
  localparam int C_ORDER_FLAG1    = 10;
  localparam int C_PARITY_ERROR   = 11;
  localparam int C_RECORDS_LOST   = 12;
  localparam int C_STEPS          = 13;
  localparam int C_LOADS          = 14;
  localparam int N_COUNTERS       = 15;
  // not a register: ENQ_LEVEL0 + ENQ_LEVEL1 + ENQ_OVERFLOW
  localparam int C_WHEEL          = 15;

  // classes, as bits of a mask
  localparam int K_DUE = 0;
  localparam int K_L0  = 1;
  localparam int K_L1  = 2;
  localparam int K_OVF = 3;
  localparam int K_REJ = 4;

  // time-distribution requests take a few clk cycles to cross
  localparam int SETTLE_CYCLES = 14;

  // one descriptor offered on the enqueue port
  typedef struct {
    bit [9:0]  queue;
    bit [13:0] length;
    longint    offset;
    bit        relative;
    longint unsigned tdep;
    int        gap;
    longint    not_before;
    bit [3:0]  status_ok;
    int        max_latency;
    bit        plus_holds;
    int        late_cycles;
    bit        may_be_lost;
  } stim_t;

  function automatic int lane_of(bit [9:0] queue);
    return ^queue;
  endfunction

  function automatic longint unsigned slot_last(longint unsigned t);
    return t | 64'd63;
  endfunction

  class edt_desc;
    int              handle;
    int              queue;
    int              length;
    longint unsigned tdep;
    int              lane;
    longint          seq;
    longint          enq_cycle;
    longint unsigned wlo_enq;
    longint unsigned whi_enq;
    bit [4:0]        mask;
    bit              full_bank;
    bit              full_ovf;
    bit [3:0]        status_ok;
    int              max_latency;
    bit              plus_holds;
    longint          holds_at_enq;
    int              late_cycles;
    bit              may_be_lost;
    bit              appeared;
    int              status;
    bit              counted_l1;
    bit              counted_rec;
    bit              counted_ovf;
    bit              counted_lost;
    bit              open;
    bit              direct;
  endclass

  class edt_wheel_model;

    // run bookkeeping
    int     errors;
    int     max_errors;
    longint cyc;
    longint epoch;
    longint seq;

    // programmed registers, as the block holds them
    bit        enable;
    bit [7:0]  incr_ns;
    bit [31:0] incr_frac;
    bit [31:0] coarse;
    bit [31:0] horizon;
    bit [7:0]  lead;
    bit [31:0] time_hi_stage;

    // status bits: value and whether it is known
    bit     core_reset_bit;
    bit     core_reset_known;
    bit     loaded;
    bit     loaded_known;
    longint loaded_since;
    longint init_release_cycle;
    bit     in_core_reset;
    longint disable_since;

    // local time: main path and an alternative during a crossing
    bit [95:0] main_base;
    longint    main_extra_lo;
    longint    main_extra_hi;
    bit        alt_valid;
    bit [95:0] alt_base;
    longint    alt_extra_lo;
    longint    alt_extra_hi;
    longint    alt_expire;
    bit        alt_is_event;
    bit        frac_known;
    longint    sw_begin_cycle;
    bit [63:0] sw_value;
    bit        sw_pending;

    // a step that may land before or after a software time write
    longint    last_step_cycle;
    bit [95:0] last_step_delta;
    bit        meet_open;
    bit [95:0] meet_delta;
    bit        meet_pending;

    // wheel time bounds and their history
    longint unsigned wlo;
    longint unsigned whi;
    longint unsigned wlo_hist[$];
    longint          rel_cum[2][$];
    longint          stall_cum[2][$];
    longint          rel_count[2];
    longint          stall_count[2];

    // descriptors
    edt_desc  book[int];
    edt_desc  waiting[QUEUES][$];
    int       outstanding_count;
    int       lost_outstanding;
    int       slot_count[2][longint];
    int       rec_hi[2];
    int       ovf_hi;
    int       l1_poss[longint];
    int       l1_cert[longint];

    // order check
    bit        oc_valid[QUEUES];
    bit [30:0] oc_last[QUEUES];
    bit        oc_swept[QUEUES];

    // counters: lower and upper bound of the value the block may hold
    longint cnt_lo[N_COUNTERS + 1];
    longint cnt_hi[N_COUNTERS + 1];
    longint ring_lo[64][N_COUNTERS];
    longint last_event_cycle;

    // classification stays open while the port stalls
    edt_desc open_list[$];
    int      ready_streak;

    // lateness allowances, in clk cycles
    int late_base;
    int late_per_record;
    int catch_up;
    longint last_jump_cycle;
    int reach_lag;
    int trace_queue;
    int stage_depth;

    // cycles with enq_ready low, which hold the port register
    longint port_holds;

    // releases with order errors, counted and not failed while a test measures beyond
    // the order limits
    bit order_tally;
    bit order_seen;
    int order_errors;

    // last TIME_NS_LO read, for the snapshot registers
    bit [63:0] snap_ns;
    bit        snap_known;
    bit [31:0] snap_frac;
    bit        snap_frac_known;

    function new();
      errors = 0;
      max_errors = 25;
      in_core_reset = 0;
      rel_count[0] = 0;
      rel_count[1] = 0;
      stall_count[0] = 0;
      stall_count[1] = 0;
      late_base = 150;
      late_per_record = 12;
      catch_up = 3000;
      last_jump_cycle = -1000000;
      reach_lag = 300;
      trace_queue = -1;
      stage_depth = STAGE_DEPTH;
      port_holds = 0;
      order_tally = 0;
      order_seen = 0;
      order_errors = 0;
      cyc = 0;
      seq = 0;
      power_on();
    endfunction

    function void error(string msg);
      errors++;
      if (errors <= max_errors)
        $display("BENCH FAIL: cycle %0d: %s", cyc, msg);
    endfunction

    function void order_error(string msg);
      if (!order_tally) begin
        error(msg);
        return;
      end
      if (order_seen)
        return;
      order_seen = 1;
      order_errors++;
      if (order_errors <= 3)
        $display("order error at cycle %0d: %s", cyc, msg);
    endfunction

    // reset state

    function void power_on();
      clear_core();
      core_reset_bit = 1;
      core_reset_known = 1;
    endfunction

    function void clear_core();
      enable = 0;
      incr_ns = 0;
      incr_frac = 0;
      coarse = 0;
      horizon = 0;
      lead = 8'd128;
      time_hi_stage = 0;
      loaded = 0;
      loaded_known = 1;
      loaded_since = 0;
      init_release_cycle = -1;
      disable_since = cyc;
      main_base = 0;
      main_extra_lo = 0;
      main_extra_hi = 0;
      alt_valid = 0;
      alt_is_event = 0;
      frac_known = 1;
      sw_pending = 0;
      last_step_cycle = -1000000;
      last_step_delta = 0;
      meet_open = 0;
      meet_delta = 0;
      meet_pending = 0;
      wlo = 0;
      whi = 0;
      wlo_hist.delete();
      for (int l = 0; l < 2; l++) begin
        rel_cum[l].delete();
        stall_cum[l].delete();
      end
      epoch = cyc;
      book.delete();
      for (int q = 0; q < QUEUES; q++) begin
        waiting[q].delete();
        oc_valid[q] = 0;
        oc_last[q] = 0;
        oc_swept[q] = 0;
      end
      outstanding_count = 0;
      lost_outstanding = 0;
      open_list.delete();
      ready_streak = 0;
      slot_count[0].delete();
      slot_count[1].delete();
      rec_hi[0] = 0;
      rec_hi[1] = 0;
      ovf_hi = 0;
      l1_poss.delete();
      l1_cert.delete();
      for (int i = 0; i < N_COUNTERS; i++) begin
        cnt_lo[i] = 0;
        cnt_hi[i] = 0;
        for (int j = 0; j < 64; j++) ring_lo[j][i] = 0;
      end
      cnt_lo[C_WHEEL] = 0;
      cnt_hi[C_WHEEL] = 0;
      last_event_cycle = cyc;
      snap_ns = 0;
      snap_known = 1;
      snap_frac = 0;
      snap_frac_known = 1;
    endfunction

    function void core_reset_assert();
      clear_core();
      in_core_reset = 1;
      core_reset_bit = 1;
      core_reset_known = 1;
    endfunction

    function void core_reset_release();
      in_core_reset = 0;
      init_release_cycle = cyc;
      disable_since = cyc;
    endfunction

    // local time

    function bit [95:0] incr96();
      return {56'd0, incr_ns, incr_frac};
    endfunction

    function longint incr_ceil_ns();
      return longint'(incr_ns) + ((incr_frac != 0) ? 1 : 0);
    endfunction

    function real incr_real();
      return real'(incr_ns) + real'(incr_frac) / 4294967296.0;
    endfunction

    // the block's time is within one increment of the agent's, and so is the model's
    function longint tol_ns();
      if (incr_ns == 0 && incr_frac == 0)
        return 0;
      return longint'($ceil(2.0 * incr_real())) + 1;
    endfunction

    function int slot_cycles();
      if (incr_ns == 0 && incr_frac == 0)
        return 1000000000;
      return int'($ceil(real'(SLOT_NS + 2 * tol_ns()) / incr_real())) + 2;
    endfunction

    function longint unsigned band_lo();
      longint unsigned lo;
      longint unsigned t;
      longint d;
      d = tol_ns() + main_extra_lo;
      t = main_base[95:32];
      lo = (t > longint'(d)) ? t - d : 0;
      if (alt_valid) begin
        d = tol_ns() + alt_extra_lo;
        t = alt_base[95:32];
        t = (t > longint'(d)) ? t - d : 0;
        if (t < lo)
          lo = t;
      end
      return lo;
    endfunction

    function longint unsigned band_hi();
      longint unsigned hi;
      longint unsigned t;
      hi = main_base[95:32] + tol_ns() + main_extra_hi;
      if (alt_valid) begin
        t = alt_base[95:32] + tol_ns() + alt_extra_hi;
        if (t > hi)
          hi = t;
      end
      return hi;
    endfunction

    function longint unsigned now_ns();
      return main_base[95:32];
    endfunction

    function bit exact_time();
      return tol_ns() == 0 && main_extra_lo == 0 && main_extra_hi == 0 && !alt_valid;
    endfunction

    // an accepted descriptor may wait in the port while it or a lane stalls, so it can
    // become due or find its slot ended before it is classified and linked
    function void update_open(bit port_ready);
      ready_streak = port_ready ? ready_streak + 1 : 0;
      foreach (open_list[i]) begin
        edt_desc d = open_list[i];
        longint unsigned wh;
        wh = whi + 4 * incr_ceil_ns();
        if (!d.appeared && d.tdep <= wh && !d.mask[K_DUE] && (d.mask & 5'b10000) == 0) begin
          count_mask(d.mask, -1, 1);
          d.mask[K_DUE] = 1;
          count_mask(d.mask, 1, 1);
        end
        if (slot_last(d.tdep) <= wh)
          d.direct = 1;
      end
      if (ready_streak >= 8) begin
        foreach (open_list[i]) open_list[i].open = 0;
        open_list.delete();
      end
    endfunction

    // called once per clk rising edge, after the port samples of that edge
    function void tick(bit core_in_reset);
      int slot;
      cyc++;
      if (!core_in_reset) begin
        main_base += incr96();
        if (alt_valid) begin
          alt_base += incr96();
          if (alt_expire >= 0 && cyc >= alt_expire) begin
            alt_valid = 0;
            if (alt_is_event && !loaded_known) begin
              loaded = 1;
              loaded_known = 1;
            end
          end
        end
      end
      if (band_lo() > wlo)
        wlo = band_lo();
      if (band_hi() > whi)
        whi = band_hi();
      wlo_hist.push_back(wlo);
      for (int l = 0; l < 2; l++) begin
        rel_cum[l].push_back(rel_count[l]);
        stall_cum[l].push_back(stall_count[l]);
      end
      slot = int'(cyc % 64);
      for (int i = 0; i < N_COUNTERS; i++)
        ring_lo[slot][i] = cnt_lo[i];
    endfunction

    function longint unsigned wlo_at(longint c);
      longint i;
      i = c - epoch - 1;
      if (i < 0 || wlo_hist.size() == 0)
        return 0;
      if (i >= wlo_hist.size())
        return wlo;
      return wlo_hist[i];
    endfunction

    function longint hist_at(int kind, int lane, longint c);
      longint i;
      i = c - epoch - 1;
      if (i < 0)
        return 0;
      if (kind == 0) begin
        if (i >= rel_cum[lane].size()) return rel_count[lane];
        return rel_cum[lane][i];
      end
      if (i >= stall_cum[lane].size()) return stall_count[lane];
      return stall_cum[lane][i];
    endfunction

    // first cycle at or after 'from' at which W surely reached t
    function longint due_cycle(longint unsigned t, longint from);
      longint lo, hi, mid;
      if (wlo_at(from) >= t)
        return from;
      lo = from;
      hi = cyc;
      if (wlo_at(hi) < t)
        return -1;
      while (hi - lo > 1) begin
        mid = (lo + hi) / 2;
        if (wlo_at(mid) >= t)
          hi = mid;
        else
          lo = mid;
      end
      return hi;
    endfunction

    // keep the old path as an alternative while a request crosses
    function void keep_old_path(longint expire);
      alt_valid = 1;
      alt_base = main_base;
      alt_extra_lo = main_extra_lo;
      alt_extra_hi = main_extra_hi;
      alt_expire = expire;
      alt_is_event = 1;
    endfunction

    // a request sampled on ts_clk; certain is 0 when it may be dropped
    function void ts_load(bit [63:0] value, bit [31:0] frac, bit certain);
      if (!certain) begin
        alt_valid = 1;
        alt_base = {value, frac};
        alt_extra_lo = 0;
        alt_extra_hi = 0;
        alt_expire = -1;
        alt_is_event = 0;
        cnt_hi[C_LOADS]++;
        loaded_known = loaded;
        return;
      end
      keep_old_path(cyc + SETTLE_CYCLES);
      if (value > main_base[95:32] + SLOT_NS)
        last_jump_cycle = cyc;
      main_base = {value, frac};
      main_extra_lo = 0;
      main_extra_hi = 0;
      frac_known = (incr_frac == 0);
      cnt_lo[C_LOADS]++;
      cnt_hi[C_LOADS]++;
      if (!loaded) begin
        loaded_known = 0;
        loaded_since = cyc;
      end
      last_event_cycle = cyc;
    endfunction

    // the load sets the base and the step is added to it
    function void ts_load_step(bit [63:0] value, bit [31:0] frac, bit [1:0] code, bit certain);
      if (!certain) begin
        ts_load(value, frac, 0);
        alt_base += step_value(code);
        cnt_hi[C_STEPS]++;
        return;
      end
      ts_load(value, frac, 1);
      main_base += step_value(code);
      if (code == 2'd2 && coarse > SLOT_NS)
        last_jump_cycle = cyc;
      last_step_cycle = cyc;
      last_step_delta = step_value(code);
      cnt_lo[C_STEPS]++;
      cnt_hi[C_STEPS]++;
    endfunction

    function bit [95:0] step_value(bit [1:0] code);
      case (code)
        2'd0: return {32'd0, 64'd1} << 32;
        2'd1: return -({32'd0, 64'd1} << 32);
        2'd2: return {32'd0, 32'd0, coarse} << 32;
        default: return -({32'd0, 32'd0, coarse} << 32);
      endcase
    endfunction

    function void ts_step(bit [1:0] code, bit certain);
      if (!certain) begin
        alt_valid = 1;
        alt_base = main_base + step_value(code);
        alt_extra_lo = main_extra_lo;
        alt_extra_hi = main_extra_hi;
        alt_expire = -1;
        alt_is_event = 0;
        cnt_hi[C_STEPS]++;
        return;
      end
      last_step_cycle = cyc;
      last_step_delta = step_value(code);
      // the alternative holds the written time here, so it is kept
      if (sw_pending) begin
        meet_open = 1;
        meet_delta += step_value(code);
        main_base += step_value(code);
        cnt_lo[C_STEPS]++;
        cnt_hi[C_STEPS]++;
        last_event_cycle = cyc;
        return;
      end
      keep_old_path(cyc + SETTLE_CYCLES);
      alt_is_event = 0;
      if (code == 2'd2 && coarse > SLOT_NS)
        last_jump_cycle = cyc;
      main_base += step_value(code);
      cnt_lo[C_STEPS]++;
      cnt_hi[C_STEPS]++;
      last_event_cycle = cyc;
    endfunction

    // an uncertain request is settled once the bench has read the time back
    function void resolve(bit applied, bit is_load);
      if (!alt_valid || alt_expire >= 0) begin
        error("resolve called without an uncertain time request");
        return;
      end
      if (applied) begin
        main_base = alt_base;
        main_extra_lo = alt_extra_lo;
        main_extra_hi = alt_extra_hi;
        if (is_load) begin
          cnt_lo[C_LOADS]++;
          loaded = 1;
        end else
          cnt_lo[C_STEPS]++;
      end else begin
        if (is_load)
          cnt_hi[C_LOADS]--;
        else
          cnt_hi[C_STEPS]--;
      end
      loaded_known = 1;
      alt_valid = 0;
    endfunction

    // software time write: the block applies it during the transfer
    function void sw_time_begin(bit [63:0] value);
      sw_pending = 1;
      sw_value = value;
      sw_begin_cycle = cyc;
      meet_open = cyc - last_step_cycle <= SETTLE_CYCLES;
      meet_delta = meet_open ? last_step_delta : 96'd0;
      alt_valid = 1;
      alt_base = {value, 32'd0};
      alt_extra_lo = 0;
      alt_extra_hi = 0;
      alt_expire = -1;
      alt_is_event = 0;
      if (!loaded) begin
        loaded_known = 0;
        loaded_since = cyc;
      end
    endfunction

    function void sw_time_end(bit applied);
      if (!sw_pending)
        return;
      sw_pending = 0;
      if (applied) begin
        if (alt_base[95:32] > main_base[95:32] + SLOT_NS)
          last_jump_cycle = cyc;
        main_base = alt_base;
        main_extra_lo = (tol_ns() == 0) ? 0 : incr_ceil_ns() * (cyc - sw_begin_cycle + 2) + 1;
        main_extra_hi = 0;
        frac_known = (incr_frac == 0) && (incr_ns == 0);
        cnt_lo[C_LOADS]++;
        cnt_hi[C_LOADS]++;
        loaded = 1;
        loaded_known = 1;
        last_event_cycle = cyc;
      end else if (!loaded)
        loaded_known = 1;
      alt_valid = 0;
      // a step that crossed during the write is added to it, or came first and was overwritten
      if (applied && meet_open) begin
        alt_valid = 1;
        alt_base = main_base;
        alt_extra_lo = main_extra_lo;
        alt_extra_hi = main_extra_hi;
        alt_expire = -1;
        alt_is_event = 0;
        main_base += meet_delta;
        meet_pending = 1;
      end
      meet_open = 0;
    endfunction

    // settle a software write that met a step, from a TIME_NS_LO read with the timer stopped
    function int meet_resolve(bit [31:0] value);
      bit [63:0] with_step, without;
      if (!meet_pending)
        return -1;
      meet_pending = 0;
      with_step = main_base[95:32];
      without = alt_base[95:32];
      alt_valid = 0;
      if (value == with_step[31:0])
        return 1;
      if (value == without[31:0]) begin
        main_base = alt_base;
        return 0;
      end
      error($sformatf("time 0x%08x after a step met a software write, expected 0x%08x or 0x%08x",
                      value, with_step[31:0], without[31:0]));
      return -1;
    endfunction

    // registers

    function void reg_written(bit [11:0] addr, bit [31:0] data, longint begin_cycle);
      longint widen;
      case (addr)
        A_CONTROL: begin
          if (!data[0] && enable) disable_since = cyc;
          enable = data[0];
        end
        A_STATUS: if (data[0]) begin
          core_reset_bit = 0;
          core_reset_known = 1;
        end
        A_INCR_NS, A_INCR_FRAC: begin
          real old_incr;
          old_incr = incr_real();
          if (addr == A_INCR_NS) incr_ns = data[7:0];
          else incr_frac = data;
          // the block took the new increment somewhere in the transfer
          widen = longint'($ceil((old_incr > incr_real() ? old_incr - incr_real() : incr_real() - old_incr) *
                                 real'(cyc - begin_cycle + 2))) + 1;
          main_extra_lo += widen;
          main_extra_hi += widen;
          frac_known = 0;
        end
        A_COARSE_STEP: coarse = data;
        A_HORIZON: horizon = data;
        A_CASCADE_LEAD: lead = data[7:0];
        A_TIME_NS_HI: time_hi_stage = data;
        default: ;
      endcase
    endfunction

    function bit init_done_at(longint c, output bit known);
      known = 1;
      if (in_core_reset || init_release_cycle < 0)
        return 0;
      if (c < init_release_cycle + 120)
        return 0;
      if (c > init_release_cycle + 400)
        return 1;
      known = 0;
      return 0;
    endfunction

    // expected value of a register, with the bits that are known
    function void reg_expect(bit [11:0] addr, longint c, output bit [31:0] value, output bit [31:0] known);
      bit k;
      bit init;
      value = 0;
      known = 32'hFFFF_FFFF;
      case (addr)
        A_ID: value = ID_VALUE;
        A_CONTROL: value = {31'd0, enable};
        A_STATUS: begin
          init = init_done_at(c, k);
          value[0] = core_reset_bit;
          known[0] = core_reset_known;
          value[1] = loaded;
          known[1] = loaded_known;
          value[2] = init;
          known[2] = k;
          value[3] = enable & loaded & init;
          known[3] = (known[1] && !loaded) || (k && !init) || !enable || (known[1] && k);
        end
        A_INCR_NS: value = {24'd0, incr_ns};
        A_INCR_FRAC: value = incr_frac;
        A_COARSE_STEP: value = coarse;
        A_HORIZON: value = horizon;
        A_CASCADE_LEAD: value = {24'd0, lead};
        A_TIME_NS_HI: begin
          value = snap_ns[63:32];
          known = snap_known ? 32'hFFFF_FFFF : 0;
        end
        A_TIME_FRAC: begin
          value = snap_frac;
          known = snap_frac_known ? 32'hFFFF_FFFF : 0;
        end
        A_ERROR_INJECT: value = 0;
        default: value = 0;
      endcase
    endfunction

    function bit is_counter(bit [11:0] addr);
      return addr >= A_COUNTERS && addr < A_COUNTERS + 4 * N_COUNTERS;
    endfunction

    function bit quiet();
      return outstanding_count == 0 && (cyc - last_event_cycle) > 64;
    endfunction

    // bounds of a counter read over a transfer from begin_cycle to now
    function void counter_bounds(int idx, longint begin_cycle, output longint lo, output longint hi);
      longint back;
      back = begin_cycle - 16;
      if (back < cyc - 63) back = cyc - 63;
      if (back < epoch + 1) back = epoch + 1;
      lo = ring_lo[int'(back % 64)][idx];
      if (lo > cnt_lo[idx]) lo = cnt_lo[idx];
      hi = cnt_hi[idx];
      if (!quiet() && idx != C_STEPS && idx != C_LOADS && idx != C_PARITY_ERROR && idx != C_RECORDS_LOST) begin
        lo = lo - 2 * stage_depth;
        hi = hi + 2 * stage_depth + 8;
      end
    endfunction

    // snapshot registers follow the last TIME_NS_LO read
    function void time_read(bit [31:0] lo_value, longint begin_cycle, longint unsigned band_lo_begin, longint unsigned band_hi_end);
      longint unsigned span;
      longint unsigned full;
      span = band_hi_end - band_lo_begin;
      full = {band_lo_begin[63:32], lo_value};
      if (full < band_lo_begin)
        full += 64'h1_0000_0000;
      if (full - band_lo_begin > span)
        error($sformatf("TIME_NS_LO read 0x%08x, outside [%0d, %0d]", lo_value, band_lo_begin, band_hi_end));
      snap_ns = full;
      snap_known = 1;
      snap_frac = main_base[31:0];
      snap_frac_known = frac_known && exact_time();
    endfunction

    // enqueue classification

    function longint unsigned min_ended_slot(int bank);
      longint k;
      if (slot_count[bank].first(k) && slot_last(longint'(k) << 6) <= whi)
        return k;
      return 64'hFFFF_FFFF_FFFF_FFFF;
    endfunction

    function bit cascade_window(longint unsigned period, longint unsigned lo, longint unsigned hi);
      longint unsigned start;
      longint unsigned from;
      longint unsigned upto;
      start = period * PERIOD_NS;
      from = (start > longint'(lead) * SLOT_NS + 256) ? start - longint'(lead) * SLOT_NS - 256 : 0;
      upto = start + 8 * SLOT_NS;
      return !(hi < from || lo > upto);
    endfunction

    function void count_mask(bit [4:0] mask, int sign, bit include_hi);
      int idx[5];
      int n;
      idx[K_DUE] = C_ENQ_DUE;
      idx[K_L0] = C_ENQ_LEVEL0;
      idx[K_L1] = C_ENQ_LEVEL1;
      idx[K_OVF] = C_ENQ_OVERFLOW;
      idx[K_REJ] = C_REJECT_HORIZON;
      n = $countones(mask);
      for (int k = 0; k < 5; k++) begin
        if (mask[k]) begin
          if (n == 1) cnt_lo[idx[k]] += sign;
          if (include_hi) cnt_hi[idx[k]] += sign;
        end
      end
      if ((mask & 5'b10001) == 0 && mask != 0) cnt_lo[C_WHEEL] += sign;
      if ((mask & 5'b01110) != 0 && include_hi) cnt_hi[C_WHEEL] += sign;
    endfunction

    // departure times have 48 bits and wrap; each is taken as the 64-bit time nearest W,
    // so that due, reach and horizon follow the signed difference modulo 2^48
    function longint unsigned unwrap48(longint unsigned t48);
      bit [47:0] diff;
      longint    ahead;
      diff = t48[47:0] - wlo[47:0];
      ahead = diff[47] ? longint'(diff) - (longint'(1) << 48) : longint'(diff);
      if (ahead < 0 && longint'(wlo) + ahead < 0) begin
        error($sformatf("departure time %0d lies before local time 0, which the model does not cover", t48));
        return t48;
      end
      return wlo + ahead;
    endfunction

    function void enqueue(stim_t s, int handle, longint unsigned tdep_port);
      edt_desc d;
      longint unsigned wl, wh, wlag;
      longint unsigned slot, period;
      longint unsigned oldest;
      longint key;
      bit due_c, due_p, l0_c, l0_p, l1_c, l1_p, ovf_p, rej_p, beyond_p;
      bit l1_free;
      longint unsigned tdep;

      tdep = unwrap48(tdep_port);
      if (book.exists(handle)) begin
        error($sformatf("bench reused handle %0d", handle));
        return;
      end
      d = new();
      d.handle = handle;
      d.queue = s.queue;
      d.length = s.length;
      d.tdep = tdep;
      d.lane = lane_of(s.queue);
      d.seq = seq++;
      d.enq_cycle = cyc;
      d.status_ok = s.status_ok;
      d.max_latency = s.max_latency;
      d.plus_holds = s.plus_holds;
      d.holds_at_enq = port_holds;
      d.late_cycles = s.late_cycles;
      d.may_be_lost = s.may_be_lost;
      d.appeared = 0;

      wl = wlo;
      wh = whi + 4 * incr_ceil_ns();
      wlag = wlo_at(cyc - reach_lag);
      d.wlo_enq = wl;
      d.whi_enq = wh;
      slot = tdep >> 6;
      period = tdep >> 14;
      key = longint'(d.lane) * 64'h100_0000_0000 + longint'(period);

      due_c = tdep <= wl;
      due_p = tdep <= wh;

      // level 0: reach from the oldest slot not walked, and the level-1 slot free
      l1_free = !l1_poss.exists(key) || l1_poss[key] == 0;
      l1_free = l1_free && !cascade_window(period, wl, wh);
      oldest = wlag >> 6;
      if (slot >= oldest + 200) begin
        longint unsigned m;
        m = min_ended_slot(d.lane);
        if (m < oldest) oldest = m;
      end
      l0_c = !due_p && (slot < oldest + 255) && l1_free;
      l0_p = !due_c && (slot < (wh >> 6) + 256) &&
             !(l1_cert.exists(key) && l1_cert[key] > 0 && wh < period * PERIOD_NS);

      // level 1: reach from the oldest level-1 slot not cascaded
      l1_c = !due_p && !l0_p && (period < (wlag >> 14) + 256);
      l1_p = !due_c && !l0_c && (period <= (wh >> 14) + 256);
      beyond_p = !due_c && !l0_c && !l1_c && (period >= (wlag >> 14) + 256);
      ovf_p = beyond_p && (tdep - wh <= horizon || tdep <= wh);
      rej_p = beyond_p && (tdep > wl) && (tdep - wl > horizon);

      d.mask = {rej_p, ovf_p, l1_p, l0_p, due_p};
      if (due_c) d.mask = 5'b00001;
      else if (l0_c) d.mask = 5'b00010 | {4'd0, due_p};
      if (d.mask == 0) begin
        error($sformatf("model left handle %0d (time %0d) without a class", handle, tdep));
        d.mask = 5'b11111;
      end

      d.full_bank = rec_hi[d.lane] >= RECORDS;
      d.full_ovf = ovf_hi >= OVERFLOW_ENTRIES;
      d.direct = slot_last(tdep) <= wh;
      d.open = 1;
      open_list.push_back(d);
      book[handle] = d;
      waiting[d.queue].push_back(d);
      outstanding_count++;
      if ((d.mask & 5'b01110) != 0) begin
        rec_hi[d.lane]++;
        d.counted_rec = 1;
        if (!slot_count[d.lane].exists(tdep >> 6)) slot_count[d.lane][tdep >> 6] = 0;
        slot_count[d.lane][tdep >> 6]++;
      end
      if (d.may_be_lost) begin
        lost_outstanding++;
        d.counted_lost = 1;
      end
      if (d.mask[K_OVF]) begin
        ovf_hi++;
        d.counted_ovf = 1;
      end
      if (d.mask[K_L1]) begin
        if (!l1_poss.exists(key)) l1_poss[key] = 0;
        l1_poss[key]++;
        if (d.mask == 5'b00100) begin
          if (!l1_cert.exists(key)) l1_cert[key] = 0;
          l1_cert[key]++;
        end
        d.counted_l1 = 1;
      end
      cnt_lo[C_ENQ_ACCEPTED]++;
      cnt_hi[C_ENQ_ACCEPTED]++;
      count_mask(d.mask, 1, 1);
      if (int'(s.queue) == trace_queue)
        $display("trace: cycle %0d enqueue handle %0d time %0d W %0d..%0d mask %b", cyc, handle, tdep, wl, wh, d.mask);
      last_event_cycle = cyc;
    endfunction

    // release checks

    function void leave_wheel(edt_desc d);
      longint key;
      key = longint'(d.lane) * 64'h100_0000_0000 + longint'(d.tdep >> 14);
      if (d.counted_rec) begin
        rec_hi[d.lane]--;
        slot_count[d.lane][d.tdep >> 6]--;
        if (slot_count[d.lane][d.tdep >> 6] == 0) slot_count[d.lane].delete(d.tdep >> 6);
      end
      if (d.counted_lost) lost_outstanding--;
      d.counted_lost = 0;
      if (d.counted_ovf) ovf_hi--;
      if (d.counted_l1) begin
        l1_poss[key]--;
        if (d.mask == 5'b00100 && l1_cert.exists(key)) l1_cert[key]--;
      end
      d.counted_rec = 0;
      d.counted_ovf = 0;
      d.counted_l1 = 0;
    endfunction

    function void refine(edt_desc d, bit [4:0] keep);
      bit [4:0] now_mask;
      now_mask = d.mask & keep;
      if (now_mask == 0) begin
        error($sformatf("handle %0d queue %0d time %0d: release does not fit any class (mask %b, kept %b)",
                        d.handle, d.queue, d.tdep, d.mask, keep));
        return;
      end
      if (now_mask == d.mask)
        return;
      count_mask(d.mask, -1, 1);
      d.mask = now_mask;
      count_mask(d.mask, 1, 1);
    endfunction

    function bit earlier31(bit [30:0] t, bit [30:0] last);
      bit [30:0] diff;
      diff = t - last;
      return diff[30];
    endfunction

    // due, or linked into a slot that had ended: either way it leaves by the direct path
    function bit direct_path(edt_desc d);
      return d.mask[K_DUE] || d.direct;
    endfunction

    function void order_rules(edt_desc y);
      foreach (waiting[y.queue][i]) begin
        edt_desc x = waiting[y.queue][i];
        if (x == y || x.may_be_lost || x.mask[K_REJ])
          continue;
        // records of one level-1 slot, or from the overflow table, that are due when the
        // cascade reads them leave directly in list order
        if (x.tdep <= whi && y.tdep <= whi &&
            ((x.mask[K_L1] && y.mask[K_L1] && (x.tdep >> 14) == (y.tdep >> 14)) || x.mask[K_OVF] || y.mask[K_OVF]))
          continue;
        // a level-1 record that was already due when the cascade read it can leave after
        // later records of its queue walked from level 0, and after due ones taken meanwhile
        if (x.mask[K_L1] && x.tdep <= whi && (y.mask[K_DUE] || y.mask[K_L0] || y.direct))
          continue;
        if (x.seq < y.seq) begin
          // y leaves ahead of x, enqueued before it
          bit ok;
          ok = 0;
          // time order
          if ((y.tdep >> 6) < (x.tdep >> 6) && x.mask != 5'b00001)
            ok = 1;
          // the stated case: a due descriptor passes one waiting in a slot that has not ended
          if (direct_path(y) && x.mask != 5'b00001 && wlo_at(y.enq_cycle) < slot_last(x.tdep))
            ok = 1;
          // a lane walks its ended slots before it takes a waiting due descriptor
          if (direct_path(x) && y.mask != 5'b00001)
            ok = 1;
          if (!ok)
            order_error($sformatf("queue %0d: handle %0d (time %0d) left ahead of handle %0d (time %0d), enqueued earlier",
                                  y.queue, y.handle, y.tdep, x.handle, x.tdep));
        end else begin
          // x came later into an earlier slot that had not ended, so its slot is walked first
          if ((x.tdep >> 6) < (y.tdep >> 6) && !direct_path(y) && !direct_path(x) &&
              x.whi_enq + 8 * incr_ceil_ns() < slot_last(y.tdep))
            order_error($sformatf("queue %0d: handle %0d (time %0d) left while handle %0d (earlier slot, time %0d) waits",
                                  y.queue, y.handle, y.tdep, x.handle, x.tdep));
        end
      end
    endfunction

    function void appear(int lane, int queue, int handle, int length, int status);
      edt_desc d;
      bit [3:0] allowed;
      longint dc;
      longint allowance;
      longint late;
      bit expect_flag, maybe_aged;
      bit [30:0] t31;

      if (!book.exists(handle)) begin
        error($sformatf("lane %0d released unknown or repeated handle %0d (queue %0d, status %0d)",
                        lane, handle, queue, status));
        return;
      end
      d = book[handle];
      order_seen = 0;
      if (queue == trace_queue)
        $display("trace: cycle %0d release handle %0d time %0d status %0d W %0d..%0d", cyc, handle, d.tdep, status, wlo, whi);
      if (d.appeared) begin
        error($sformatf("lane %0d released handle %0d twice", lane, handle));
        return;
      end
      if (d.queue != queue || d.length != length)
        error($sformatf("handle %0d: released as queue %0d length %0d, enqueued as queue %0d length %0d",
                        handle, queue, length, d.queue, d.length));
      if (d.lane != lane)
        error($sformatf("handle %0d of queue %0d released on lane %0d, its bank is %0d", handle, queue, lane, d.lane));

      // allowed status
      allowed = 0;
      if ((d.mask & 5'b01111) != 0) allowed |= 4'b0011;
      if (d.mask[K_REJ]) allowed |= 4'b0100;
      if ((d.mask[K_L0] || d.mask[K_L1]) && d.full_bank) allowed |= 4'b1000;
      if (d.mask[K_OVF] && d.full_ovf) allowed |= 4'b1000;
      if (d.status_ok != 0) allowed = d.status_ok;
      if (!allowed[status])
        error($sformatf("handle %0d queue %0d time %0d: status %0d, allowed mask %b (class mask %b)",
                        handle, queue, d.tdep, status, allowed, d.mask));

      if (d.max_latency >= 0) begin
        longint limit;
        limit = d.max_latency;
        // a port register that holds delays the descriptor in it
        if (d.plus_holds)
          limit += port_holds - d.holds_at_enq;
        if (cyc - d.enq_cycle > limit)
          error($sformatf("handle %0d (time %0d, W about %0d at enqueue): %0d cycles from enqueue to release, limit %0d with %0d cycles of enq_ready low",
                          handle, d.tdep, d.wlo_enq, cyc - d.enq_cycle, limit, limit - d.max_latency));
      end

      if (status <= 1) begin
        if (d.tdep > whi)
          error($sformatf("handle %0d queue %0d released early: departure %0d, W at most %0d",
                          handle, queue, d.tdep, whi));
        // lateness counts from enqueue for a due descriptor, else from the end of its slot
        dc = (d.mask == 5'b00001) ? d.enq_cycle : due_cycle(slot_last(d.tdep), d.enq_cycle);
        if (dc >= 0) begin
          late = cyc - dc;
          if (d.late_cycles >= 0)
            allowance = d.late_cycles;
          else begin
            allowance = late_base +
                        late_per_record * (hist_at(0, lane, cyc) - hist_at(0, lane, dc)) +
                        (hist_at(1, lane, cyc) - hist_at(1, lane, dc));
            // after a forward jump the lanes and the cascade catch up through the slots between
            if (dc < last_jump_cycle + catch_up)
              allowance += last_jump_cycle + catch_up - dc;
          end
          if (late > allowance)
            error($sformatf("handle %0d queue %0d time %0d late: %0d cycles after W passed %0d, allowed %0d",
                            handle, queue, d.tdep, late, (d.mask == 5'b00001) ? d.tdep : slot_last(d.tdep), allowance));
        end

        refine(d, 5'b01111);
        if (d.mask[K_DUE] && (d.mask & 5'b01100) == 0 && whi < slot_last(d.tdep))
          refine(d, 5'b00001);
        order_rules(d);

        // departure-order check
        t31 = d.tdep[30:0];
        expect_flag = 0;
        maybe_aged = 0;
        if (oc_valid[queue]) begin
          bit [30:0] behind;
          behind = whi[30:0] - oc_last[queue];
          expect_flag = earlier31(t31, oc_last[queue]);
          maybe_aged = !oc_swept[queue] && behind >= 31'h1FFF_F000;
        end
        if (oc_valid[queue] && oc_swept[queue])
          expect_flag = 0;
        if (status == 1 && !expect_flag)
          error($sformatf("handle %0d queue %0d flagged (status 1), not earlier than the queue's last departure",
                          handle, queue));
        if (status == 0 && expect_flag && !maybe_aged)
          error($sformatf("handle %0d queue %0d time %0d not flagged, last departure of the queue %0d (bits 30:0)",
                          handle, queue, d.tdep, oc_last[queue]));
        if (!oc_valid[queue] || oc_swept[queue] || (status == 0 && maybe_aged) || !earlier31(t31, oc_last[queue]))
          oc_last[queue] = t31;
        oc_valid[queue] = 1;
        oc_swept[queue] = 0;
        if (status == 1) begin
          cnt_lo[C_ORDER_FLAG0 + lane]++;
          cnt_hi[C_ORDER_FLAG0 + lane]++;
        end
      end else begin
        late = cyc - d.enq_cycle;
        allowance = (d.late_cycles >= 0) ? d.late_cycles :
                    late_base + late_per_record * (hist_at(0, lane, cyc) - hist_at(0, lane, d.enq_cycle)) +
                    (hist_at(1, lane, cyc) - hist_at(1, lane, d.enq_cycle));
        if (late > allowance)
          error($sformatf("reject of handle %0d queue %0d took %0d cycles, allowed %0d", handle, queue, late, allowance));
        if (status == 2)
          refine(d, 5'b10000);
        else begin
          // a full reject counts in REJECT_FULL only, not in the class it would have taken
          refine(d, 5'b01110);
          count_mask(d.mask, -1, 1);
          cnt_lo[C_REJECT_FULL]++;
          cnt_hi[C_REJECT_FULL]++;
        end
      end

      d.appeared = 1;
      d.status = status;
      leave_wheel(d);
      foreach (waiting[queue][i])
        if (waiting[queue][i] == d) begin
          waiting[queue].delete(i);
          break;
        end
      last_event_cycle = cyc;
    endfunction

    function void handshake(int lane, int handle);
      edt_desc d;
      if (!book.exists(handle)) begin
        error($sformatf("lane %0d handshake of unknown handle %0d", lane, handle));
        return;
      end
      d = book[handle];
      if (!d.appeared)
        error($sformatf("lane %0d handshake of handle %0d before it was offered", lane, handle));
      book.delete(handle);
      outstanding_count--;
      rel_count[lane]++;
      cnt_lo[C_RELEASE0 + lane]++;
      cnt_hi[C_RELEASE0 + lane]++;
      last_event_cycle = cyc;
    endfunction

    function void stall(int lane);
      stall_count[lane]++;
    endfunction

    // the bench waited long enough for the ageing sweep
    function void sweep_done();
      for (int q = 0; q < QUEUES; q++)
        if (oc_valid[q]) begin
          bit [30:0] behind;
          behind = wlo[30:0] - oc_last[q];
          if (behind >= 31'h2000_1000 && behind < 31'h3FFF_0000)
            oc_swept[q] = 1;
        end
    endfunction

    // descriptors lost to a parity error count as lost, not as missing
    function int lost_count();
      return lost_outstanding;
    endfunction

    function void forget_lost();
      int hs[$];
      foreach (book[h])
        if (!book[h].appeared && book[h].may_be_lost) hs.push_back(h);
      foreach (hs[i]) begin
        edt_desc d = book[hs[i]];
        leave_wheel(d);
        foreach (waiting[d.queue][j])
          if (waiting[d.queue][j] == d) begin
            waiting[d.queue].delete(j);
            break;
          end
        book.delete(hs[i]);
        outstanding_count--;
      end
    endfunction

    function void report_missing(int limit);
      int n;
      n = 0;
      foreach (book[h]) begin
        edt_desc d = book[h];
        if (d.may_be_lost) continue;
        n++;
        if (n <= limit)
          error($sformatf("handle %0d queue %0d time %0d (enqueued at cycle %0d, class mask %b) never %s",
                          d.handle, d.queue, d.tdep, d.enq_cycle, d.mask, d.appeared ? "taken" : "released"));
      end
      if (n > limit)
        error($sformatf("%0d descriptors in all were never released", n));
    endfunction

  endclass

endpackage
