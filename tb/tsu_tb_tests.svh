// Lobby-TSU testbench runs

  // index that the next queued fabric command will get
  function automatic longint next_fab_index();
    return scoreboard.fab_idx + longint'(fab_tx.size());
  endfunction

  function automatic bit fab_answered(input longint idx);
    return scoreboard.fab_rsp_time.exists(idx);
  endfunction

  // every bank saw lookups, hits and refills
  function automatic void check_banks();
    for (int b = 0; b < NBANK; b++) begin
      if (scoreboard.bank_lookups[b] == 0 || scoreboard.bank_hits[b] == 0 || scoreboard.bank_fills[b] == 0) begin
        scoreboard.error($sformatf("bank %0d was not exercised: %0d lookups, %0d hits, %0d refills", b,
                                   scoreboard.bank_lookups[b], scoreboard.bank_hits[b], scoreboard.bank_fills[b]));
      end
    end
  endfunction

  // end of a run: drain, one last tlbsync, and every register read back
  task automatic finish_run();
    quiesce();
    tlbsync();
    wait_fabric(20000);
    while (!cores_settled('1)) begin
      @(posedge clk);
    end
    cycles(20);
    read_all(1);
    check_sweep_bound();
  endtask

  // the registers that a reset or a lost write may have changed
  task automatic read_some();
    logic [31:0] data;
    axi_read(A_ID, 0, data);
    axi_read(A_CORE_EN, 0, data);
    axi_read(A_ECC_INJECT, 0, data);
    axi_read(A_CONTEXT + 12'(4 * 2), 0, data);
    axi_read(A_CONTEXT + 12'(4 * 9), 0, data);
    axi_read(A_CONTEXT + 12'(4 * 20), 0, data);
  endtask

  // the cores of a mask owe no acknowledgment and the ring has sent everything
  function automatic bit cores_settled(input logic [31:0] mask);
    if (u_ring.received != scoreboard.inv_since_reset) begin
      return 0;
    end
    for (int i = 0; i < NCORE; i++) begin
      if (mask[i] && u_ring.owed(i) > 0) begin
        return 0;
      end
    end
    return 1;
  endfunction

  // random settings of the ports
  task automatic random_ports();
    fab_offer_pct = $urandom_range(30, 100);
    fab_rsp_ready_pct = $urandom_range(40, 100);
    lkp_rsp_ready_pct = $urandom_range(40, 100);
    lkp_rate_pct = $urandom_range(30, 90);
    lkp_max_out = $urandom_range(4, 24);
    lkp_slots = $urandom_range(4, NSLOT);
    lkp_hot_pct = $urandom_range(20, 60);
    u_walker.req_ready_pct = $urandom_range(40, 100);
    u_walker.latency_min = $urandom_range(2, 10);
    u_walker.latency_max = u_walker.latency_min + $urandom_range(0, 120);
    u_walker.random_reserved = 1;
    u_ring.inv_ready_pct = $urandom_range(50, 100);
    for (int i = 0; i < NCORE; i++) begin
      u_ring.latency_min[i] = $urandom_range(1, 10);
      u_ring.latency_max[i] = u_ring.latency_min[i] + $urandom_range(0, 60);
    end
    for (int i = 0; i < 4; i++) begin
      u_ring.latency_max[$urandom_range(0, NCORE - 1)] = $urandom_range(100, 400);
    end
    u_axi.ready_pct = $urandom_range(50, 100);
  endtask

  // one random step of the OS, the fabric and the registers
  task automatic random_step();
    int          p;
    int          action;
    logic [31:0] data;
    logic [1:0]  resp;
    action = $urandom_range(0, 99);
    p = lkp_procs.size() > 0 ? lkp_procs[$urandom_range(0, lkp_procs.size() - 1)] : 0;
    if (action < 30) begin
      os_page_change(p, $urandom_range(0, 1) == 1);
    end else if (action < 38) begin
      os_segment_change(p, $urandom_range(0, 3) != 0);
    end else if (action < 46) begin
      tlbsync();
    end else if (action < 50) begin
      bad_command();
    end else if (action < 60) begin
      context_change();
      lookups_over_table();
    end else if (action < 64) begin

      // change the core mask only between tlbsyncs, and enable a core only when it owes
      // nothing, as a disabled core's counter saturates
      wait_fabric(20000);
      data = '1;
      for (int i = 0; i < 3; i++) begin
        data[$urandom_range(0, NCORE - 1)] = 1'b0;
      end
      if ($urandom_range(0, 1) == 1) begin
        data = '1;
      end
      while (!cores_settled(scoreboard.merge(scoreboard.core_enable, data, 4'hF) & ~scoreboard.core_enable)) begin
        @(posedge clk);
      end
      axi_write(A_CORE_EN, data, 4'hF, resp);
    end else if (action < 70) begin
      axi_read(12'($urandom_range(0, 4095)), 0, data);
    end else if (action < 73) begin
      write_reg(A_ECC_INJECT, $urandom_range(0, 1) == 1 ? 32'h0000_0011 : 32'h0000_0001);
      cycles($urandom_range(50, 300));
      write_reg(A_ECC_INJECT, 32'd0);
    end else if (action < 75) begin

      // a refill for no walk, sent while nothing is in flight
      quiesce();
      u_walker.extra.push_back({{63{1'b0}}, 65'(($urandom << 8) | $urandom_range(0, 15))});
      cycles(20);
      lkp_gen_on = 1;
    end else if (action < 82) begin
      if ($urandom_range(0, 1) == 1) begin
        inv_process(p);
      end else begin
        inv_partition(p);
      end
    end else begin
      cycles($urandom_range(20, 200));
    end
    cycles($urandom_range(5, 80));
  endtask

  // ---------------------------------------------------------------
  // directed checks of replacement, walk control and ring flow control

  // the process whose entries a process invalidation frees, the replacements to make and the
  // first process of the page array
  localparam int SEG_FREED    = 5;
  localparam int SEG_REPLACED = 3;
  localparam int ARRAY_FIRST  = SEG_ENTRIES + 1 + SEG_REPLACED;

  // every outstanding lookup waits on a held walk, and has done so for a while
  task automatic wait_held_only(input int timeout);
    int n;
    int steady;
    n = 0;
    steady = 0;
    while (steady < 40 && n < timeout) begin
      @(posedge clk);
      n++;
      if (lkp_tx.size() == 0 && !lkp_pending && scoreboard.lkp_outstanding == u_walker.held()) begin
        steady++;
      end else begin
        steady = 0;
      end
    end
    if (n >= timeout) begin
      dump_state();
      scoreboard.error($sformatf("lookups still moving after %0d cycles with %0d walks held", timeout, u_walker.held()));
    end
  endtask

  // look the segments of processes 0 to ARRAY_FIRST - 1 up again in every bank, two banks at a
  // time, with segment refills held; a segment marked 1 must stay, one marked 2 must be gone,
  // and of those marked 0 exactly a number must be gone; the held refills then go in
  task automatic segments_kept(input int mark[ARRAY_FIRST], input int gone_count, input string what);
    longint t0;
    int     missed;
    int     s;
    u_walker.hold_segments = 1;
    for (int pair = 0; pair < NBANK; pair += 2) begin
      t0 = cycle;
      batch.delete();
      for (int b = pair; b < pair + 2; b++) begin
        for (int q = 0; q < ARRAY_FIRST; q++) begin
          batch_add(q, scoreboard.hole_ea(q, seg_in_bank(q, b)));
        end
      end
      batch_send();
      wait_held_only(3000);
      for (int b = pair; b < pair + 2; b++) begin
        missed = 0;
        for (int q = 0; q < ARRAY_FIRST; q++) begin
          s = seg_in_bank(q, b);
          if (mark[q] == 1 && segment_walked_since(q, s, t0)) begin
            scoreboard.error($sformatf("bank %0d, %s: segment of process %0d was evicted", b, what, q));
          end else if (mark[q] == 2 && !segment_walked_since(q, s, t0)) begin
            scoreboard.error($sformatf("bank %0d, %s: segment of process %0d still hit", b, what, q));
          end else if (mark[q] == 0 && segment_walked_since(q, s, t0)) begin
            missed++;
          end
        end
        if (missed != gone_count) begin
          scoreboard.error($sformatf("bank %0d, %s: %0d segments gone, expected %0d", b, what, missed, gone_count));
        end
      end
      u_walker.hold_segments = 0;
      batch_wait(3000);
      u_walker.hold_segments = 1;
    end
    u_walker.hold_segments = 0;
  endtask

  // fill every segment-cache entry of every bank and free the entry of one process with a
  // process invalidation: the sweep clears that entry alone, and the next fill takes it; the
  // refills of the freed process and of a few new ones then replace entries that lookups have
  // read, in pointer order, so each stays and exactly as many of the others are gone; the
  // model's segment caches predict every walk and hit on the way
  task automatic check_segment_replacement();
    int mark[ARRAY_FIRST];

    scoreboard.seg_check = 1;
    batch.delete();
    for (int b = 0; b < NBANK; b++) begin
      for (int q = 0; q < SEG_ENTRIES; q++) begin
        batch_add(q, scoreboard.hole_ea(q, seg_in_bank(q, b)));
      end
    end
    batch_run(8000);
    foreach (batch[i]) begin
      if (batch_status(i) != ST_RETRY) begin
        scoreboard.error($sformatf("first lookup of a segment after reset answered %0d, expected retry", batch_status(i)));
      end
    end
    progress($sformatf("%0d segment-cache entries filled in every bank", SEG_ENTRIES));

    // read every entry once so that none is kept, which lets the replacement pointer move
    batch_run(8000);

    // free one entry in every bank and fill it; the fill takes the free entry and leaves the pointer
    inv_process(SEG_FREED);
    wait_fabric(2000);
    batch.delete();
    for (int b = 0; b < NBANK; b++) begin
      batch_add(SEG_ENTRIES, scoreboard.hole_ea(SEG_ENTRIES, seg_in_bank(SEG_ENTRIES, b)));
    end
    batch_run(2000);
    cycles(10);
    for (int q = 0; q < ARRAY_FIRST; q++) begin
      mark[q] = q > SEG_ENTRIES || q == SEG_FREED ? 2 : 1;
    end
    segments_kept(mark, 0, "process invalidation and a fill");

    // the refills of the segments that missed above replaced entries; see which stayed
    for (int q = 0; q < ARRAY_FIRST; q++) begin
      mark[q] = q > SEG_ENTRIES || q == SEG_FREED ? 1 : 0;
    end
    segments_kept(mark, SEG_REPLACED + 1, "replacements");

    // the next replacements in pointer order
    segments_as_predicted(SEG_REPLACED + 1, "replacements behind the first ones");
    progress("segment cache filled a free entry first and then replaced read entries in pointer order in every bank");
  endtask

  // look the segments of processes 0 to ARRAY_FIRST - 1 up again in every bank, two banks at a
  // time with segment refills held, and compare each walk and hit with the model's segment
  // caches, which must have lost exactly a number of them
  task automatic segments_as_predicted(input int gone_count, input string what);
    longint t0;
    int     gone;
    int     s;
    bit     held[2][ARRAY_FIRST];
    u_walker.hold_segments = 1;
    for (int pair = 0; pair < NBANK; pair += 2) begin
      batch.delete();
      for (int b = pair; b < pair + 2; b++) begin
        gone = 0;
        for (int q = 0; q < ARRAY_FIRST; q++) begin
          s = seg_in_bank(q, b);
          held[b - pair][q] = scoreboard.seg_holds(q, s);
          gone += held[b - pair][q] ? 0 : 1;
          batch_add(q, scoreboard.hole_ea(q, s));
        end
        if (gone != gone_count) begin
          scoreboard.error($sformatf("bank %0d, %s: the model lost %0d segments, expected %0d", b, what, gone, gone_count));
        end
      end
      t0 = cycle;
      batch_send();
      wait_held_only(3000);
      for (int b = pair; b < pair + 2; b++) begin
        for (int q = 0; q < ARRAY_FIRST; q++) begin
          if (segment_walked_since(q, seg_in_bank(q, b), t0) == held[b - pair][q]) begin
            scoreboard.error($sformatf("bank %0d, %s: the segment of process %0d %s", b, what, q,
                                       walk_verdict(!held[b - pair][q])));
          end
        end
      end
      u_walker.hold_segments = 0;
      batch_wait(3000);
      u_walker.hold_segments = 1;
    end
    u_walker.hold_segments = 0;
  endtask

  // banks of the keep checks
  int keep_banks[2] = '{2, 6};

  // a lookup of one process's segment in each keep bank, answered before this returns
  task automatic keep_lookups(input int q);
    batch.delete();
    foreach (keep_banks[i]) begin
      batch_add(q, scoreboard.hole_ea(q, seg_in_bank(q, keep_banks[i])));
    end
    batch_run(2000);
  endtask

  // a process's segment in each keep bank was walked since a time, or was not
  function automatic void expect_walked(input int q, input longint t0, input bit walked, input string what);
    foreach (keep_banks[i]) begin
      if (segment_walked_since(q, seg_in_bank(q, keep_banks[i]), t0) != walked) begin
        scoreboard.error($sformatf("bank %0d, %s: the segment of process %0d %s", keep_banks[i], what, q, walk_verdict(walked)));
      end
    end
  endfunction

  // what a segment did against what it should have done
  function automatic string walk_verdict(input bit walked);
    if (walked) begin
      return "hit, expected a segment walk";
    end
    return "walked, expected a hit";
  endfunction

  // with every entry kept a fill installs nothing; a hit frees its entry, which the next fill
  // takes though the pointer names a kept one; once the keep has expired, the pointer's entry
  // is replaced
  task automatic check_segment_keeping();
    longint t0;
    int     victim[2];
    bit     held[2][SEG_ENTRIES + 2];

    // let every keep expire, then clear every entry
    quiesce();
    u_walker.latency_min = 4;
    u_walker.latency_max = 4;
    cycles(KEEP_MAX + 100);
    for (int q = 0; q < 5; q++) begin
      inv_partition(q);
    end
    wait_fabric(5000);

    // fill every entry of the keep banks; no lookup has found them yet, so all are kept
    batch.delete();
    foreach (keep_banks[i]) begin
      for (int q = 0; q < SEG_ENTRIES; q++) begin
        batch_add(q, scoreboard.hole_ea(q, seg_in_bank(q, keep_banks[i])));
      end
    end
    batch_run(3000);
    foreach (batch[i]) begin
      if (batch_status(i) != ST_RETRY) begin
        scoreboard.error($sformatf("segment lookup %0d after a partition invalidation answered %0d, expected retry", i, batch_status(i)));
      end
    end
    progress($sformatf("%0d kept segment-cache entries in banks %0d and %0d", SEG_ENTRIES, keep_banks[0], keep_banks[1]));

    // every entry kept: the fill installs nothing, so the repeat walks again
    keep_lookups(SEG_ENTRIES);
    t0 = cycle;
    keep_lookups(SEG_ENTRIES);
    expect_walked(SEG_ENTRIES, t0, 1, "every entry kept");
    progress("a fill with every entry kept installed nothing");

    // a hit frees the entry of process 10; the next fill takes it, as every other entry is kept
    t0 = cycle;
    keep_lookups(10);
    keep_lookups(SEG_ENTRIES);
    keep_lookups(SEG_ENTRIES);
    keep_lookups(0);
    expect_walked(10, t0, 0, "hit before the fill");
    expect_walked(0, t0, 0, "kept entry");
    t0 = cycle;
    keep_lookups(10);
    expect_walked(10, t0, 1, "entry freed by a hit");
    progress("a fill took the one entry that a hit had freed");

    // after the keep window the pointer's entry goes; look every segment up again with the
    // refills held, so each lookup reads the cache as that fill left it
    cycles(KEEP_MAX + 100);
    foreach (keep_banks[i]) begin
      victim[i] = scoreboard.ctx_proc(scoreboard.ctx_reg[scoreboard.seg_cache[keep_banks[i]][scoreboard.seg_pointer[keep_banks[i]]].tag]);
    end
    keep_lookups(SEG_ENTRIES + 1);
    t0 = cycle;
    u_walker.hold_segments = 1;
    batch.delete();
    foreach (keep_banks[i]) begin
      for (int q = 0; q <= SEG_ENTRIES + 1; q++) begin
        held[i][q] = scoreboard.seg_holds(q, seg_in_bank(q, keep_banks[i]));
        batch_add(q, scoreboard.hole_ea(q, seg_in_bank(q, keep_banks[i])));
      end
    end
    batch_send();
    wait_held_only(3000);
    foreach (keep_banks[i]) begin
      if (held[i][victim[i]] || !held[i][SEG_ENTRIES + 1]) begin
        scoreboard.error($sformatf("bank %0d: the model did not replace the pointer's entry (process %0d) after the keep expired",
                                   keep_banks[i], victim[i]));
      end
      for (int q = 0; q <= SEG_ENTRIES + 1; q++) begin
        if (segment_walked_since(q, seg_in_bank(q, keep_banks[i]), t0) == held[i][q]) begin
          scoreboard.error($sformatf("bank %0d, after the keep expired: the segment of process %0d %s", keep_banks[i], q,
                                     walk_verdict(!held[i][q])));
        end
      end
    end
    u_walker.hold_segments = 0;
    batch_wait(3000);
    progress($sformatf("after the keep expired the pointer's entries went: process %0d in bank %0d, %0d in bank %0d",
                       victim[0], keep_banks[0], victim[1], keep_banks[1]));
    foreach (keep_banks[i]) begin
      if (scoreboard.seg_unsure[keep_banks[i]]) begin
        scoreboard.error($sformatf("bank %0d: a fill met an entry inside its keep window, so the segment cache was not predicted", keep_banks[i]));
      end
    end
    scoreboard.seg_check = 0;
    u_walker.latency_min = 4;
    u_walker.latency_max = 30;
    progress("an expired entry under the pointer was replaced");
  endtask

  // bank of the keep-window check, and the age of its kept entries at the fill that must find
  // them all still kept
  localparam int WINDOW_BANK = 2;
  localparam int WINDOW_AGE  = 996;

  // Clear the bank, fill all its entries and fill one more segment when the first entry is
  // WINDOW_AGE cycles old. Every entry is still kept, so that fill installs nothing and each
  // earlier segment hits again. With a phase of -1 the round starts at once, else its first fill
  // is placed 256 cycles after the phase, modulo 512.
  task automatic keep_window_round(input longint phase, inout longint lead, output longint first_fill);
    longint      t_send;
    longint      t0;
    longint      age;
    logic [43:0] key;
    int          s;
    int          x;

    for (int q = 0; q < 5; q++) begin
      inv_partition(q);
    end
    wait_fabric(5000);
    cycles(10);
    if (phase >= 0) begin
      while ((cycle + lead - phase) % 512 != 256) begin
        @(posedge clk);
      end
    end

    // fill every entry
    batch.delete();
    for (int q = 0; q < SEG_ENTRIES; q++) begin
      batch_add(q, scoreboard.hole_ea(q, seg_in_bank(q, WINDOW_BANK)));
    end
    t_send = cycle;
    batch_run(3000);
    first_fill = -1;
    for (int e = 0; e < SEG_ENTRIES; e++) begin
      if (!scoreboard.seg_cache[WINDOW_BANK][e].valid || !scoreboard.seg_cache[WINDOW_BANK][e].kept) begin
        scoreboard.error($sformatf("bank %0d: entry %0d is not a kept fill after %0d lookups of new segments",
                                   WINDOW_BANK, e, SEG_ENTRIES));
      end else if (first_fill < 0 || scoreboard.seg_cache[WINDOW_BANK][e].fill_t < first_fill) begin
        first_fill = scoreboard.seg_cache[WINDOW_BANK][e].fill_t;
      end
    end
    foreach (batch[i]) begin
      if (batch_status(i) != ST_RETRY) begin
        scoreboard.error($sformatf("bank %0d: segment lookup %0d after a partition invalidation answered %0d, expected retry",
                                   WINDOW_BANK, i, batch_status(i)));
      end
    end
    lead = first_fill - t_send;

    // one more fill late in the window
    x = SEG_ENTRIES;
    s = seg_in_bank(x, WINDOW_BANK);
    key = {scoreboard.seg_esid[x][s], scoreboard.proc_pid[x], scoreboard.proc_lpid[x]};
    while (cycle < first_fill + WINDOW_AGE - lead) begin
      @(posedge clk);
    end
    batch.delete();
    batch_add(x, scoreboard.hole_ea(x, s));
    batch_run(2000);
    age = u_walker.segment_fill_t.exists(key) ? u_walker.segment_fill_t[key] - first_fill : -1;
    if (age < WINDOW_AGE - 24 || age >= KEEP_MIN - SEG_SLACK) begin
      scoreboard.error($sformatf("bank %0d: the late fill came %0d cycles after the first kept fill, expected %0d to %0d",
                                 WINDOW_BANK, age, WINDOW_AGE - 24, KEEP_MIN - SEG_SLACK - 1));
    end
    if (batch_status(0) != ST_RETRY || scoreboard.seg_holds(x, s)) begin
      scoreboard.error($sformatf("bank %0d: the late fill answered %0d and the model installed it (%0d), expected retry and nothing",
                                 WINDOW_BANK, batch_status(0), scoreboard.seg_holds(x, s)));
    end

    // every kept segment hits
    t0 = cycle;
    batch.delete();
    for (int q = 0; q < SEG_ENTRIES; q++) begin
      batch_add(q, scoreboard.hole_ea(q, seg_in_bank(q, WINDOW_BANK)));
    end
    batch_run(3000);
    for (int q = 0; q < SEG_ENTRIES; q++) begin
      if (segment_walked_since(q, seg_in_bank(q, WINDOW_BANK), t0)) begin
        scoreboard.error($sformatf("bank %0d: the segment of process %0d was replaced by a fill %0d cycles after the first of %0d kept fills",
                                   WINDOW_BANK, q, age, SEG_ENTRIES));
      end
    end
    progress($sformatf("bank %0d: a fill %0d cycles after the first of %0d kept fills installed nothing", WINDOW_BANK, age,
                       SEG_ENTRIES));
  endtask

  // Run two rounds whose fills are 256 cycles apart modulo 512. A keep counter that wrapped every
  // 512 cycles would then expire an entry before the late fill of at least one round.
  task automatic check_keep_window();
    longint lead;
    longint first[2];

    quiesce();
    scoreboard.seg_check = 1;
    u_walker.latency_min = 4;
    u_walker.latency_max = 4;

    // two rounds at different phases of the keep counter
    lead = 0;
    keep_window_round(-1, lead, first[0]);
    keep_window_round(first[0], lead, first[1]);
    if ((first[1] - first[0]) % 512 < 128 || (first[1] - first[0]) % 512 > 384) begin
      scoreboard.error($sformatf("bank %0d: the second round's fills came %0d cycles after the first's, not near half of 512 apart",
                                 WINDOW_BANK, first[1] - first[0]));
    end
    if (scoreboard.seg_unsure[WINDOW_BANK]) begin
      scoreboard.error($sformatf("bank %0d: a fill met an entry inside its keep window, so the segment cache was not predicted", WINDOW_BANK));
    end
    scoreboard.seg_check = 0;
    u_walker.latency_min = 4;
    u_walker.latency_max = 30;
    progress($sformatf("bank %0d: kept entries outlived a fill %0d cycles after theirs in two rounds %0d cycles apart",
                       WINDOW_BANK, WINDOW_AGE, first[1] - first[0]));
  endtask

  // bank of the pointer-wrap check
  localparam int WRAP_BANK = 7;

  // Fill every entry of WRAP_BANK's segment cache and read each one, then bring in new segments
  // one at a time, each read as soon as its fill is in, until the replacement pointer has passed
  // the last entry and moved on to entry 2. No entry is kept when a fill comes, so each fill takes
  // the pointer's entry; a pointer that ran on past the last entry would name no entry and take
  // entry 0 again. Every segment is then looked up with the refills held and compared with the
  // model's segment cache.
  task automatic check_pointer_wrap();
    int     start;
    int     steps;
    int     q;
    int     s;
    longint t0;
    bit     held[NCTX];

    quiesce();
    scoreboard.seg_check = 1;
    u_walker.latency_min = 4;
    u_walker.latency_max = 4;
    for (int p = 0; p < 5; p++) begin
      inv_partition(p);
    end
    wait_fabric(5000);

    // every entry filled, then read so that none is kept
    batch.delete();
    for (int p = 0; p < SEG_ENTRIES; p++) begin
      batch_add(p, scoreboard.hole_ea(p, seg_in_bank(p, WRAP_BANK)));
    end
    batch_run(3000);
    batch_run(3000);
    start = scoreboard.seg_pointer[WRAP_BANK];
    progress($sformatf("bank %0d: %0d segment-cache entries filled and read, pointer at entry %0d", WRAP_BANK, SEG_ENTRIES, start));

    // new segments until the pointer has wrapped and reached entry 2
    steps = SEG_ENTRIES - start + 2;
    for (int step = 0; step < steps; step++) begin
      q = -1;
      for (int p = 0; p < NCTX && q < 0; p++) begin
        if (!scoreboard.seg_holds(p, seg_in_bank(p, WRAP_BANK))) begin
          q = p;
        end
      end
      batch.delete();
      batch_add(q, scoreboard.hole_ea(q, seg_in_bank(q, WRAP_BANK)));
      batch_run(2000);
      if (batch_status(0) != ST_RETRY) begin
        scoreboard.error($sformatf("bank %0d: first lookup of the segment of process %0d answered %0d, expected retry",
                                   WRAP_BANK, q, batch_status(0)));
      end
      batch_run(2000);
    end
    if (scoreboard.seg_pointer[WRAP_BANK] != 2) begin
      scoreboard.error($sformatf("bank %0d: the model's pointer is at entry %0d after %0d replacements from entry %0d, expected 2",
                                 WRAP_BANK, scoreboard.seg_pointer[WRAP_BANK], steps, start));
    end
    progress($sformatf("bank %0d: %0d replacements moved the pointer from entry %0d past the last entry to entry %0d",
                       WRAP_BANK, steps, start, scoreboard.seg_pointer[WRAP_BANK]));

    // every segment against the model, with the refills held
    u_walker.hold_segments = 1;
    batch.delete();
    for (int p = 0; p < NCTX; p++) begin
      held[p] = scoreboard.seg_holds(p, seg_in_bank(p, WRAP_BANK));
      batch_add(p, scoreboard.hole_ea(p, seg_in_bank(p, WRAP_BANK)));
    end
    t0 = cycle;
    batch_send();
    wait_held_only(3000);
    for (int p = 0; p < NCTX; p++) begin
      s = seg_in_bank(p, WRAP_BANK);
      if (segment_walked_since(p, s, t0) == held[p]) begin
        scoreboard.error($sformatf("bank %0d, after the pointer wrapped: the segment of process %0d %s", WRAP_BANK, p,
                                   walk_verdict(!held[p])));
      end
    end
    u_walker.hold_segments = 0;
    batch_wait(3000);
    if (scoreboard.seg_unsure[WRAP_BANK]) begin
      scoreboard.error($sformatf("bank %0d: a fill met an entry inside its keep window, so the segment cache was not predicted", WRAP_BANK));
    end
    scoreboard.seg_check = 0;
    u_walker.latency_min = 4;
    u_walker.latency_max = 30;
    progress($sformatf("bank %0d: segment cache held what the model predicted after the pointer wrapped", WRAP_BANK));
  endtask

  // the processes whose segments are moved into one bank
  localparam int CROWD_FIRST = 16;

  // move a process's first segments into one bank, each with a new ESID, VSID and 4 KB pages
  function automatic void segments_into_bank(input int p, input int count, input int bank);
    logic [19:0] esid;
    bit          clash;
    for (int s = 0; s < count; s++) begin
      do begin
        esid = 20'($urandom);
        esid[2:0] = esid[5:3] ^ 3'(bank);
        clash = 0;
        for (int t = 0; t < NSEG; t++) begin
          if (scoreboard.seg_esid[p][t] == esid) begin
            clash = 1;
          end
        end
      end while (clash);
      scoreboard.seg_esid[p][s] = esid;
      scoreboard.os_remap_segment(p, s, 2'd0);
    end
  endfunction

  // lookups of many segments of one bank, each sent again as soon as its retry is taken; the
  // kept entries let every one end, however many segments the bank fills meanwhile
  task automatic segment_progress(input int procs, input int per_proc, input int bank, input int latency_min,
                                  input int latency_max, input int timeout);
    logic [95:0] sent[64];
    int          retries[64];
    bit          ended[64];
    int          count;
    int          done;
    int          most;
    int          q;
    int          s;
    int          k;
    int          n;
    string       what;

    count = procs * per_proc;
    what = $sformatf("%0d segments of bank %0d, walks of %0d to %0d cycles", count, bank, latency_min, latency_max);
    u_walker.latency_min = latency_min;
    u_walker.latency_max = latency_max;
    for (int i = 0; i < procs; i++) begin
      segments_into_bank(CROWD_FIRST + i, per_proc, bank);
    end

    // all lookups back to back
    for (int i = 0; i < count; i++) begin
      q = CROWD_FIRST + i / per_proc;
      s = i % per_proc;
      k = mapped_slot(q, s);
      sent[i] = {16'd0, scoreboard.slot_ea(q, s, k < 0 ? 0 : k), scoreboard.proc_pid[q], scoreboard.proc_lpid[q], 8'(i)};
      scoreboard.lres[i].seen = 0;
      retries[i] = 0;
      ended[i] = 0;
      lkp_tx.push_back(sent[i]);
    end

    // repeat each retry at once
    done = 0;
    n = 0;
    while (done < count && n < timeout) begin
      @(posedge clk);
      n++;
      for (int i = 0; i < count; i++) begin
        if (!ended[i] && scoreboard.lres[i].seen && !scoreboard.lkp[i].busy && !id_queued(i)) begin
          if (scoreboard.lres[i].status == ST_RETRY) begin
            retries[i]++;
            scoreboard.lres[i].seen = 0;
            lkp_tx.push_back(sent[i]);
          end else begin
            ended[i] = 1;
            done++;
          end
        end
      end
      if (n % 10000 == 0) begin
        progress($sformatf("%s: %0d of %0d lookups ended after %0d cycles", what, done, count, n));
      end
    end
    most = 0;
    for (int i = 0; i < count; i++) begin
      if (retries[i] > most) begin
        most = retries[i];
      end
    end
    if (done < count) begin
      scoreboard.error($sformatf("%s: %0d of %0d lookups still answered retry after %0d cycles, with up to %0d retries each",
                                 what, count - done, count, timeout, most));
    end else begin
      progress($sformatf("%s: every lookup ended within %0d cycles, after %0d retries at most", what, n, most));
    end
    wait_lookups(5000);
    u_walker.latency_min = 4;
    u_walker.latency_max = 30;
  endtask

  task automatic check_segment_progress();
    quiesce();
    segment_progress(8, 5, 3, 4, 4, 30000);
    segment_progress(8, 4, 3, 4, 4, 30000);
    segment_progress(8, 5, 3, 1, 60, 30000);
    segment_progress(8, 4, 3, 1, 60, 30000);
  endtask

  // a lookup address of a page of a segment's page array
  function automatic logic [47:0] array_ea(input int p, input int s, input int set, input int j);
    return ea_make(scoreboard.seg_esid[p][s], 2'd0, scoreboard.array_page(set, j), 28'($urandom));
  endfunction

  function automatic bit array_walked_since(input int p, input int s, input int set, input int j, input longint t);
    logic [41:0] key;
    key = scoreboard.pt_key(scoreboard.seg_vsid[p][s], 2'd0, scoreboard.array_page(set, j));
    return scoreboard.page_walk_t.exists(key) && scoreboard.page_walk_t[key] >= t;
  endfunction

  // steps of the page array: fill a page, see it hit without a walk, or see it walk again
  localparam int ARRAY_FILL  = 0;
  localparam int ARRAY_KEPT  = 1;
  localparam int ARRAY_GONE  = 2;

  // check the answer of one lookup of the page array
  function automatic void array_result(input int p[NBANK], input int s[NBANK], input int n, input longint sent_t,
                                       input int pages[$], input int kinds[$]);
    int    step;
    int    set;
    int    b;
    string name;
    step = n / 1024;
    set = (n % 1024) / NBANK;
    b = n % NBANK;
    name = string'(8'h41 + 8'(pages[step]));
    if (scoreboard.lres[n % 256].status != ST_HIT) begin
      scoreboard.error($sformatf("bank %0d set %0d: lookup of page %s answered %0d, expected hit", b, set, name,
                                 scoreboard.lres[n % 256].status));
    end else if (kinds[step] == ARRAY_KEPT && array_walked_since(p[b], s[b], set, pages[step], sent_t)) begin
      scoreboard.error($sformatf("bank %0d set %0d: page %s was evicted; after fills of A to D, a hit on A and a fill of E, the PLRU keeps A, B and D",
                                 b, set, name));
    end else if (kinds[step] == ARRAY_GONE && !array_walked_since(p[b], s[b], set, pages[step], sent_t)) begin
      scoreboard.error($sformatf("bank %0d set %0d: page %s hit without a walk after a process invalidation cleared it",
                                 b, set, name));
    end
  endfunction

  // look up steps of pages in all 1024 sets with up to 256 lookups in flight, so a set's
  // lookup of one step is answered before its next one is sent
  task automatic array_steps(input int p[NBANK], input int s[NBANK], input int pages[$], input int kinds[$]);
    longint sent_t[256];
    int     id;
    int     total;
    total = pages.size() * 1024;
    for (int n = 0; n < total; n++) begin
      id = n % 256;
      while (scoreboard.lkp[id].busy || id_queued(id)) begin
        @(posedge clk);
      end
      if (n >= 256) begin
        array_result(p, s, n - 256, sent_t[id], pages, kinds);
      end
      scoreboard.lres[id].seen = 0;
      sent_t[id] = cycle;
      lkp_tx.push_back({16'd0, array_ea(p[n % NBANK], s[n % NBANK], (n % 1024) / NBANK, pages[n / 1024]),
                        scoreboard.proc_pid[p[n % NBANK]], scoreboard.proc_lpid[p[n % NBANK]], 8'(id)});
      if (n % 1024 == 1023) begin
        progress($sformatf("page %s looked up in every set", string'(8'h41 + 8'(pages[n / 1024]))));
      end
    end
    wait_lookups(5000);
    for (int n = total - 256; n < total; n++) begin
      array_result(p, s, n, sent_t[n % 256], pages, kinds);
    end
  endtask

  // in every set of every bank, pages A to D fill ways 0 to 3, a hit on A follows and then E
  // is filled; the tree PLRU of the set evicts C, so A, B and D still hit without a walk; a
  // process invalidation then clears all four ways
  task automatic check_page_replacement();
    int p[NBANK];
    int s[NBANK];
    int pages[$];
    int kinds[$];
    for (int b = 0; b < NBANK; b++) begin
      p[b] = ARRAY_FIRST + b % 4;
      s[b] = seg_in_bank(p[b], b);
      scoreboard.os_remap_segment_array(p[b], s[b]);
    end

    // bring each bank's segment into its segment cache, with quick refills from now on; the
    // same lookups bring it back after the process invalidations
    u_walker.latency_min = 1;
    u_walker.latency_max = 2;
    batch.delete();
    for (int b = 0; b < NBANK; b++) begin
      batch_add(p[b], array_ea(p[b], s[b], 0, 0));
    end
    batch_run(2000);

    // fill and replace
    pages = '{0, 1, 2, 3, 0, 4, 0, 1, 3};
    kinds = '{ARRAY_FILL, ARRAY_FILL, ARRAY_FILL, ARRAY_FILL, ARRAY_KEPT, ARRAY_FILL, ARRAY_KEPT, ARRAY_KEPT, ARRAY_KEPT};
    array_steps(p, s, pages, kinds);
    progress("tree PLRU replacement order seen in every set of every bank");

    // clear every way, and see each of the four pages walk again
    for (int q = ARRAY_FIRST; q < ARRAY_FIRST + 4; q++) begin
      inv_process(q);
    end
    wait_fabric(5000);
    batch_run(2000);
    pages = '{4, 3, 1, 0};
    kinds = '{ARRAY_GONE, ARRAY_GONE, ARRAY_GONE, ARRAY_GONE};
    array_steps(p, s, pages, kinds);
    u_walker.latency_min = 4;
    u_walker.latency_max = 30;
    progress("process invalidations cleared every way of every set");
  endtask

  // a by-page invalidation queued behind a sweep, with lookups of its page keeping the page's
  // bank busy: the bank finishes last, and no lookup taken after the response hits without a
  // walk; the sweep keeps to its planned length, and the invalidation follows it at once
  task automatic check_probe_behind_sweep();
    int          p;
    int          s;
    int          k;
    int          b;
    int          tries;
    int          after;
    int          id;
    longint      latency;
    longint      idx;
    logic [47:0] ea;
    for (int round = 0; round < 8; round++) begin
      b = round;
      p = 8 + round;
      s = seg_in_bank(p, b);
      k = mapped_slot(p, s);
      if (k < 0) begin
        continue;
      end
      ea = scoreboard.slot_ea(p, s, k);
      lookup_until_hit(p, ea, 250, 4, tries, latency);
      idx = next_fab_index();
      fab_send(scoreboard.fab_command(OP_PARTITION, p + 1, 2'd0, 48'd0, 1));
      fab_send(scoreboard.fab_command(OP_PAGE, p, scoreboard.seg_psize[p][s], ea, 1));

      // keep eight lookups of the page in flight until well after its response
      after = 0;
      id = 0;
      while (after < 40) begin
        if (scoreboard.lkp_outstanding < 8 && lkp_tx.size() == 0 && !lkp_pending && !scoreboard.lkp[id].busy) begin
          lkp_tx.push_back({16'd0, scoreboard.slot_ea(p, s, k), scoreboard.proc_pid[p], scoreboard.proc_lpid[p], 8'(id)});
          id = (id + 1) % 64;
        end
        @(posedge clk);
        if (fab_answered(idx + 1)) begin
          after++;
        end
      end
      wait_lookups(3000);
      wait_fabric(3000);
      latency = scoreboard.fab_rsp_time[idx] - scoreboard.fab_acc_time[idx];
      if (latency > SWEEP_PLANNED) begin
        scoreboard.error($sformatf("sweep with lookups waiting in bank %0d took %0d cycles, over the planned %0d",
                                   b, latency, SWEEP_PLANNED));
      end
      latency = scoreboard.fab_rsp_time[idx + 1] - scoreboard.fab_rsp_time[idx];
      if (latency > INV_LATENCY_BOUND) begin
        scoreboard.error($sformatf("by-page invalidation behind a sweep answered %0d cycles after it, over %0d",
                                   latency, INV_LATENCY_BOUND));
      end
    end
    progress("lookups behind a by-page invalidation queued after a sweep saw it performed");
  endtask

  // sixteen walks in flight, made stale by invalidations, then a core reset: the next walks
  // fill the whole in-flight table again and install their refills
  task automatic check_walks_after_reset();
    int s;
    int k;
    quiesce();
    u_walker.hold_all = 1;
    batch.delete();
    for (int q = 0; q < 16; q++) begin
      batch_add(q, scoreboard.hole_ea(q, q % NSEG));
    end
    batch_send();
    wait_walks(16, 2000);
    for (int q = 0; q < 5; q++) begin
      inv_partition(q);
    end
    wait_fabric(3000);
    progress($sformatf("%0d walks in flight, all stale, at a core reset", u_walker.outstanding()));
    core_reset(CORE_RESET_CYCLES);
    u_walker.hold_all = 0;
    program_contexts(16);

    // a segment walk and then a page walk for each of sixteen pages
    for (int round = 0; round < 2; round++) begin
      batch.delete();
      for (int q = 0; q < 16; q++) begin
        s = (q + 3) % NSEG;
        k = mapped_slot(q, s);
        while (k < 0) begin
          s = (s + 1) % NSEG;
          k = mapped_slot(q, s);
        end
        batch_add(q, scoreboard.slot_ea(q, s, k));
      end
      u_walker.hold_all = 1;
      batch_send();
      wait_walks(16, 2000);
      u_walker.hold_all = 0;
      batch_wait(3000);
      foreach (batch[i]) begin
        if (batch_status(i) != (round == 0 ? ST_RETRY : ST_HIT)) begin
          scoreboard.error($sformatf("%s lookup %0d after a core reset answered %0d, expected %s", round == 0 ? "first" : "second",
                                     i, batch_status(i), round == 0 ? "retry" : "hit"));
        end
      end
    end
    progress("walks after a core reset behaved as fresh ones");
  endtask

  // the first invalidations after a core reset, while every bank's last-cleared number is still
  // at its reset value of 0: in every bank a lookup overtakes a queued process invalidation,
  // walks on the segment's old VSID, and its refill is taken as stale
  task automatic check_overtake_after_reset();
    int          p;
    int          s[NBANK];
    int          k1[NBANK];
    logic [47:0] old_ea[NBANK];
    logic [41:0] old_key[NBANK];
    longint      idx;
    longint      t0;
    int          n;
    p = 2;
    batch.delete();
    for (int b = 0; b < NBANK; b++) begin
      s[b] = seg_in_bank(p, b);
      k1[b] = -1;
      if (mapped_slot(p, s[b]) >= 0) begin
        k1[b] = mapped_slot_after(p, s[b], mapped_slot(p, s[b]));
        batch_add(p, scoreboard.slot_ea(p, s[b], mapped_slot(p, s[b])));
      end
    end
    for (int tries = 0; tries < 2; tries++) begin
      batch_run(2000);
    end

    // remap the segments and invalidate the process behind a sweep of another partition
    u_walker.hold_all = 1;
    for (int b = 0; b < NBANK; b++) begin
      if (k1[b] >= 0) begin
        old_ea[b] = scoreboard.slot_ea(p, s[b], k1[b]);
        old_key[b] = scoreboard.pt_key(scoreboard.seg_vsid[p][s[b]], scoreboard.seg_psize[p][s[b]],
                                       scoreboard.seg_page[p][s[b]][k1[b]]);
        scoreboard.os_remap_segment(p, s[b], scoreboard.seg_psize[p][s[b]]);
      end
    end
    idx = next_fab_index();
    fab_send(scoreboard.fab_command(OP_PARTITION, p + 1, 2'd0, 48'd0, 1));
    fab_send(scoreboard.fab_command(OP_PROCESS, p, 2'd0, 48'd0, 1));
    tlbsync();
    while (fab_tx.size() > 0) begin
      @(posedge clk);
    end
    cycles(12);

    // look up a page of the old mapping in every bank, and hold the walks past the tlbsync
    t0 = cycle;
    batch.delete();
    for (int b = 0; b < NBANK; b++) begin
      if (k1[b] >= 0) begin
        batch_add(p, old_ea[b]);
      end
    end
    batch_send();
    n = 0;
    while (!fab_answered(idx + 2) && n < 3000) begin
      @(posedge clk);
      n++;
    end
    cycles(20);
    u_walker.hold_all = 0;
    batch_wait(3000);
    n = 0;
    for (int b = 0; b < NBANK; b++) begin
      if (k1[b] < 0) begin
        continue;
      end
      if (!scoreboard.page_walk_t.exists(old_key[b]) || scoreboard.page_walk_t[old_key[b]] < t0) begin
        scoreboard.error($sformatf("bank %0d: the lookup did not overtake the process invalidation and walk on the old VSID", b));
      end else if (batch_status(n) != ST_RETRY) begin
        scoreboard.error($sformatf("bank %0d: lookup that walked on the old VSID after a reset answered %0d, expected retry",
                                   b, batch_status(n)));
      end
      n++;
    end
    progress("lookups overtaking the first invalidations after a reset were taken as stale");
  endtask

  // wait until every core owes nothing
  task automatic settle_cores(input int timeout);
    int n;
    n = 0;
    while (!cores_settled('1) && n < timeout) begin
      @(posedge clk);
      n++;
    end
    if (n >= timeout) begin
      dump_state();
      scoreboard.error($sformatf("cores still owe acknowledgments after %0d cycles", timeout));
    end
  endtask

  // queue by-page invalidations of random pages
  task automatic random_pages(input int count);
    for (int n = 0; n < count; n++) begin
      inv_page($urandom_range(0, 31), $urandom_range(0, NSEG - 1), $urandom_range(0, NSLOT - 1));
    end
  endtask

  // the ring sends a number of invalidations and then nothing more for a while
  task automatic expect_ring_sends(input longint base, input int count, input int wait_cycles, input string what);
    cycles(wait_cycles);
    if (u_ring.received != base + count) begin
      scoreboard.error($sformatf("%s: the ring sent %0d invalidations, expected %0d", what, u_ring.received - base, count));
    end
  endtask

  // an enabled core stops the ring at 15 owed; a disabled core's counter stops at 15 and 0
  task automatic check_ring_limit();
    longint base;
    quiesce();
    u_ring.set_latency(2, 12);
    settle_cores(20000);

    // every core enabled and silent: exactly 15 invalidations go out
    for (int i = 0; i < NCORE; i++) begin
      u_ring.ack_allow[i] = 0;
    end
    base = u_ring.received;
    random_pages(18);
    expect_ring_sends(base, 15, 150, "every core enabled and silent");
    for (int i = 0; i < NCORE; i++) begin
      u_ring.ack_allow[i] = -1;
    end
    wait_fabric(5000);
    settle_cores(5000);
    progress("ring stopped at 15 invalidations owed");

    // every core disabled and silent: nothing stops the ring, and every counter stops at 15
    write_reg(A_CORE_EN, 32'd0);
    for (int i = 0; i < NCORE; i++) begin
      u_ring.ack_allow[i] = 0;
    end
    base = u_ring.received;
    random_pages(20);
    wait_fabric(5000);
    expect_ring_sends(base, 20, 100, "every core disabled and silent");
    progress("ring not stopped by disabled cores");

    // enable each core alone: at 15 it holds two waiting invalidations back, and after one
    // acknowledgment it lets exactly one of them go
    write_reg(A_CORE_EN, 32'd1);
    random_pages(2);
    for (int i = 0; i < NCORE; i++) begin
      while (fab_tx.size() > 0 || fab_cmd_valid) begin
        @(posedge clk);
      end
      base = u_ring.received;
      write_reg(A_CORE_EN, 32'd1 << i);
      expect_ring_sends(base, 0, 16, $sformatf("core %0d enabled alone with its counter at 15", i));
      u_ring.ack_allow[i] = 1;
      expect_ring_sends(base, 1, 20, $sformatf("core %0d enabled alone after one acknowledgment", i));
      random_pages(1);
    end

    // disabled again, every core acknowledges everything and its counter stops at 0
    write_reg(A_CORE_EN, 32'd0);
    for (int i = 0; i < NCORE; i++) begin
      u_ring.ack_allow[i] = -1;
    end
    wait_fabric(5000);
    settle_cores(5000);
    write_reg(A_CORE_EN, 32'hFFFF_FFFF);
    progress("ring counters of enabled and disabled cores stopped at 15 and 0");
  endtask

  // ---------------------------------------------------------------
  // sustained workload: by-page invalidations at full rate with lookups

  task automatic test_workload();
    int          idle;
    int          tries;
    longint      latency;
    longint      start_n;
    longint      start_t;
    longint      walks_before;
    logic [47:0] idle_ea;
    int          idle_seg;
    int          idle_slot;
    int          p;
    int          s;
    int          k;
    int          count;

    limit_cycles = 200000;
    boot(32);

    // latencies with nothing else in the design
    measure_lookups(0);
    measure_invalidations(0);
    fig_inv = scoreboard.max_inv_latency;
    fig_sweep = scoreboard.max_sweep_latency;

    // an idle context with one invalidation long ago
    idle = 31;
    idle_seg = seg_in_bank(idle, 5);
    idle_slot = mapped_slot(idle, idle_seg);
    idle_ea = scoreboard.slot_ea(idle, idle_seg, idle_slot);
    lookup_until_hit(idle, idle_ea, 242, 4, tries, latency);
    fab_send(scoreboard.fab_command(OP_PAGE, idle, scoreboard.seg_psize[idle][idle_seg], idle_ea, 0));
    wait_fabric(1000);
    progress("idle context invalidated once");

    // warm the translations of the working set
    lkp_procs.delete();
    for (int q = 0; q < 8; q++) begin
      lkp_procs.push_back(q);
    end
    lkp_unknown_pct = 0;
    lkp_hole_pct = 0;
    lkp_slots = NSLOT;
    lkp_rate_pct = 100;
    lkp_max_out = 16;
    lkp_gen_on = 1;
    cycles(3000);
    progress($sformatf("warm: %0d lookups, %0d hits", scoreboard.stat_lookups, scoreboard.stat_hits));

    // queue by-page invalidations, mostly of contexts that the lookups do not use; more than
    // 32,768 after the idle context's one, so its record would look stale without the scrub
    count = 34000;
    for (int n = 0; n < count; n++) begin
      if ($urandom_range(0, 9) == 0) begin
        p = $urandom_range(0, 7);
      end else begin
        p = $urandom_range(8, 30);
      end
      s = $urandom_range(0, NSEG - 1);
      k = $urandom_range(0, NSLOT - 1);
      fab_send(scoreboard.fab_command(OP_PAGE, p, scoreboard.seg_psize[p][s], scoreboard.slot_ea(p, s, k), 1));
    end
    progress($sformatf("stream of %0d by-page invalidations started", count));
    start_n = fab_accepted;
    while (fab_accepted < start_n + 1000) begin
      @(posedge clk);
    end
    start_n = fab_accepted;
    start_t = cycle;
    while (fab_tx.size() > 0) begin
      cycles(1000);
      if (fab_tx.size() % 8000 < 500) begin
        progress($sformatf("%0d invalidations still queued, %0d lookups answered", fab_tx.size(), lkp_rsp_count));
      end
    end
    fig_interval = real'(fab_last_t - start_t) / real'(fab_accepted - start_n);
    progress($sformatf("sustained interval %0.3f cycles over %0d invalidations", fig_interval, fab_accepted - start_n));
    if (fig_interval > real'(INV_INTERVAL_BOUND)) begin
      scoreboard.error($sformatf("by-page invalidations accepted every %0.3f cycles, over the bound of %0d", fig_interval, INV_INTERVAL_BOUND));
    end
    quiesce();
    tlbsync();
    wait_fabric(5000);

    // the idle context's refill is installed after the numbers have moved on by more than half their range
    walks_before = u_walker.launched;
    lookup_until_hit(idle, idle_ea, 243, 3, tries, latency);
    progress($sformatf("idle context hit after %0d tries and %0d walks", tries, u_walker.launched - walks_before));
    walks_before = u_walker.launched;
    lookup_until_hit(idle, idle_ea, 244, 1, tries, latency);
    if (u_walker.launched != walks_before) begin
      scoreboard.error("refill of the idle context was not installed: its next lookup walked again");
    end

    finish_run();
    check_banks();
    $display("FIGURE lookup_latency_cycles %0d", fig_lookup);
    $display("FIGURE inv_latency_cycles %0d", fig_inv);
    $display("FIGURE sweep_cycles %0d", scoreboard.max_sweep_latency);
    $display("FIGURE inv_interval_cycles %0.3f", fig_interval);
  endtask

  // ---------------------------------------------------------------
  // random traffic on every port

  task automatic test_random();
    limit_cycles = 150000;
    boot(32);
    random_ports();
    lookups_over_table();
    lkp_gen_on = 1;
    for (int step = 0; step < 100; step++) begin
      random_step();
      if (!lkp_gen_on) begin
        lkp_gen_on = 1;
      end
      if (step % 25 == 24) begin
        progress($sformatf("step %0d: %0d lookups, %0d invalidations, %0d tlbsyncs",
                           step + 1, scoreboard.stat_lookups, scoreboard.stat_invals, scoreboard.stat_syncs));
      end
    end
    finish_run();
    check_banks();
  endtask

  // ---------------------------------------------------------------
  // core reset alone

  // a page in the last set of every group of sixteen in bank 0 walks again after a core reset
  localparam int VALID_PROC = 7;

  task automatic check_valid_reset();
    int          p;
    int          s;
    int          tries;
    longint      latency;
    longint      t0;
    logic [47:0] ea;

    p = VALID_PROC;
    s = seg_in_bank(p, 0);
    scoreboard.os_remap_segment_array(p, s);
    for (int set = 15; set < 128; set += 16) begin
      lookup_until_hit(p, array_ea(p, s, set, 0), 190, 4, tries, latency);
    end
    core_reset(CORE_RESET_CYCLES);
    program_contexts(16);
    for (int set = 15; set < 128; set += 16) begin
      t0 = cycle;
      ea = array_ea(p, s, set, 0);
      lookup_until_hit(p, ea, 190, 4, tries, latency);
      if (!array_walked_since(p, s, set, 0, t0)) begin
        scoreboard.error($sformatf("bank 0 set %0d: EA %h hit after a core reset without a page walk", set, ea));
      end
    end
    progress("pages filled before a core reset walked again in every group of bank 0");
  endtask

  task automatic test_reset_core();
    logic [1:0]  resp;
    int          q;
    longint      idx;
    longint      target;

    limit_cycles = 120000;
    boot(16);
    check_valid_reset();
    check_walks_after_reset();
    check_overtake_after_reset();
    lookups_over_table();
    lkp_rate_pct = 60;

    // slow cores, so acknowledgments are owed when the reset comes
    for (int i = 0; i < 4; i++) begin
      u_ring.latency_min[i] = 150;
      u_ring.latency_max[i] = 300;
    end

    // in mid-traffic, at the minimum length
    for (int round = 0; round < 5; round++) begin
      lkp_gen_on = 1;
      for (int j = 0; j < 8; j++) begin
        os_page_change(lkp_procs[$urandom_range(0, lkp_procs.size() - 1)], j == 7);
        cycles($urandom_range(5, 40));
      end
      progress($sformatf("core reset %0d in mid-traffic, core 0 owes %0d acknowledgments", round, u_ring.owed(0)));
      core_reset(CORE_RESET_CYCLES);
      access_after_reset(round);

      // a tlbsync after the reset waits for the slow cores' new acknowledgments
      idx = next_fab_index();
      fab_send(scoreboard.fab_command(OP_PAGE, 1, scoreboard.seg_psize[1][0], scoreboard.slot_ea(1, 0, 0), 0));
      tlbsync();
      wait_fabric(4000);
      if (scoreboard.fab_rsp_time[idx + 1] - scoreboard.fab_rsp_time[idx] < 100) begin
        scoreboard.error("tlbsync after a core reset did not wait for the slow cores");
      end
      program_contexts(16);
      lookups_over_table();
    end

    // a core reset while a context rewrite waits on the core domain gets SLVERR
    lkp_gen_on = 1;
    q = spare_proc();
    target = axi_start_write(A_CONTEXT + 12'(4 * 3), scoreboard.ctx_value(q), 4'hF);
    while (!(u_axi.busy && u_axi.aw_done && u_axi.w_done)) begin
      @(posedge clk);
    end
    cycles(20);
    core_reset(CORE_RESET_CYCLES);
    axi_wait(target, resp);
    if (resp != 2'd2) begin
      scoreboard.error($sformatf("context rewrite cut by a core reset answered %0d, expected SLVERR", resp));
    end
    progress("context rewrite cut by a core reset answered SLVERR");
    access_after_reset(2);
    program_contexts(16);

    // a core reset in every cycle of a register access
    for (int offset = 0; offset < 24; offset++) begin
      if (offset % 3 == 0) begin
        target = axi_start_write(A_CORE_EN, $urandom, 4'hF);
      end else if (offset % 3 == 1) begin
        target = axi_start_write(A_CONTEXT + 12'(4 * 20), scoreboard.ctx_value(20), 4'hF);
      end else begin
        target = axi_start_read(A_CONTEXT + 12'(4 * 2));
      end
      while (!u_axi.busy) begin
        @(posedge clk);
      end
      cycles(offset);
      core_reset(CORE_RESET_CYCLES);
      axi_wait(target, resp);
      read_some();
      program_contexts(4);
    end
    progress("core reset in every cycle of a register access done");
    program_contexts(16);
    lookups_over_table();
    lkp_gen_on = 1;
    cycles(500);
    finish_run();
  endtask

  // ---------------------------------------------------------------
  // control reset alone

  task automatic test_reset_ctl();
    logic [1:0]  resp;
    logic [31:0] data;
    logic [31:0] value;
    int          q;
    int          i;
    longint      target;

    limit_cycles = 120000;
    boot(32);
    lookups_over_table();
    lkp_gen_on = 1;

    // in mid-traffic, with register traffic in flight
    for (int round = 0; round < 6; round++) begin
      context_change_later();
      for (int j = 0; j < 4; j++) begin
        target = axi_start_read(12'($urandom_range(0, 255)));
      end
      for (int j = 0; j < 4; j++) begin
        os_page_change(lkp_procs[$urandom_range(0, lkp_procs.size() - 1)], 1);
      end
      cycles($urandom_range(10, 400));
      progress($sformatf("control reset %0d in mid-traffic", round));
      target = axi_start_read(A_ID);
      ctl_reset(CTL_RESET_CYCLES);
      axi_wait(target, resp);
      while (u_axi.queue.size() > 0 || u_axi.busy) begin
        @(posedge clk);
      end
      read_all(0);
      lookups_over_table();
    end

    // a control reset during a context rewrite: the next write still works
    i = 5;
    q = spare_proc();
    target = axi_start_write(A_CONTEXT + 12'(4 * i), scoreboard.ctx_value(q), 4'hF);
    while (!(u_axi.busy && u_axi.aw_done && u_axi.w_done)) begin
      @(posedge clk);
    end
    cycles(10);
    ctl_reset(CTL_RESET_CYCLES);
    axi_wait(target, resp);
    q = spare_proc();
    axi_write(A_CONTEXT + 12'(4 * 6), scoreboard.ctx_value(q), 4'hF, resp);
    if (resp != 2'd0) begin
      scoreboard.error($sformatf("write after a control reset answered %0d", resp));
    end
    axi_read(A_CONTEXT + 12'(4 * 6), 0, data);
    axi_read(A_CONTEXT + 12'(4 * i), 0, data);
    progress($sformatf("context rewrite cut by a control reset left %h", data));
    lookups_over_table();

    // a control reset in every cycle of a register access
    for (int offset = 0; offset < 24; offset++) begin
      value = $urandom;
      if (offset % 2 == 0) begin
        target = axi_start_write(A_CORE_EN, value, 4'hF);
      end else begin
        target = axi_start_read(A_ECC_INJECT);
      end
      while (!u_axi.busy) begin
        @(posedge clk);
      end
      cycles(offset);
      ctl_reset(CTL_RESET_CYCLES);
      axi_wait(target, resp);
      axi_read(A_CORE_EN, 0, data);
      value = $urandom;
      axi_write(A_CORE_EN, value, 4'($urandom_range(1, 15)), resp);
      axi_read(A_CORE_EN, 0, data);
    end
    write_reg(A_CORE_EN, 32'hFFFF_FFFF);
    progress("control reset in every cycle of a register access done");
    finish_run();
  endtask

  // ---------------------------------------------------------------
  // both resets together

  task automatic test_reset_both();
    logic [1:0]  resp;
    longint      target;

    limit_cycles = 120000;
    boot(16);
    random_ports();
    u_axi.ready_pct = 100;

    // from a random state
    for (int round = 0; round < 6; round++) begin
      lookups_over_table();
      lkp_gen_on = 1;
      for (int j = 0; j < $urandom_range(1, 12); j++) begin
        random_step();
        lkp_gen_on = 1;
      end
      context_change_later();
      void'(axi_start_read(A_STATUS));
      cycles($urandom_range(0, 40));
      progress($sformatf("both resets %0d from a random state", round));
      target = axi_start_read(A_ID);
      both_reset();
      access_after_reset(round + 1);
      axi_wait(target, resp);
      read_all(0);
      program_contexts(16);
    end

    // in every cycle of a register access
    lkp_gen_on = 0;
    for (int offset = 0; offset < 24; offset++) begin
      if (offset % 2 == 0) begin
        target = axi_start_write(A_CORE_EN, $urandom, 4'hF);
      end else begin
        target = axi_start_write(A_CONTEXT + 12'(4 * 9), scoreboard.ctx_value(9), 4'hF);
      end
      while (!u_axi.busy) begin
        @(posedge clk);
      end
      cycles(offset);
      both_reset();
      axi_wait(target, resp);
      read_some();
    end
    progress("both resets in every cycle of a register access done");
    program_contexts(16);
    lookups_over_table();
    lkp_gen_on = 1;
    cycles(500);
    finish_run();
  endtask

  // ---------------------------------------------------------------
  // ECC errors injected into fills

  // the page array of a process's segment in bank 4, and its sets with several errors
  localparam int ECC_BANK    = 4;
  localparam int ECC_PROC    = 7;
  localparam int ECC_SETS[4] = '{7, 9, 11, 13};

  // install a page while ECC_INJECT holds a value: the lookup walks, and its refill answers it
  task automatic ecc_install(input int p, input logic [47:0] ea, input logic [31:0] inject);
    int     tries;
    longint latency;
    write_reg(A_ECC_INJECT, inject);
    lookup_until_hit(p, ea, 190, 1, tries, latency);
    write_reg(A_ECC_INJECT, 32'd0);
  endtask

  // look a page up once, predict its read's reports, and read the counters and the log
  task automatic ecc_lookup(input int p, input logic [47:0] ea, input int tag_error[4], input int hit_way,
                            input int data_error, input string what);
    logic [1:0]  status;
    logic [31:0] corrected;
    logic [31:0] uncorrectable;
    logic [31:0] log;
    longint      latency;
    longint      walks;
    walks = u_walker.launched;
    lookup_once(scoreboard.proc_lpid[p], scoreboard.proc_pid[p], ea, 191, status, latency);
    if (status != ST_HIT) begin
      scoreboard.error($sformatf("%s: lookup answered %0d, expected a hit", what, status));
    end
    if ((data_error == 2 || hit_way < 0) != (u_walker.launched != walks)) begin
      scoreboard.error($sformatf("%s: the lookup %s", what, walk_verdict(data_error == 2 || hit_way < 0)));
    end
    scoreboard.ecc_read(ECC_BANK, set_of(ea, 2'd0), tag_error, hit_way, data_error);
    cycles(10);
    axi_read(A_ECC_CORR, 1, corrected);
    axi_read(A_ECC_UNCORR, 1, uncorrectable);
    axi_read(A_ECC_LOG, 1, log);
    progress($sformatf("%s: ECC_CORRECTED %0d (expected %0d), ECC_UNCORRECTABLE %0d (expected %0d), ECC_LOG %h (expected %h)",
                       what, corrected, scoreboard.ecc_corr_expect, uncorrectable, scoreboard.ecc_uncorr_expect,
                       log, scoreboard.ecc_log_expect));
  endtask

  // reads that find more than one error report each of them: a bad tag word beside a hit
  // with a single or a double data error, and bad tag words found by successive reads
  task automatic check_ecc_reads();
    int          p;
    int          s;
    logic [1:0]  status;
    longint      latency;
    int          none[4];
    int          way1_single[4];
    int          way1_double[4];
    int          way0_single[4];

    none = '{0, 0, 0, 0};
    way1_single = '{0, 1, 0, 0};
    way1_double = '{0, 2, 0, 0};
    way0_single = '{1, 0, 0, 0};
    p = ECC_PROC;
    s = seg_in_bank(p, ECC_BANK);
    scoreboard.os_remap_segment_array(p, s);

    // bring the segment in with lookups of an unmapped page, which fill no way
    lookup_once(scoreboard.proc_lpid[p], scoreboard.proc_pid[p], scoreboard.hole_ea(p, s), 191, status, latency);
    lookup_once(scoreboard.proc_lpid[p], scoreboard.proc_pid[p], scoreboard.hole_ea(p, s), 191, status, latency);

    // a single data error in way 0 and a bad tag word in way 1
    ecc_install(p, array_ea(p, s, 7, 0), 32'h0000_0001);
    ecc_install(p, array_ea(p, s, 7, 1), 32'h0000_0011);
    ecc_lookup(p, array_ea(p, s, 7, 0), way1_single, 0, 1, "set 7, single data error and a bad tag word");
    ecc_lookup(p, array_ea(p, s, 7, 1), none, -1, 0, "set 7, the page of the bad tag word walks again");
    ecc_lookup(p, array_ea(p, s, 7, 0), none, 0, 1, "set 7, the single data error stays stored");

    // a double data error in way 0 and a bad tag word in way 1: the lookup also walks
    ecc_install(p, array_ea(p, s, 9, 0), 32'h0000_0002);
    ecc_install(p, array_ea(p, s, 9, 1), 32'h0000_0011);
    ecc_lookup(p, array_ea(p, s, 9, 0), way1_single, 0, 2, "set 9, double data error and a bad tag word");

    // a single data error in way 0 and a double error in the tag word of way 1
    ecc_install(p, array_ea(p, s, 11, 0), 32'h0000_0001);
    ecc_install(p, array_ea(p, s, 11, 1), 32'h0000_0012);
    ecc_lookup(p, array_ea(p, s, 11, 0), way1_double, 0, 1, "set 11, single data error and a double tag error");

    // bad tag words installed one after another: each install's lookup reads and clears the
    // one before, so a set never holds two, and every one of them is counted
    ecc_install(p, array_ea(p, s, 13, 0), 32'h0000_0011);
    scoreboard.ecc_read(ECC_BANK, 13, way0_single, -1, 0);
    ecc_install(p, array_ea(p, s, 13, 1), 32'h0000_0011);
    scoreboard.ecc_read(ECC_BANK, 13, way0_single, -1, 0);
    ecc_install(p, array_ea(p, s, 13, 2), 32'h0000_0011);
    ecc_lookup(p, array_ea(p, s, 13, 3), way0_single, -1, 0, "set 13, three bad tag words in turn");
  endtask

  // bank of the sweep behind held reads, its two sets with two errors each, the set of the swept
  // page, the number of offsets of the sweep behind the first of the two reads, and the offset
  // whose sweep starts as the reads' reports begin to hold the bank's reads
  localparam int HOLD_BANK      = 5;
  localparam int HOLD_SETS[2]   = '{30, 32};
  localparam int HOLD_SWEPT_SET = 60;
  localparam int HOLD_OFFSETS   = 8;
  localparam int HOLD_MEET      = 3;

  // Two lookups of one process that each find a bad tag word and a data error hold their bank's
  // reads for three cycles while the second one's reports wait, and a process sweep of another
  // process follows them at each offset in turn. A lookup of the swept process follows the sweep
  // by two cycles and so reaches the bank after it: the sweep's start clears the segment before
  // the lookup reads the segment cache, so the lookup gets retry at every offset. At one offset
  // the sweep starts just as the hold begins and the lookup takes the sweep's first lookup cycle,
  // ahead of its first set.
  task automatic check_sweep_behind_reports();
    int          p;
    int          q;
    int          sp;
    int          sq;
    int          tries;
    int          way3_single[4];
    int          placed;
    longint      latency;
    longint      idx;
    longint      offset;
    longint      behind;
    logic [1:0]  status;
    logic [47:0] swept_ea;
    logic [95:0] reads[2];
    logic [95:0] swept;

    way3_single = '{0, 0, 0, 1};
    p = 5;
    q = 6;
    sp = seg_in_bank(p, HOLD_BANK);
    sq = seg_in_bank(q, HOLD_BANK);
    scoreboard.os_remap_segment_array(p, sp);
    scoreboard.os_remap_segment_array(q, sq);
    swept_ea = array_ea(p, sp, HOLD_SWEPT_SET, 0);

    // ways 0 to 2 of both sets, way 0 with a data error that stays stored
    lookup_once(scoreboard.proc_lpid[q], scoreboard.proc_pid[q], scoreboard.hole_ea(q, sq), 191, status, latency);
    lookup_once(scoreboard.proc_lpid[q], scoreboard.proc_pid[q], scoreboard.hole_ea(q, sq), 191, status, latency);
    foreach (HOLD_SETS[i]) begin
      ecc_install(q, array_ea(q, sq, HOLD_SETS[i], 0), 32'h0000_0001);
      lookup_until_hit(q, array_ea(q, sq, HOLD_SETS[i], 1), 190, 1, tries, latency);
      lookup_until_hit(q, array_ea(q, sq, HOLD_SETS[i], 2), 190, 1, tries, latency);
    end

    placed = 0;
    for (int round = 0; round < HOLD_OFFSETS; round++) begin

      // a bad tag word in way 3 of both sets, and the swept page in the bank
      foreach (HOLD_SETS[i]) begin
        ecc_install(q, array_ea(q, sq, HOLD_SETS[i], 3), 32'h0000_0011);
      end
      lookup_until_hit(p, swept_ea, 190, 4, tries, latency);
      cycles(20);

      // the two reads, the sweep, and two cycles later the swept process's lookup
      // A lookup that reaches the bank with a sweep that waiting reports hold may go first once it
      // has waited three cycles, so the lookup must reach the bank after the sweep to be behind it.
      foreach (HOLD_SETS[i]) begin
        reads[i] = {16'd0, array_ea(q, sq, HOLD_SETS[i], 0), scoreboard.proc_pid[q], scoreboard.proc_lpid[q], 8'(180 + i)};
        scoreboard.lres[180 + i].seen = 0;
        lkp_tx.push_back(reads[i]);
      end
      repeat (round) @(posedge clk);
      idx = next_fab_index();
      fab_send(scoreboard.fab_command(OP_PROCESS, p, 2'd0, 48'd0, 0));
      cycles(2);
      swept = {16'd0, swept_ea, scoreboard.proc_pid[p], scoreboard.proc_lpid[p], 8'd182};
      scoreboard.lres[182].seen = 0;
      lkp_tx.push_back(swept);
      while (!(scoreboard.lres[180].seen && scoreboard.lres[181].seen && scoreboard.lres[182].seen)
             || scoreboard.lkp[182].busy || id_queued(182)) begin
        @(posedge clk);
      end
      wait_fabric(2000);

      // both reads hit with a corrected data error and report way 3's tag word first
      foreach (HOLD_SETS[i]) begin
        if (scoreboard.lres[180 + i].status != ST_HIT) begin
          scoreboard.error($sformatf("bank %0d set %0d: lookup with a corrected data error answered %0d, expected a hit",
                                     HOLD_BANK, HOLD_SETS[i], scoreboard.lres[180 + i].status));
        end
        scoreboard.ecc_read(HOLD_BANK, HOLD_SETS[i], way3_single, 0, 1);
      end

      offset = scoreboard.fab_acc_time[idx] - scoreboard.lres[180].accept_t;
      behind = scoreboard.lres[182].accept_t - scoreboard.fab_acc_time[idx];
      if (offset == HOLD_MEET && behind == 2) begin
        placed++;
      end
      if (behind < 2) begin
        scoreboard.error($sformatf("bank %0d: the swept process's lookup was accepted %0d cycles after the sweep, expected 2",
                                   HOLD_BANK, behind));
      end else if (scoreboard.lres[182].status != ST_RETRY) begin
        scoreboard.error($sformatf("bank %0d: lookup %0d cycles behind a process sweep of its process, %0d cycles behind two reads with ECC errors, answered %0d, expected retry",
                                   HOLD_BANK, behind, offset, scoreboard.lres[182].status));
      end
      progress($sformatf("bank %0d: sweep %0d cycles behind two reads with ECC errors; the swept lookup %0d cycles behind it answered %0d",
                         HOLD_BANK, offset, behind, scoreboard.lres[182].status));
    end
    if (placed == 0) begin
      scoreboard.error($sformatf("bank %0d: no sweep was accepted %0d cycles after the first of the two reads with its lookup 2 cycles behind",
                                 HOLD_BANK, HOLD_MEET));
    end
  endtask

  // sets of bank 0 that each hold a single data error in way 0 and a bad tag word in way 3
  localparam int STORE_BANK    = 0;
  localparam int STORE_SETS[8] = '{40, 42, 44, 46, 48, 50, 52, 54};

  // reads in a row that each find two errors: each read reports way 3's tag word at once and
  // its data error from the report store, and the counters and the log are exact
  task automatic check_ecc_store();
    int          p;
    int          s;
    int          tries;
    longint      latency;
    longint      walks;
    logic [1:0]  status;
    logic [31:0] corrected;
    logic [31:0] uncorrectable;
    logic [31:0] log;
    int          way3_single[4];

    way3_single = '{0, 0, 0, 1};
    p = ECC_PROC;
    s = seg_in_bank(p, STORE_BANK);
    if (bank_of({scoreboard.seg_esid[p][s], 28'd0}) != STORE_BANK) begin
      scoreboard.error($sformatf("process %0d has no segment in bank %0d", p, STORE_BANK));
      return;
    end
    scoreboard.os_remap_segment_array(p, s);
    lookup_once(scoreboard.proc_lpid[p], scoreboard.proc_pid[p], scoreboard.hole_ea(p, s), 191, status, latency);
    lookup_once(scoreboard.proc_lpid[p], scoreboard.proc_pid[p], scoreboard.hole_ea(p, s), 191, status, latency);

    // fill ways 0 to 3 of every set, way 0 with a data error and way 3 with a tag error
    foreach (STORE_SETS[i]) begin
      ecc_install(p, array_ea(p, s, STORE_SETS[i], 0), 32'h0000_0001);
      lookup_until_hit(p, array_ea(p, s, STORE_SETS[i], 1), 190, 1, tries, latency);
      lookup_until_hit(p, array_ea(p, s, STORE_SETS[i], 2), 190, 1, tries, latency);
      ecc_install(p, array_ea(p, s, STORE_SETS[i], 3), 32'h0000_0011);
    end
    progress($sformatf("bank %0d: %0d sets hold a data error in way 0 and a bad tag word in way 3", STORE_BANK, $size(STORE_SETS)));

    // look up way 0 of every set in one batch
    walks = u_walker.launched;
    batch.delete();
    foreach (STORE_SETS[i]) begin
      batch_add(p, array_ea(p, s, STORE_SETS[i], 0));
    end
    batch_run(3000);
    foreach (STORE_SETS[i]) begin
      if (batch_status(i) != ST_HIT) begin
        scoreboard.error($sformatf("bank %0d set %0d: lookup with a corrected data error answered %0d, expected a hit",
                                   STORE_BANK, STORE_SETS[i], batch_status(i)));
      end
      scoreboard.ecc_read(STORE_BANK, STORE_SETS[i], way3_single, 0, 1);
    end
    if (u_walker.launched != walks) begin
      scoreboard.error($sformatf("bank %0d: %0d walks for lookups that hit", STORE_BANK, u_walker.launched - walks));
    end
    cycles(20);
    axi_read(A_ECC_CORR, 1, corrected);
    axi_read(A_ECC_UNCORR, 1, uncorrectable);
    axi_read(A_ECC_LOG, 1, log);
    progress($sformatf("bank %0d, %0d reads in a row: ECC_CORRECTED %0d (expected %0d), ECC_UNCORRECTABLE %0d (expected %0d), ECC_LOG %h (expected %h)",
                       STORE_BANK, $size(STORE_SETS), corrected, scoreboard.ecc_corr_expect, uncorrectable,
                       scoreboard.ecc_uncorr_expect, log, scoreboard.ecc_log_expect));

    // the tag words are gone and the data errors stay stored, so each read now reports one
    batch_run(3000);
    foreach (STORE_SETS[i]) begin
      scoreboard.ecc_read(STORE_BANK, STORE_SETS[i], '{0, 0, 0, 0}, 0, 1);
    end
    cycles(20);
    axi_read(A_ECC_CORR, 1, corrected);
    axi_read(A_ECC_UNCORR, 1, uncorrectable);
    axi_read(A_ECC_LOG, 1, log);
  endtask

  // sets of bank 0 for reads that follow one another: lookups of way 0 find a data error and a
  // bad tag word in way 3, probes find a bad tag word in way 3, single or double
  localparam int CHAIN_LOOKUP_SETS[3] = '{80, 82, 84};
  localparam int CHAIN_PROBE_SETS[12] = '{90, 91, 92, 93, 94, 95, 96, 97, 98, 99, 100, 101};

  // lookups that wait behind a burst of probes: each lookup's read is followed at once by probe
  // reads, so their reports queue in the store and come out of its entries, counted exactly
  task automatic check_ecc_chain();
    int          p;
    int          s;
    int          tries;
    longint      latency;
    longint      walks;
    logic [31:0] corrected;
    logic [31:0] uncorrectable;
    logic [31:0] log;
    int          way3_single[4];
    int          way3_double[4];

    way3_single = '{0, 0, 0, 1};
    way3_double = '{0, 0, 0, 2};
    p = ECC_PROC;
    s = seg_in_bank(p, STORE_BANK);

    // fill ways 0 to 2 of every set, way 0 of the lookup sets with a data error
    foreach (CHAIN_LOOKUP_SETS[i]) begin
      ecc_install(p, array_ea(p, s, CHAIN_LOOKUP_SETS[i], 0), 32'h0000_0001);
      lookup_until_hit(p, array_ea(p, s, CHAIN_LOOKUP_SETS[i], 1), 190, 1, tries, latency);
      lookup_until_hit(p, array_ea(p, s, CHAIN_LOOKUP_SETS[i], 2), 190, 1, tries, latency);
    end
    foreach (CHAIN_PROBE_SETS[i]) begin
      for (int j = 0; j < 3; j++) begin
        lookup_until_hit(p, array_ea(p, s, CHAIN_PROBE_SETS[i], j), 190, 1, tries, latency);
      end
    end

    // fill way 3 of every set with a bad tag word, a double one in every third probe set
    write_reg(A_ECC_INJECT, 32'h0000_0011);
    foreach (CHAIN_LOOKUP_SETS[i]) begin
      lookup_until_hit(p, array_ea(p, s, CHAIN_LOOKUP_SETS[i], 3), 190, 1, tries, latency);
    end
    foreach (CHAIN_PROBE_SETS[i]) begin
      if (i % 3 != 2) begin
        lookup_until_hit(p, array_ea(p, s, CHAIN_PROBE_SETS[i], 3), 190, 1, tries, latency);
      end
    end
    write_reg(A_ECC_INJECT, 32'h0000_0012);
    foreach (CHAIN_PROBE_SETS[i]) begin
      if (i % 3 == 2) begin
        lookup_until_hit(p, array_ea(p, s, CHAIN_PROBE_SETS[i], 3), 190, 1, tries, latency);
      end
    end
    write_reg(A_ECC_INJECT, 32'd0);
    progress($sformatf("bank %0d: %0d lookup sets and %0d probe sets hold bad tag words in way 3", STORE_BANK,
                       $size(CHAIN_LOOKUP_SETS), $size(CHAIN_PROBE_SETS)));

    // probe a page that no way holds in every probe set, and look up the lookup sets meanwhile
    // The lookups follow the probes by six cycles, so they reach the bank while probes are queued and
    // each lookup's read is granted between two probe reads.
    walks = u_walker.launched;
    foreach (CHAIN_PROBE_SETS[i]) begin
      fab_send(scoreboard.fab_command(OP_PAGE, p, 2'd0, array_ea(p, s, CHAIN_PROBE_SETS[i], 4), 0));
    end
    cycles(6);
    batch.delete();
    foreach (CHAIN_LOOKUP_SETS[i]) begin
      batch_add(p, array_ea(p, s, CHAIN_LOOKUP_SETS[i], 0));
    end
    batch_run(3000);
    wait_fabric(3000);
    foreach (CHAIN_LOOKUP_SETS[i]) begin
      if (batch_status(i) != ST_HIT) begin
        scoreboard.error($sformatf("bank %0d set %0d: lookup with a corrected data error answered %0d, expected a hit",
                                   STORE_BANK, CHAIN_LOOKUP_SETS[i], batch_status(i)));
      end
      scoreboard.ecc_read(STORE_BANK, CHAIN_LOOKUP_SETS[i], way3_single, 0, 1);
    end
    foreach (CHAIN_PROBE_SETS[i]) begin
      scoreboard.ecc_read(STORE_BANK, CHAIN_PROBE_SETS[i], i % 3 == 2 ? way3_double : way3_single, -1, 0);
    end
    if (u_walker.launched != walks) begin
      scoreboard.error($sformatf("bank %0d: %0d walks for lookups that hit", STORE_BANK, u_walker.launched - walks));
    end

    // end with one report alone, so the log has a known last entry
    cycles(20);
    batch.delete();
    batch_add(p, array_ea(p, s, CHAIN_LOOKUP_SETS[0], 0));
    batch_run(3000);
    scoreboard.ecc_read(STORE_BANK, CHAIN_LOOKUP_SETS[0], '{0, 0, 0, 0}, 0, 1);
    cycles(20);
    axi_read(A_ECC_CORR, 1, corrected);
    axi_read(A_ECC_UNCORR, 1, uncorrectable);
    axi_read(A_ECC_LOG, 1, log);
    progress($sformatf("bank %0d, lookups among probes: ECC_CORRECTED %0d (expected %0d), ECC_UNCORRECTABLE %0d (expected %0d), ECC_LOG %h (expected %h)",
                       STORE_BANK, corrected, scoreboard.ecc_corr_expect, uncorrectable, scoreboard.ecc_uncorr_expect,
                       log, scoreboard.ecc_log_expect));
  endtask

  task automatic test_ecc();
    int          p;
    int          s;
    int          k;
    int          tries;
    int          kind;
    longint      latency;
    logic [47:0] ea;
    logic [31:0] data;
    logic [1:0]  resp;
    logic [9:0]  info;
    bit          used_set[NBANK][128];
    longint      target;

    limit_cycles = 80000;
    for (int b = 0; b < NBANK; b++) begin
      for (int set = 0; set < 128; set++) begin
        used_set[b][set] = 0;
      end
    end
    boot(8);
    scoreboard.ecc_exact = 1;
    u_walker.latency_min = 4;
    u_walker.latency_max = 12;
    check_ecc_store();
    check_ecc_chain();
    check_ecc_reads();
    check_sweep_behind_reports();
    foreach (ECC_SETS[i]) begin
      used_set[ECC_BANK][ECC_SETS[i]] = 1;
    end
    foreach (STORE_SETS[i]) begin
      used_set[STORE_BANK][STORE_SETS[i]] = 1;
    end
    foreach (CHAIN_LOOKUP_SETS[i]) begin
      used_set[STORE_BANK][CHAIN_LOOKUP_SETS[i]] = 1;
    end
    foreach (CHAIN_PROBE_SETS[i]) begin
      used_set[STORE_BANK][CHAIN_PROBE_SETS[i]] = 1;
    end
    foreach (HOLD_SETS[i]) begin
      used_set[HOLD_BANK][HOLD_SETS[i]] = 1;
    end
    used_set[HOLD_BANK][HOLD_SWEPT_SET] = 1;

    // one error of each kind in every bank, each in a set of its own so the fill takes way 0
    for (int b = 0; b < NBANK; b++) begin
      for (int kind_index = 0; kind_index < 4; kind_index++) begin
        kind = (b + kind_index) % 4;
        p = -1;
        for (int n = 0; n < 64 && p < 0; n++) begin
          int cand;
          int set;
          cand = (b + kind_index + n) % 8;
          s = seg_in_bank(cand, b);
          for (int slot = 0; slot < NSLOT && p < 0; slot++) begin
            k = (slot + n) % NSLOT;
            if (mapped_slot_is(cand, s, k)) begin
              ea = scoreboard.slot_ea(cand, s, k);
              set = set_of(ea, scoreboard.seg_psize[cand][s]);
              if (!used_set[b][set]) begin
                used_set[b][set] = 1;
                p = cand;
              end
            end
          end
        end
        if (p < 0) begin
          continue;
        end

        // fill with the error, then look it up once
        write_reg(A_ECC_INJECT, {27'd0, kind >= 2, 2'd0, kind % 2 == 0 ? 2'd1 : 2'd2});
        lookup_until_hit(p, ea, 200 + kind_index, 4, tries, latency);
        write_reg(A_ECC_INJECT, 32'd0);
        lookup_until_hit(p, ea, 210 + kind_index, 4, tries, latency);
        info = {7'(set_of(ea, scoreboard.seg_psize[p][s])), 2'd0, kind >= 2};
        scoreboard.ecc_report(b, info[9:3], 0, kind >= 2, kind % 2 == 1);
        cycles(10);

        // the log holds bank, way 0 of a fresh set, set and word
        axi_read(A_ECC_LOG, 0, data);
        if (data[0] != 1'b1 || data[1] != (kind % 2 == 1) || data[2] != info[0] || data[5:3] != 3'(b)
            || data[7:6] != 2'd0 || data[14:8] != info[9:3] || data[31:15] != 0) begin
          scoreboard.error($sformatf("ECC_LOG %h after a %s %s error in bank %0d set %0d", data,
                                     kind % 2 == 0 ? "single" : "double", kind >= 2 ? "tag" : "data", b, info[9:3]));
        end
        axi_read(A_ECC_LOG, 1, data);
        axi_read(A_ECC_CORR, 1, data);
        axi_read(A_ECC_UNCORR, 1, data);

        // the translation is whole again; a single data error stays stored and is corrected again
        lookup_until_hit(p, ea, 220 + kind_index, 1, tries, latency);
        if (kind == 0) begin
          scoreboard.ecc_report(b, info[9:3], 0, 0, 0);
        end
        axi_read(A_ECC_CORR, 1, data);
        axi_read(A_ECC_UNCORR, 1, data);
      end
      progress($sformatf("bank %0d: ECC errors counted and logged", b));
    end

    // counters and log clear on a write
    write_reg(A_ECC_CORR, 32'd0);
    write_reg(A_ECC_UNCORR, 32'd0);
    write_reg(A_ECC_LOG, 32'd0);
    read_all(1);

    // register rules
    axi_write(A_ID, 32'd0, 4'hF, resp);
    axi_write(A_STATUS, 32'd0, 4'hF, resp);
    axi_write(12'h028, 32'd0, 4'hF, resp);
    axi_write(12'h07C, 32'd0, 4'hF, resp);
    axi_write(12'h100, 32'd0, 4'hF, resp);
    axi_write(12'hFFC, 32'd0, 4'hF, resp);
    axi_read(12'h003, 1, data);
    axi_read(12'h02A, 1, data);
    axi_read(12'h800, 1, data);
    axi_write(A_CORE_EN, 32'h1234_5678, 4'b0101, resp);
    axi_read(A_CORE_EN, 1, data);
    axi_write(A_CORE_EN, 32'hFFFF_FFFF, 4'b1010, resp);
    axi_write(A_CORE_EN | 12'h3, 32'hFFFF_FFFF, 4'b0101, resp);
    axi_read(A_CORE_EN, 1, data);
    axi_write(A_ECC_INJECT, 32'h0000_0012, 4'b0001, resp);
    axi_read(A_ECC_INJECT, 1, data);
    write_reg(A_ECC_INJECT, 32'd0);

    // a write and a read offered together: the write goes first
    for (int n = 0; n < 4; n++) begin
      u_axi.write_then_read(A_CORE_EN, $urandom, 4'hF);
      target = u_axi.issued;
      axi_wait(target, resp);
      u_axi.write_then_read(A_CONTEXT + 12'(4 * (20 + n)), scoreboard.ctx_value(20 + n), 4'hF);
      target = u_axi.issued;
      axi_wait(target, resp);
    end
    write_reg(A_CORE_EN, 32'hFFFF_FFFF);

    // error commands and refills for no walk are counted
    for (int n = 0; n < 5; n++) begin
      bad_command();
    end
    wait_fabric(2000);
    cycles(20);
    u_walker.extra.push_back({{63{1'b0}}, 65'(($urandom << 8) | 32'd3)});
    u_walker.extra.push_back({{63{1'b0}}, 65'(($urandom << 8) | 32'd17)});
    cycles(40);

    // a refill of the wrong kind for a walk in flight is dropped
    u_walker.hold_all = 1;
    p = 2;
    s = seg_in_bank(p, 6);
    k = mapped_slot(p, s);
    ea = scoreboard.slot_ea(p, s, (k + 1) % NSLOT);
    lkp_tx.push_back({16'd0, ea, scoreboard.proc_pid[p], scoreboard.proc_lpid[p], 8'd230});
    while (u_walker.some_walk() < 0) begin
      @(posedge clk);
    end
    cycles(5);
    k = u_walker.some_walk();
    u_walker.extra.push_back({{63{1'b0}}, 65'({!u_walker.kind_of[k], 4'(k)})});
    cycles(40);
    u_walker.hold_all = 0;
    quiesce();
    read_all(1);

    // single errors under traffic are corrected
    scoreboard.ecc_exact = 0;
    lookups_over_table();
    lkp_gen_on = 1;
    write_reg(A_ECC_INJECT, 32'h0000_0001);
    cycles(1500);
    write_reg(A_ECC_INJECT, 32'h0000_0011);
    cycles(1000);
    write_reg(A_ECC_INJECT, 32'd0);
    cycles(500);
    finish_run();
  endtask

  // ---------------------------------------------------------------
  // context rewrites under lookup traffic

  // a lookup of context A that waits in the top, behind a bank whose lookup credits are held
  // by a stalled South port, while its entry is rewritten to context B, and B's translation of
  // the same page is filled: the waiting lookup is still inside the top when the sweep is
  // issued, so it gets no-context and never B's translation
  task automatic check_rewrite_in_flight();
    int          p;
    int          q;
    int          s;
    int          k;
    int          t;
    int          b;
    int          cap;
    int          n;
    int          tries;
    int          noctx;
    int          id;
    longint      latency;
    longint      target;
    longint      last_hit;
    longint      first_noctx;
    logic [47:0] ea;
    logic [1:0]  resp;
    logic [1:0]  st;

    // A in entry t, with page X of its segment s cached in bank b
    p = 3;
    t = scoreboard.entry_of(p);
    s = 0;
    k = mapped_slot(p, s);
    while (k < 0) begin
      s++;
      k = mapped_slot(p, s);
    end
    ea = scoreboard.slot_ea(p, s, k);
    b = bank_of(ea);
    lookup_until_hit(p, ea, 140, 4, tries, latency);

    // B: a process outside the table whose segment at the same ESID maps page X elsewhere
    q = spare_proc();
    scoreboard.seg_esid[q][0] = scoreboard.seg_esid[p][s];
    scoreboard.os_remap_segment(q, 0, scoreboard.seg_psize[p][s]);
    scoreboard.seg_page[q][0][k] = scoreboard.seg_page[p][s][k];
    scoreboard.map_page(q, 0, k, 0);

    // how many lookups of bank b the top takes while the South port is stalled
    lkp_rsp_stall = 1;
    cycles(4);
    cap = 0;
    n = 0;
    while (n < 60 && cap < 48) begin
      lkp_tx.push_back({16'd0, ea, scoreboard.proc_pid[p], scoreboard.proc_lpid[p], 8'(141 + cap)});
      n = 0;
      while (n < 60 && !scoreboard.lkp[141 + cap].busy) begin
        @(posedge clk);
        n++;
      end
      if (n < 60) begin
        cap++;
      end
    end
    lkp_rsp_stall = 0;
    wait_lookups(3000);
    cycles(20);

    // the same lookups again, the last one being L, so L waits in front of the bank's credits
    lkp_rsp_stall = 1;
    cycles(4);
    for (int i = 0; i + 1 < cap; i++) begin
      scoreboard.lres[141 + i].seen = 0;
      lkp_tx.push_back({16'd0, ea, scoreboard.proc_pid[p], scoreboard.proc_lpid[p], 8'(141 + i)});
    end
    lkp_tx.push_back({16'd0, ea, scoreboard.proc_pid[p], scoreboard.proc_lpid[p], 8'd200});
    scoreboard.lres[200].seen = 0;
    n = 0;
    while (n < 400 && !scoreboard.lkp[200].busy) begin
      @(posedge clk);
      n++;
    end
    if (n >= 400) begin
      scoreboard.error($sformatf("rewrite in flight: lookup L not taken with %0d lookups of bank %0d ahead", cap - 1, b));
    end
    cycles(20);

    // rewrite entry t to B; its write response follows the sweep
    target = axi_start_write(A_CONTEXT + 12'(4 * t), scoreboard.ctx_value(q), 4'hF);
    axi_wait(target, resp);
    if (scoreboard.lres[200].seen) begin
      scoreboard.error("rewrite in flight: lookup L answered while the South port was stalled");
    end

    // release the port; B's lookups of X walk, fill and hit with B's translation
    lkp_rsp_stall = 0;
    lookup_until_hit(q, ea, 201, 4, tries, latency);
    wait_lookups(3000);
    st = scoreboard.lres[200].status;
    if (!scoreboard.lres[200].seen || st != ST_NOCTX) begin
      scoreboard.error($sformatf("rewrite in flight: lookup L of LPID %h PID %h EA %h answered %0d with RPN %h, expected no-context",
                                 scoreboard.proc_lpid[p], scoreboard.proc_pid[p], ea, st, scoreboard.lres[200].rpn));
    end
    if (scoreboard.lres[201].rpn == scoreboard.lres[140].rpn) begin
      scoreboard.error($sformatf("rewrite in flight: context B hit with context A's RPN %h", scoreboard.lres[140].rpn));
    end

    // sort the held lookups' answers
    noctx = 0;
    last_hit = -1;
    first_noctx = -1;
    for (int i = 0; i + 1 < cap; i++) begin
      id = 141 + i;
      if (!scoreboard.lres[id].seen) begin
        scoreboard.error($sformatf("rewrite in flight: held lookup ID %0d not answered", id));
      end else if (scoreboard.lres[id].status == ST_NOCTX) begin
        noctx++;
        if (first_noctx < 0 || scoreboard.lres[id].rsp_t < first_noctx) begin
          first_noctx = scoreboard.lres[id].rsp_t;
        end
      end else if (scoreboard.lres[id].status == ST_HIT && scoreboard.lres[id].rsp_t > last_hit) begin
        last_hit = scoreboard.lres[id].rsp_t;
      end
    end

    // Expect at least four no-context answers. L waited, so the bank's four hub entries all held
    // hits when the sweep marked them.
    if (noctx < 4) begin
      scoreboard.error($sformatf("rewrite in flight: %0d of %0d held lookups of bank %0d answered no-context, expected at least 4",
                                 noctx, cap - 1, b));
    end

    // check the South queue's hits left ahead of the marked answers
    if (first_noctx >= 0 && last_hit > first_noctx) begin
      scoreboard.error($sformatf("rewrite in flight: held hit answered at cycle %0d, after a held no-context answer at cycle %0d",
                                 last_hit, first_noctx));
    end
    progress($sformatf("rewrite in flight: %0d lookups of bank %0d held, %0d of %0d again answered no-context, L answered %0d, B hit RPN %h after %0d tries",
                       cap, b, noctx, cap - 1, st, scoreboard.lres[201].rpn, tries));

    // A back in its entry for the random part
    set_context(t, p);
  endtask

  // orders of a held walk's refill against the new context's walk and fill
  localparam int RACE_AFTER_FILL  = 0;
  localparam int RACE_TOGETHER    = 1;
  localparam int RACE_OLD_FIRST   = 2;
  localparam int RACE_NEW_FIRST   = 3;
  localparam int RACE_NEAR_SWEEP  = 4;

  function automatic string race_name(input int order, input int offset);
    case (order)
      RACE_AFTER_FILL: return "old refill after the new fill";
      RACE_TOGETHER: return "both refills released together";
      RACE_OLD_FIRST: return $sformatf("old refill %0d cycles ahead of the new one", offset);
      RACE_NEW_FIRST: return $sformatf("new refill %0d cycles ahead of the old one", offset);
      default: return $sformatf("old refill released %0d cycles before the write is offered", offset);
    endcase
  endfunction

  // wait until the walker holds a number of walks
  task automatic wait_held(input int count, input string what);
    int n;
    n = 0;
    while (u_walker.held() < count && n < 2000) begin
      @(posedge clk);
      n++;
    end
    if (n >= 2000) begin
      dump_state();
      scoreboard.error($sformatf("%s: %0d walks held, expected %0d", what, u_walker.held(), count));
    end
  endtask

  // a lookup of context A misses and its page walk is held while its entry t is rewritten to
  // context B, whose page X has another translation; B then walks and fills X under tag t, and
  // the held refill is released after B's fill, with B's refill, or a few cycles before or after
  // it; the held lookup gets no-context, its refill installs nothing, B's lookups hit B's
  // translation, and the next lookup of B hits it without a walk; released near the sweep's
  // issue instead, the refill may also be installed and answered as a hit of A before the sweep
  task automatic check_rewrite_race(input int round, input int order, input int offset);
    int          p;
    int          q;
    int          s;
    int          k0;
    int          k1;
    int          t;
    int          tries;
    longint      latency;
    longint      target;
    longint      walks;
    logic [47:0] ea;
    logic [23:0] old_vsid;
    logic [23:0] new_vsid;
    logic [39:0] old_rpn;
    logic [39:0] new_rpn;
    logic [1:0]  resp;
    logic [1:0]  status;
    string       what;

    // A in entry t, with the segment of page X cached in its bank and X itself not
    p = 14 + round % 18;
    t = scoreboard.entry_of(p);
    q = spare_proc();
    s = 0;
    k0 = mapped_slot(p, s);
    k1 = mapped_slot_after(p, s, k0);
    while (s + 1 < NSEG && (k0 < 0 || k1 < 0)) begin
      s++;
      k0 = mapped_slot(p, s);
      k1 = mapped_slot_after(p, s, k0);
    end
    if (t < 0 || q < 0 || k0 < 0 || k1 < 0) begin
      scoreboard.error($sformatf("rewrite race %0d: no entry, spare process or two mapped pages for process %0d", round, p));
      return;
    end
    what = $sformatf("rewrite race %0d (%s)", round, race_name(order, offset));
    lookup_until_hit(p, scoreboard.slot_ea(p, s, k0), 170, 4, tries, latency);
    ea = scoreboard.slot_ea(p, s, k1);
    old_vsid = scoreboard.seg_vsid[p][s];
    old_rpn = scoreboard.page_table[scoreboard.pt_key(old_vsid, scoreboard.seg_psize[p][s], scoreboard.seg_page[p][s][k1])].rpn;

    // L: A's lookup of X, its page walk held
    u_walker.hold_vsid = old_vsid;
    u_walker.hold_vsid_on = 1;
    lkp_tx.push_back({16'd0, ea, scoreboard.proc_pid[p], scoreboard.proc_lpid[p], 8'd171});
    wait_held(1, what);

    // B: a process outside the table whose segment at the same ESID maps X elsewhere
    scoreboard.seg_esid[q][0] = scoreboard.seg_esid[p][s];
    scoreboard.os_remap_segment(q, 0, scoreboard.seg_psize[p][s]);
    scoreboard.seg_page[q][0][k1] = scoreboard.seg_page[p][s][k1];
    scoreboard.map_page(q, 0, k1, 0);
    new_vsid = scoreboard.seg_vsid[q][0];
    new_rpn = scoreboard.page_table[scoreboard.pt_key(new_vsid, scoreboard.seg_psize[q][0], scoreboard.seg_page[q][0][k1])].rpn;

    // rewrite entry t to B; its write response follows the sweep
    if (order == RACE_NEAR_SWEEP) begin
      u_walker.hold_vsid_on = 0;
      cycles(offset);
    end
    target = axi_start_write(A_CONTEXT + 12'(4 * t), scoreboard.ctx_value(q), 4'hF);
    axi_wait(target, resp);

    // B walks X; in most orders its page walk is held with L's
    if (order == RACE_AFTER_FILL || order == RACE_NEAR_SWEEP) begin
      lookup_until_hit(q, ea, 172, 4, tries, latency);
      u_walker.hold_vsid_on = 0;
    end else begin
      lookup_once(scoreboard.proc_lpid[q], scoreboard.proc_pid[q], ea, 172, status, latency);
      if (status != ST_RETRY) begin
        scoreboard.error($sformatf("%s: B's first lookup after the rewrite answered %0d, expected retry for its segment fill", what, status));
      end
      u_walker.hold_all = 1;
      lkp_tx.push_back({16'd0, ea, scoreboard.proc_pid[q], scoreboard.proc_lpid[q], 8'd173});
      wait_held(2, what);

      // release the two refills in the chosen order
      if (order == RACE_OLD_FIRST) begin
        u_walker.hold_vsid = new_vsid;
      end
      if (order == RACE_TOGETHER) begin
        u_walker.hold_vsid_on = 0;
      end
      u_walker.hold_all = 0;
      cycles(offset);
      u_walker.hold_vsid_on = 0;
    end
    wait_lookups(3000);

    // L gets no-context, or a hit of A when its refill may have come before the sweep
    status = scoreboard.lres[171].status;
    if (!scoreboard.lres[171].seen) begin
      scoreboard.error($sformatf("%s: lookup L of the old context not answered", what));
    end else if (order == RACE_NEAR_SWEEP ? (status != ST_NOCTX && status != ST_HIT) : status != ST_NOCTX) begin
      scoreboard.error($sformatf("%s: lookup L of the old context answered %0d with RPN %h, expected no-context%s", what, status,
                                 scoreboard.lres[171].rpn, order == RACE_NEAR_SWEEP ? " or a hit of A" : ""));
    end
    if (order != RACE_AFTER_FILL && order != RACE_NEAR_SWEEP
        && (scoreboard.lres[173].status != ST_HIT || scoreboard.lres[173].rpn != new_rpn)) begin
      scoreboard.error($sformatf("%s: B's walked lookup answered %0d with RPN %h, expected a hit with B's RPN %h", what,
                                 scoreboard.lres[173].status, scoreboard.lres[173].rpn, new_rpn));
    end

    // B's translation stays installed, and A's refill installed nothing over it
    walks = u_walker.launched;
    lookup_once(scoreboard.proc_lpid[q], scoreboard.proc_pid[q], ea, 174, status, latency);
    if (status != ST_HIT || scoreboard.lres[174].rpn != new_rpn) begin
      scoreboard.error($sformatf("%s: B's next lookup answered %0d with RPN %h, expected a hit with B's RPN %h (A's is %h)", what,
                                 status, scoreboard.lres[174].rpn, new_rpn, old_rpn));
    end else if (u_walker.launched != walks) begin
      scoreboard.error($sformatf("%s: B's translation of X was not kept: its next lookup walked again", what));
    end
    progress($sformatf("%s: bank %0d, L answered %0d", what, bank_of(ea), scoreboard.lres[171].status));

    // A back in its entry
    set_context(t, p);
  endtask

  // rewrite an entry to a process outside the table while a page of its old process is
  // changed and invalidated, followed by a tlbsync
  task automatic rewrite_with_invalidation();
    int         i;
    int         p;
    int         q;
    longint     target;
    logic [1:0] resp;
    i = $urandom_range(0, NCTX - 1);
    p = scoreboard.ctx_proc(scoreboard.ctx_reg[i]);
    q = spare_proc();
    if (p < 0 || q < 0) begin
      return;
    end
    target = axi_start_write(A_CONTEXT + 12'(4 * i), scoreboard.ctx_value(q), 4'hF);
    while (!u_axi.busy) begin
      @(posedge clk);
    end
    cycles($urandom_range(0, 12));
    os_page_change(p, 1);
    axi_wait(target, resp);
  endtask

  task automatic test_axi_rewrite();
    limit_cycles = 100000;
    boot(32);
    check_rewrite_in_flight();
    check_rewrite_race(0, RACE_AFTER_FILL, 0);
    check_rewrite_race(1, RACE_TOGETHER, 0);
    check_rewrite_race(2, RACE_OLD_FIRST, 1);
    check_rewrite_race(3, RACE_NEW_FIRST, 1);
    check_rewrite_race(4, RACE_OLD_FIRST, 4);
    check_rewrite_race(5, RACE_NEW_FIRST, 4);
    for (int offset = 0; offset < 12; offset++) begin
      check_rewrite_race(6 + offset, RACE_NEAR_SWEEP, offset);
    end
    lookups_over_table();
    lkp_rate_pct = 70;
    lkp_max_out = 12;
    lkp_gen_on = 1;
    u_walker.latency_max = 80;
    for (int step = 0; step < 50; step++) begin
      if ($urandom_range(0, 1) == 1) begin
        rewrite_with_invalidation();
      end else begin
        context_change();
      end
      lookups_over_table();
      if ($urandom_range(0, 3) == 0) begin
        os_page_change(lkp_procs[$urandom_range(0, lkp_procs.size() - 1)], 1);
      end
      if ($urandom_range(0, 7) == 0) begin
        os_segment_change(lkp_procs[$urandom_range(0, lkp_procs.size() - 1)], 1);
      end
      cycles($urandom_range(0, 60));
      if (step % 10 == 9) begin
        progress($sformatf("%0d context writes, %0d lookups, %0d no-context", step + 1,
                           scoreboard.stat_lookups, scoreboard.stat_noctx));
      end
    end
    finish_run();
  endtask

  // ---------------------------------------------------------------
  // a sweep followed by a by-page stream

  // bank of the end-of-sweep lookups, and their offsets from the sweep's acceptance, around the
  // cycle in which a lookup reaches the bank as the sweep reads its last set
  localparam int LATE_BANK  = 3;
  localparam int LATE_FIRST = 124;
  localparam int LATE_LAST  = 136;

  // A partition sweep alone, and one lookup that hits, accepted at each offset in turn around the
  // sweep's end. During the sweep the lookup waits for one of the cycles in four that lookups get,
  // so it is answered before the sweep; once the sweep has read its last set, a waiting lookup takes
  // the next cycle, so it is answered at most one cycle after the sweep, or as soon as an idle bank
  // would answer it.
  task automatic check_lookup_after_sweep();
    int          p;
    int          s;
    int          k;
    int          tries;
    int          late;
    longint      idle;
    longint      latency;
    longint      idx;
    longint      offset;
    longint      after_sweep;
    logic [1:0]  status;
    logic [47:0] ea;

    quiesce();
    fab_rsp_ready_pct = 100;
    lkp_rsp_ready_pct = 100;
    p = 1;
    s = seg_in_bank(p, LATE_BANK);
    k = mapped_slot(p, s);
    if (k < 0) begin
      scoreboard.error($sformatf("process %0d has no mapped page in its segment of bank %0d", p, LATE_BANK));
      return;
    end
    ea = scoreboard.slot_ea(p, s, k);
    lookup_until_hit(p, ea, 240, 4, tries, latency);
    cycles(20);
    lookup_once(scoreboard.proc_lpid[p], scoreboard.proc_pid[p], ea, 241, status, idle);

    late = 0;
    for (int n = LATE_FIRST; n <= LATE_LAST; n++) begin
      cycles(20);

      // a partition sweep of another LPID, then the lookup
      idx = next_fab_index();
      fab_send(scoreboard.fab_command(OP_PARTITION, 0, 2'd0, 48'd0, 0));
      cycles(n);
      scoreboard.lres[242].seen = 0;
      lkp_tx.push_back({16'd0, ea, scoreboard.proc_pid[p], scoreboard.proc_lpid[p], 8'd242});
      while (!scoreboard.lres[242].seen || scoreboard.lkp[242].busy || id_queued(242)) begin
        @(posedge clk);
      end
      wait_fabric(2000);

      offset = scoreboard.lres[242].accept_t - scoreboard.fab_acc_time[idx];
      latency = scoreboard.lres[242].rsp_t - scoreboard.lres[242].accept_t;
      after_sweep = scoreboard.lres[242].rsp_t - scoreboard.fab_rsp_time[idx];
      if (after_sweep > 0) begin
        late++;
      end
      if (scoreboard.lres[242].status != ST_HIT) begin
        scoreboard.error($sformatf("bank %0d: lookup %0d cycles after a partition sweep of another LPID answered %0d, expected a hit",
                                   LATE_BANK, offset, scoreboard.lres[242].status));
      end else if (after_sweep > 1 && latency > idle) begin
        scoreboard.error($sformatf("bank %0d: lookup %0d cycles after a partition sweep answered %0d cycles after it in %0d cycles, expected at most 1 after it or %0d in all",
                                   LATE_BANK, offset, after_sweep, latency, idle));
      end
    end
    if (late == 0 || late > LATE_LAST - LATE_FIRST) begin
      scoreboard.error($sformatf("bank %0d: %0d of %0d lookups were answered after the sweep, so the offsets missed the sweep's end",
                                 LATE_BANK, late, LATE_LAST - LATE_FIRST + 1));
    end
    progress($sformatf("bank %0d: lookups around a sweep's end answered at most one cycle after it or at the idle latency of %0d cycles",
                       LATE_BANK, idle));
  endtask

  task automatic test_sweep_stream();
    int     p;
    int     s;
    longint stall_before;
    longint idx;

    limit_cycles = 250000;
    boot(32);
    check_segment_replacement();
    check_segment_keeping();
    check_keep_window();
    check_pointer_wrap();
    check_page_replacement();
    check_probe_behind_sweep();
    lkp_procs.delete();
    for (int q = 0; q < 16; q++) begin
      lkp_procs.push_back(q);
    end
    lkp_rate_pct = 100;
    lkp_max_out = 16;
    lkp_gen_on = 1;
    cycles(2000);
    lkp_rate_pct = 40;

    for (int round = 0; round < 6; round++) begin
      p = $urandom_range(0, 15);
      s = $urandom_range(0, NSEG - 1);
      wait_fabric(5000);
      cycles(10);
      stall_before = fab_stall_cycles;
      idx = next_fab_index();

      // a sweep with nothing ahead of it
      case (round % 3)
        0: fab_send_measured(scoreboard.fab_command(OP_PARTITION, p, 2'd0, 48'd0, 1));
        1: fab_send_measured(scoreboard.fab_command(OP_PROCESS, p, 2'd0, 48'd0, 1));
        default: begin
          scoreboard.os_remap_segment(p, s, 2'($urandom_range(0, 2)));
          fab_send_measured(scoreboard.fab_command(OP_SEGMENT, p, 2'd0, {scoreboard.seg_esid[p][s], 28'($urandom)}, 1));
        end
      endcase

      // then by-page invalidations, some of them for changed pages
      for (int n = 0; n < 48; n++) begin
        if ($urandom_range(0, 3) == 0) begin
          os_page_change(lkp_procs[$urandom_range(0, 15)], 0);
        end else begin
          inv_page($urandom_range(0, 31), $urandom_range(0, NSEG - 1), $urandom_range(0, NSLOT - 1));
        end
      end
      tlbsync();
      wait_fabric(20000);
      progress($sformatf("sweep %0d answered in %0d cycles; the stream behind it waited %0d cycles at the port",
                         round, scoreboard.fab_rsp_time[idx] - scoreboard.fab_acc_time[idx], fab_stall_cycles - stall_before));
    end
    check_sweep_bound();
    check_lookup_after_sweep();
    check_segment_progress();
    finish_run();
    check_banks();
    $display("FIGURE sweep_cycles %0d", scoreboard.max_sweep_latency);
  endtask

  // ---------------------------------------------------------------
  // tlbsync with slow cores and a stalled South port

  // the fabric response port held while invalidations, errors and a tlbsync are answered: the
  // first response stays offered unchanged, the others wait behind it, and once the port is
  // free every command gets its one response in command order; then short stretches of the
  // port held during a stream
  task automatic check_fabric_stall();
    longint idx;
    longint taken;
    int     n;

    // a burst behind a held port
    wait_fabric(5000);
    settle_cores(5000);
    idx = next_fab_index();
    fab_rsp_stall = 1;
    random_pages(8);
    bad_command();
    random_pages(8);
    bad_command();
    random_pages(4);
    tlbsync();
    cycles(300);
    taken = scoreboard.fab_idx - idx;
    if (taken < 3) begin
      scoreboard.error($sformatf("fabric port held: %0d commands taken, so no response waited behind the first", taken));
    end
    if (!fab_rsp_valid) begin
      scoreboard.error($sformatf("fabric port held: no response offered after %0d commands were taken", taken));
    end
    progress($sformatf("fabric response port held for 300 cycles: %0d of 23 commands taken", taken));
    fab_rsp_stall = 0;
    wait_fabric(5000);

    // stretches of 1 to 24 cycles, held two times in three
    random_pages(20);
    bad_command();
    tlbsync();
    random_pages(20);
    bad_command();
    tlbsync();
    n = 0;
    while ((fab_tx.size() > 0 || fab_cmd_valid || scoreboard.fab_q.size() > 0) && n < 400) begin
      fab_rsp_stall = $urandom_range(0, 2) != 0;
      cycles($urandom_range(1, 24));
      n++;
    end
    fab_rsp_stall = 0;
    wait_fabric(5000);
    progress($sformatf("fabric response port held in %0d stretches during a stream of 46 commands", n));
  endtask

  // a tlbsync waits only for the responses inside the top when it marks them: in each bank, four
  // lookups whose slots last held hits are taken 2 to 5 cycles before the tlbsync's last core
  // acknowledgment, so they are issued to the bank before it marks and reach the hub after it
  // (cycle 11 of the planned latency); misses that a walker taking no walks keeps in the top
  // hold the tlbsync until those hits have entered a stalled South port, and once the walker
  // takes the walks the tlbsync completes with the hits still held
  task automatic check_sync_marking();
    int          p;
    int          s;
    int          k;
    int          tries;
    int          n;
    int          b;
    longint      latency;
    longint      idx;
    longint      first_t;
    longint      last_t;
    logic [47:0] ea;

    p = 5;
    for (b = 0; b < NBANK; b++) begin
      s = seg_in_bank(p, b);
      k = mapped_slot(p, s);
      if (k < 0) begin
        scoreboard.error($sformatf("tlbsync marking, bank %0d: process %0d has no mapped page there", b, p));
        continue;
      end
      ea = scoreboard.slot_ea(p, s, k);
      wait_lookups(3000);
      wait_fabric(5000);
      settle_cores(5000);
      lookup_until_hit(p, ea, 90, 4, tries, latency);

      // four hits together leave a hit in each of the bank's slots
      batch.delete();
      for (int i = 0; i < 4; i++) begin
        batch_add(p, ea);
      end
      batch_run(500);

      // a tlbsync waiting on the cores' acknowledgments
      for (int i = 0; i < NCORE; i++) begin
        u_ring.ack_allow[i] = 0;
      end
      idx = next_fab_index();
      random_pages(1);
      tlbsync();
      n = 0;
      while (!(fab_answered(idx) && u_ring.received == scoreboard.inv_since_reset) && n < 2000) begin
        @(posedge clk);
        n++;
      end

      // misses of another bank that the walker does not take
      u_walker.req_ready_pct = 0;
      for (int i = 0; i < 4; i++) begin
        lkp_tx.push_back({16'd0, scoreboard.hole_ea(p, seg_in_bank(p, (b + 1) % NBANK)), scoreboard.proc_pid[p],
                          scoreboard.proc_lpid[p], 8'(80 + i)});
      end
      cycles(60);

      // the hits, and the acknowledgments two cycles after the last is taken
      lkp_rsp_stall = 1;
      batch_send();
      n = 0;
      while (!scoreboard.lkp[3].busy && n < 100) begin
        @(posedge clk);
        n++;
      end
      first_t = scoreboard.lkp[0].accept_t;
      last_t = scoreboard.lkp[3].accept_t;
      while (cycle < last_t + 1) begin
        @(posedge clk);
      end
      for (int i = 0; i < NCORE; i++) begin
        u_ring.ack_allow[i] = -1;
      end
      cycles(60);
      if (fab_answered(idx + 1)) begin
        scoreboard.error($sformatf("tlbsync marking, bank %0d: tlbsync answered while misses waited for the walker", b));
      end
      if (u_ring.last_beat_t - first_t > 5 || u_ring.last_beat_t - last_t < 2) begin
        scoreboard.error($sformatf("tlbsync marking, bank %0d: lookups taken %0d to %0d cycles before the last acknowledgment, not 5 to 2",
                                   b, u_ring.last_beat_t - first_t, u_ring.last_beat_t - last_t));
      end

      // the walker takes the walks: the tlbsync completes with the South port still stalled
      u_walker.req_ready_pct = 100;
      n = 0;
      while (!fab_answered(idx + 1) && n < 300) begin
        @(posedge clk);
        n++;
      end
      if (!fab_answered(idx + 1)) begin
        dump_state();
        scoreboard.error($sformatf("tlbsync marking, bank %0d: tlbsync held by hits that reached the hub after it marked", b));
      end
      progress($sformatf("tlbsync marking, bank %0d: hits taken %0d to %0d cycles before the last acknowledgment; tlbsync answered %0d cycles after the walker took the walks",
                         b, u_ring.last_beat_t - first_t, u_ring.last_beat_t - last_t, n));
      lkp_rsp_stall = 0;
      wait_lookups(3000);
      wait_fabric(3000);
    end
  endtask

  task automatic test_sync_stall();
    int          p;
    int          s;
    int          k;
    int          tries;
    longint      latency;
    longint      idx;
    logic [47:0] ea;
    logic [31:0] data;
    logic [1:0]  resp;

    limit_cycles = 120000;
    boot(32);
    lookups_over_table();
    lkp_rate_pct = 50;
    lkp_gen_on = 1;

    // slow cores: every tlbsync waits for them
    for (int i = 0; i < NCORE; i++) begin
      u_ring.latency_min[i] = 2;
      u_ring.latency_max[i] = (i % 4 == 0) ? 250 : 40;
    end
    for (int n = 0; n < 8; n++) begin
      os_page_change(lkp_procs[$urandom_range(0, lkp_procs.size() - 1)], 1);
      cycles($urandom_range(0, 100));
    end
    wait_fabric(20000);
    progress($sformatf("slow cores: longest tlbsync %0d cycles", scoreboard.max_sync_latency));

    // a tlbsync waiting on a core shows in STATUS
    u_ring.latency_min[8] = 700;
    u_ring.latency_max[8] = 700;
    inv_process(3);
    tlbsync();
    cycles(350);
    axi_read(A_STATUS, 0, data);
    if (!data[1]) begin
      scoreboard.error($sformatf("STATUS %h while a tlbsync waits on core 8", data));
    end
    wait_fabric(5000);
    u_ring.latency_min[8] = 2;
    u_ring.latency_max[8] = 40;

    // a disabled core is not waited for
    wait_fabric(5000);
    for (int i = 28; i < 32; i++) begin
      u_ring.latency_min[i] = 1500;
      u_ring.latency_max[i] = 1500;
    end
    axi_write(A_CORE_EN, 32'h0FFF_FFFF, 4'hF, resp);
    idx = next_fab_index();
    inv_page(1, 0, 0);
    tlbsync();
    wait_fabric(5000);
    if (scoreboard.fab_rsp_time[idx + 1] - scoreboard.fab_rsp_time[idx] > 700) begin
      scoreboard.error("tlbsync waited for disabled cores");
    end
    progress("tlbsync did not wait for disabled cores");

    // enabled again while they still owe acknowledgments: the next tlbsync waits for them
    axi_write(A_CORE_EN, 32'hFFFF_FFFF, 4'hF, resp);
    for (int i = 28; i < 32; i++) begin
      u_ring.latency_min[i] = 2;
      u_ring.latency_max[i] = 40;
    end
    tlbsync();
    wait_fabric(8000);

    // a hit held in the South queue keeps the tlbsync waiting
    p = 4;
    s = seg_in_bank(p, 3);
    k = mapped_slot(p, s);
    ea = scoreboard.slot_ea(p, s, k);
    lookup_until_hit(p, ea, 231, 4, tries, latency);
    lkp_rsp_stall = 1;
    lkp_gen_on = 0;
    cycles(20);
    lkp_tx.push_back({16'd0, ea, scoreboard.proc_pid[p], scoreboard.proc_lpid[p], 8'd232});
    cycles(40);
    scoreboard.os_remap_page(p, s, k);
    idx = next_fab_index();
    fab_send(scoreboard.fab_command(OP_PAGE, p, scoreboard.seg_psize[p][s], ea, 0));
    tlbsync();
    cycles(600);
    if (fab_answered(idx + 1)) begin
      scoreboard.error("tlbsync answered while a lookup response was held in the South queue");
    end
    progress($sformatf("South port stalled for 600 cycles: tlbsync %s", fab_answered(idx + 1) ? "answered" : "waiting"));
    lkp_rsp_stall = 0;
    wait_fabric(5000);
    wait_lookups(5000);
    lookup_until_hit(p, ea, 233, 4, tries, latency);

    // the ring stalls for a while
    lkp_gen_on = 1;
    u_ring.inv_stall = 1;
    for (int n = 0; n < 6; n++) begin
      os_page_change(lkp_procs[$urandom_range(0, lkp_procs.size() - 1)], 0);
    end
    tlbsync();
    cycles(500);
    u_ring.inv_stall = 0;
    wait_fabric(8000);

    // random South stalls with tlbsyncs
    for (int n = 0; n < 10; n++) begin
      lkp_rsp_stall = $urandom_range(0, 1) == 1;
      os_page_change(lkp_procs[$urandom_range(0, lkp_procs.size() - 1)], 1);
      cycles($urandom_range(20, 300));
    end
    lkp_rsp_stall = 0;
    check_ring_limit();
    check_fabric_stall();
    check_sync_marking();
    finish_run();
  endtask

  // ---------------------------------------------------------------
  // ordering cases

  // A by-page invalidation of a page and a lookup of the same page one cycle behind it, in every
  // bank after the bank has been idle: the command goes first, so the lookup reads the set after
  // the probe has cleared the page and walks again. A lookup two cycles behind is checked the same
  // way. The lookup path reaches a bank one cycle sooner than the command path, so the lookup one
  // cycle behind meets the probe in the bank's arbiter.
  task automatic check_lookup_behind_probe();
    int          p;
    int          s;
    int          k;
    int          tries;
    int          met;
    longint      latency;
    longint      idx;
    longint      walks;
    longint      behind;
    logic [47:0] ea;

    met = 0;
    for (int b = 0; b < NBANK; b++) begin
      for (int gap = 1; gap <= 2; gap++) begin
        p = 16 + b;
        s = seg_in_bank(p, b);
        k = mapped_slot(p, s);
        if (k < 0) begin
          scoreboard.error($sformatf("process %0d has no mapped page in its segment of bank %0d", p, b));
          continue;
        end
        ea = scoreboard.slot_ea(p, s, k);
        lookup_until_hit(p, ea, 208, 4, tries, latency);
        cycles(20);

        // the invalidation, then the lookup
        walks = u_walker.launched;
        idx = next_fab_index();
        fab_send(scoreboard.fab_command(OP_PAGE, p, scoreboard.seg_psize[p][s], ea, 0));
        cycles(gap);
        scoreboard.lres[209].seen = 0;
        lkp_tx.push_back({16'd0, ea, scoreboard.proc_pid[p], scoreboard.proc_lpid[p], 8'd209});
        while (!scoreboard.lres[209].seen || scoreboard.lkp[209].busy || id_queued(209)) begin
          @(posedge clk);
        end
        wait_fabric(2000);
        behind = scoreboard.lres[209].accept_t - scoreboard.fab_acc_time[idx];
        if (behind == 1) begin
          met++;
        end
        if (behind < 1) begin
          scoreboard.error($sformatf("bank %0d: lookup accepted %0d cycles after the by-page invalidation of its page, expected %0d",
                                     b, behind, gap));
        end else if (scoreboard.lres[209].status == ST_HIT && u_walker.launched == walks) begin
          scoreboard.error($sformatf("bank %0d: lookup %0d cycles behind a by-page invalidation of its page hit without a walk",
                                     b, behind));
        end
      end
    end
    if (met == 0) begin
      scoreboard.error("no lookup was accepted one cycle after the by-page invalidation of its page");
    end
    progress($sformatf("lookups one and two cycles behind a by-page invalidation of their page walked again in every bank (%0d met the probe)", met));
  endtask

  task automatic test_ordering();
    int          p;
    int          q;
    int          s;
    int          k0;
    int          k1;
    int          i;
    int          j;
    int          tries;
    int          other;
    longint      latency;
    longint      idx;
    logic [47:0] old_ea;
    logic [23:0] old_vsid;
    logic [1:0]  resp;
    logic [1:0]  status;
    longint      target;

    limit_cycles = 100000;
    boot(32);
    check_lookup_behind_probe();

    // a walk in flight when its page is changed and invalidated: the refill is stale, whether it
    // comes after the tlbsync or near the invalidation's issue
    for (int round = 0; round < 8; round++) begin
      p = 6 + round;
      s = seg_in_bank(p, round);
      k0 = mapped_slot(p, s);
      lookup_until_hit(p, scoreboard.slot_ea(p, s, mapped_slot_after(p, s, k0)), 205, 4, tries, latency);
      u_walker.hold_all = 1;
      old_ea = scoreboard.slot_ea(p, s, k0);
      lkp_tx.push_back({16'd0, old_ea, scoreboard.proc_pid[p], scoreboard.proc_lpid[p], 8'd206});
      while (u_walker.outstanding() == 0) begin
        @(posedge clk);
      end
      scoreboard.os_remap_page(p, s, k0);
      idx = next_fab_index();
      fab_send(scoreboard.fab_command(OP_PAGE, p, scoreboard.seg_psize[p][s], old_ea, 0));
      tlbsync();
      if (round < 2) begin
        while (!fab_answered(idx + 1)) begin
          @(posedge clk);
        end
      end else begin
        while (!fab_cmd_valid) begin
          @(posedge clk);
        end
        cycles(round - 2);
      end
      u_walker.latency_min = 0;
      u_walker.latency_max = 0;
      u_walker.hold_all = 0;
      wait_lookups(3000);
      wait_fabric(3000);
      u_walker.latency_min = 4;
      u_walker.latency_max = 30;
      if (round < 2 && scoreboard.lres[206].status != ST_RETRY) begin
        scoreboard.error($sformatf("refill held past the tlbsync answered %0d, expected retry", scoreboard.lres[206].status));
      end
      lookup_until_hit(p, old_ea, 207, 4, tries, latency);
      progress($sformatf("refill racing an invalidation, round %0d: lookup answered %0d", round, scoreboard.lres[206].status));
    end

    // case 1: a lookup overtakes a queued segment invalidation and walks on the old VSID
    for (int round = 0; round < 3; round++) begin
      p = 2 + round;
      s = seg_in_bank(p, 2 + round);
      k0 = mapped_slot(p, s);
      k1 = mapped_slot_after(p, s, k0);
      while (k0 < 0 || k1 < 0) begin
        p = p + 3;
        s = seg_in_bank(p, 2 + round);
        k0 = mapped_slot(p, s);
        k1 = mapped_slot_after(p, s, k0);
      end
      lookup_until_hit(p, scoreboard.slot_ea(p, s, k0), 200, 4, tries, latency);
      old_ea = scoreboard.slot_ea(p, s, k1);
      old_vsid = scoreboard.seg_vsid[p][s];
      u_walker.hold_vsid = old_vsid;
      u_walker.hold_vsid_on = 1;
      other = p + 1;
      fab_send(scoreboard.fab_command(OP_PARTITION, other, 2'd0, 48'd0, 0));
      scoreboard.os_remap_segment(p, s, scoreboard.seg_psize[p][s]);
      idx = next_fab_index();
      fab_send(scoreboard.fab_command(OP_SEGMENT, p, 2'd0, {scoreboard.seg_esid[p][s], 28'd0}, 0));
      tlbsync();
      while (fab_tx.size() > 0) begin
        @(posedge clk);
      end
      cycles(12);
      lkp_tx.push_back({16'd0, old_ea, scoreboard.proc_pid[p], scoreboard.proc_lpid[p], 8'd201});
      latency = 0;
      while (!fab_answered(idx + 1) && latency < 3000) begin
        @(posedge clk);
        latency++;
      end
      if (u_walker.held_seen == 0) begin
        scoreboard.error($sformatf("case 1 not reached: the lookup of EA %h did not walk on the old VSID %h", old_ea, old_vsid));
      end
      if (!fab_answered(idx + 1)) begin
        progress("case 1: the tlbsync waits for the held walk");
      end
      cycles(20);
      u_walker.hold_vsid_on = 0;
      u_walker.held_seen = 0;
      wait_lookups(3000);
      wait_fabric(3000);
      if (scoreboard.lres[201].status != ST_RETRY) begin
        scoreboard.error($sformatf("case 1: lookup that walked on the old VSID answered %0d, expected retry", scoreboard.lres[201].status));
      end
      progress($sformatf("case 1 round %0d: lookup on the old VSID answered %0d", round, scoreboard.lres[201].status));
      lookup_once(scoreboard.proc_lpid[p], scoreboard.proc_pid[p], old_ea, 202, status, latency);
    end

    // case 2: a rewrite, at once a by-page invalidation of the old context, and a tlbsync
    for (int offset = 0; offset < 8; offset++) begin
      i = 10 + offset;
      p = scoreboard.ctx_proc(scoreboard.ctx_reg[i]);
      q = spare_proc();
      s = $urandom_range(0, NSEG - 1);
      k0 = mapped_slot(p, s);
      if (p < 0 || q < 0 || k0 < 0) begin
        continue;
      end
      lookup_until_hit(p, scoreboard.slot_ea(p, s, k0), 203, 4, tries, latency);
      lkp_procs.delete();
      lkp_procs.push_back(p);
      lkp_procs.push_back(q);
      lkp_unknown_pct = 0;
      lkp_rate_pct = 60;
      lkp_gen_on = 1;
      u_walker.latency_min = 20;
      u_walker.latency_max = 150;
      cycles(100);
      target = axi_start_write(A_CONTEXT + 12'(4 * i), scoreboard.ctx_value(q), 4'hF);
      while (!u_axi.busy) begin
        @(posedge clk);
      end
      cycles(offset);
      scoreboard.os_remap_page(p, s, k0);
      fab_send(scoreboard.fab_command(OP_PAGE, p, scoreboard.seg_psize[p][s], scoreboard.slot_ea(p, s, k0), 0));
      tlbsync();
      axi_wait(target, resp);
      wait_fabric(5000);

      // the old context comes back in another entry and must see the new page
      j = -1;
      for (int e = 0; e < NCTX; e++) begin
        if (!scoreboard.ctx_reg[e][31] && j < 0) begin
          j = e;
        end
      end
      if (j < 0) begin
        j = 30;
      end
      set_context(j, p);
      lookup_until_hit(p, scoreboard.slot_ea(p, s, k0), 204, 4, tries, latency);
      cycles(200);
      lkp_gen_on = 0;
      wait_lookups(3000);
      progress($sformatf("case 2 with the invalidation %0d cycles after the rewrite", offset));
    end
    lookups_over_table();
    lkp_unknown_pct = 2;
    lkp_gen_on = 1;
    cycles(500);
    finish_run();
  endtask

  // ---------------------------------------------------------------
  // lookup rate at the South port

  // least rates: one lookup a cycle over the banks, and four in nine cycles into a bank,
  // which two banks taking turns can at most double
  localparam real RATE_SPREAD = 0.995;
  localparam real RATE_TWO    = 0.885;
  localparam real RATE_ONE    = 0.444;

  // four translations of the process in every bank
  logic [47:0] rate_ea[NBANK][4];

  // offer a lookup in every cycle, to the banks in turn, and count those taken per cycle from
  // the first to the last
  task automatic rate_stream(input int p, input int banks[$], input int count, output real rate);
    longint base;
    longint hits;
    longint first_t;
    longint last_t;
    int     b;
    base = lkp_accepted;
    hits = scoreboard.stat_hits;
    for (int n = 0; n < count; n++) begin
      b = banks[n % banks.size()];
      lkp_tx.push_back({16'd0, rate_ea[b][(n / banks.size()) % 4], scoreboard.proc_pid[p], scoreboard.proc_lpid[p], 8'(n % 256)});
    end
    while (lkp_accepted == base) begin
      @(posedge clk);
    end
    first_t = scoreboard.lres[0].accept_t;
    while (lkp_accepted < base + count) begin
      @(posedge clk);
    end
    last_t = scoreboard.lres[(count - 1) % 256].accept_t;
    wait_lookups(3000);
    rate = real'(count) / real'(last_t - first_t + 1);
    if (scoreboard.stat_hits - hits != count) begin
      scoreboard.error($sformatf("%0d of %0d lookups of installed translations hit", scoreboard.stat_hits - hits, count));
    end
  endtask

  task automatic test_rate();
    int     p;
    int     s;
    int     k;
    int     tries;
    longint latency;
    int     banks[$];
    real    spread;
    real    two;
    real    one;

    limit_cycles = 30000;
    p = 0;
    scoreboard.proc_lpid[p] = 8'h31;
    scoreboard.proc_pid[p] = 16'h3131;
    boot(1);

    // install four 4 KB translations in every bank, each by a walk of its own
    for (int b = 0; b < NBANK; b++) begin
      s = seg_in_bank(p, b);
      scoreboard.os_remap_segment(p, s, 2'd0);
      k = -1;
      for (int j = 0; j < 4; j++) begin
        k = mapped_slot_after(p, s, k);
        if (k < 0) begin
          scoreboard.error($sformatf("bank %0d: process %0d has fewer than four mapped pages", b, p));
          k = 0;
        end
        rate_ea[b][j] = scoreboard.slot_ea(p, s, k);
        lookup_until_hit(p, rate_ea[b][j], 250, 4, tries, latency);
      end
    end
    cycles(20);
    progress("four translations installed in every bank");

    // the banks in turn, two banks taking turns, and one bank
    for (int b = 0; b < NBANK; b++) begin
      banks.push_back(b);
    end
    rate_stream(p, banks, 2400, spread);
    $display("rate: spread %0.3f lookups a cycle", spread);
    $display("FIGURE lookup_rate_spread %0.3f", spread);
    cycles(20);
    banks = '{0, 1};
    rate_stream(p, banks, 800, two);
    $display("rate: two banks %0.3f lookups a cycle", two);
    $display("FIGURE lookup_rate_two_banks %0.3f", two);
    cycles(20);
    banks = '{5};
    rate_stream(p, banks, 800, one);
    $display("rate: one bank %0.3f lookups a cycle", one);
    $display("FIGURE lookup_rate_one_bank %0.3f", one);
    if (spread < RATE_SPREAD) begin
      scoreboard.error($sformatf("lookups over the banks taken at %0.3f a cycle, under %0.3f", spread, RATE_SPREAD));
    end
    if (two < RATE_TWO) begin
      scoreboard.error($sformatf("lookups to two banks in turn taken at %0.3f a cycle, under %0.3f", two, RATE_TWO));
    end
    if (one < RATE_ONE) begin
      scoreboard.error($sformatf("lookups to one bank taken at %0.3f a cycle, under %0.3f", one, RATE_ONE));
    end
    finish_run();
  endtask
