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

    // holds of STAGE_DEPTH cycles and others, at different points of each walk; 50
    // handshakes between holds keep the burst after one out of the rate seen by the next
    holds = '{16, 8, 16, 1, 17, 30, 16};
    fork
      begin
        foreach (holds[i]) begin
          wait_releases(0, 50);
          hold_request[0] = holds[i];
          cycles(holds[i] + STAGE_DEPTH + 2);
        end
      end
      begin
        cycles(7);
        foreach (holds[i]) begin
          wait_releases(1, 53);
          hold_request[1] = holds[6 - i];
          cycles(holds[6 - i] + STAGE_DEPTH + 2);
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
