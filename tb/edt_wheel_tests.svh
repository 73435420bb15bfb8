  // stimulus helpers

  function bit [9:0] queue_from(int lo, int hi);
    return 10'(urand(lo, hi));
  endfunction

  function bit [9:0] queue_not_multiple_of_4();
    bit [9:0] q;
    q = any_queue();
    if (q[1:0] == 0) q[0] = 1;
    return q;
  endfunction

  function int gap_for(int i, int rate_pct);
    return (i == 0) ? 0 : ((i + 1) * 100) / rate_pct - (i * 100) / rate_pct - 1;
  endfunction

  task push_paced(input int count, input int rate_pct, input int lead_min, input int lead_max);
    for (int i = 0; i < count; i++) begin
      stim_t s;
      s = mk_rel(any_queue(), urand(lead_min, lead_max));
      s.gap = gap_for(i, rate_pct);
      s.status_ok = 4'b0011;
      push(s);
    end
  endtask

  task push_due(input int count, input int rate_pct, input int back_max);
    for (int i = 0; i < count; i++) begin
      stim_t s;
      s = mk_rel(any_queue(), -longint'(m.tol_ns() + 2 + urand(0, back_max)));
      s.gap = gap_for(i, rate_pct);
      s.status_ok = 4'b0011;
      push(s);
    end
  endtask

  function real mpps(longint count, longint from, longint upto);
    return real'(count) * 1000.0 / (real'(upto - from) * period_ns);
  endfunction

  // sustained traffic for throughput and power

  task test_workload();
    longint unsigned t0;
    longint start;
    real paced, due;
    t0 = 64'd2_000_000_000 + 64'(urand(0, 1_000_000));
    watchdog_ns = 80_000;
    setup(1, INCR_FRAC_805, 1000, 32'd50_000_000, 128, t0);

    // paced: 0.40 a cycle, leads from 200 ns to 3 us
    start = m.cyc;
    window_releases = 0;
    count_window_from = start + 2800;
    count_window_to = start + 7000;
    push_paced(2800, 40, 200, 3000);
    wait_sent();
    if (m.cyc < count_window_to)
      m.error($sformatf("paced enqueue ended at cycle %0d, before the window end %0d", m.cyc, count_window_to));
    paced = mpps(window_releases, count_window_from, count_window_to);
    wait_drain();

    // due: 0.76 a cycle, up to 2 us in the past
    start = m.cyc;
    window_releases = 0;
    count_window_from = start + 300;
    count_window_to = start + 4800;
    push_due(3800, 76, 2000);
    wait_sent();
    cycles(40);
    due = mpps(window_releases, count_window_from, count_window_to);
    wait_drain();

    $display("FIGURE paced_mpps %0.1f", paced);
    $display("FIGURE due_mpps %0.1f", due);
  endtask

  // R1: due descriptors across every offset of a slot

  task test_due_latency();
    longint unsigned t0, w;
    int offsets[$];
    stim_t s;
    watchdog_ns = 60_000;
    t0 = 64'd61_035 * PERIOD_NS + 40 * SLOT_NS;

    // frozen time, so W is known exactly
    setup(0, 0, 64, 32'd50_000_000, 128, t0);
    cycles(40);
    for (int o = 0; o < 64; o++) begin
      if (o > 0) begin
        ts_step(2'd0);
        cycles(o == 63 ? 300 : 40);
      end
      w = t0 + o;
      if (m.wlo != w || m.whi != w)
        m.error($sformatf("model time %0d..%0d, expected exactly %0d", m.wlo, m.whi, w));
      offsets = '{0, 1, 2, 31, 62, 63};
      offsets.push_back(o);
      if (o < 63) offsets.push_back(o + 1);
      offsets.push_back(urand(0, 63));
      foreach (offsets[i]) begin
        s = mk(any_queue(), w - offsets[i]);
        s.max_latency = 6;
        s.status_ok = 4'b0011;
        push(s);
        wait_sent();
        cycles(9);
      end

      // one just after W, which waits for its slot to end
      s = mk(queue_on(o % 2), w + 1 + urand(0, 2));
      s.status_ok = 4'b0011;
      push(s);
      wait_sent();
    end

    // running time: every offset again, with a margin for the time tolerance
    wr(A_INCR_NS, 32'd1);
    wr(A_INCR_FRAC, INCR_FRAC_805);
    ts_load(t0 + 4000);
    cycles(400);
    for (int i = 0; i < 192; i++) begin
      s = mk_rel(any_queue(), -longint'(m.tol_ns() + 1 + (i % 64)));
      s.max_latency = 6;
      s.status_ok = 4'b0011;
      push(s);
      wait_sent();
      cycles(urand(8, 40));
    end
  endtask

  // R2 and R10: level 1, both cascade passes, a large level-1 slot

  task test_cascade();
    longint unsigned t0, p1, p2, s_stall, st;
    longint unsigned big_t[$];
    bit [9:0] big_q[$];
    int group[longint][$];
    int big_per_bank;
    stim_t s;
    watchdog_ns = 120_000;
    t0 = 64'd91_553 * PERIOD_NS + 200 * SLOT_NS + 7;
    setup(1, INCR_FRAC_805, 1000, 32'd100_000_000, 128, t0);
    m.late_per_record = 2;
    p1 = period_start(t0) + PERIOD_NS;
    p2 = p1 + PERIOD_NS;

    // period p2 gets most of each bank in shuffled fine-time order; the lead pass
    // links slots 0 to 127 and the drain the rest
    big_per_bank = 1900;
    for (int i = 0; i < 2 * big_per_bank; i++) begin
      big_q.push_back(queue_on(i % 2));
      big_t.push_back(p2 + urand(0, PERIOD_NS - 1));
    end
    // within one slot a queue keeps its enqueue order, so no offender is expected
    for (int i = 0; i < big_t.size(); i++)
      group[(longint'(big_q[i]) << 32) | longint'(big_t[i] >> 6)].push_back(i);
    foreach (group[k]) begin
      longint unsigned ts[$];
      int members[$];
      members = group[k];
      foreach (members[j]) ts.push_back(big_t[members[j]]);
      ts.sort();
      foreach (members[j]) big_t[members[j]] = ts[j];
    end

    // period p1 is already in its cascade window: arrivals for it meanwhile, 2 to 6 us
    // ahead of their offer
    for (int i = 0; i < big_t.size(); i++) begin
      s = mk(big_q[i], big_t[i]);
      s.status_ok = 4'b0001;
      push(s);
      if (i % 40 == 39) begin
        s = mk_rel(any_queue(), urand(2000, 6000));
        s.status_ok = 4'b0011;
        push(s);
      end
    end

    // lane 0 held back across a slot end, with leads of 254 and 255 slots
    s_stall = p1 + 80 * SLOT_NS;
    wait_until_w(s_stall - 30 * SLOT_NS);
    for (int i = 0; i < 60; i++) begin
      s = mk(queue_on(0), s_stall + urand(0, 63));
      s.status_ok = 4'b0011;
      push(s);
    end
    wait_sent();
    wait_until_w(s_stall + 40);
    hold_until[0] = m.cyc + 300;
    wait_until_w(slot_last(s_stall) + 1);
    cycles(20);
    st = slot_start(m.now_ns());
    for (int i = 0; i < 4; i++) begin
      s = mk(queue_on(i % 2), st + 255 * SLOT_NS + urand(0, 63));
      s.status_ok = 4'b0011;
      push(s);
      s = mk(queue_on(i % 2), st + 254 * SLOT_NS + urand(0, 63));
      s.status_ok = 4'b0011;
      push(s);
    end
    wait_sent();

    // arrivals for p2 while its level-1 slot is being cascaded
    wait_until_w(p2 - 150 * SLOT_NS);
    while (m.now_ns() < p2 + 10 * SLOT_NS) begin
      longint unsigned t;
      cycles(50);
      // once p2 has begun its drain holds the bank, so arrivals then aim past it
      t = p2 + urand((m.now_ns() < p2) ? 20 : 150, 255) * SLOT_NS + urand(0, 63);
      if (t > m.now_ns() + 200) begin
        s = mk(queue_from(1000, 1023), t);
        s.status_ok = 4'b0011;
        push(s);
      end
    end

    wait_until_w(p2 + PERIOD_NS + SLOT_NS);
    wait_drain();

    // every record is free again: a full bank each, then one more each; the fill
    // can take 10 us, so the records stand near the end of the level-0 reach
    st = slot_start(m.now_ns()) + 240 * SLOT_NS;
    for (int i = 0; i < 2 * RECORDS; i++) begin
      s = mk(queue_on(i % 2), st + urand(0, 3) * SLOT_NS + urand(0, 63));
      s.status_ok = 4'b0011;
      push(s);
    end
    for (int l = 0; l < 2; l++) begin
      s = mk(queue_on(l), st + 2 * SLOT_NS);
      s.status_ok = 4'b1000;
      push(s);
    end
    wait_sent();
    wait_drain();
  endtask

  // overflow, rescan, horizon and full rejects, with time moved quickly

  task test_overflow();
    longint unsigned t0, w, base;
    longint unsigned far[4];
    stim_t s;
    watchdog_ns = 150_000;
    // 64 ns a cycle, and coarse steps of 500 us to cover level-1 turns
    t0 = 64'd250 * (64'd256 * PERIOD_NS) + 3 * PERIOD_NS + 100;
    setup(64, 0, 500_000, 32'd12_000_000, 128, t0);
    m.late_base = 3000;
    m.reach_lag = 2000;

    // bank 0 full, then one more there and one in bank 1; at 64 ns a cycle the
    // fill takes about 16 periods, so the records stand 24 to 28 periods ahead
    if (verbose) $display("overflow: bank fill at cycle %0d", m.cyc);
    base = period_start(m.now_ns()) + 24 * PERIOD_NS;
    for (int i = 0; i < RECORDS; i++) begin
      s = mk(queue_on(0), base + urand(0, 4 * PERIOD_NS));
      s.status_ok = 4'b0011;
      push(s);
    end
    s = mk(queue_on(0), base + 5 * PERIOD_NS);
    s.status_ok = 4'b1000;
    push(s);
    s = mk(queue_on(1), base + 5 * PERIOD_NS);
    s.status_ok = 4'b0001;
    push(s);
    wait_sent();
    ts_step(2'd2);
    cycles(40);
    rd_check(A_TIME_NS_LO);
    rd_check(A_COUNTERS + 4 * C_STEPS);
    wait_drain();

    // beyond level 1 within the horizon, and past it
    if (verbose) $display("overflow: far entries at cycle %0d, %0d outstanding", m.cyc, m.outstanding_count);
    w = m.now_ns();
    for (int i = 0; i < 50; i++) begin
      s = mk(any_queue(), w + 4_500_000 + urand(0, 7_000_000));
      s.status_ok = 4'b0011;
      push(s);
    end
    far[0] = w + 12_100_000;
    far[1] = w + 50_000_000;
    far[2] = w + 1_000_000_000;
    far[3] = 64'h0000_7FFF_0000_0000;
    for (int i = 0; i < 12; i++) begin
      s = mk(any_queue(), far[i % 4] + urand(0, 1000));
      s.status_ok = 4'b0100;
      push(s);
    end
    s = mk_rel(any_queue(), 12_000_000 - 2000);
    s.status_ok = 4'b0011;
    push(s);
    s = mk_rel(any_queue(), 12_000_000 + 2000);
    s.status_ok = 4'b0100;
    push(s);
    wait_sent();

    // the overflow table full, then one more
    for (int i = 0; i < OVERFLOW_ENTRIES - 51; i++) begin
      s = mk(any_queue(), w + 6_000_000 + urand(0, 3_000_000));
      s.status_ok = 4'b0011;
      push(s);
    end
    wait_sent();
    s = mk(any_queue(), w + 7_000_000);
    s.status_ok = 4'b1000;
    push(s);
    wait_sent();
    cycles(40);
    rd_check(A_COUNTERS + 4 * C_ENQ_OVERFLOW);
    rd_check(A_COUNTERS + 4 * C_REJECT_HORIZON);
    rd_check(A_COUNTERS + 4 * C_REJECT_FULL);

    // three level-1 turns in coarse steps; entries come back on the rescans
    if (verbose) $display("overflow: steps at cycle %0d, %0d outstanding", m.cyc, m.outstanding_count);
    for (int i = 0; i < 28; i++) begin
      ts_step(2'd2);
      cycles(400);
    end
    wait_drain(20000);
  endtask

  // R13: back-pressure

  task wait_releases(input int lane, input int count);
    int target, n;
    target = m.rel_count[lane] + count;
    n = 0;
    while (m.rel_count[lane] < target && n < 5000) begin
      @(posedge clk);
      n++;
    end
  endtask

  task test_backpressure();
    longint unsigned t0, st;
    int holds[7];
    int pct0[4], pct1[4];
    longint walked;
    stim_t s;
    watchdog_ns = 60_000;
    t0 = 64'd7_777 * PERIOD_NS + 30 * SLOT_NS;
    setup(1, INCR_FRAC_805, 1000, 32'd50_000_000, 128, t0);

    // long walks on both lanes: 450 records a lane in one slot, 150 in the next
    st = slot_start(m.now_ns()) + 80 * SLOT_NS;
    for (int i = 0; i < 1200; i++) begin
      s = mk(queue_on(i % 2), st + ((i < 900) ? 0 : SLOT_NS) + urand(0, 63));
      s.status_ok = 4'b0011;
      push(s);
    end
    wait_sent();
    wait_until_w(slot_last(st));

    // holds of the staging depth and others, at different points of each walk; 50
    // handshakes between holds keep the burst after one out of the rate seen by the next
    holds = '{16, 8, 16, 1, 17, 30, 16};
    fork
      begin
        foreach (holds[i]) begin
          wait_releases(0, 50);
          hold_request[0] = holds[i];
          cycles(holds[i] + stage_depth + 2);
        end
      end
      begin
        cycles(7);
        foreach (holds[i]) begin
          wait_releases(1, 53);
          hold_request[1] = holds[6 - i];
          cycles(holds[6 - i] + stage_depth + 2);
        end
      end
    join
    wait_drain();
    if (bubbles_checked < 10)
      m.error($sformatf("only %0d no-bubble checks were made", bubbles_checked));

    // ready toggled independently and at random under mixed traffic
    pct0 = '{50, 80, 25, 65};
    pct1 = '{70, 30, 90, 45};
    for (int phase = 0; phase < 4; phase++) begin
      ready_pct[0] = pct0[phase];
      ready_pct[1] = pct1[phase];
      for (int i = 0; i < 700; i++) begin
        if (i % 3 == 0)
          s = mk_rel(any_queue(), -longint'(m.tol_ns() + 2 + urand(0, 500)));
        else
          s = mk_rel(any_queue(), urand(20, 2500));
        s.status_ok = 4'b0011;
        s.gap = urand(0, 2);
        push(s);
      end
      if (phase == 2) begin
        hold_until[0] = m.cyc + 400;
        hold_until[1] = m.cyc + 150;
      end
      wait_sent();
    end
    ready_pct[0] = 100;
    ready_pct[1] = 100;
    wait_drain();

    // inserts to a bank while its lane walks a long slot: the bank's round robin
    // serves them within a few cycles, so at one every five cycles the insert
    // queue never fills and the port does not wait for the walk to end
    for (int bank = 1; bank >= 0; bank--) begin
      st = slot_start(m.now_ns()) + 40 * SLOT_NS;
      for (int i = 0; i < 700; i++) begin
        s = mk(queue_on(bank), st + urand(0, 63));
        s.status_ok = 4'b0011;
        push(s);
      end
      wait_sent();
      walked = m.rel_count[bank];
      wait_until_w(slot_last(st));
      cycles(40);
      enq_stall_max = 0;
      for (int i = 0; i < 100; i++) begin
        s = mk_rel(queue_on(bank), urand(3000, 9000));
        s.status_ok = 4'b0011;
        s.gap = 4;
        push(s);
      end
      wait_sent();
      if (verbose)
        $display("bank %0d: enq_ready low for at most %0d cycles, %0d walked meanwhile",
                 bank, enq_stall_max, m.rel_count[bank] - walked);
      if (enq_stall_max > 4)
        m.error($sformatf("bank %0d: enq_ready low for %0d cycles while its lane walked, inserts at one in five cycles",
                          bank, enq_stall_max));
      else if (m.rel_count[bank] - walked >= 700)
        m.error("bench: the walk ended before the last insert");
      wait_drain();
    end
  endtask

  // R5 and R6: departure order

  task push_when_idle(input stim_t s);
    while (stim.size() > 0) @(posedge clk);
    push(s);
  endtask

  task test_order();
    longint unsigned t0, t, w, a;
    longint unsigned last_t[2];
    bit [9:0] qa[2], qc[2], qs[2];
    bit [9:0] s1[$];
    bit [30:0] s1_last[$];
    bit stop, pause;
    stim_t s;
    watchdog_ns = 90_000;
    t0 = 64'd123_457 * PERIOD_NS + 10 * SLOT_NS;
    setup(1, INCR_FRAC_805, 1000, 32'd50_000_000, 128, t0);
    // test queues come from 1000 to 1023, background from 0 to 999
    for (int l = 0; l < 2; l++) begin
      qa[l] = 10'd1000; while (lane_of(qa[l]) != l) qa[l]++;
      qc[l] = qa[l] + 10'd2; while (lane_of(qc[l]) != l) qc[l]++;
      qs[l] = qc[l] + 10'd2; while (lane_of(qs[l]) != l) qs[l]++;
      last_t[l] = 0;
    end
    ready_pct[0] = 85;
    ready_pct[1] = 75;

    // background on both lanes; the test queues in time order
    stop = 0;
    pause = 0;
    fork
      begin
        int i;
        i = 0;
        while (!stop) begin
          bit [9:0] q;
          if (pause) begin
            @(posedge clk);
            continue;
          end
          q = queue_from(0, 999);
          if (i % 2 == 0)
            s = mk_rel(q, urand(50, 3000));
          else
            s = mk_rel(q, -longint'(m.tol_ns() + 2 + urand(0, 800)));
          s.status_ok = 4'b0011;
          s.gap = urand(1, 3);
          push_when_idle(s);
          i++;
        end
      end
      begin
        for (int i = 0; i < 120; i++) begin
          int l;
          l = i % 2;
          cycles(40);
          w = m.now_ns();
          case (urand(0, 3))
            0: t = w + urand(100, 2000);
            1: t = w + urand(5000, 12000);
            2: t = (last_t[l] + m.tol_ns() + 4 < w) ? w - m.tol_ns() - 2 - urand(0, 20) : w + 200;
            default: t = w + 64 + urand(0, 64);
          endcase
          if (t < last_t[l]) t = last_t[l];
          last_t[l] = t;
          s = mk(qa[l], t);
          s.status_ok = 4'b0011;
          push(s);

          // the stated case: a due descriptor passes one that waits in its slot
          if (i % 8 == 5) begin
            pause = 1;
            wait_sent();
            while ((m.now_ns() % SLOT_NS) > 20) @(posedge clk);
            a = m.now_ns() + 12;
            s = mk(qs[l], a);
            s.status_ok = 4'b0011;
            push(s);
            wait_sent();
            while (m.wlo < a + 3) @(posedge clk);
            s = mk(qs[l], m.wlo - 1);
            s.status_ok = 4'b0011;
            push(s);
            wait_sent();
            pause = 0;
          end

          // out of time order: one slot reversed, and due reversed
          if (i % 8 == 2) begin
            t = slot_start(m.now_ns()) + 8 * SLOT_NS;
            s = mk(qc[l], t + 50);
            s.status_ok = 4'b0011;
            push(s);
            s = mk(qc[l], t + 10);
            s.status_ok = 4'b0011;
            push(s);
          end
          if (i % 8 == 7) begin
            s = mk_rel(qc[l], -200);
            s.status_ok = 4'b0011;
            push(s);
            s = mk_rel(qc[l], -600);
            s.status_ok = 4'b0011;
            push(s);
          end
        end
        stop = 1;
      end
    join
    wait_drain();
    ready_pct[0] = 100;
    ready_pct[1] = 100;
    check_counters();

    // R6: the queues' entries, then the time 0.3 s and 3 s forward
    for (int i = 0; i < QUEUES; i++)
      if (m.oc_valid[i]) begin
        s1.push_back(10'(i));
        s1_last.push_back(m.oc_last[i]);
      end

    ts_load(m.now_ns() + 300_000_000);
    cycles(1500);
    m.sweep_done();
    // 0.3 s behind: still valid, so an older time is flagged
    for (int i = 0; i < 32 && i < s1.size(); i++) begin
      longint unsigned full;
      full = (m.now_ns() & ~64'h7FFF_FFFF) | longint'(s1_last[i]);
      if (full > m.now_ns()) full -= 64'h8000_0000;
      s = mk(s1[i], full - 1000);
      s.status_ok = 4'b0010;
      push(s);
    end
    wait_drain();

    ts_load(m.now_ns() + 64'd2_700_000_000);
    cycles(1500);
    m.sweep_done();
    // 3 s behind: swept, so a time the stale entry would flag is released with status 0
    for (int i = 0; i < s1.size(); i++) begin
      longint unsigned full;
      full = m.now_ns() - 64'd3_000_000_000;
      full = (full & ~64'h7FFF_FFFF) | longint'(s1_last[i]);
      s = mk(s1[i], full + 1_200_000_000);
      if (s.tdep > m.now_ns() - 100) s.tdep = m.now_ns() - 100;
      s.status_ok = 4'b0001;
      push(s);
    end
    wait_drain();
    // and traffic in time order after the sweep
    for (int i = 0; i < 64; i++) begin
      s = mk_rel(queue_from(1010, 1023), -longint'(6000 - i * 40));
      s.status_ok = 4'b0001;
      push(s);
    end
    wait_drain();
  endtask

  // R3: steps and loads

  task resync_time();
    ts_load(m.now_ns() + 10_000);
    cycles(40);
  endtask

  task test_steps();
    longint unsigned t0, w, st, p;
    stim_t s;
    watchdog_ns = 120_000;
    t0 = 64'd33_333 * PERIOD_NS + 100 * SLOT_NS;
    setup(1, INCR_FRAC_805, 40_000, 32'd50_000_000, 128, t0);

    // steps of 1 ns under traffic
    push_paced(900, 30, 50, 3000);
    for (int i = 0; i < 24; i++) begin
      ts_step(2'(urand(0, 1)));
      cycles(urand(60, 120));
    end
    wait_sent();

    // backward coarse step: W holds, so nothing leaves twice or early
    ts_step(2'd3);
    cycles(40);
    push_paced(300, 30, 50, 2000);
    push_due(100, 30, 30_000);
    for (int i = 0; i < 40; i++) begin
      s = mk(any_queue(), m.whi + urand(100, 3000));
      s.status_ok = 4'b0011;
      push(s);
    end
    wait_sent();
    cycles(500);
    ts_step(2'd2);
    cycles(40);
    wait_drain();

    // loads forward and back, and a software time write
    ts_load(m.now_ns() + 5000);
    cycles(60);
    push_paced(200, 30, 50, 2000);
    wait_sent();
    w = m.now_ns() + 3000;
    wr(A_TIME_NS_HI, w[63:32]);
    wr(A_TIME_NS_LO, w[31:0]);
    rd_check(A_TIME_NS_LO);
    rd_check(A_TIME_NS_HI);
    rd_check(A_TIME_FRAC);
    rd_check(A_STATUS);
    push_paced(200, 30, 50, 2000);
    wait_sent();
    resync_time();
    ts_load(m.now_ns() - 2000);
    cycles(60);
    push_due(100, 25, 3000);
    push_paced(100, 25, 50, 3000);
    wait_sent();
    cycles(300);
    resync_time();
    wait_drain();

    // a load with a coarse step on one ts_clk edge, back behind W, then past it
    push_paced(300, 30, 50, 2500);
    cycles(200);
    ts_load_step(m.now_ns() + 5000, 0, 2'd3);
    cycles(40);
    rd_check(A_TIME_NS_LO);
    cycles(300);
    ts_load_step(m.whi + 3000 - 40_000, 0, 2'd2);
    cycles(40);
    rd_check(A_TIME_NS_LO);
    rd_check(A_COUNTERS + 4 * C_STEPS);
    rd_check(A_COUNTERS + 4 * C_LOADS);
    wait_sent();
    wait_drain();

    // R3: a 40 us forward step, with enqueues 250 to 255 periods ahead during catch-up
    w = m.now_ns();
    for (int i = 0; i < 200; i++) begin
      s = mk(any_queue(), w + 500 + urand(0, 38_000));
      s.status_ok = 4'b0011;
      push(s);
    end
    for (int i = 0; i < 60; i++) begin
      s = mk(any_queue(), period_start(w) + (2 + i % 2) * PERIOD_NS + urand(0, 200) * SLOT_NS);
      s.status_ok = 4'b0011;
      push(s);
    end
    wait_sent();
    ts_step(2'd2);
    cycles(10);
    p = period_start(m.now_ns());
    for (int i = 0; i < 48; i++) begin
      s = mk(queue_on(i % 2), p + (250 + i % 6) * PERIOD_NS + urand(0, 2) * SLOT_NS + urand(0, 63));
      s.status_ok = 4'b0011;
      push(s);
    end
    wait_sent();
    cycles(1500);
    // then to each of those periods in turn
    for (int k = 250; k < 256; k++) begin
      ts_load(p + k * PERIOD_NS - 500);
      wait_until_w(p + k * PERIOD_NS + 3 * SLOT_NS + 64);
      cycles(100);
    end
    wait_drain();

    // R3: leads of 254 and 255 slots while lane 0 still walks an ended slot
    st = slot_start(m.now_ns()) + 20 * SLOT_NS;
    for (int i = 0; i < 60; i++) begin
      s = mk(queue_on(0), st + urand(0, 63));
      s.status_ok = 4'b0011;
      push(s);
    end
    wait_sent();
    wait_until_w(st + 40);
    hold_until[0] = m.cyc + 400;
    wait_until_w(slot_last(st) + 1);
    cycles(10);
    w = slot_start(m.now_ns());
    for (int i = 0; i < 8; i++) begin
      s = mk(queue_on(i % 2), w + (254 + i % 2) * SLOT_NS + urand(0, 63));
      s.status_ok = 4'b0011;
      push(s);
    end
    wait_sent();
    cycles(1200);
    ts_load(w + 253 * SLOT_NS);
    wait_until_w(w + 257 * SLOT_NS);
    wait_drain();
  endtask

  // registers

  task ahb_expect_idle(input bit [11:0] addr, input bit [1:0] trans, input bit sel);
    ahb_req_t r;
    bit [31:0] d, d2;
    r = '{AHB_IDLE, addr, 1'b1, 32'h1, 3'b010, trans, sel, 12'd0, 1'b0, 32'd0};
    ahb_submit(r, d, d2);
  endtask

  task ahb_pair_req(input bit [11:0] a1, input bit w1, input bit [31:0] d1,
                              input bit [11:0] a2, input bit w2, input bit [31:0] d2,
                              output bit [31:0] r1, output bit [31:0] r2);
    ahb_req_t r;
    r = '{AHB_PAIR, a1, w1, d1, 3'b010, 2'b10, 1'b1, a2, w2, d2};
    ahb_submit(r, r1, r2);
  endtask

  task test_registers();
    bit [11:0] rw_regs[6];
    bit [31:0] patterns[7];
    bit [11:0] unmapped[11];
    bit [11:0] ro_regs[3];
    bit [11:0] unaligned[5];
    bit [2:0]  sizes[4];
    bit [31:0] v, r1, r2;
    longint unsigned t0, p;
    stim_t s;
    watchdog_ns = 100_000;

    // reset values
    poll_status(2, 1);
    for (int a = 0; a < 12'h080; a += 4)
      rd_check(12'(a));

    // read and write back
    rw_regs = '{A_INCR_FRAC, A_COARSE_STEP, A_HORIZON, A_INCR_NS, A_CASCADE_LEAD, A_CONTROL};
    patterns = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_A5A5, 32'h5A5A_5A5A, 32'h0000_0001, 32'h8000_0000, 32'h0000_0080};
    foreach (rw_regs[i])
      foreach (patterns[j]) begin
        wr(rw_regs[i], patterns[j]);
        rd_check(rw_regs[i]);
      end
    wr(A_INCR_NS, 0);
    wr(A_INCR_FRAC, 0);
    wr(A_CASCADE_LEAD, 128);

    // ENABLE alone does not make the block ready
    wr(A_CONTROL, 1);
    rd_check(A_STATUS);
    cycles(100);
    wr(A_CONTROL, 0);

    // read-only registers ignore writes
    ro_regs = '{A_ID, A_TIME_FRAC, A_ERROR_INJECT};
    foreach (ro_regs[i]) begin
      wr(ro_regs[i], 32'hFFFF_FFF0);
      rd_check(ro_regs[i]);
    end
    for (int i = 0; i < N_COUNTERS; i++) begin
      wr(A_COUNTERS + 12'(4 * i), 32'hFFFF_FFFF);
      rd_check(A_COUNTERS + 12'(4 * i));
    end
    wr(A_STATUS, 32'hFFFF_FFFE);
    rd_check(A_STATUS);
    wr(A_STATUS, 32'h1);
    rd_check(A_STATUS);

    // unmapped addresses
    unmapped = '{12'h030, 12'h034, 12'h038, 12'h03C, 12'h07C, 12'h080, 12'h0FC, 12'h100, 12'h400, 12'h800, 12'hFFC};
    foreach (unmapped[i]) begin
      wr(unmapped[i], 32'hFFFF_FFFF);
      rd_check(unmapped[i]);
    end
    for (int a = 0; a < 12'h080; a += 4)
      rd_check(12'(a));

    // ERROR for other sizes and for unaligned addresses, with no effect
    sizes = '{3'd0, 3'd1, 3'd3, 3'd4};
    foreach (sizes[i]) begin
      ahb_access(A_CONTROL, 1, 32'h1, sizes[i], v);
      ahb_access(A_HORIZON, 0, 0, sizes[i], v);
    end
    unaligned = '{12'h005, 12'h006, 12'h007, 12'h011, 12'h022};
    foreach (unaligned[i]) begin
      ahb_access(unaligned[i], 1, 32'hFFFF_FFFF, 3'b010, v);
      ahb_access(unaligned[i], 0, 0, 3'b010, v);
    end
    rd_check(A_CONTROL);
    rd_check(A_HORIZON);
    rd_check(A_COARSE_STEP);
    rd_check(A_INCR_NS);

    // IDLE and BUSY, and transfers without hsel: OKAY, no wait state, no effect
    ahb_expect_idle(A_CONTROL, 2'b00, 1);
    ahb_expect_idle(A_CONTROL, 2'b01, 1);
    ahb_expect_idle(A_CONTROL, 2'b10, 0);
    ahb_expect_idle(A_HORIZON, 2'b11, 0);
    rd_check(A_CONTROL);
    rd_check(A_HORIZON);

    // pipelined transfers
    ahb_pair_req(A_COARSE_STEP, 1, 32'h1234_5678, A_HORIZON, 1, 32'h0BAD_F00D, r1, r2);
    ahb_pair_req(A_COARSE_STEP, 0, 0, A_HORIZON, 0, 0, r1, r2);
    if (r1 != 32'h1234_5678 || r2 != 32'h0BAD_F00D)
      m.error($sformatf("pipelined reads 0x%08x 0x%08x", r1, r2));
    ahb_pair_req(A_HORIZON, 1, 32'h0000_1111, A_HORIZON, 0, 0, r1, r2);
    if (r2 != 32'h0000_1111)
      m.error($sformatf("read after write in one pipeline gives 0x%08x", r2));
    ahb_pair_req(A_ID, 0, 0, A_CASCADE_LEAD, 0, 0, r1, r2);
    if (r1 != ID_VALUE || r2 != 32'd128)
      m.error($sformatf("pipelined ID and CASCADE_LEAD read 0x%08x 0x%08x", r1, r2));

    // software time write with the timer stopped
    wr(A_TIME_NS_HI, 32'h0000_0001);
    rd_check(A_TIME_NS_HI);
    wr(A_TIME_NS_LO, 32'h2345_6780);
    rd_check(A_TIME_NS_LO);
    rd_check(A_TIME_NS_HI);
    rd_check(A_TIME_FRAC);
    rd_check(A_STATUS);
    rd_check(A_COUNTERS + 4 * C_LOADS);

    // known traffic, then every counter; queues 0 to 511 at random, 512 up for the flagged pairs
    t0 = 64'd400_000 * PERIOD_NS + 20 * SLOT_NS;
    setup(1, INCR_FRAC_805, 1000, 32'd5_000_000, 128, t0);
    for (int i = 0; i < 30; i++) begin
      s = mk_rel(queue_from(0, 511), -longint'(10 + urand(0, 5000)));
      s.gap = 3;
      push(s);
    end
    for (int i = 0; i < 40; i++)
      push(mk_rel(queue_from(0, 511), urand(300, 3000)));
    p = period_start(m.now_ns());
    for (int i = 0; i < 20; i++)
      push(mk(queue_from(0, 511), p + urand(2, 4) * PERIOD_NS + urand(0, 10) * SLOT_NS));
    for (int i = 0; i < 10; i++) begin
      s = mk_rel(queue_from(0, 511), 6_000_000 + urand(0, 100000));
      s.status_ok = 4'b0100;
      push(s);
    end
    for (int i = 0; i < 7; i++) begin
      bit [9:0] q;
      q = 10'd600 + 10'(i * 4);
      if (lane_of(q) != (i < 4 ? 0 : 1)) q[0] = ~q[0];
      s = mk_rel(q, -300);
      s.status_ok = 4'b0001;
      push(s);
      s = mk_rel(q, -900);
      s.status_ok = 4'b0010;
      push(s);
    end
    wait_sent();
    ts_step(2'd0);
    ts_step(2'd1);
    ts_step(2'd2);
    ts_step(2'd3);
    cycles(2000);
    for (int i = 0; i < N_COUNTERS; i++)
      rd_check(A_COUNTERS + 12'(4 * i));
    ts_load(p + 2 * PERIOD_NS - 1000);
    wait_until_w(p + 4 * PERIOD_NS + 11 * SLOT_NS);
    wait_drain();
    check_counters();

    // clearing ENABLE stops the port
    wr(A_CONTROL, 0);
    cycles(40);
    s = mk_rel(queue_from(0, 511), -100);
    push(s);
    cycles(300);
    if (!enq_valid)
      m.error("enqueue offer vanished while disabled");
    wr(A_CONTROL, 1);
    wait_drain();
    rd_check(A_STATUS);
    rd_check(A_CONTROL);
  endtask

  // R9: parity errors

  // a list in one slot whose link is flipped when record 'keep' is linked
  task parity_list(input int lane, input int total, input int keep, output int lost);
    longint unsigned st;
    int lost_before;
    stim_t s;
    lost_before = m.lost_count();
    st = slot_start(m.now_ns()) + 40 * SLOT_NS;
    for (int i = 0; i < total; i++) begin
      if (i == keep) begin
        wait_sent();
        cycles(4);
        wr(A_ERROR_INJECT, 32'(1 << lane));
      end
      s = mk(queue_on(lane), st + i);
      s.status_ok = 4'b0011;
      s.may_be_lost = (i >= keep - 1);
      push(s);
    end
    // the lane goes on with its next slot
    wait_sent();
    for (int i = 0; i < 6; i++) begin
      s = mk(queue_on(lane), st + 2 * SLOT_NS + i);
      s.status_ok = 4'b0011;
      push(s);
    end
    wait_sent();
    wait_until_w(st + 3 * SLOT_NS + 200);
    wait_drain();
    cycles(100);
    if (rel0_valid || rel1_valid)
      m.error("a lane is not idle after the parity error");
    lost = m.lost_count() - lost_before;
    if (lost < total - keep || lost > total - keep + 1)
      m.error($sformatf("bank %0d: %0d records lost after the flipped link, expected %0d or %0d",
                        lane, lost, total - keep, total - keep + 1));
  endtask

  task test_parity();
    longint unsigned t0, st;
    int lost1, lost0, lost_free, rejects, full_before;
    longint rel_before;
    bit [31:0] v;
    stim_t s;
    watchdog_ns = 60_000;
    t0 = 64'd5_555 * PERIOD_NS + 10 * SLOT_NS;
    setup(1, INCR_FRAC_805, 1000, 32'd50_000_000, 128, t0);

    // flipped list links, bank 1 then bank 0
    parity_list(1, 12, 5, lost1);
    m.cnt_lo[C_PARITY_ERROR] += 1;
    m.cnt_hi[C_PARITY_ERROR] += 1;
    m.cnt_lo[C_RECORDS_LOST] += lost1;
    m.cnt_hi[C_RECORDS_LOST] += lost1;
    rd_check(A_COUNTERS + 4 * C_PARITY_ERROR);
    rd_check(A_COUNTERS + 4 * C_RECORDS_LOST);
    parity_list(0, 12, 5, lost0);
    m.cnt_lo[C_PARITY_ERROR] += 1;
    m.cnt_hi[C_PARITY_ERROR] += 1;
    m.cnt_lo[C_RECORDS_LOST] += lost0;
    m.cnt_hi[C_RECORDS_LOST] += lost0;
    rd_check(A_COUNTERS + 4 * C_PARITY_ERROR);
    rd_check(A_COUNTERS + 4 * C_RECORDS_LOST);
    m.forget_lost();

    // 60 records freed in bank 0, the free-list push flipped after the first 30
    if (verbose) $display("parity: free-list flip at cycle %0d", m.cyc);
    st = slot_start(m.now_ns()) + 30 * SLOT_NS;
    for (int i = 0; i < 60; i++) begin
      s = mk(queue_on(0), st + ((i < 30) ? 0 : 4 * SLOT_NS) + i % 30);
      s.status_ok = 4'b0011;
      push(s);
    end
    wait_sent();
    rel_before = m.rel_count[0];
    wait_until_w(st + 2 * SLOT_NS);
    while (m.rel_count[0] < rel_before + 30) @(posedge clk);
    cycles(20);
    wr(A_ERROR_INJECT, 32'h4);
    wait_until_w(st + 6 * SLOT_NS);
    wait_drain();

    // allocations at a slow rate drain the recycle FIFO and pop the free list past the flip
    if (verbose) $display("parity: allocations at cycle %0d", m.cyc);
    m.cnt_hi[C_PARITY_ERROR] += 1;
    m.cnt_hi[C_RECORDS_LOST] += 45;
    st = slot_start(m.now_ns()) + 40 * SLOT_NS;
    for (int i = 0; i < 80; i++) begin
      s = mk(queue_on(0), st + i);
      s.status_ok = 4'b0011;
      s.gap = 4;
      push(s);
    end
    wait_sent();
    wait_until_w(st + 2 * SLOT_NS);
    wait_drain();

    // bank 0 then holds its records less those lost there; fill it to see
    if (verbose) $display("parity: bank 0 fill at cycle %0d", m.cyc);
    full_before = int'(m.cnt_lo[C_REJECT_FULL]);
    st = slot_start(m.now_ns()) + 120 * SLOT_NS;
    for (int i = 0; i < RECORDS; i++) begin
      s = mk(queue_on(0), st + urand(0, 3) * SLOT_NS + urand(0, 63));
      s.status_ok = (i < RECORDS - 80) ? 4'b0011 : 4'b1011;
      push(s);
    end
    wait_sent();
    wait_drain();
    rejects = int'(m.cnt_lo[C_REJECT_FULL]) - full_before;

    rd(A_COUNTERS + 4 * C_PARITY_ERROR, v);
    if (v != 3)
      m.error($sformatf("PARITY_ERROR reads %0d after two flipped links and a flipped free-list push, expected 3", v));
    rd(A_COUNTERS + 4 * C_RECORDS_LOST, v);
    lost_free = int'(v) - lost1 - lost0;
    // 30 freed before the flip fill the 16-entry recycle FIFO and push 14, so 14 lie below it
    if (lost_free < 13 || lost_free > 16)
      m.error($sformatf("free-list flip lost %0d records, expected the 14 below it (13 to 16)", lost_free));
    // the record at a flipped link and the popped record may be kept or lost
    if (rejects < lost0 + lost_free - 2 || rejects > lost0 + lost_free)
      m.error($sformatf("bank 0 refused %0d of %0d records, but %0d were lost there",
                        rejects, RECORDS, lost0 + lost_free));
    m.cnt_lo[C_PARITY_ERROR] = 3;
    m.cnt_hi[C_PARITY_ERROR] = 3;
    m.cnt_lo[C_RECORDS_LOST] = v;
    m.cnt_hi[C_RECORDS_LOST] = v;
  endtask

  // R8, with R6 and R7: core reset alone

  task core_reset_cycle(input int len, input realtime phase);
    @(posedge ts_clk);
    #(phase);
    core_reset_on();
    repeat (len) @(posedge clk);
    #(0.37);
    core_reset_off();
  endtask

  task test_core_reset();
    longint unsigned t0, t_post;
    bit [9:0] stamped[$];
    longint unsigned stamped_t[$];
    int lens[3];
    int pending_queue;
    stim_t s;
    watchdog_ns = 90_000;
    t0 = 64'd4_000_000_000 + 64'd77 * PERIOD_NS;
    setup(1, INCR_FRAC_805, 1000, 32'd50_000_000, 128, t0);
    wr(A_TIME_NS_HI, 32'h0000_0005);

    // order-check entries for the queues that are multiples of 4
    for (int i = 0; i < 256; i++) begin
      s = mk_rel(10'(i * 4), -longint'(100 + urand(0, 1000)));
      s.status_ok = 4'b0011;
      push(s);
    end
    wait_drain();
    cycles(2);
    for (int i = 0; i < QUEUES; i += 4)
      if (m.oc_valid[i]) begin
        stamped.push_back(10'(i));
        stamped_t.push_back((m.now_ns() & ~64'h7FFF_FFFF) | longint'(m.oc_last[i]));
        if (stamped_t[$] > m.now_ns()) stamped_t[$] -= 64'h8000_0000;
      end

    // traffic in flight on the other queues, lanes back-pressured
    ts_step(2'd0);
    ready_pct[0] = 60;
    ready_pct[1] = 40;
    for (int i = 0; i < 600; i++) begin
      if (i % 3 == 0)
        s = mk_rel(queue_not_multiple_of_4(), -longint'(m.tol_ns() + 2 + urand(0, 2000)));
      else
        s = mk_rel(queue_not_multiple_of_4(), urand(100, 5000));
      s.status_ok = 4'b0011;
      s.gap = 1;
      push(s);
    end
    cycles(600);

    // the reset, with a read in flight and transfers during it
    fork
      rd_check(A_STATUS);
    join_none
    #(3.3);
    core_reset_on();
    ahb_wait_idle();
    for (int i = 0; i < 3; i++)
      rd_check((urand(0, 1) == 1) ? A_STATUS : A_ID);
    stim.delete();
    if (!enq_valid) begin
      s = mk(queue_not_multiple_of_4(), 64'd1000);
      s.status_ok = 4'b0011;
      push(s);
    end
    repeat (20) @(posedge clk);
    #(0.41);
    core_reset_off();
    // an enqueue offered in the first cycles after the reset ends
    repeat (4) begin
      @(posedge clk);
      if (enq_ready)
        m.error("enq_ready high just after the core reset");
      if (!enq_valid)
        m.error("bench: no enqueue offer after the reset");
    end
    pending_queue = offer.queue;
    ready_pct[0] = 100;
    ready_pct[1] = 100;

    // reset values everywhere; no load or step made up
    poll_status(2, 1);
    for (int a = 0; a < 12'h080; a += 4)
      rd_check(12'(a));

    // the reset clears the staged TIME_NS_HI, so a TIME_NS_LO write alone sets bits 63:32 to 0
    wr(A_TIME_NS_LO, 32'h0012_3450);
    rd_check(A_TIME_NS_LO);
    rd_check(A_TIME_NS_HI);

    // R7: core resets of 2, 10 and 100 cycles across one ts_clk period, last toggles at 1
    lens = '{2, 10, 100};
    foreach (lens[i])
      for (int ph = 0; ph < 4; ph++) begin
        ts_load(64'd5000 + 64'(ph));
        ts_step(2'd0);
        cycles(20);
        core_reset_cycle(lens[i], 0.4 + 2.5 * ph);
        cycles(150);
        rd_check(A_STATUS);
        rd_check(A_TIME_NS_LO);
        rd_check(A_COUNTERS + 4 * C_STEPS);
        rd_check(A_COUNTERS + 4 * C_LOADS);
        poll_status(2, 1);
      end
    rd_check(A_STATUS);
    cycles(200);

    // reprogram, load a time 1 ms after the entries were written, enable
    t_post = t0 + 1_000_000;
    setup(1, INCR_FRAC_805, 1000, 32'd50_000_000, 128, t_post);
    // each queue's first descriptor: a stale entry would flag these
    foreach (stamped[i]) begin
      if (stamped[i] == pending_queue) continue;
      s = mk(stamped[i], stamped_t[i] - 1000);
      s.status_ok = 4'b0001;
      push(s);
    end
    for (int q = 0; q < QUEUES; q++) begin
      if (q % 4 == 0 || q == pending_queue) continue;
      s = mk(10'(q), m.now_ns() - 100 - urand(0, 1 << 30));
      s.status_ok = 4'b0001;
      push(s);
    end
    wait_drain();

    // paced again: 5 us ahead, on time
    for (int i = 0; i < 16; i++) begin
      s = mk_rel(queue_on(i % 2), 5000 + i);
      s.status_ok = 4'b0011;
      s.late_cycles = 60;
      push(s);
    end
    wait_drain();
  endtask

  // R7: AHB and time-distribution resets alone

  task resolve_time();
    bit [31:0] v;
    bit [63:0] a, b;
    if (!(m.alt_valid && m.alt_expire < 0))
      return;
    a = m.alt_base[95:32];
    b = m.main_base[95:32];
    rd(A_TIME_NS_LO, v);
    if (last_resp)
      rd(A_TIME_NS_LO, v);
    if (v == a[31:0] && v != b[31:0]) begin
      m.resolve(1, 0);
      step_toggles++;
    end else if (v == b[31:0])
      m.resolve(0, 0);
    else
      m.error($sformatf("time 0x%08x is neither 0x%08x nor 0x%08x", v, a[31:0], b[31:0]));
  endtask

  // requests that meet, with the timer stopped so that every outcome shows exactly
  task time_meets();
    bit [63:0] w;
    bit [31:0] v;
    int outcome;
    int with_step, without;

    // a load and a step on one ts_clk edge: the load sets the time, the step adds to it
    for (int code = 0; code < 4; code++) begin
      ts_load_step(m.now_ns() + 100_000 + 64'(code * 7), 32'h3C00_0000 * code, 2'(code));
      cycles(30);
      rd_check(A_TIME_NS_LO);
      rd_check(A_TIME_NS_HI);
      rd_check(A_TIME_FRAC);
      rd_check(A_COUNTERS + 4 * C_STEPS);
      rd_check(A_COUNTERS + 4 * C_LOADS);
    end

    // a coarse step and a TIME_NS_LO write, the write moved across the step's crossing;
    // the step is added to the written time unless it landed before the write
    with_step = 0;
    without = 0;
    for (int k = 0; k < 32; k++) begin
      w = m.now_ns() + 50_000 + 64'(k);
      wr(A_TIME_NS_HI, w[63:32]);
      @(posedge ts_clk);
      fork
        ts_step(2'd2);
        begin
          #(0.7 * k);
          wr(A_TIME_NS_LO, w[31:0]);
        end
      join
      cycles(30);
      rd(A_TIME_NS_LO, v);
      outcome = m.meet_resolve(v);
      if (outcome == 1) with_step++;
      if (outcome == 0) without++;
      rd_check(A_TIME_NS_HI);
    end
    rd_check(A_COUNTERS + 4 * C_STEPS);
    rd_check(A_COUNTERS + 4 * C_LOADS);
    if (verbose)
      $display("step and time write together: %0d with the step, %0d without", with_step, without);
    if (with_step == 0 || without == 0)
      m.error($sformatf("bench: the write did not cross the step (%0d with it, %0d without)", with_step, without));
  endtask

  task test_resets();
    longint unsigned t0;
    int durations[3];
    int released_before;
    stim_t s;
    watchdog_ns = 80_000;
    durations = '{2, 10, 100};
    t0 = 64'd9_999 * PERIOD_NS + 5 * SLOT_NS;
    // the timer stands still, so every step or load shows exactly
    setup(0, 0, 1000, 32'd50_000_000, 128, t0);

    for (int kind = 0; kind < 2; kind++)
      for (int d = 0; d < 3; d++)
        for (int ph = 0; ph < 4; ph++) begin
          // last toggles at 1
          if (kind == 0) begin
            if (crossings % 2 == 0)
              rd_check(A_ID);
          end else begin
            if (load_toggles % 2 == 0)
              ts_load(m.now_ns() + 7);
            if (step_toggles % 2 == 0)
              ts_step(2'd2);
          end
          cycles(30);

          // a read in its wait states, then the reset at a phase of ts_clk
          fork
            rd_check(A_TIME_NS_LO);
          join_none
          @(posedge ts_clk);
          #(0.3 + 2.45 * ph);
          if (kind == 0) begin
            ahb_hresetn = 0;
            crossings = 0;
            m.core_reset_known = 0;
            released_before = m.rel_count[0] + m.rel_count[1];
            for (int i = 0; i < 12; i++) begin
              s = mk_rel(any_queue(), -5);
              s.status_ok = 4'b0011;
              push(s);
            end
            repeat (durations[d]) @(posedge ahb_hclk);
            #(0.9);
            if (d == 2 && m.rel_count[0] + m.rel_count[1] < released_before + 12)
              m.error("the core did not keep releasing during the AHB reset");
            ahb_hresetn = 1;
            ahb_reset_rise = $realtime;
            // the first transfer the port can see after its reset
            @(posedge ahb_hclk);
            @(posedge ahb_hclk);
            rd_check(A_TIME_NS_LO);
            rd_check(A_TIME_NS_HI);
          end else begin
            ts_rst_n = 0;
            step_toggles = 0;
            load_toggles = 0;
            // a request while in reset is never applied
            ts_last_request = -100;
            ts_request(0, 2'd2, 0, 0);
            repeat (durations[d] > 3 ? durations[d] - 3 : 0) @(posedge ts_clk);
            #(1.7);
            ts_rst_n = 1;
            ts_reset_rise = $realtime;
            // a request in the first cycle the port can see after its reset
            @(posedge ts_clk);
            @(posedge ts_clk);
            ts_last_request = -100;
            ts_request(0, 2'd2, 0, 0);
            cycles(40);
            ahb_wait_idle();
            if (ts_last_fate == 2)
              resolve_time();
          end
          ahb_wait_idle();
          cycles(20);
          rd_check(A_TIME_NS_LO);
          rd_check(A_TIME_NS_HI);
          rd_check(A_COUNTERS + 4 * C_STEPS);
          rd_check(A_COUNTERS + 4 * C_LOADS);
          // the crossing works again
          ts_step(2'd0);
          cycles(30);
          rd_check(A_TIME_NS_LO);
        end
    time_meets();
    wr(A_STATUS, 1);
    rd_check(A_STATUS);

    // the timer keeps running on its increment through a long ts reset
    wr(A_INCR_NS, 1);
    wr(A_INCR_FRAC, INCR_FRAC_805);
    ts_load(m.now_ns() + 1000);
    cycles(40);
    rd_check(A_TIME_NS_LO);
    ts_rst_n = 0;
    repeat (100) @(posedge ts_clk);
    rd_check(A_TIME_NS_LO);
    ts_rst_n = 1;
    ts_reset_rise = $realtime;
    cycles(100);
    rd_check(A_TIME_NS_LO);
    rd_check(A_TIME_NS_HI);
    for (int i = 0; i < 40; i++) begin
      s = mk_rel(any_queue(), urand(100, 1500));
      s.status_ok = 4'b0011;
      push(s);
    end
    wait_drain();
  endtask

  // R3, R4 and R5: reach and near-due inserts

  task test_reach();
    longint unsigned t0, p, w, end_ns;
    longint unsigned last_h[2];
    longint c_end;
    bit [9:0] qh[2];
    stim_t s;
    watchdog_ns = 80_000;
    t0 = 64'd24_414 * PERIOD_NS + 236 * SLOT_NS + 5;
    setup(1, INCR_FRAC_805, 1000, 32'd50_000_000, 128, t0);
    p = period_start(t0);

    // level-1 work for the next period keeps the cascade busy meanwhile
    for (int i = 0; i < 100; i++) begin
      s = mk(any_queue(), p + PERIOD_NS + urand(0, 255) * SLOT_NS + urand(0, 63));
      s.status_ok = 4'b0011;
      push(s);
    end
    wait_sent();

    // R4: inserts in the last cycles of empty slots, late by one slot at most
    for (int k = 0; k < 8; k++) begin
      end_ns = slot_last(m.now_ns()) + (2 + k) * SLOT_NS;
      c_end = m.cyc + longint'(real'(end_ns - m.now_ns()) / period_ns);
      for (int j = -6; j <= 2; j++) begin
        s = mk(any_queue(), end_ns - urand(0, 1));
        s.status_ok = 4'b0011;
        s.not_before = c_end + j;
        s.late_cycles = m.slot_cycles() + 24;
        push(s);
      end
    end
    wait_sent();

    // leads of 254 to 257 slots, and slot 255 of two periods
    wait_until_w(p + 248 * SLOT_NS);
    w = slot_start(m.now_ns());
    for (int i = 0; i < 16; i++) begin
      s = mk(queue_on(i % 2), w + (254 + i % 4) * SLOT_NS + urand(0, 63));
      s.status_ok = 4'b0011;
      push(s);
    end
    for (int i = 0; i < 8; i++) begin
      push(mk(queue_on(i % 2), p + 255 * SLOT_NS + urand(0, 63)));
      push(mk(queue_on(i % 2), p + PERIOD_NS + 255 * SLOT_NS + urand(0, 63)));
      push(mk(queue_on(i % 2), p + 2 * PERIOD_NS + urand(0, 63)));
    end
    wait_sent();

    // R5: one queue a lane whose lead hovers at 256 slots, in time order,
    // and R4: random leads under one slot around it
    for (int l = 0; l < 2; l++) begin
      qh[l] = 10'd1020;
      while (lane_of(qh[l]) != l) qh[l]++;
      last_h[l] = 0;
    end
    m.late_base = m.slot_cycles();
    for (int i = 0; i < 1200; i++) begin
      if (i % 24 == 0) begin
        int l;
        longint unsigned t;
        l = (i / 24) % 2;
        t = m.now_ns() + 253 * SLOT_NS + urand(0, 5 * SLOT_NS);
        if (t <= last_h[l]) t = last_h[l] + 1;
        last_h[l] = t;
        s = mk(qh[l], t);
        s.status_ok = 4'b0001;
        push(s);
      end else begin
        s = mk_rel(queue_from(0, 1015), urand(0, 63));
        s.status_ok = 4'b0011;
        s.gap = urand(1, 4);
        push(s);
      end
    end
    wait_sent();
    m.late_base = 150;
    wait_until_w(p + 2 * PERIOD_NS + 2 * SLOT_NS);
    wait_drain();
  endtask

  // a cascaded record waits until its level-0 slot of the period before has been
  // walked, whether that slot held anything or not

  task test_empty_slot_cascade();
    longint unsigned t0, p, j;
    stim_t s;
    watchdog_ns = 60_000;
    t0 = 64'd52_001 * PERIOD_NS + 20 * SLOT_NS + 3;
    setup(1, INCR_FRAC_805, 1000, 32'd50_000_000, 128, t0);
    p = period_start(t0);
    j = p + PERIOD_NS;
    if (m.whi >= p + 64 * SLOT_NS)
      m.error($sformatf("bench: W at %0d is too far into the period for level-1 records", m.whi));

    // a few occupied level-0 slots in the upper half of period J-1
    for (int i = 0; i < 16; i++) begin
      s = mk(queue_from(0, 999), p + urand(140, 250) * SLOT_NS + urand(0, 63));
      s.status_ok = 4'b0011;
      push(s);
    end

    // sparse records for period J, one a lane in every slot of the upper half
    for (int k = 129; k < 256; k++)
      for (int l = 0; l < 2; l++) begin
        s = mk(queue_on(l), j + k * SLOT_NS + urand(0, 63));
        s.status_ok = 4'b0011;
        push(s);
      end
    for (int i = 0; i < 32; i++) begin
      s = mk(any_queue(), j + urand(0, 128) * SLOT_NS + urand(0, 63));
      s.status_ok = 4'b0011;
      push(s);
    end
    wait_sent();
    if (m.whi >= p + 120 * SLOT_NS)
      m.error($sformatf("bench: records for period J were still being sent at W %0d, after the cascade opened", m.whi));

    wait_until_w(j + PERIOD_NS + 2 * SLOT_NS);
    wait_drain();
  endtask

  // stale level-1 slot: with its lane behind, a descriptor 261 slots past the lane's
  // oldest unwalked slot goes to a level-1 slot that must still be cascaded

  task test_stale_level1_slot();
    longint unsigned t0, p, j;
    bit [9:0] probe[2][4];
    stim_t s;
    watchdog_ns = 80_000;
    t0 = 64'd70_003 * PERIOD_NS + 196 * SLOT_NS + 9;
    setup(1, INCR_FRAC_805, 1000, 32'd50_000_000, 128, t0);
    p = period_start(t0);
    j = p + PERIOD_NS;
    for (int l = 0; l < 2; l++) begin
      bit [9:0] q;
      q = 10'd1000;
      for (int k = 0; k < 4; k++) begin
        while (lane_of(q) != l) q++;
        probe[l][k] = q;
        q++;
      end
    end

    // long lists in slot 249 of period J-1 on both lanes, and more in slot 250
    for (int i = 0; i < 240; i++) begin
      s = mk(queue_from(0, 999), p + 249 * SLOT_NS + urand(0, 63));
      s.status_ok = 4'b0011;
      push(s);
    end
    for (int i = 0; i < 40; i++) begin
      s = mk(queue_on(i % 2), p + 250 * SLOT_NS + urand(0, 63));
      s.status_ok = 4'b0011;
      push(s);
    end
    wait_sent();

    // both lanes held in the walk of slot 249 until W is in slot 10 of period J, so
    // slot 250 stays their oldest unwalked slot
    wait_until_w(p + 250 * SLOT_NS + 30);
    hold_until[0] = m.cyc + 1400;
    hold_until[1] = m.cyc + 1400;
    wait_until_w(j + 10 * SLOT_NS);
    foreach (m.book[h])
      if (m.book[h].appeared && (m.book[h].tdep >> 6) == ((p >> 6) + 250))
        m.error($sformatf("bench: handle %0d of slot 250 left before the probes, so the lanes were not behind", h));

    // slots 253 to 255 of period J, and slot 0 of period J+1
    for (int l = 0; l < 2; l++) begin
      s = mk(probe[l][0], j + 255 * SLOT_NS + 5);
      s.status_ok = 4'b0001;
      push(s);
      s = mk(probe[l][1], j + 254 * SLOT_NS + 40);
      s.status_ok = 4'b0001;
      push(s);
      s = mk(probe[l][2], j + 253 * SLOT_NS + 63);
      s.status_ok = 4'b0001;
      push(s);
      s = mk(probe[l][3], j + PERIOD_NS + 7);
      s.status_ok = 4'b0001;
      push(s);
    end
    wait_sent();
    if (m.cyc >= hold_until[0])
      m.error("bench: the lanes were released before the probes were sent");

    wait_until_w(j + PERIOD_NS + 4 * SLOT_NS);
    wait_drain(20000);
  endtask

  // 48-bit departure times across the wrap of bits 47:0, on a 64-bit local time

  task test_time_wrap();
    longint unsigned wrap, t0;
    stim_t s;
    watchdog_ns = 250_000;
    wrap = 64'h0003_0000_0000_0000;
    t0 = wrap - 48_000;
    setup(1, INCR_FRAC_805, 1000, 32'd10_000_000, 128, t0);

    // paced traffic that departs on both sides of the wrap, level 1 included
    push_paced(600, 20, 100, 40_000);
    push_due(100, 20, 3000);
    // beyond the horizon, and 2^47 ns and more in the past, which is the far future
    for (int i = 0; i < 4; i++) begin
      s = mk_rel(any_queue(), 20_000_000 + urand(0, 1000));
      s.status_ok = 4'b0100;
      push(s);
      s = mk_rel(any_queue(), -(longint'(1) << 47) - 5000 - urand(0, 1000));
      s.status_ok = 4'b0100;
      push(s);
    end
    // overflow entries that come back after the wrap
    for (int i = 0; i < 16; i++) begin
      s = mk_rel(any_queue(), 4_400_000 + urand(0, 600_000));
      s.status_ok = 4'b0011;
      push(s);
    end
    wait_sent();

    // W 1,000 ns before the wrap and departures 2,000 ns later, at 48-bit time 1,000
    wait_until_w(wrap - 1_000);
    for (int i = 0; i < 8; i++) begin
      s = mk(10'(1000 + i), wrap + 1_000 + i);
      s.status_ok = 4'b0001;
      push(s);
    end
    wait_sent();

    // due descriptors one at a time while W crosses the wrap
    for (int i = 0; i < 64; i++) begin
      s = mk_rel(queue_from(0, 999), -longint'(m.tol_ns() + 1 + urand(0, 2000)));
      s.max_latency = 6;
      s.status_ok = 4'b0011;
      push(s);
      wait_sent();
      cycles(urand(8, 30));
    end
    rd_check(A_TIME_NS_LO);
    rd_check(A_TIME_NS_HI);

    // traffic after the wrap
    push_paced(300, 20, 50, 20_000);
    push_due(60, 20, 3000);
    wait_sent();
    wait_until_w(wrap + 30_000);

    // 64 ns a cycle until the overflow entries have come back and left
    wr(A_INCR_NS, 64);
    wr(A_INCR_FRAC, 0);
    m.late_base = 3000;
    m.reach_lag = 2000;
    for (int i = 0; i < 40; i++) begin
      s = mk_rel(any_queue(), urand(100, 3_000_000));
      s.status_ok = 4'b0011;
      s.gap = 20;
      push(s);
    end
    wait_sent();
    wait_until_w(t0 + 5_200_000, 120_000);
    wait_drain(20000);
  endtask

  // One domain's reset alone is asserted 50 ps before an edge of the receiving clock,
  // with the crossing's toggle at 1. In zero-delay simulation every receiving flop sees
  // that reset on the same edge, so the race between the synchronizer flops does not
  // occur here and only its outcome at the ports is checked.

  task reset_before_clk_edge(input int domain);
    @(negedge clk);
    #(clk_low - 0.05);
    if (domain == 0)
      ts_rst_n = 0;
    else
      ahb_hresetn = 0;
  endtask

  task test_crossing_reset_race();
    longint unsigned t0;
    bit [63:0] w;
    bit [31:0] v;
    bit read_error;
    stim_t s;
    watchdog_ns = 60_000;
    t0 = 64'd5_000_000_000 + 64'd11 * PERIOD_NS;
    setup(1, INCR_FRAC_805, 40_000, 32'd50_000_000, 128, t0);

    // time requests: the toggle stands at 1 after the load of setup
    if ((load_toggles + step_toggles) % 2 != 1)
      m.error("bench: the time-request toggle is not at 1 after setup");
    cycles(2000);
    reset_before_clk_edge(0);
    step_toggles = 0;
    load_toggles = 0;
    repeat (20) @(posedge ts_clk);
    #(1.7);
    ts_rst_n = 1;
    ts_reset_rise = $realtime;
    cycles(300);
    rd_check(A_TIME_NS_LO);
    rd_check(A_TIME_NS_HI);
    rd_check(A_COUNTERS + 4 * C_LOADS);
    rd_check(A_COUNTERS + 4 * C_STEPS);

    // again with a coarse step as the last request
    ts_step(2'd2);
    cycles(2000);
    rd_check(A_TIME_NS_LO);
    reset_before_clk_edge(0);
    step_toggles = 0;
    load_toggles = 0;
    repeat (20) @(posedge ts_clk);
    #(1.7);
    ts_rst_n = 1;
    ts_reset_rise = $realtime;
    cycles(300);
    rd_check(A_TIME_NS_LO);
    rd_check(A_COUNTERS + 4 * C_LOADS);
    rd_check(A_COUNTERS + 4 * C_STEPS);

    // register requests: the last one a TIME_NS_LO write, its toggle at 1
    w = m.now_ns() + 5000;
    wr(A_TIME_NS_HI, w[63:32]);
    if (crossings % 2 == 1)
      rd_check(A_ID);
    wr(A_TIME_NS_LO, w[31:0]);
    if (crossings % 2 != 1)
      m.error("bench: the register request toggle is not at 1");
    cycles(2000);
    ahb_wait_idle();
    reset_before_clk_edge(1);
    crossings = 0;
    m.core_reset_known = 0;
    repeat (10) @(posedge ahb_hclk);
    #(0.9);
    ahb_hresetn = 1;
    ahb_reset_rise = $realtime;
    cycles(300);
    rd_check(A_TIME_NS_LO);
    rd_check(A_TIME_NS_HI);
    rd_check(A_COUNTERS + 4 * C_LOADS);

    // acknowledges: a read in its first wait state when the core reset falls, 50 ps
    // before an ahb_hclk edge and before its request can have crossed
    if (crossings % 2 == 0)
      rd_check(A_ID);
    read_error = 0;
    fork
      begin
        rd(A_STATUS, v);
        read_error = last_resp;
      end
      begin
        do @(negedge ahb_hclk); while (ahb_hreadyout);
        #(1.2);
        core_reset_on();
      end
    join
    if (!read_error)
      m.error($sformatf("a read in its wait states when the core reset began got OKAY (0x%08x), expected ERROR", v));
    repeat (30) @(posedge clk);
    #(0.41);
    core_reset_off();

    // the block comes up again and serves traffic
    setup(1, INCR_FRAC_805, 1000, 32'd50_000_000, 128, t0 + 1_000_000);
    for (int i = 0; i < 40; i++) begin
      s = mk_rel(any_queue(), (i % 2 == 0) ? -longint'(m.tol_ns() + 2 + urand(0, 500)) : longint'(urand(100, 3000)));
      s.status_ok = 4'b0011;
      push(s);
    end
    wait_drain();
  endtask

  // records of one queue and one slot keep their enqueue order through the remainder
  // list, whether the second is further down the list or arrives later

  task test_remainder_order();
    longint unsigned t0, p, j;
    bit [9:0] pair[8];
    stim_t s;
    watchdog_ns = 60_000;
    t0 = 64'd81_234 * PERIOD_NS + 36 * SLOT_NS + 17;
    setup(1, INCR_FRAC_805, 1000, 32'd50_000_000, 128, t0);
    p = period_start(t0);
    j = p + PERIOD_NS;
    for (int i = 0; i < 8; i++)
      pair[i] = 10'(1000 + 2 * i + (i % 2));

    // slots 129 to 140 of period J-1 occupied, so the lanes walk them
    for (int k = 129; k <= 140; k++)
      for (int l = 0; l < 2; l++) begin
        s = mk(queue_on(l), p + k * SLOT_NS + urand(0, 63));
        s.status_ok = 4'b0011;
        push(s);
      end

    // the earlier of each pair heads the level-1 list of period J
    for (int i = 0; i < 8; i++) begin
      s = mk(pair[i], j + (129 + i) * SLOT_NS + 10);
      s.status_ok = 4'b0001;
      push(s);
    end
    for (int i = 0; i < 800; i++) begin
      s = mk(queue_from(0, 999), j + urand(0, 255) * SLOT_NS + urand(0, 63));
      s.status_ok = 4'b0011;
      push(s);
    end
    // the later of the first four pairs further down the same list
    for (int i = 0; i < 4; i++) begin
      s = mk(pair[i], j + (129 + i) * SLOT_NS + 20);
      s.status_ok = 4'b0001;
      push(s);
    end
    wait_sent();
    if (m.whi >= p + 120 * SLOT_NS)
      m.error($sformatf("bench: period J was still being enqueued at W %0d, after its cascade opened", m.whi));

    // the later of the other four once the lanes have walked slots 133 to 136 of period J-1
    wait_until_w(p + 141 * SLOT_NS);
    cycles(100);
    for (int i = 4; i < 8; i++) begin
      s = mk(pair[i], j + (129 + i) * SLOT_NS + 20);
      s.status_ok = 4'b0001;
      push(s);
    end
    wait_sent();

    wait_until_w(j + 140 * SLOT_NS);
    wait_drain();
  endtask

  // a descriptor that waited in the overflow table stays ahead of a later one of its
  // queue that went to level 1 directly for the same slot

  task test_overflow_order();
    longint unsigned turn, t0;
    bit [9:0] pair[4];
    stim_t s;
    watchdog_ns = 150_000;
    // 64 ns a cycle; time starts just after a level-1 turn
    turn = 64'd300 * 256 * PERIOD_NS;
    t0 = turn + 100;
    setup(64, 0, 500_000, 32'd10_000_000, 128, t0);
    m.late_base = 3000;
    m.reach_lag = 2000;
    for (int i = 0; i < 4; i++)
      pair[i] = 10'(1000 + 2 * i + (i % 2));

    // 262 periods ahead, beyond level 1: to overflow
    for (int i = 0; i < 4; i++) begin
      s = mk(pair[i], turn + 4_300_000 + i * 3 * SLOT_NS);
      s.status_ok = 4'b0001;
      push(s);
    end
    wait_sent();
    if (m.whi >= turn + 4 * PERIOD_NS)
      m.error($sformatf("bench: W at %0d, too late to send the first of each pair to overflow", m.whi));

    // at 1 ms the same slots are 201 periods ahead, within level 1
    wait_until_w(turn + 1_000_000);
    for (int i = 0; i < 4; i++) begin
      s = mk(pair[i], turn + 4_300_010 + i * 3 * SLOT_NS);
      s.status_ok = 4'b0001;
      push(s);
    end
    wait_sent();

    wait_until_w(turn + 4_300_000 + 2 * PERIOD_NS, 120_000);
    wait_drain(20000);
  endtask

  // descriptors of one queue up to a departure time leave in enqueue order
  task check_enqueue_order(input longint unsigned upto, input int expected);
    longint last_seq[int];
    int checked;
    checked = 0;
    foreach (taken_log[i]) begin
      edt_desc d = taken_log[i];
      if (d.tdep > upto)
        continue;
      checked++;
      if (last_seq.exists(d.queue) && d.seq < last_seq[d.queue])
        m.error($sformatf("queue %0d: handle %0d (time %0d) left after a descriptor of its queue enqueued later",
                          d.queue, d.handle, d.tdep));
      last_seq[d.queue] = d.seq;
    end
    if (checked != expected)
      m.error($sformatf("%0d descriptors up to time %0d were taken, %0d expected", checked, upto, expected));
  endtask

  function bit [9:0] bank_queue(int bank, int from);
    bit [9:0] q;
    q = 10'(from);
    while (lane_of(q) != bank)
      q++;
    return q;
  endfunction

  // The rescan links overflow entries at the front of level-1 lists of bank 0
  // that already hold direct records, and more records of the same queues are
  // then appended behind them, so that the kept tail of each list is used.
  task test_overflow_append();
    longint unsigned turn, t0, slot_time;
    bit [9:0] queue[6];
    int total;
    stim_t s;
    watchdog_ns = 150_000;
    turn = 64'd300 * 256 * PERIOD_NS;
    t0 = turn + 100;
    setup(64, 0, 500_000, 32'd10_000_000, 128, t0);
    m.late_base = 3000;
    m.reach_lag = 2000;
    log_taken = 1;
    total = 0;
    for (int k = 0; k < 6; k++)
      queue[k] = bank_queue(0, 600 + 8 * k);

    // 262 to 267 periods ahead, beyond level 1: to overflow
    for (int k = 0; k < 6; k++)
      for (int i = 0; i <= k % 2; i++) begin
        slot_time = turn + (262 + k) * PERIOD_NS + (40 + k) * SLOT_NS;
        s = mk(queue[k], slot_time + 1 + i);
        s.status_ok = 4'b0001;
        push(s);
        total++;
      end
    wait_sent();
    if (m.whi >= turn + 4 * PERIOD_NS)
      m.error($sformatf("bench: W at %0d, too late to send the first records to overflow", m.whi));

    // at 1 ms the same slots are within level 1
    wait_until_w(turn + 1_000_000);
    for (int k = 0; k < 6; k++)
      for (int i = 0; i <= k % 3; i++) begin
        slot_time = turn + (262 + k) * PERIOD_NS + (40 + k) * SLOT_NS;
        s = mk(queue[k], slot_time + 10 + i);
        s.status_ok = 4'b0001;
        push(s);
        total++;
      end
    wait_sent();

    // the rescan runs at the level-1 turn near period 255, so these go behind
    // its front inserts and well before period 262 is cascaded
    wait_until_w(turn + 257 * PERIOD_NS, 120_000);
    for (int k = 0; k < 6; k++)
      for (int i = 0; i < 2; i++) begin
        slot_time = turn + (262 + k) * PERIOD_NS + (40 + k) * SLOT_NS;
        s = mk(queue[k], slot_time + 20 + i);
        s.status_ok = 4'b0001;
        push(s);
        total++;
      end
    wait_sent();
    if (m.whi >= turn + 261 * PERIOD_NS)
      m.error($sformatf("bench: W at %0d, too late to append before the cascade of period 262", m.whi));

    wait_until_w(turn + 269 * PERIOD_NS, 120_000);
    wait_drain(20000);
    check_enqueue_order(turn + 270 * PERIOD_NS, total);
  endtask

  // A time load jumps past some overflow entries, so the rescan finds them due
  // and its second pass releases them oldest first. Later entries of a queue
  // are earlier in time, so a release in time order would show.
  task test_overflow_due();
    longint unsigned turn, t0, w, jump;
    bit [9:0] queue[8];
    int due_count;
    stim_t s;
    watchdog_ns = 150_000;
    turn = 64'd300 * 256 * PERIOD_NS;
    t0 = turn + 100;
    setup(64, 0, 500_000, 32'd12_000_000, 128, t0);
    m.late_base = 3000;
    m.reach_lag = 2000;
    log_taken = 1;
    for (int k = 0; k < 8; k++)
      queue[k] = 10'(700 + 5 * k);

    w = m.now_ns();
    jump = w + 8_000_000;
    due_count = 0;
    for (int i = 0; i < 24; i++) begin
      s = mk(queue[i % 8], w + 11_000_000 - i * 250_000 + urand(0, 1000));
      s.status_ok = 4'b0011;
      push(s);
      if (s.tdep <= jump)
        due_count++;
    end
    wait_sent();
    cycles(40);
    rd_check(A_COUNTERS + 4 * C_ENQ_OVERFLOW);

    // past the earlier half of the entries
    ts_load(jump);
    wait_until_w(w + 11_100_000, 120_000);
    wait_drain(20000);
    check_enqueue_order(jump, due_count);
  endtask

  // Due descriptors among inserts to their own bank at one a cycle, with the time
  // stopped so that no slot ends. Each due descriptor is offered within 6 cycles of
  // its handshake, plus the cycles in which the port register holds.
  task test_due_during_inserts();
    longint unsigned t0, w, p;
    stim_t s;
    watchdog_ns = 60_000;
    t0 = 64'd45_678 * PERIOD_NS + 10 * SLOT_NS + 21;
    setup(0, 0, 1000, 32'd50_000_000, 128, t0);
    w = m.now_ns();
    p = period_start(w);

    // level-1 inserts on bank 1, then level-0 inserts on bank 0
    for (int bank = 1; bank >= 0; bank--) begin
      for (int i = 0; i < ((bank == 0) ? 400 : 160); i++) begin
        if (bank == 0)
          s = mk(queue_on(0), w + urand(100, 15_000));
        else
          s = mk(queue_on(1), p + urand(2, 5) * PERIOD_NS + urand(0, PERIOD_NS - 1));
        s.status_ok = 4'b0011;
        push(s);
        if (i % 16 == 15) begin
          s = mk(queue_on(bank), w - urand(0, 1000));
          s.status_ok = 4'b0011;
          s.max_latency = 6;
          s.plus_holds = 1;
          push(s);
        end
      end
      wait_sent();
      cycles(20);
    end

    // a load past every slot drains the wheel
    ts_load(p + 6 * PERIOD_NS);
    wait_drain();
  endtask

  // a list of 300 records in one slot of each bank, walked one record a cycle
  task test_walk_rate();
    longint unsigned t0, st;
    longint first, last;
    stim_t s;
    watchdog_ns = 40_000;
    t0 = 64'd13_131 * PERIOD_NS + 50 * SLOT_NS + 3;
    setup(1, INCR_FRAC_805, 1000, 32'd50_000_000, 128, t0);

    for (int lane = 0; lane < 2; lane++) begin
      st = slot_start(m.now_ns()) + 16 * SLOT_NS;
      for (int i = 0; i < 300; i++) begin
        s = mk(queue_on(lane), st + urand(0, 63));
        s.status_ok = 4'b0011;
        push(s);
      end
      wait_sent();
      if (m.whi >= slot_last(st))
        m.error($sformatf("bench: slot %0d ended before its list was sent", st));
      take_cycles[lane].delete();
      log_take_cycles = 1;
      wait_until_w(slot_last(st));
      wait_drain();
      log_take_cycles = 0;

      if (take_cycles[lane].size() != 300)
        m.error($sformatf("lane %0d: %0d records taken from the walk, expected 300", lane, take_cycles[lane].size()));
      else begin
        first = take_cycles[lane][0];
        last = take_cycles[lane][$];
        if (verbose)
          $display("lane %0d: 300 records in %0d cycles", lane, last - first + 1);
        if (last - first + 1 != 300)
          m.error($sformatf("lane %0d walked 300 records of one slot in %0d cycles, %0.2f a cycle, expected one a cycle",
                            lane, last - first + 1, 300.0 / real'(last - first + 1)));
      end
    end
  endtask

  // A lane walks 1,500 records of one slot while its bank takes inserts at one in five
  // cycles. An offer made 59 to 62 ns into W's slot departs at the slot's last ns, so its
  // slot can end before the bank takes it, and it then waits for the walk to end. The bank
  // must still serve its insert queue, so enq_ready is never low for more than four cycles.
  task test_walk_inserts();
    longint unsigned t0, st, w, tdep;
    longint taken, last_take, walk_end, hold_at;
    int n, hold, holds_over, slot_end, hold_most, slot_end_total, idle_slot_end;
    stim_t s;
    watchdog_ns = 120_000;
    t0 = 64'd24_601 * PERIOD_NS + 12 * SLOT_NS + 7;
    setup(1, INCR_FRAC_805, 1000, 32'hFFFF_FFFF, 128, t0);
    hold_most = 0;
    slot_end_total = 0;

    for (int bank = 0; bank < 2; bank++) begin
      // one slot 120 slots ahead of W
      st = slot_start(m.now_ns()) + 120 * SLOT_NS;
      for (int i = 0; i < 1500; i++) begin
        s = mk(queue_on(bank), st + urand(0, 63));
        s.status_ok = 4'b0011;
        push(s);
      end
      wait_sent();
      if (m.whi >= slot_last(st))
        m.error($sformatf("bench: slot %0d ended before its list was sent", st));

      // first take of the walk
      taken = m.rel_count[bank];
      wait_until_w(slot_last(st));
      n = 0;
      while (m.rel_count[bank] == taken && n < 1000) begin
        @(posedge clk);
        n++;
      end
      if (m.rel_count[bank] == taken)
        m.error($sformatf("bench: lane %0d took nothing in 1,000 cycles after slot %0d ended", bank, st));

      // inserts at one in five cycles, each offered four cycles after the last handshake
      hold = 0;
      hold_at = 0;
      holds_over = 0;
      slot_end = 0;
      idle_slot_end = 0;
      walk_end = -1;
      taken = enq_count;
      last_take = m.cyc;
      for (int k = 0; k < 8000; k++) begin
        @(posedge clk);
        #0.1;
        if (enq_count != taken) begin
          taken = enq_count;
          last_take = m.cyc;
        end
        if (enq_stall_run > hold) begin
          hold = enq_stall_run;
          hold_at = m.cyc - enq_stall_run;
        end
        if (enq_stall_run == 5)
          holds_over++;
        if (walk_end < 0 && !m.slot_count[bank].exists(longint'(st >> 6)))
          walk_end = k;
        if (walk_end >= 0 && k >= walk_end + 250) begin
          if (port_frees())
            break;
          continue;
        end
        // W is the local time of the previous cycle, one increment behind the model's time
        if (port_frees() && m.cyc - last_take >= 4) begin
          w = 64'((m.main_base - m.incr96()) >> 32);
          if (w[5:0] >= 59 && w[5:0] <= 62) begin
            tdep = slot_last(w);
            slot_end++;
          end else
            tdep = w + urand(1, 10_000);
          s = mk(queue_on(bank), tdep);
          s.status_ok = 4'b0011;
          push(s);
        end
      end
      if (verbose)
        $display("bank %0d: enq_ready low for at most %0d cycles from cycle %0d, %0d holds over 4, %0d slot-end offers",
                 bank, hold, hold_at, holds_over, slot_end);

      if (walk_end < 0)
        m.error($sformatf("bench: the walk of slot %0d on lane %0d did not end in 8,000 cycles", st, bank));
      if (slot_end == 0)
        m.error($sformatf("bench: no insert to bank %0d was made in the last ns of a slot", bank));
      if (hold > 4)
        m.error($sformatf("bank %0d: enq_ready low for %0d cycles from cycle %0d with an offer waiting while lane %0d walked, at most 4 with inserts at one in five cycles (%0d holds over 4)",
                          bank, hold, hold_at, bank, holds_over));
      if (hold > hold_most)
        hold_most = hold;
      slot_end_total += slot_end;
      wait_drain();

      // with the lane idle, a slot-end insert whose slot ends before the bank takes it
      // is released directly, within a few cycles of the slot's end
      idle_slot_end = 0;
      for (int k = 0; k < 600 && idle_slot_end < 8; k++) begin
        @(posedge clk);
        #0.1;
        w = 64'((m.main_base - m.incr96()) >> 32);
        if (port_frees() && w[5:0] >= 61 && w[5:0] <= 62) begin
          s = mk(queue_on(bank), slot_last(w));
          s.status_ok = 4'b0011;
          s.late_cycles = 24;
          push(s);
          idle_slot_end++;
          cycles(8);
        end
      end
      if (idle_slot_end < 8)
        m.error($sformatf("bench: %0d of 8 slot-end inserts to an idle bank %0d", idle_slot_end, bank));
      wait_drain();
    end

    $display("FIGURE walk_inserts_longest_hold %0d", hold_most);
    $display("FIGURE walk_inserts_slot_end_offers %0d", slot_end_total);
  endtask

  // An insert whose slot ends before its bank takes it, while the direct-release queue
  // is full behind a walk, is linked into its own slot. A due descriptor of its queue enqueued six
  // cycles later, just before the walk ends, must not leave ahead of it. How many
  // slot-end inserts fill the queue depends on how many are classified due instead, so
  // five walks fill it with 4 to 8 of them.
  task test_late_due();
    longint unsigned t0, st, w;
    bit [9:0] queue, other;
    int fills, left, sent_pair;
    stim_t s;
    watchdog_ns = 120_000;
    t0 = 64'd24_601 * PERIOD_NS + 12 * SLOT_NS + 7;
    setup(1, INCR_FRAC_805, 1000, 32'hFFFF_FFFF, 128, t0);

    for (int round = 0; round < 5; round++) begin
      queue = queue_on(0);
      other = queue ^ 10'h3;

      // a walk of 1,500 records on lane 0, none of them of the queue under test
      st = slot_start(m.now_ns()) + 120 * SLOT_NS;
      for (int i = 0; i < 1500; i++) begin
        s = mk(queue_on(0), st + urand(0, 63));
        if (s.queue == queue)
          s.queue = other;
        s.status_ok = 4'b0011;
        push(s);
      end
      wait_sent();
      wait_until_w(slot_last(st));

      // slot-end inserts early in the walk, each behind one far ahead so that it is
      // taken a cycle later; near the walk's end, one of the queue under test and a due one
      fills = 0;
      sent_pair = 0;
      for (int k = 0; k < 4000 && !sent_pair; k++) begin
        @(posedge clk);
        #0.1;
        // W is the local time of the previous cycle
        w = 64'((m.main_base - m.incr96()) >> 32);
        left = m.slot_count[0].exists(longint'(st >> 6)) ? m.slot_count[0][longint'(st >> 6)] : 0;
        if (!port_frees() || w[5:0] < 61)
          continue;
        if (fills < 4 + round && left > 300) begin
          s = mk(other, slot_last(w) + 100 * SLOT_NS);
          s.status_ok = 4'b0011;
          push(s);
          s = mk(other, slot_last(w));
          s.status_ok = 4'b0011;
          push(s);
          fills++;
          cycles(4);
        end else if (fills == 4 + round && left >= 10 && left <= 40) begin
          s = mk(other, slot_last(w) + 100 * SLOT_NS);
          s.status_ok = 4'b0011;
          push(s);
          s = mk(queue, slot_last(w));
          s.status_ok = 4'b0011;
          push(s);
          cycles(6);
          w = 64'((m.main_base - m.incr96()) >> 32);
          s = mk(queue, w - 1);
          s.status_ok = 4'b0011;
          push(s);
          sent_pair = 1;
          if (verbose)
            $display("late_due: round %0d, pair sent at cycle %0d with %0d records of the walk left", round, m.cyc, left);
        end
      end
      if (fills < 4 + round || !sent_pair)
        m.error($sformatf("bench: round %0d, %0d of %0d fills and %0d pairs sent during the walk", round, fills, 4 + round, sent_pair));
      wait_drain();
    end
  endtask

  // Slot-end inserts of one bank-1 queue arrive while lane 1 walks a slot of 40 records,
  // so that the last ones find their slot ended with the direct-release queue full, and
  // a backward coarse step then holds W in the next slot, where a descriptor of that
  // queue waits. Due descriptors that follow must still leave at once: those of bank 1
  // within 6 cycles of their handshake, and those of bank 0 taken at once.
  task test_late_step();
    longint unsigned t0, st, w;
    bit [9:0] walk_queue, queue, due_queue, other[2];
    longint ended_at;
    int reached, held, left;
    bit full, walking, before_end;
    stim_t s;
    watchdog_ns = 400_000;
    t0 = 64'd31_007 * PERIOD_NS + 20 * SLOT_NS + 5;
    setup(1, INCR_FRAC_805, 20_000, 32'hFFFF_FFFF, 128, t0);
    reached = 0;

    // eight rounds, the slot-end inserts starting 28 to 35 ns into their slot
    for (int round = 0; round < 8; round++) begin
      walk_queue = queue_on(1);
      do queue = queue_on(1); while (queue == walk_queue);
      do due_queue = queue_on(1); while (due_queue == walk_queue || due_queue == queue);
      other[0] = queue_on(0);
      other[1] = other[0] ^ 10'h3;

      // the walk, and one of the queue in the next slot
      st = slot_start(m.now_ns()) + 24 * SLOT_NS;
      for (int i = 0; i < 40; i++) begin
        s = mk(walk_queue, st - SLOT_NS + urand(0, 63));
        s.status_ok = 4'b0011;
        push(s);
      end
      s = mk(queue, st + SLOT_NS + 15);
      s.status_ok = 4'b0011;
      push(s);
      wait_sent();

      // slot-end inserts, each offered as soon as the last is taken
      wait_until_w(st + 28 + round);
      for (int i = 0; i < 17; i++) begin
        s = mk(queue, slot_last(st));
        s.status_ok = 4'b0011;
        push(s);
      end

      // The block's W reaches the slot's last ns a cycle after the bench's estimate, and
      // enq_ready shows the full insert queue a cycle late, so enq_ready low two cycles
      // after the estimate gets there means four inserts were queued as the slot ended.
      // More records of the walk not yet offered than the staging buffer holds show that
      // the lane was still walking.
      ended_at = -1;
      full = 0;
      walking = 0;
      left = 0;
      for (int k = 0; k < 200; k++) begin
        @(posedge clk);
        #0.1;
        w = 64'((m.main_base - m.incr96()) >> 32);
        if (ended_at < 0 && w >= slot_last(st))
          ended_at = m.cyc;
        if (ended_at >= 0 && m.cyc == ended_at + 2) begin
          full = !enq_ready;
          left = m.slot_count[1].exists(longint'(st >> 6) - 1) ? m.slot_count[1][longint'(st >> 6) - 1] : 0;
          walking = left > stage_depth;
          break;
        end
      end
      wait_sent();

      // the step back, which must cross before the next slot ends
      wait_until_w(st + SLOT_NS + 16);
      ts_step(2'd3);
      cycles(SETTLE_CYCLES + 2);
      before_end = m.whi < slot_last(st + SLOT_NS);
      if (full && walking && before_end)
        reached++;
      if (verbose)
        $display("late_step: round %0d, insert queue full %0b, %0d records of the walk left, step before the slot's end %0b",
                 round, full, left, before_end);
      cycles(300);

      // due descriptors, 300 ns behind W
      w = m.wlo;
      s = mk(other[0], w - 300);
      s.status_ok = 4'b0011;
      // 24 rather than 6 cycles for bank 0: the point is that the other bank is not
      // stopped with bank 1, and its own latency is for test=due_latency
      s.max_latency = 24;
      push(s);
      wait_sent();
      cycles(6);
      for (int i = 0; i < 10; i++) begin
        s = mk(due_queue, w - 300);
        s.status_ok = 4'b0011;
        s.max_latency = 6;
        push(s);
      end
      s = mk(other[1], w - 300);
      s.status_ok = 4'b0011;
      s.max_latency = 24;
      push(s);
      held = 0;
      for (int k = 0; k < 100 && !port_frees(); k++) begin
        @(posedge clk);
        #0.1;
        if (enq_valid && !enq_ready && lane_of(enq_queue) == 0)
          held++;
      end
      if (!port_frees())
        m.error($sformatf("round %0d: %0d of the 11 due descriptors after the first not taken in 100 cycles, enq_ready %0b",
                          round, stim.size() + enq_valid, enq_ready));
      if (held > 0)
        m.error($sformatf("round %0d: a due descriptor of bank 0 waited %0d cycles at the port", round, held));

      // W holds until the local time passes it again, about 16,000 cycles
      wait_until_w(slot_last(st + SLOT_NS) + 1, 20_000);
      wait_drain();
    end

    $display("FIGURE late_step_rounds_reached %0d", reached);
    if (reached == 0)
      m.error("bench: in no round were four slot-end inserts queued as their slot ended during the walk, with the step before the next slot ended");
  endtask

  // Lane 0 walks a slot of 38 records while inserts to a slot further on keep its bank
  // busy, and five descriptors of queue Q at the last ns of slot S follow them, so that
  // the later ones find S ended. A, of Q in S+1 and enqueued first, must leave after all
  // five, none of them flagged, whenever the lane caught up 12 cycles or more before
  // S+1 ended.
  task test_late_order();
    longint unsigned t0, st;
    bit [9:0] walk_queue, queue, ahead_queue;
    bit [31:0] due_before, due_after;
    longint walk_done, slot_over;
    int caught_up, reached, slot_end_seen;
    bit a_seen;
    edt_desc d;
    stim_t s;
    watchdog_ns = 200_000;
    t0 = 64'd27_191 * PERIOD_NS + 30 * SLOT_NS + 11;
    setup(1, INCR_FRAC_805, 1000, 32'hFFFF_FFFF, 128, t0);
    caught_up = 0;
    reached = 0;

    // twelve rounds, the inserts further on starting 32 to 43 ns into S
    for (int round = 0; round < 12; round++) begin
      walk_queue = queue_on(0);
      do queue = queue_on(0); while (queue == walk_queue);
      do ahead_queue = queue_on(0); while (ahead_queue == walk_queue || ahead_queue == queue);

      // the walk, and A
      st = slot_start(m.now_ns()) + 24 * SLOT_NS;
      for (int i = 0; i < 38; i++) begin
        s = mk(walk_queue, st - SLOT_NS + urand(0, 63));
        s.status_ok = 4'b0011;
        push(s);
      end
      s = mk(queue, st + SLOT_NS + 19);
      s.status_ok = 4'b0011;
      push(s);
      wait_sent();
      rd(A_COUNTERS + 4 * C_ENQ_DUE, due_before);

      // eight inserts three slots on, one a cycle, then five at the last ns of S
      wait_until_w(st + 32 + round);
      for (int i = 0; i < 8; i++) begin
        s = mk(ahead_queue, st + 3 * SLOT_NS + urand(0, 63));
        s.status_ok = 4'b0011;
        push(s);
      end
      for (int i = 0; i < 5; i++) begin
        s = mk(queue, slot_last(st));
        s.status_ok = 4'b0011;
        push(s);
      end
      taken_log.delete();
      log_taken = 1;

      // the walk is over once every record of S-1 has been offered
      walk_done = -1;
      slot_over = -1;
      for (int k = 0; k < 400 && slot_over < 0; k++) begin
        @(posedge clk);
        #0.1;
        if (walk_done < 0 && !m.slot_count[0].exists(longint'(st >> 6) - 1))
          walk_done = m.cyc;
        if (m.whi >= slot_last(st + SLOT_NS))
          slot_over = m.cyc;
      end
      wait_drain();
      log_taken = 0;
      rd(A_COUNTERS + 4 * C_ENQ_DUE, due_after);

      // A after every slot-end descriptor of its queue, each with status 0. A spill needs
      // four inserts that find S ended, so a round counts as reaching the case only with
      // at most one of the five classified due.
      if (walk_done >= 0 && slot_over - walk_done >= 12) begin
        caught_up++;
        if (due_after - due_before <= 1)
          reached++;
        a_seen = 0;
        slot_end_seen = 0;
        foreach (taken_log[i]) begin
          d = taken_log[i];
          if (d.queue != queue)
            continue;
          if (d.tdep == slot_last(st)) begin
            slot_end_seen++;
            if (a_seen)
              m.error($sformatf("round %0d: queue %0d: handle %0d (time %0d) left after A (time %0d), enqueued before it, with the walk of S-1 over %0d cycles before A's slot can have ended",
                                round, queue, d.handle, d.tdep, st + SLOT_NS + 19, slot_over - walk_done));
            else if (d.status != 0)
              m.error($sformatf("round %0d: queue %0d: handle %0d (time %0d) left ahead of A with status %0d",
                                round, queue, d.handle, d.tdep, d.status));
          end else
            a_seen = 1;
        end
        if (slot_end_seen != 5)
          m.error($sformatf("bench: round %0d, %0d of 5 slot-end descriptors in the taken log", round, slot_end_seen));
      end
      if (verbose)
        $display("late_order: round %0d, %0d of the five classified due, walk over %0d cycles before S+1 can have ended",
                 round, due_after - due_before, (walk_done >= 0) ? slot_over - walk_done : -1);
    end

    $display("FIGURE late_order_rounds_caught_up %0d", caught_up);
    $display("FIGURE late_order_rounds_reached %0d", reached);
    if (reached == 0)
      m.error("bench: in no round did the lane catch up 12 cycles before S+1 ended with four or more of the five slot-end descriptors classified as inserts");
  endtask

  // The traffic of test=paced_limits with leads up to 12 us and at most 24 departures a
  // slot, evenly for 60,000 cycles and then crowded towards the end of each period for
  // 38,000, on a block reset in between. Every release with status 0 or 1 must leave
  // within 140 ns of its departure time, measured from W at the handshake as
  // test=paced_limits measures its latest release.
  function void check_bound(int crowd, ref longint late_most);
    edt_desc d;
    longint late;
    while (taken_log.size() > 0) begin
      d = taken_log.pop_front();
      if (d.status > 1)
        continue;
      late = longint'(m.wlo) - longint'(d.tdep);
      if (late > late_most)
        late_most = late;
      if (late > 140)
        m.error($sformatf("crowd %0d: handle %0d queue %0d time %0d released %0d ns after its departure time, at most 140",
                          crowd, d.handle, d.queue, d.tdep, late));
    end
  endfunction

  task bound_offers(input int crowd, input int length, output longint late_most);
    longint made, sent;
    longint unsigned w, tdep;
    int received[longint];
    int tries;
    bit [9:0] queue;
    stim_t s;
    queue = any_queue();
    sent = 0;
    late_most = 0;
    taken_log.delete();
    log_taken = 1;

    // offers on their own schedule, held until taken, as in test=paced_limits
    for (int k = 0; k < length; k++) begin
      @(posedge clk);
      #0.1;
      made = (longint'(k) * 3725) / 10_000 + 1;
      check_bound(crowd, late_most);
      if (sent < made && port_frees()) begin
        w = m.now_ns();
        tdep = w + limits_lead(w, 12_000, crowd);
        tries = 0;
        while (received.exists(tdep >> 6) && received[tdep >> 6] >= 24 && tries < 100_000) begin
          tdep = w + urand(1, 12_000);
          tries++;
        end
        if (tries == 100_000) begin
          m.error($sformatf("bench: no slot within 12,000 ns of W below 24 departures, offers stopped at cycle %0d", k));
          break;
        end
        if (!received.exists(tdep >> 6))
          received[tdep >> 6] = 0;
        received[tdep >> 6]++;
        s = mk(queue, tdep);
        s.status_ok = 4'b0011;
        push(s);
        sent++;
      end
    end

    // drain
    wait_sent();
    for (int k = 0; k < 50_000 && m.outstanding_count > 0; k++) begin
      @(posedge clk);
      #0.1;
      check_bound(crowd, late_most);
    end
    wait_drain();
    log_taken = 0;
  endtask

  task test_late_bound();
    longint unsigned t0;
    longint late_most[2];
    watchdog_ns = 250_000;
    t0 = 64'd52_117 * PERIOD_NS - 30 * SLOT_NS + 9;

    // Most streams of this traffic keep every release a cycle or more inside the bound,
    // so the test draws the stream of +seed=6 whatever the run's seed, whose crowded part
    // brings a release closest to it, 37,606 cycles in.
    rng_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'd6 * 64'h2545_F491_4F6C_DD1D);
    for (int i = 0; i < 8; i++)
      void'(rnd());

    for (int crowd = 0; crowd < 2; crowd++) begin
      if (crowd > 0)
        restart();
      setup(1, INCR_FRAC_805, 1000, 32'hFFFF_FFFF, 128, t0);
      wait_until_w(period_start(m.now_ns()) + PERIOD_NS + 20 * SLOT_NS);
      bound_offers(crowd, (crowd > 0) ? 38_000 : 60_000, late_most[crowd]);
    end

    $display("FIGURE late_bound_latest_release_ns %0d", late_most[0]);
    $display("FIGURE late_bound_crowded_latest_release_ns %0d", late_most[1]);
  endtask

  // Lane 1 walks a slot of 40 records while W moves 40 ns a cycle. The lane is then
  // clean, with its cursor on the slot that ended last, but takes no direct release.
  // Eight descriptors of queue Q, each behind two far-ahead inserts (four for the first)
  // that share the bank with the walk, depart in a slot that ends before the bank takes
  // them. The first three fill the direct-release queue. A later one finds it full with
  // its slot two or more slots behind W, so behind the cursor, and must wait for room
  // rather than join that slot. Each must leave within 200 cycles of its slot's end,
  // half a wheel turn at this rate, and a descriptor of Q sent as the walk ends sets the
  // flags that any left behind must carry.
  task test_late_behind();
    longint unsigned t0, st, w;
    longint walk_slot;
    bit [9:0] walk_queue, queue, filler_queue;
    bit [31:0] due_before, due_after;
    int sent, inserts, hold, hold_most, reached;
    stim_t s;
    watchdog_ns = 60_000;
    t0 = 64'd40_503 * PERIOD_NS + 40 * SLOT_NS + 13;
    setup(40, 0, 1000, 32'hFFFF_FFFF, 128, t0);
    hold_most = 0;
    reached = 0;

    for (int round = 0; round < 6; round++) begin
      walk_queue = queue_on(1);
      do queue = queue_on(1); while (queue == walk_queue);
      do filler_queue = queue_on(1); while (filler_queue == walk_queue || filler_queue == queue);

      // the walk, its slot ending 64 slots on
      st = slot_start(m.now_ns()) + 64 * SLOT_NS;
      walk_slot = longint'(st >> 6) - 1;
      for (int i = 0; i < 40; i++) begin
        s = mk(walk_queue, st - SLOT_NS + urand(0, 63));
        s.status_ok = 4'b0011;
        push(s);
      end
      wait_sent();
      rd(A_COUNTERS + 4 * C_ENQ_DUE, due_before);
      wait_until_w(slot_last(st) + 64'(3 + round % 3) * SLOT_NS);

      // eight of Q during the walk, each behind far-ahead fillers, and then fillers alone
      // so that a stopped insert queue shows at the port
      sent = 0;
      hold = 0;
      for (int k = 0; k < 400 && m.slot_count[1].exists(walk_slot); k++) begin
        @(posedge clk);
        #0.1;
        if (enq_stall_run > hold)
          hold = enq_stall_run;
        if (!port_frees())
          continue;
        w = m.now_ns();
        for (int f = 0; f < ((sent == 0) ? 4 : 2); f++) begin
          s = mk(filler_queue, w + 100 * SLOT_NS + urand(0, 63));
          s.status_ok = 4'b0011;
          push(s);
        end
        if (sent < 8) begin
          s = mk(queue, slot_last(w + 120 + urand(0, 20)));
          s.status_ok = 4'b0011;
          s.late_cycles = 200;
          push(s);
          sent++;
        end
      end
      if (m.slot_count[1].exists(walk_slot))
        m.error($sformatf("bench: round %0d, the walk of slot %0d did not end in 400 cycles", round, walk_slot));

      // one more of Q for the flags
      s = mk(queue, m.now_ns() + 300);
      s.status_ok = 4'b0011;
      push(s);
      wait_drain(2000);
      rd(A_COUNTERS + 4 * C_ENQ_DUE, due_after);

      // Only an insert waiting for room in the direct-release queue stops the bank's
      // insert queue for more than four cycles, so a hold of eight shows one.
      inserts = sent - int'(due_after - due_before);
      if (inserts >= 4 && hold >= 8)
        reached++;
      if (hold > hold_most)
        hold_most = hold;
      if (verbose)
        $display("late_behind: round %0d, %0d of %0d sent during the walk classified as inserts, port held %0d cycles",
                 round, inserts, sent, hold);
    end

    $display("FIGURE late_behind_rounds_reached %0d", reached);
    $display("FIGURE late_behind_longest_hold %0d", hold_most);
    if (reached == 0)
      m.error("bench: in no round were four of Q classified as inserts during the walk with the port then held 8 cycles or more");
  endtask

  // Both lanes hold due descriptors in their due queues and staging buffers, with one
  // on each port, when ENABLE is cleared. The offer on the port leaves once relN_ready
  // returns, and no other follows until ENABLE is set again.
  task test_disable_offers();
    longint unsigned t0;
    int taken[2], offered[2];
    bit reported[2];
    int n, accepted;
    stim_t s;
    watchdog_ns = 40_000;
    t0 = 64'd31_415 * PERIOD_NS + 70 * SLOT_NS + 11;
    setup(1, INCR_FRAC_805, 1000, 32'd50_000_000, 128, t0);

    // the lanes held until the port register holds
    accepted = int'(enq_count);
    hold_until = '{m.cyc + 1_000_000, m.cyc + 1_000_000};
    for (int i = 0; i < 4 * stage_depth + 40; i++) begin
      s = mk_rel(queue_on(i % 2), -longint'(m.tol_ns() + 2 + urand(0, 500)));
      s.status_ok = 4'b0011;
      push(s);
    end
    n = 0;
    while (enq_stall_run < 16 && n < 2000) begin
      @(posedge clk);
      n++;
    end
    if (!rel0_valid || !rel1_valid || enq_stall_run < 16)
      m.error($sformatf("bench: the lanes did not fill (rel0_valid %0b rel1_valid %0b, enq_ready low for %0d cycles)",
                        rel0_valid, rel1_valid, enq_stall_run));
    if (verbose)
      $display("disable_offers: %0d accepted before ENABLE was cleared", int'(enq_count) - accepted);

    wr(A_CONTROL, 0);
    cycles(20);
    for (int l = 0; l < 2; l++) begin
      taken[l] = m.rel_count[l];
      offered[l] = offers[l];
    end
    hold_until = '{0, 0};
    reported = '{0, 0};
    // the monitor has counted each edge by the falling edge after it
    for (int c = 1; c <= 60; c++) begin
      @(negedge clk);
      for (int l = 0; l < 2; l++)
        if (!reported[l] && offers[l] != offered[l]) begin
          m.error($sformatf("lane %0d: a new offer %0d cycles after relN_ready rose with ENABLE 0", l, c));
          reported[l] = 1;
        end
    end
    for (int l = 0; l < 2; l++) begin
      taken[l] = m.rel_count[l] - taken[l];
      offered[l] = offers[l] - offered[l];
      if (taken[l] != 1 || offered[l] != 0)
        m.error($sformatf("lane %0d: %0d taken and %0d new offers with ENABLE 0, expected the one on the port and none",
                          l, taken[l], offered[l]));
    end

    wr(A_CONTROL, 1);
    wait_drain();
  endtask

  // A full bank and a full overflow table, each ten descriptors over, with the time
  // stopped. Every status-3 reject counts in REJECT_FULL only.
  task test_full_reject_counts();
    longint unsigned t0, p;
    int counter[7];
    int expected[7];
    bit [31:0] v;
    int n;
    stim_t s;
    watchdog_ns = 60_000;
    t0 = 64'd27_182 * PERIOD_NS + 10 * SLOT_NS + 5;
    setup(0, 0, 1000, 32'd12_000_000, 128, t0);
    p = period_start(t0);

    // level 1 on bank 0, then overflow on both banks
    for (int i = 0; i < RECORDS + 10; i++) begin
      s = mk(queue_on(0), p + urand(2, 5) * PERIOD_NS + urand(0, PERIOD_NS - 1));
      s.status_ok = (i < RECORDS) ? 4'b0011 : 4'b1000;
      push(s);
    end
    for (int i = 0; i < OVERFLOW_ENTRIES + 10; i++) begin
      s = mk(any_queue(), p + urand(260, 300) * PERIOD_NS + urand(0, PERIOD_NS - 1));
      s.status_ok = (i < OVERFLOW_ENTRIES) ? 4'b0011 : 4'b1000;
      push(s);
    end
    wait_sent();
    n = 0;
    while (m.outstanding_count > RECORDS + OVERFLOW_ENTRIES && n < 2000) begin
      @(posedge clk);
      n++;
    end
    cycles(40);

    counter = '{C_ENQ_ACCEPTED, C_ENQ_DUE, C_ENQ_LEVEL0, C_ENQ_LEVEL1, C_ENQ_OVERFLOW, C_REJECT_HORIZON, C_REJECT_FULL};
    expected = '{RECORDS + OVERFLOW_ENTRIES + 20, 0, 0, RECORDS, OVERFLOW_ENTRIES, 0, 20};
    foreach (counter[i]) begin
      rd(A_COUNTERS + 12'(4 * counter[i]), v);
      if (v != 32'(expected[i]))
        m.error($sformatf("counter at 0x%03x reads %0d after a full bank and a full overflow table, expected %0d",
                          A_COUNTERS + 12'(4 * counter[i]), v, expected[i]));
    end

    // a load past every entry drains the wheel and the table
    ts_load(p + 301 * PERIOD_NS);
    wait_drain();
  endtask

  // A level-0 arrival one or two cycles after a level-1 arrival of its bank for a
  // later period keeps level 0, and keeps its place ahead of a later slot of its queue.
  // After a level-1 arrival for its own period it goes to level 1.
  task test_level0_after_level1();
    longint unsigned t0, p, far, w;
    bit [9:0] qx, qa, qy;
    int banks[4], gaps[4];
    longint apart;
    bit [31:0] level0, level1;
    int handle_a, handle_y, pos_a, pos_y;
    stim_t s;
    watchdog_ns = 60_000;
    t0 = 64'd60_001 * PERIOD_NS + 100 * SLOT_NS + 20;
    setup(0, 0, 1000, 32'd50_000_000, 30, t0);
    p = period_start(t0);
    far = t0 + 1_228_884;

    // pairs: X 75 periods ahead, then A 170 slots ahead 0 or 1 idle cycles later
    banks = '{0, 1, 1, 0};
    gaps = '{0, 1, 0, 1};
    foreach (banks[k]) begin
      qx = bank_queue(banks[k], 100 + 40 * k);
      qa = bank_queue(banks[k], 120 + 40 * k);
      s = mk(qx, far + k);
      s.status_ok = 4'b0001;
      push(s);
      s = mk(qa, p + PERIOD_NS + 14 * SLOT_NS + k);
      s.status_ok = 4'b0001;
      s.gap = gaps[k];
      push(s);
      wait_sent();
      cycles(30);
      apart = m.waiting[qa][0].enq_cycle - m.waiting[qx][0].enq_cycle;
      if (apart != gaps[k] + 1)
        m.error($sformatf("bench: handshakes %0d cycles apart, expected %0d", apart, gaps[k] + 1));
      rd(A_COUNTERS + 4 * C_ENQ_LEVEL0, level0);
      rd(A_COUNTERS + 4 * C_ENQ_LEVEL1, level1);
      if (level0 != 32'(k + 1) || level1 != 32'(k + 1))
        m.error($sformatf("bank %0d, %0d idle cycles: ENQ_LEVEL0 %0d and ENQ_LEVEL1 %0d after %0d pairs, expected %0d each",
                          banks[k], gaps[k], level0, level1, k + 1, k + 1));
    end

    // Y in slot 27 of the next period, X, then A of Y's queue in slot 26 in the cycle after X
    qy = bank_queue(0, 300);
    qx = bank_queue(0, 320);
    s = mk(qy, p + PERIOD_NS + 27 * SLOT_NS + 5);
    s.status_ok = 4'b0001;
    push(s);
    s = mk(qx, far + 10);
    s.status_ok = 4'b0001;
    push(s);
    s = mk(qy, p + PERIOD_NS + 26 * SLOT_NS + 5);
    s.status_ok = 4'b0001;
    push(s);
    wait_sent();
    cycles(30);
    handle_y = m.waiting[qy][0].handle;
    handle_a = m.waiting[qy][1].handle;

    // a software write moves W to slot 40 of that period
    log_taken = 1;
    w = p + PERIOD_NS + 40 * SLOT_NS;
    wr(A_TIME_NS_HI, w[63:32]);
    wr(A_TIME_NS_LO, w[31:0]);
    cycles(300);
    pos_a = -1;
    pos_y = -1;
    foreach (taken_log[i]) begin
      if (taken_log[i].handle == handle_a) pos_a = i;
      if (taken_log[i].handle == handle_y) pos_y = i;
    end
    if (pos_a < 0 || pos_y < 0 || pos_a > pos_y)
      m.error($sformatf("queue %0d: slot 26 taken at position %0d and slot 27 at %0d, expected slot 26 first",
                        qy, pos_a, pos_y));

    // a level-1 arrival for the next period, then one within the level-0 reach of that period
    for (int bank = 0; bank < 2; bank++) begin
      qx = bank_queue(bank, 400 + 20 * bank);
      qa = bank_queue(bank, 410 + 20 * bank);
      s = mk(qx, w + PERIOD_NS + 60 * SLOT_NS + 7);
      s.status_ok = 4'b0001;
      push(s);
      s = mk(qa, w + PERIOD_NS - 30 * SLOT_NS + 7);
      s.status_ok = 4'b0001;
      push(s);
      wait_sent();
      cycles(30);
      apart = m.waiting[qa][0].enq_cycle - m.waiting[qx][0].enq_cycle;
      if (apart != 1)
        m.error($sformatf("bench: handshakes %0d cycles apart, expected 1", apart));
      rd(A_COUNTERS + 4 * C_ENQ_LEVEL0, level0);
      rd(A_COUNTERS + 4 * C_ENQ_LEVEL1, level1);
      if (level0 != 6 || level1 != 32'(7 + 2 * bank))
        m.error($sformatf("bank %0d, a level-1 insert of the same period queued: ENQ_LEVEL0 %0d and ENQ_LEVEL1 %0d, expected 6 and %0d",
                          bank, level0, level1, 7 + 2 * bank));
    end

    // a load past the level-1 arrivals
    ts_load(far + 2000);
    wait_drain();
  endtask

  // The rate tests draw each offer after the clock edge at which the port frees, so
  // the driver presents it at the next falling edge and its lead counts from that W.
  function bit port_frees();
    return stim.size() == 0 && (!enq_valid || enq_taken);
  endfunction

  // form 1: evenly over 10 us; form 2: up to 12 us while W is in slots 0 to 109 of its
  // period, then up to 2 ns before the period ends
  function longint one_queue_lead(int form, longint unsigned w);
    longint left;
    if (form == 1)
      return urand(1, 10_000);
    if (w[13:6] < 110)
      return urand(1, 12_000);
    left = longint'(period_start(w) + PERIOD_NS - 2 - w);
    return urand(1, (left > 1) ? int'(left) : 1);
  endfunction

  // The source makes offers on a schedule of its own, 3,725 in every 10,000 cycles,
  // and keeps those the port has not taken yet.
  task one_queue_offers(input int form, input bit [9:0] queue, input int bound, output real rate);
    longint accepted_before, made, sent, waiting, worst, worst_at, first_over;
    stim_t s;
    accepted_before = enq_count;
    sent = 0;
    worst = 0;
    worst_at = 0;
    first_over = -1;
    for (int k = 0; k < 60_000; k++) begin
      @(posedge clk);
      #0.1;
      made = (longint'(k) * 3725) / 10_000 + 1;
      waiting = made - (enq_count - accepted_before);
      if (waiting > worst) begin
        worst = waiting;
        worst_at = k;
        if (verbose && first_over < 0)
          $display("form %0d: %0d waiting at cycle %0d, %0.4f a cycle accepted so far",
                   form, waiting, k, real'(enq_count - accepted_before) / real'(k + 1));
      end
      if (waiting > bound && first_over < 0)
        first_over = k;
      if (sent < made && port_frees()) begin
        // one queue with random times in a slot leaves out of time order, so some are flagged
        s = mk_rel(queue, one_queue_lead(form, m.now_ns()));
        s.status_ok = 4'b0011;
        push(s);
        sent++;
      end
    end
    @(posedge clk);
    rate = real'(enq_count - accepted_before) / 60_000.0;
    if (first_over >= 0)
      m.error($sformatf("form %0d: more than %0d offers waiting %0d cycles in, %0d at most (cycle %0d), %0.4f a cycle accepted",
                        form, bound, first_over, worst, worst_at, rate));
    wait_sent();
    wait_drain();
  endtask

  // One queue at 0.3725 a cycle, with departures within the line rate of its lane
  // (form 1) and crowded towards the end of each period (form 2). The port must keep
  // up, and no descriptor may be refused for want of a record.
  task test_paced_one_queue();
    longint unsigned t0;
    bit [9:0] queue;
    real rate[2];
    watchdog_ns = 250_000;
    t0 = 64'd52_117 * PERIOD_NS - 30 * SLOT_NS + 9;

    // each form on a block reset and set up again, from slot 20 of a period, form 1
    // on bank 0 and form 2 on bank 1
    for (int form = 1; form <= 2; form++) begin
      queue = queue_on(form - 1);
      if (form > 1)
        restart();
      setup(1, INCR_FRAC_805, 1000, 32'hFFFF_FFFF, 128, t0);
      wait_until_w(period_start(m.now_ns()) + PERIOD_NS + 20 * SLOT_NS);
      // while the port keeps up no offer waits more than a cycle; eight waiting is
      // about 21 cycles of enq_ready low at this rate
      one_queue_offers(form, queue, 8, rate[form - 1]);
    end

    $display("FIGURE paced_one_queue_form1 %0.4f", rate[0]);
    $display("FIGURE paced_one_queue_form2 %0.4f", rate[1]);
  endtask

  // enq_valid high in every cycle to one bank for 12,000 cycles. Part 0 takes random
  // queues from 300 ns ahead to 12 us ahead or the end of W's period; part 1 takes one
  // queue in a slot 100 slots ahead, moved on once W is within 2 us of it.
  task one_bank_offers(input int part, input int bank, output real rate);
    longint accepted, full_before;
    longint unsigned w, last, target;
    bit [9:0] queue;
    stim_t s;
    queue = queue_on(bank);
    target = 0;
    accepted = enq_count;
    full_before = m.cnt_lo[C_REJECT_FULL];
    for (int k = 0; k < 12_000; k++) begin
      @(posedge clk);
      #0.1;
      if (verbose && k % 1000 == 0)
        $display("part %0d: cycle %0d, %0d accepted, %0d outstanding", part, k, enq_count - accepted, m.outstanding_count);
      if (!port_frees())
        continue;
      w = m.now_ns();
      if (part == 0) begin
        last = period_start(w) + PERIOD_NS - 1;
        if (last > w + 12_000)
          last = w + 12_000;
        s = mk_rel(queue_on(bank), (last > w + 300) ? urand(300, int'(last - w)) : 300);
      end else begin
        if (w + 2000 >= target)
          target = slot_start(w) + 100 * SLOT_NS;
        s = mk(queue, target + urand(0, 63));
      end
      // the bank can fill; full rejects are allowed, but not counted as accepted
      s.status_ok = 4'b1011;
      push(s);
    end
    @(posedge clk);
    accepted = enq_count - accepted;
    wait_sent();
    wait_drain();
    rate = real'(accepted - (m.cnt_lo[C_REJECT_FULL] - full_before)) / 12_000.0;
    if (rate < 0.3725)
      m.error($sformatf("%s: %0.4f accepted a cycle with enq_valid always high, expected at least 0.3725",
                        (part == 0) ? "one bank" : "one slot", rate));
  endtask

  task test_one_bank_rate();
    longint unsigned t0;
    real rate[2][2];
    watchdog_ns = 200_000;
    t0 = 64'd70_913 * PERIOD_NS + 60 * SLOT_NS + 17;
    setup(1, INCR_FRAC_805, 1000, 32'hFFFF_FFFF, 128, t0);
    for (int bank = 0; bank < 2; bank++)
      for (int part = 0; part < 2; part++)
        one_bank_offers(part, bank, rate[bank][part]);

    $display("FIGURE one_bank_rate_queues %0.4f", (rate[0][0] < rate[1][0]) ? rate[0][0] : rate[1][0]);
    $display("FIGURE one_bank_rate_slot %0.4f", (rate[0][1] < rate[1][1]) ? rate[0][1] : rate[1][1]);
  endtask

  // Departures of one queue 1 to lead ns ahead of W. With crowd set, W in slots 110 to
  // 255 of its period draws only up to the period's end, so the last slots fill up.
  function longint limits_lead(longint unsigned w, int lead, bit crowd);
    longint left;
    if (!crowd || w[13:6] < 110)
      return urand(1, lead);
    left = longint'(period_start(w) + PERIOD_NS - 1 - w);
    return urand(1, (left > 1) ? int'(left) : 1);
  endfunction

  // latest release after its departure, in ns, among those taken since the last call
  function void note_releases(ref longint late_most);
    edt_desc d;
    while (taken_log.size() > 0) begin
      d = taken_log.pop_front();
      if (d.status <= 1 && longint'(m.wlo) - longint'(d.tdep) > late_most)
        late_most = longint'(m.wlo) - longint'(d.tdep);
    end
  endfunction

  // Where paced traffic stops: one queue at 0.3725 a cycle, as in paced_one_queue, with
  // no slot receiving more than +slot_cap departures over the run. A draw into a full
  // slot is drawn again anywhere 1 to +lead_ns ahead. Falling behind is measured, not
  // failed.
  task test_paced_limits();
    longint unsigned t0, w, tdep;
    longint accepted_before, full_before, made, sent, waiting, first_over, held_most, late_most;
    longint start_cycle, last_taken;
    int slot_cap, lead, crowd, slot_most, slots_at_most, tries, hold_most;
    int received[longint];
    bit [31:0] due[2], level0[2], level1[2];
    bit [9:0] queue;
    real rate, rate_drained;
    stim_t s;

    // run parameters
    slot_cap = 1 << 30;
    lead = 16_000;
    crowd = 0;
    if ($value$plusargs("slot_cap=%d", slot_cap)) ;
    if ($value$plusargs("lead_ns=%d", lead)) ;
    if ($value$plusargs("crowd=%d", crowd)) ;
    if ($test$plusargs("count_order"))
      m.order_tally = 1;
    watchdog_ns = 250_000;
    t0 = 64'd52_117 * PERIOD_NS - 30 * SLOT_NS + 9;
    queue = any_queue();
    setup(1, INCR_FRAC_805, 1000, 32'hFFFF_FFFF, 128, t0);
    wait_until_w(period_start(m.now_ns()) + PERIOD_NS + 20 * SLOT_NS);

    // class counters before
    rd(A_COUNTERS + 4 * C_ENQ_DUE, due[0]);
    rd(A_COUNTERS + 4 * C_ENQ_LEVEL0, level0[0]);
    rd(A_COUNTERS + 4 * C_ENQ_LEVEL1, level1[0]);
    full_before = m.cnt_lo[C_REJECT_FULL];

    // offers on their own schedule, held until taken
    accepted_before = enq_count;
    sent = 0;
    first_over = -1;
    held_most = 0;
    hold_most = 0;
    slot_most = 0;
    late_most = 0;
    start_cycle = m.cyc;
    rate = 0.0;
    taken_log.delete();
    log_taken = 1;

    // after the 60,000 cycles the offers made but not yet taken go on, so
    // that the rate over the run and its drain counts every offer
    for (int k = 0; k < 60_000 || (sent < made && k < 120_000); k++) begin
      @(posedge clk);
      #0.1;
      if (k < 60_000)
        made = (longint'(k) * 3725) / 10_000 + 1;
      waiting = made - (enq_count - accepted_before);
      if (waiting > 8 && first_over < 0)
        first_over = k;
      if (waiting > 0 && enq_stall_run > hold_most)
        hold_most = enq_stall_run;
      if (m.outstanding_count > held_most)
        held_most = m.outstanding_count;
      note_releases(late_most);
      if (k == 60_000)
        rate = real'(enq_count - accepted_before) / 60_000.0;
      if (sent < made && port_frees()) begin
        w = m.now_ns();
        tdep = w + limits_lead(w, lead, crowd);
        tries = 0;
        while (received.exists(tdep >> 6) && received[tdep >> 6] >= slot_cap && tries < 100_000) begin
          tdep = w + urand(1, lead);
          tries++;
        end
        // the source offers about 19.2 departures a slot, so a lower cap cannot be kept
        if (tries == 100_000) begin
          m.error($sformatf("no slot within %0d ns of W below %0d departures, offers stopped at cycle %0d",
                            lead, slot_cap, k));
          break;
        end
        if (!received.exists(tdep >> 6))
          received[tdep >> 6] = 0;
        received[tdep >> 6]++;
        if (received[tdep >> 6] > slot_most)
          slot_most = received[tdep >> 6];
        s = mk(queue, tdep);
        s.status_ok = 4'b1011;
        push(s);
        sent++;
      end
    end
    @(posedge clk);
    if (sent < made)
      m.error($sformatf("%0d of %0d offers not made within 120,000 cycles", made - sent, made));
    if (m.cyc - start_cycle <= 60_001)
      rate = real'(enq_count - accepted_before) / 60_000.0;

    // drain
    wait_sent();
    last_taken = m.cyc - start_cycle;
    if (last_taken < 60_000)
      last_taken = 60_000;
    rate_drained = real'(made) / real'(last_taken);
    for (int k = 0; k < 50_000 && m.outstanding_count > m.lost_count(); k++) begin
      @(posedge clk);
      #0.1;
      note_releases(late_most);
    end
    wait_drain();
    log_taken = 0;
    slots_at_most = 0;
    foreach (received[slot])
      if (received[slot] == slot_most)
        slots_at_most++;

    // class counters after
    rd(A_COUNTERS + 4 * C_ENQ_DUE, due[1]);
    rd(A_COUNTERS + 4 * C_ENQ_LEVEL0, level0[1]);
    rd(A_COUNTERS + 4 * C_ENQ_LEVEL1, level1[1]);

    $display("FIGURE paced_limits_accepted_per_cycle %0.4f", rate);
    $display("FIGURE paced_limits_accepted_per_cycle_with_drain %0.4f", rate_drained);
    $display("FIGURE paced_limits_longest_hold %0d", hold_most);
    $display("FIGURE paced_limits_first_over_8_waiting %0d", first_over);
    $display("FIGURE paced_limits_full_rejects %0d", m.cnt_lo[C_REJECT_FULL] - full_before);
    $display("FIGURE paced_limits_most_in_one_slot %0d", slot_most);
    $display("FIGURE paced_limits_slots_at_most %0d", slots_at_most);
    $display("FIGURE paced_limits_most_held %0d", held_most);
    $display("FIGURE paced_limits_latest_release_ns %0d", late_most);
    $display("FIGURE paced_limits_due %0d", due[1] - due[0]);
    $display("FIGURE paced_limits_level0 %0d", level0[1] - level0[0]);
    $display("FIGURE paced_limits_level1 %0d", level1[1] - level1[0]);
    $display("FIGURE paced_limits_order_errors %0d", m.order_errors);
    m.order_tally = 0;
  endtask

  // One queue at 0.3725 a cycle for 60,000 cycles, crowded as with +crowd=1, with leads
  // up to 15 and 16 us. The bank fills and rejects with status 3, and every offer must
  // still be taken, with the order rules kept.
  task crowded_offers(input int lead, input bit [9:0] queue);
    longint accepted_before, full_before, made, sent, waiting;
    int hold_most;
    real rate;
    stim_t s;
    accepted_before = enq_count;
    full_before = m.cnt_lo[C_REJECT_FULL];
    sent = 0;
    hold_most = 0;

    // offers on their own schedule, held until taken
    for (int k = 0; k < 60_000; k++) begin
      @(posedge clk);
      #0.1;
      made = (longint'(k) * 3725) / 10_000 + 1;
      if (enq_stall_run > hold_most)
        hold_most = enq_stall_run;
      if (sent < made && port_frees()) begin
        s = mk_rel(queue, limits_lead(m.now_ns(), lead, 1));
        s.status_ok = 4'b1011;
        push(s);
        sent++;
      end
    end
    @(posedge clk);
    waiting = made - (enq_count - accepted_before);
    rate = real'(enq_count - accepted_before) / 60_000.0;
    if (waiting > 8)
      m.error($sformatf("lead %0d ns: %0d offers waiting at the end of 60,000 cycles, %0.4f a cycle taken of 0.3725 offered",
                        lead, waiting, rate));
    $display("FIGURE paced_crowded_%0d_accepted_per_cycle %0.4f", lead, rate);
    $display("FIGURE paced_crowded_%0d_longest_hold %0d", lead, hold_most);

    // a drain with a bound, since a block that falls behind may not catch up
    wait_sent(20_000);
    wait_drain(40_000);
    $display("FIGURE paced_crowded_%0d_full_rejects %0d", lead, m.cnt_lo[C_REJECT_FULL] - full_before);
  endtask

  task test_paced_crowded();
    longint unsigned t0;
    int lead;
    watchdog_ns = 500_000;
    t0 = 64'd52_117 * PERIOD_NS - 30 * SLOT_NS + 9;
    for (int i = 0; i < 2; i++) begin
      lead = 15_000 + 1_000 * i;
      if (i > 0)
        restart();
      setup(1, INCR_FRAC_805, 1000, 32'hFFFF_FFFF, 128, t0);
      wait_until_w(period_start(m.now_ns()) + PERIOD_NS + 20 * SLOT_NS);
      crowded_offers(lead, any_queue());
    end
  endtask
