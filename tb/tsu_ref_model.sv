// Lobby-TSU reference model

package tsu_ref_model_pkg;

  // sizes of the test world
  localparam int NPROC    = 40;
  localparam int NSEG     = 8;
  localparam int NSLOT    = 8;
  localparam int NCTX     = 32;
  localparam int NCORE    = 32;
  localparam int NBANK    = 8;
  localparam int MAX_RECS = 48;

  // segment cache of a bank, as delivered, and how long a filled entry is kept
  localparam int SEG_ENTRIES = 24;
  localparam int KEEP_MIN    = 1024;
  localparam int KEEP_MAX    = 2048;

  // cycles between a refill or a response at the ports and the bank's own event
  localparam int SEG_SLACK   = 16;

  // fabric opcodes
  localparam logic [3:0] OP_PAGE      = 4'd1;
  localparam logic [3:0] OP_SEGMENT   = 4'd2;
  localparam logic [3:0] OP_PARTITION = 4'd3;
  localparam logic [3:0] OP_PROCESS   = 4'd4;
  localparam logic [3:0] OP_SYNC      = 4'd5;

  // lookup response status
  localparam logic [1:0] ST_HIT       = 2'd0;
  localparam logic [1:0] ST_NOCTX     = 2'd1;
  localparam logic [1:0] ST_RETRY     = 2'd2;
  localparam logic [1:0] ST_FAULT     = 2'd3;

  // context presence for lookups
  localparam int ABSENT    = 0;
  localparam int PRESENT   = 1;
  localparam int UNCERTAIN = 2;

  // register addresses
  localparam logic [11:0] A_ID         = 12'h000;
  localparam logic [11:0] A_STATUS     = 12'h004;
  localparam logic [11:0] A_CORE_EN    = 12'h008;
  localparam logic [11:0] A_ECC_INJECT = 12'h00C;
  localparam logic [11:0] A_ECC_CORR   = 12'h010;
  localparam logic [11:0] A_ECC_UNCORR = 12'h014;
  localparam logic [11:0] A_ECC_LOG    = 12'h018;
  localparam logic [11:0] A_RETRY      = 12'h01C;
  localparam logic [11:0] A_DROP       = 12'h020;
  localparam logic [11:0] A_CMD_ERROR  = 12'h024;
  localparam logic [11:0] A_CONTEXT    = 12'h080;
  localparam logic [31:0] ID_VALUE     = 32'h5453_5531;

  // one translation as the walker's memory gave it
  typedef struct {
    int          rid;
    bit          fault;
    bit          segfault;
    logic [1:0]  psize;
    logic [15:0] page;
    logic [39:0] rpn;
    logic [16:0] attr;
    longint      create_t;
    longint      retire_t;
    longint      cover_idx;
    longint      cover_rsp_t;
    bit          dead;
    logic [23:0] vsid;
    longint      clear_idx;
    longint      clear_pend_t;
    longint      clear_acc_t;
    longint      clear_rsp_t;
  } rec_t;

  // one mapping of a segment, which a bank's segment cache may still hold
  typedef struct {
    logic [23:0] vsid;
    logic [1:0]  psize;
    bit          present;
    longint      retire_t;
    longint      cover_idx;
    longint      cover_rsp_t;
    bit          dead;
  } segver_t;

  // a retired translation still waiting for its tlbsync
  typedef struct {
    int p;
    int s;
    int rid;
  } retired_t;

  // a fabric command in flight
  typedef struct {
    logic [127:0] data;
    longint       idx;
    longint       accept_t;
    int           kind;
    longint       inv_before;
    longint       rw_done_snap;
    bit           uncontended;
  } fcmd_t;

  // a lookup in flight
  typedef struct {
    bit          busy;
    int          p;
    int          s;
    logic [7:0]  lpid;
    logic [15:0] pid;
    logic [47:0] ea;
    longint      accept_t;
  } lookup_t;

  // the result of a lookup, kept for directed tests
  typedef struct {
    bit          seen;
    logic [1:0]  status;
    logic [1:0]  psize;
    logic [39:0] rpn;
    logic [16:0] attr;
    longint      accept_t;
    longint      rsp_t;
  } lresult_t;

  // one segment-cache entry as a bank should hold it
  typedef struct {
    bit          valid;
    bit          kept;
    int          tag;
    logic [7:0]  lpid;
    logic [15:0] pid;
    logic [19:0] esid;
    longint      fill_t;
  } segentry_t;

  // a page-table entry of the walker's memory
  typedef struct {
    logic [39:0] rpn;
    logic [16:0] attr;
  } pte_t;

  // shift of a page size
  function automatic int page_shift(input logic [1:0] psize);
    if (psize == 2'd1) begin
      return 16;
    end
    if (psize == 2'd2) begin
      return 24;
    end
    return 12;
  endfunction

  // page number inside its segment
  function automatic logic [15:0] page_of(input logic [47:0] ea, input logic [1:0] psize);
    logic [27:0] offset;
    offset = ea[27:0];
    return 16'(offset >> page_shift(psize));
  endfunction

  // bank that serves an address
  function automatic int bank_of(input logic [47:0] ea);
    return int'(ea[30:28] ^ ea[33:31]);
  endfunction

  // set inside the bank
  function automatic int set_of(input logic [47:0] ea, input logic [1:0] psize);
    logic [47:0] shifted;
    shifted = ea >> page_shift(psize);
    return int'(shifted[6:0]);
  endfunction

  // an address from its segment, page and offset
  function automatic logic [47:0] ea_make(input logic [19:0] esid, input logic [1:0] psize,
                                          input logic [15:0] page, input logic [27:0] offset);
    logic [27:0] low;
    logic [27:0] mask;
    mask = 28'((64'd1 << page_shift(psize)) - 1);
    low = (28'(page) << page_shift(psize)) | (offset & mask);
    return {esid, low};
  endfunction

  class tsu_ref_model;

    // time and verdict
    longint now;
    int     errors;
    int     max_errors;

    // process identities
    logic [7:0]  proc_lpid[NPROC];
    logic [15:0] proc_pid[NPROC];

    // segment table of the walker's memory
    logic [19:0] seg_esid[NPROC][NSEG];
    logic [23:0] seg_vsid[NPROC][NSEG];
    logic [1:0]  seg_psize[NPROC][NSEG];
    bit          seg_present[NPROC][NSEG];
    logic [15:0] seg_page[NPROC][NSEG][NSLOT];
    longint      seg_change_t[NPROC][NSEG];

    // page tables, keyed by VSID, page size and page
    pte_t        page_table[logic [41:0]];
    logic [7:0]  vsid_lpid[logic [23:0]];
    logic [1:0]  vsid_psize[logic [23:0]];
    int          vsid_proc[logic [23:0]];
    int          vsid_seg[logic [23:0]];
    logic [23:0] next_vsid;
    logic [39:0] next_rpn;
    int          next_rid;

    // translations that lookups may deliver
    // kept in an associative array: Verilator loses push_back on a fixed array of queues in a class
    rec_t        recs[int][$];
    segver_t     segv[int][$];
    retired_t    retired[$];

    // context table and presence of each process
    logic [31:0] ctx_reg[NCTX];
    bit          ctx_unknown[NCTX];
    logic [31:0] ctx_other[NCTX];
    int          proc_state[NPROC];
    longint      absent_last[NPROC];
    longint      present_last[NPROC];
    int          pend_ctx;
    logic [31:0] pend_old;
    logic [31:0] pend_new;
    logic [31:0] pend_data;
    logic [3:0]  pend_strb;

    // clears of current translations: the segments that each invalidation covers, the last
    // page walk of each translation and the start of the last register write
    int          clear_keys[longint][$];
    longint      page_walk_t[logic [41:0]];
    longint      pend_start_t;

    // context rewrites that may take sequence numbers
    longint      rw_started;
    longint      rw_done;

    // fabric order
    fcmd_t       fab_q[$];
    longint      fab_idx;
    longint      inv_since_reset;
    logic [15:0] last_inv_seq;
    longint      last_inv_rw_snap;
    bit          check_first_seq;
    logic [15:0] first_seq;
    logic [15:0] seq_of_cmd[longint];
    logic [15:0] ring_seq_of_cmd[longint];
    fcmd_t       ring_q[$];
    logic [63:0] fab_rsp_log[longint];
    longint      fab_rsp_time[longint];
    longint      fab_acc_time[longint];
    longint      fab_rsp_count;
    longint      sync_pending;

    // cores
    longint      core_acked[NCORE];
    logic [31:0] core_enable;
    logic [31:0] core_enable_other;
    bit          core_enable_unknown;

    // lookups
    lookup_t     lkp[256];
    lresult_t    lres[256];
    longint      lkp_outstanding;

    // registers and counters
    logic [31:0] ecc_inject;
    longint      retries_seen;
    longint      drops_sent;
    longint      cmd_errors_seen;
    bit          counters_exact;
    longint      ecc_corr_expect;
    longint      ecc_uncorr_expect;
    logic [31:0] ecc_log_expect;
    bit          ecc_exact;
    bit          ecc_used;
    bit          ecc_write_pending;

    // statistics
    longint      stat_lookups;
    longint      stat_hits;
    longint      stat_noctx;
    longint      stat_retries;
    longint      stat_faults;
    longint      stat_walks;
    longint      stat_fills;
    longint      stat_invals;
    longint      stat_syncs;
    longint      stat_killed;
    longint      bank_lookups[NBANK];
    longint      bank_hits[NBANK];
    longint      bank_fills[NBANK];

    // figures
    longint      max_inv_latency;
    longint      max_sweep_latency;
    longint      max_sync_latency;
    bit          trace;

    // segment caches: the entries, the replacement pointer, and whether an expiry
    // that fell inside the keep window has made the prediction unsure
    segentry_t   seg_cache[NBANK][SEG_ENTRIES];
    int          seg_pointer[NBANK];
    bit          seg_unsure[NBANK];
    bit          seg_check;

    function new();
      now = 0;
      errors = 0;
      max_errors = 20;
      next_vsid = 24'h3A_5000;
      next_rpn = 40'h01_2340_0000;
      next_rid = 1;
      pend_ctx = -1;
      pend_old = 0;
      pend_new = 0;
      pend_data = 0;
      pend_strb = 0;
      rw_started = 0;
      rw_done = 0;
      fab_idx = 0;
      inv_since_reset = 0;
      last_inv_seq = 0;
      last_inv_rw_snap = 0;
      check_first_seq = 1;
      first_seq = 16'd1;
      fab_rsp_count = 0;
      sync_pending = 0;
      core_enable = '1;
      core_enable_other = '1;
      core_enable_unknown = 0;
      lkp_outstanding = 0;
      ecc_inject = 0;
      retries_seen = 0;
      drops_sent = 0;
      cmd_errors_seen = 0;
      counters_exact = 1;
      ecc_corr_expect = 0;
      ecc_uncorr_expect = 0;
      ecc_log_expect = 0;
      ecc_exact = 0;
      ecc_used = 0;
      ecc_write_pending = 0;
      pend_start_t = 0;
      stat_lookups = 0;
      stat_hits = 0;
      stat_noctx = 0;
      stat_retries = 0;
      stat_faults = 0;
      stat_walks = 0;
      stat_fills = 0;
      stat_invals = 0;
      stat_syncs = 0;
      stat_killed = 0;
      max_inv_latency = 0;
      max_sweep_latency = 0;
      max_sync_latency = 0;
      trace = 0;
      seg_check = 0;
      seg_reset();
      for (int i = 0; i < NCTX; i++) begin
        ctx_reg[i] = 0;
        ctx_unknown[i] = 0;
        ctx_other[i] = 0;
      end
      for (int i = 0; i < NCORE; i++) begin
        core_acked[i] = 0;
      end
      for (int i = 0; i < 256; i++) begin
        lkp[i].busy = 0;
        lkp[i].p = -1;
        lkp[i].s = -1;
        lkp[i].lpid = 0;
        lkp[i].pid = 0;
        lkp[i].ea = 0;
        lkp[i].accept_t = 0;
        lres[i].seen = 0;
        lres[i].status = 0;
        lres[i].psize = 0;
        lres[i].rpn = 0;
        lres[i].attr = 0;
        lres[i].accept_t = 0;
        lres[i].rsp_t = 0;
      end
      for (int b = 0; b < NBANK; b++) begin
        bank_lookups[b] = 0;
        bank_hits[b] = 0;
        bank_fills[b] = 0;
      end
      for (int p = 0; p < NPROC; p++) begin
        proc_state[p] = ABSENT;
        absent_last[p] = 0;
        present_last[p] = -1;
      end
    endfunction

    // report a broken rule
    function void error(input string text);
      errors++;
      $display("ERROR cycle %0d: %s", now, text);
      if (errors >= max_errors) begin
        $display("ERROR too many errors, stopping");
        $display("BENCH FAIL");
        $finish;
      end
    endfunction

    // build the process identities and their address spaces
    function void build_world();
      for (int p = 0; p < NPROC; p++) begin
        proc_lpid[p] = 8'h11 * 8'(1 + p % 5);
        proc_pid[p] = 16'h1000 + 16'(p * 16'h0111);
        for (int s = 0; s < NSEG; s++) begin
          logic [19:0] esid;
          logic [2:0]  high;
          bit          clash;
          do begin
            esid = 20'($urandom);
            high = esid[5:3];
            esid[2:0] = high ^ 3'((p + s) % NBANK);
            clash = 0;
            for (int t = 0; t < s; t++) begin
              if (seg_esid[p][t] == esid) begin
                clash = 1;
              end
            end
          end while (clash);
          seg_esid[p][s] = esid;
          seg_present[p][s] = 0;
          seg_change_t[p][s] = 0;
          new_segment(p, s, 2'($urandom_range(0, 2)), 1);
        end
      end
    endfunction

    // pick distinct pages of a segment for its page size
    function void choose_pages(input int p, input int s, input logic [1:0] psize);
      for (int k = 0; k < NSLOT; k++) begin
        logic [15:0] page;
        bit          clash;
        do begin
          page = 16'($urandom);
          if (psize == 2'd0) begin
            page[15] = 1'b0;
          end
          if (psize == 2'd1) begin
            page = {5'd0, page[10:0]};
          end
          if (psize == 2'd2) begin
            page = 16'(k);
          end
          clash = 0;
          for (int t = 0; t < k; t++) begin
            if (seg_page[p][s][t] == page) begin
              clash = 1;
            end
          end
        end while (clash);
        seg_page[p][s][k] = page;
      end
    endfunction

    // key of a segment's translations
    function int rk(input int p, input int s);
      return p * NSEG + s;
    endfunction

    // the page of a slot has a current translation
    function bit slot_mapped(input int p, input int s, input int k);
      int key;
      key = rk(p, s);
      for (int i = 0; i < recs[key].size(); i++) begin
        if (recs[key][i].retire_t < 0 && !recs[key][i].fault && recs[key][i].page == seg_page[p][s][k]) begin
          return 1;
        end
      end
      return 0;
    endfunction

    function logic [41:0] pt_key(input logic [23:0] vsid, input logic [1:0] psize, input logic [15:0] page);
      return {vsid, psize, page};
    endfunction

    // add a translation that lookups may now see
    function void add_rec(input int p, input int s, input bit fault, input bit segfault,
                          input logic [1:0] psize, input logic [15:0] page,
                          input logic [39:0] rpn, input logic [16:0] attr);
      rec_t r;
      r.rid = next_rid;
      next_rid++;
      r.fault = fault;
      r.segfault = segfault;
      r.psize = psize;
      r.page = page;
      r.rpn = rpn;
      r.attr = attr;
      r.create_t = now;
      r.retire_t = -1;
      r.cover_idx = -1;
      r.cover_rsp_t = -1;
      r.dead = 0;
      r.vsid = seg_vsid[p][s];
      r.clear_idx = -1;
      r.clear_pend_t = -1;
      r.clear_acc_t = -1;
      r.clear_rsp_t = -1;
      recs[rk(p, s)].push_back(r);
    endfunction

    // retire the current translations of a segment, or of one page of it
    function void retire(input int p, input int s, input bit whole, input logic [15:0] page);
      int key;
      retired_t t;
      key = rk(p, s);
      for (int i = 0; i < recs[key].size(); i++) begin
        if (recs[key][i].retire_t < 0 && (whole || recs[key][i].page == page || recs[key][i].segfault)) begin
          recs[key][i].retire_t = now;
          if (!recs[key][i].fault) begin
            t.p = p;
            t.s = s;
            t.rid = recs[key][i].rid;
            retired.push_back(t);
          end
        end
      end
      seg_change_t[p][s] = now;
      prune(p, s);
    endfunction

    // drop old dead translations of a segment
    function void prune(input int p, input int s);
      int key;
      key = rk(p, s);
      while (recs[key].size() > MAX_RECS) begin
        int victim;
        victim = -1;
        for (int i = 0; i < recs[key].size(); i++) begin
          if (victim < 0 && (recs[key][i].dead || (recs[key][i].fault && recs[key][i].retire_t >= 0))) begin
            victim = i;
          end
        end
        if (victim < 0) begin
          break;
        end
        recs[key].delete(victim);
      end
    endfunction

    // the segment's current mapping becomes an old one
    function void retire_segment(input int p, input int s);
      int key;
      key = rk(p, s);
      for (int i = 0; i < segv[key].size(); i++) begin
        if (segv[key][i].retire_t < 0) begin
          segv[key][i].retire_t = now;
        end
      end
      while (segv[key].size() > 16 && segv[key][0].dead) begin
        void'(segv[key].pop_front());
      end
    endfunction

    function void add_segment_version(input int p, input int s, input bit present);
      segver_t v;
      v.vsid = seg_vsid[p][s];
      v.psize = seg_psize[p][s];
      v.present = present;
      v.retire_t = -1;
      v.cover_idx = -1;
      v.cover_rsp_t = -1;
      v.dead = 0;
      segv[rk(p, s)].push_back(v);
    endfunction

    // give a segment a new VSID with every page mapped or not
    function void new_segment(input int p, input int s, input logic [1:0] psize, input bit first);
      logic [23:0] vsid;
      if (!first) begin
        retire(p, s, 1, 0);
        retire_segment(p, s);
      end
      next_vsid = next_vsid + 24'h00_1A3;
      vsid = next_vsid;
      seg_vsid[p][s] = vsid;
      seg_psize[p][s] = psize;
      seg_present[p][s] = 1;
      vsid_lpid[vsid] = proc_lpid[p];
      vsid_psize[vsid] = psize;
      vsid_proc[vsid] = p;
      vsid_seg[vsid] = s;
      choose_pages(p, s, psize);
      add_segment_version(p, s, 1);
      for (int k = 0; k < NSLOT; k++) begin
        if ($urandom_range(0, 99) < 94) begin
          map_page(p, s, k, 0);
        end else begin
          add_rec(p, s, 1, 0, psize, seg_page[p][s][k], 0, 0);
        end
      end
      seg_change_t[p][s] = now;
    endfunction

    // map one page to a new real page
    function void map_page(input int p, input int s, input int k, input bit replace);
      pte_t        e;
      logic [23:0] vsid;
      logic [15:0] page;
      vsid = seg_vsid[p][s];
      page = seg_page[p][s][k];
      if (replace) begin
        retire(p, s, 0, page);
      end
      next_rpn = next_rpn + 40'h1_0001;
      e.rpn = next_rpn;
      e.attr = 17'($urandom);
      page_table[pt_key(vsid, seg_psize[p][s], page)] = e;
      add_rec(p, s, 0, 0, seg_psize[p][s], page, e.rpn, e.attr);
    endfunction

    // OS: change a page's translation
    function void os_remap_page(input int p, input int s, input int k);
      if (seg_present[p][s]) begin
        map_page(p, s, k, 1);
      end
    endfunction

    // OS: remove a page's translation
    function void os_unmap_page(input int p, input int s, input int k);
      logic [15:0] page;
      if (seg_present[p][s]) begin
        page = seg_page[p][s][k];
        retire(p, s, 0, page);
        page_table.delete(pt_key(seg_vsid[p][s], seg_psize[p][s], page));
        add_rec(p, s, 1, 0, seg_psize[p][s], page, 0, 0);
      end
    endfunction

    // OS: move a segment to a new VSID
    function void os_remap_segment(input int p, input int s, input logic [1:0] psize);
      new_segment(p, s, psize, 0);
    endfunction

    // page of a segment's page array: five pages in each of the 128 sets of 4 KB pages
    function logic [15:0] array_page(input int set, input int j);
      return {1'b0, 8'(8'hE0 + j), 7'(set)};
    endfunction

    // OS: move a segment to a new VSID with 4 KB pages, and map its page array
    function void os_remap_segment_array(input int p, input int s);
      new_segment(p, s, 2'd0, 0);
      for (int set = 0; set < 128; set++) begin
        for (int j = 0; j < 5; j++) begin
          logic [41:0] key;
          pte_t        e;
          key = pt_key(seg_vsid[p][s], 2'd0, array_page(set, j));
          if (page_table.exists(key)) begin
            continue;
          end
          next_rpn = next_rpn + 40'h1_0001;
          e.rpn = next_rpn;
          e.attr = 17'($urandom);
          page_table[key] = e;
          add_rec(p, s, 0, 0, 2'd0, array_page(set, j), e.rpn, e.attr);
        end
      end
    endfunction

    // OS: remove a segment
    function void os_unmap_segment(input int p, input int s);
      retire(p, s, 1, 0);
      retire_segment(p, s);
      seg_present[p][s] = 0;
      add_segment_version(p, s, 0);
      add_rec(p, s, 1, 1, 0, 0, 0, 0);
    endfunction

    // a lookup address of a mapped page
    function logic [47:0] slot_ea(input int p, input int s, input int k);
      return ea_make(seg_esid[p][s], seg_psize[p][s], seg_page[p][s][k], 28'($urandom));
    endfunction

    // a lookup address that no page table maps
    function logic [47:0] hole_ea(input int p, input int s);
      logic [27:0] low;
      low = 28'($urandom);
      low[27] = 1'b1;
      return {seg_esid[p][s], low};
    endfunction

    // process index of an identity, or -1
    function int proc_of(input logic [7:0] lpid, input logic [15:0] pid);
      for (int p = 0; p < NPROC; p++) begin
        if (proc_lpid[p] == lpid && proc_pid[p] == pid) begin
          return p;
        end
      end
      return -1;
    endfunction

    // segment index of an address, or -1
    function int seg_of(input int p, input logic [47:0] ea);
      if (p < 0) begin
        return -1;
      end
      for (int s = 0; s < NSEG; s++) begin
        if (seg_esid[p][s] == ea[47:28]) begin
          return s;
        end
      end
      return -1;
    endfunction

    // presence of a process in the context table
    function void set_state(input int p, input int state);
      if (p < 0) begin
        return;
      end
      if (proc_state[p] != PRESENT && state == PRESENT) begin
        absent_last[p] = now;
      end
      if (proc_state[p] != ABSENT && state == ABSENT) begin
        present_last[p] = now;
      end
      if (proc_state[p] == UNCERTAIN && state == UNCERTAIN) begin
        absent_last[p] = now;
        present_last[p] = now;
      end
      proc_state[p] = state;
    endfunction

    function bit absent_since(input int p, input longint t0);
      if (p < 0) begin
        return 1;
      end
      return proc_state[p] != PRESENT || absent_last[p] >= t0;
    endfunction

    function bit present_since(input int p, input longint t0);
      if (p < 0) begin
        return 0;
      end
      return proc_state[p] != ABSENT || present_last[p] >= t0;
    endfunction

    function int ctx_proc(input logic [31:0] value);
      if (!value[31]) begin
        return -1;
      end
      return proc_of(value[7:0], value[23:8]);
    endfunction

    // entry of the context table that holds a process, or -1
    function int entry_of(input int p);
      for (int i = 0; i < NCTX; i++) begin
        if (ctx_reg[i][31] && ctx_proc(ctx_reg[i]) == p) begin
          return i;
        end
      end
      return -1;
    endfunction

    function logic [31:0] ctx_value(input int p);
      return {1'b1, 7'd0, proc_pid[p], proc_lpid[p]};
    endfunction

    // ---------------------------------------------------------------
    // fabric side

    function logic [127:0] fab_command(input logic [3:0] op, input int p, input logic [1:0] psize,
                                       input logic [47:0] ea, input bit random_reserved);
      logic [127:0] d;
      d = 0;
      if (random_reserved) begin
        d = {$urandom, $urandom, $urandom, $urandom};
      end
      d[3:0] = op;
      d[11:4] = 8'(fab_idx + fab_q.size() + $urandom_range(0, 255));
      if (p >= 0) begin
        d[19:12] = proc_lpid[p];
        d[35:20] = proc_pid[p];
      end
      d[37:36] = psize;
      d[85:38] = ea;
      return d;
    endfunction

    function bit is_error_cmd(input logic [127:0] d);
      if (d[3:0] == OP_PAGE) begin
        return d[37:36] == 2'd3;
      end
      return d[3:0] < OP_PAGE || d[3:0] > OP_SYNC;
    endfunction

    // does a fabric invalidation cover a translation
    function bit covers(input logic [127:0] d, input int p, input int s, input rec_t r);
      logic [3:0] op;
      op = d[3:0];
      if (d[19:12] != proc_lpid[p]) begin
        return 0;
      end
      if (op == OP_PARTITION) begin
        return 1;
      end
      if (d[35:20] != proc_pid[p]) begin
        return 0;
      end
      if (op == OP_PROCESS) begin
        return 1;
      end
      if (d[85:66] != seg_esid[p][s]) begin
        return 0;
      end
      if (op == OP_SEGMENT) begin
        return 1;
      end
      if (op == OP_PAGE) begin
        return !r.segfault && d[37:36] == r.psize && page_of(d[85:38], r.psize) == r.page;
      end
      return 0;
    endfunction

    // mark the current translations that an accepted invalidation clears in the banks
    function void clear_start(input logic [127:0] d, input longint idx);
      logic [3:0] op;
      op = d[3:0];
      for (int p = 0; p < NPROC; p++) begin
        if (proc_lpid[p] != d[19:12] || (op != OP_PARTITION && proc_pid[p] != d[35:20])) begin
          continue;
        end
        for (int s = 0; s < NSEG; s++) begin
          int  key;
          bit  any;
          if ((op == OP_PAGE || op == OP_SEGMENT) && seg_esid[p][s] != d[85:66]) begin
            continue;
          end
          key = rk(p, s);
          any = 0;
          for (int i = 0; i < recs[key].size(); i++) begin
            if (recs[key][i].retire_t < 0 && !recs[key][i].fault && covers(d, p, s, recs[key][i])) begin
              recs[key][i].clear_idx = idx;
              recs[key][i].clear_pend_t = now;
              any = 1;
            end
          end
          if (any) begin
            clear_keys[idx].push_back(key);
          end
        end
      end
    endfunction

    // the invalidation is answered: its translations are gone from every bank
    function void clear_done(input longint idx);
      int keys[$];
      if (!clear_keys.exists(idx)) begin
        return;
      end
      keys = clear_keys[idx];
      foreach (keys[j]) begin
        int key;
        key = keys[j];
        for (int i = 0; i < recs[key].size(); i++) begin
          if (recs[key][i].clear_idx == idx) begin
            recs[key][i] = clear_mark(recs[key][i], recs[key][i].clear_pend_t);
          end
        end
      end
      clear_keys.delete(idx);
    endfunction

    // a clear from a start time until now; after several, a hit needs a walk since the latest start
    function rec_t clear_mark(input rec_t r, input longint start_t);
      rec_t c;
      c = r;
      c.clear_idx = -1;
      if (start_t > c.clear_acc_t) begin
        c.clear_acc_t = start_t;
      end
      c.clear_rsp_t = now;
      return c;
    endfunction

    // every current translation of a process is gone, from a start time until now
    function void clear_process(input int p, input longint start_t);
      if (p < 0) begin
        return;
      end
      for (int s = 0; s < NSEG; s++) begin
        int key;
        key = rk(p, s);
        for (int i = 0; i < recs[key].size(); i++) begin
          recs[key][i] = clear_mark(recs[key][i], start_t);
        end
      end
    endfunction

    // a hit on a cleared translation needs a page walk since the clear began
    function string clear_problem(input rec_t r, input longint accept_t);
      longint walk_t;
      if (r.clear_rsp_t < 0 || accept_t <= r.clear_rsp_t) begin
        return "";
      end
      walk_t = -1;
      if (page_walk_t.exists(pt_key(r.vsid, r.psize, r.page))) begin
        walk_t = page_walk_t[pt_key(r.vsid, r.psize, r.page)];
      end
      if (walk_t >= r.clear_acc_t) begin
        return "";
      end
      return $sformatf("translation (RPN %h) hit, but it was cleared from cycle %0d to %0d and not walked again",
                       r.rpn, r.clear_acc_t, r.clear_rsp_t);
    endfunction

    // find a record by its number
    function int rec_index(input int p, input int s, input int rid);
      int key;
      key = rk(p, s);
      for (int i = 0; i < recs[key].size(); i++) begin
        if (recs[key][i].rid == rid) begin
          return i;
        end
      end
      return -1;
    endfunction

    function longint fab_accept(input logic [127:0] d, input bit uncontended);
      fcmd_t c;
      c.data = d;
      c.idx = fab_idx;
      c.accept_t = now;
      c.inv_before = inv_since_reset;
      c.rw_done_snap = rw_done;
      c.uncontended = uncontended;
      if (is_error_cmd(d)) begin
        c.kind = 2;
      end else if (d[3:0] == OP_SYNC) begin
        c.kind = 1;
        sync_pending++;
      end else begin
        c.kind = 0;
        inv_since_reset++;
        ring_q.push_back(c);
        stat_invals++;
        clear_start(d, c.idx);
        if (d[3:0] != OP_PAGE) begin
          cover_segments(d, c.idx);
          seg_sweep(d);
        end
        foreach (retired[j]) begin
          int i;
          int key;
          key = rk(retired[j].p, retired[j].s);
          i = rec_index(retired[j].p, retired[j].s, retired[j].rid);
          if (i >= 0 && recs[key][i].cover_idx < 0) begin
            if (covers(d, retired[j].p, retired[j].s, recs[key][i])) begin
              recs[key][i].cover_idx = c.idx;
            end
          end
        end
      end
      fab_q.push_back(c);
      fab_acc_time[c.idx] = now;
      if (trace) begin
        $display("trace cycle %0d: fabric command %0d taken: %h", now, c.idx, d);
      end
      fab_idx++;
      return c.idx;
    endfunction

    function void fab_response(input logic [63:0] r);
      fcmd_t       c;
      logic [15:0] seq;
      logic [15:0] diff;
      longint      slack;
      longint      latency;
      if (fab_q.size() == 0) begin
        error($sformatf("fabric response %h that no command asked for", r));
        return;
      end
      c = fab_q.pop_front();
      seq = r[29:14];
      if (trace) begin
        $display("trace cycle %0d: fabric response for command %0d: %h", now, c.idx, r);
      end
      fab_rsp_log[c.idx] = r;
      fab_rsp_time[c.idx] = now;
      fab_rsp_count++;
      latency = now - c.accept_t;
      if (r[7:0] != c.data[11:4] || r[11:8] != c.data[3:0]) begin
        error($sformatf("fabric response %h out of order: expected tag %h opcode %0d", r, c.data[11:4], c.data[3:0]));
      end
      if (r[63:30] != 0) begin
        error($sformatf("fabric response %h has reserved bits set", r));
      end
      if (c.kind == 2) begin
        cmd_errors_seen++;
        if (r[13:12] != 2'd1 || seq != 0) begin
          error($sformatf("fabric command %h needs an error response with number 0, got %h", c.data, r));
        end
        return;
      end
      if (r[13:12] != 2'd0) begin
        error($sformatf("fabric command %h answered with status %0d", c.data, r[13:12]));
      end
      diff = seq - last_inv_seq;
      slack = rw_started - last_inv_rw_snap;
      if (c.kind == 0) begin
        if (check_first_seq && c.inv_before == 0 && rw_started == rw_done && slack == 0 && seq != first_seq) begin
          error($sformatf("first invalidation after reset numbered %0d, expected %0d", seq, first_seq));
        end
        if (diff < 1 || longint'(diff) > 1 + slack) begin
          error($sformatf("invalidation numbered %0d after %0d (%0d context rewrites may come between)", seq, last_inv_seq, slack));
        end
        last_inv_seq = seq;
        last_inv_rw_snap = c.rw_done_snap;
        if (ring_seq_of_cmd.exists(c.idx)) begin
          if (ring_seq_of_cmd[c.idx] != seq) begin
            error($sformatf("ring carried number %0d for an invalidation answered with %0d", ring_seq_of_cmd[c.idx], seq));
          end
          ring_seq_of_cmd.delete(c.idx);
        end else begin
          seq_of_cmd[c.idx] = seq;
        end
        if (c.data[3:0] == OP_PAGE) begin
          if (c.uncontended && latency > max_inv_latency) begin
            max_inv_latency = latency;
          end
        end else if (c.uncontended && latency > max_sweep_latency) begin
          max_sweep_latency = latency;
        end
        if (c.data[3:0] != OP_PAGE) begin
          segments_cleared(c.idx);
        end
        clear_done(c.idx);
        foreach (retired[j]) begin
          int i;
          int key;
          key = rk(retired[j].p, retired[j].s);
          i = rec_index(retired[j].p, retired[j].s, retired[j].rid);
          if (i >= 0 && recs[key][i].cover_idx == c.idx) begin
            recs[key][i].cover_rsp_t = now;
          end
        end
        return;
      end
      if (longint'(diff) > slack) begin
        error($sformatf("tlbsync numbered %0d, but the last invalidation before it was %0d", seq, last_inv_seq));
      end
      sync_pending--;
      stat_syncs++;
      if (latency > max_sync_latency) begin
        max_sync_latency = latency;
      end
      sync_cores(c);
      sync_kill(c);
    endfunction

    // every enabled core has acknowledged what came before the tlbsync
    function void sync_cores(input fcmd_t c);
      logic [31:0] waited;
      waited = core_enable;
      if (core_enable_unknown) begin
        waited = core_enable & core_enable_other;
      end
      for (int i = 0; i < NCORE; i++) begin
        if (waited[i] && core_acked[i] < c.inv_before) begin
          error($sformatf("tlbsync answered while core %0d has acknowledged %0d of %0d invalidations", i, core_acked[i], c.inv_before));
        end
      end
    endfunction

    // old segment mappings that a sweep covers
    function void cover_segments(input logic [127:0] d, input longint idx);
      rec_t any;
      any.segfault = 1;
      for (int p = 0; p < NPROC; p++) begin
        for (int s = 0; s < NSEG; s++) begin
          int key;
          key = rk(p, s);
          for (int i = 0; i < segv[key].size(); i++) begin
            if (segv[key][i].retire_t >= 0 && segv[key][i].cover_idx < 0 && covers(d, p, s, any)) begin
              segv[key][i].cover_idx = idx;
            end
          end
        end
      end
    endfunction

    function void segments_cleared(input longint idx);
      foreach (segv[key]) begin
        for (int i = 0; i < segv[key].size(); i++) begin
          if (segv[key][i].cover_idx == idx) begin
            segv[key][i].cover_rsp_t = now;
          end
        end
      end
    endfunction

    // translations covered before the tlbsync are gone for good
    function void sync_kill(input fcmd_t c);
      retired_t keep[$];
      foreach (segv[key]) begin
        for (int i = 0; i < segv[key].size(); i++) begin
          if (segv[key][i].cover_idx >= 0 && segv[key][i].cover_idx < c.idx) begin
            segv[key][i].dead = 1;
          end
        end
      end
      foreach (retired[j]) begin
        int i;
        int key;
        key = rk(retired[j].p, retired[j].s);
        i = rec_index(retired[j].p, retired[j].s, retired[j].rid);
        if (i < 0) begin
          continue;
        end
        if (recs[key][i].cover_idx >= 0 && recs[key][i].cover_idx < c.idx) begin
          recs[key][i].dead = 1;
          stat_killed++;
        end else begin
          keep.push_back(retired[j]);
        end
      end
      retired = keep;
    endfunction

    // the ring carries every invalidation in fabric order
    function void ring_beat(input logic [127:0] d);
      fcmd_t       c;
      logic [3:0]  op;
      logic [1:0]  psize;
      if (ring_q.size() == 0) begin
        error($sformatf("ring invalidation %h that no fabric command asked for", d));
        return;
      end
      c = ring_q.pop_front();
      op = c.data[3:0];
      if (trace) begin
        $display("trace cycle %0d: ring invalidation %h", now, d);
      end
      psize = c.data[37:36];
      if (d[3:0] != op || d[11:4] != c.data[11:4] || d[19:12] != c.data[19:12]) begin
        error($sformatf("ring invalidation %h does not match fabric command %h", d, c.data));
      end
      if (op != OP_PARTITION && d[35:20] != c.data[35:20]) begin
        error($sformatf("ring invalidation %h has the wrong PID for %h", d, c.data));
      end
      if (op == OP_PAGE && (d[37:36] != psize || d[85:66] != c.data[85:66] || page_of(d[85:38], psize) != page_of(c.data[85:38], psize))) begin
        error($sformatf("ring invalidation %h has the wrong page for %h", d, c.data));
      end
      if (op == OP_SEGMENT && d[85:66] != c.data[85:66]) begin
        error($sformatf("ring invalidation %h has the wrong ESID for %h", d, c.data));
      end
      if (d[127:102] != 0) begin
        error($sformatf("ring invalidation %h has reserved bits set", d));
      end
      if (seq_of_cmd.exists(c.idx)) begin
        if (seq_of_cmd[c.idx] != d[101:86]) begin
          error($sformatf("ring carried number %0d for an invalidation answered with %0d", d[101:86], seq_of_cmd[c.idx]));
        end
        seq_of_cmd.delete(c.idx);
      end else begin
        ring_seq_of_cmd[c.idx] = d[101:86];
      end
    endfunction

    function void ring_ack(input logic [31:0] mask);
      if (trace) begin
        $display("trace cycle %0d: ring acknowledgment %h", now, mask);
      end
      for (int i = 0; i < NCORE; i++) begin
        if (mask[i]) begin
          core_acked[i]++;
        end
      end
    endfunction

    // ---------------------------------------------------------------
    // lookups

    function void lkp_accept(input logic [95:0] d);
      int id;
      id = int'(d[7:0]);
      if (lkp[id].busy) begin
        error($sformatf("bench sent lookup ID %0d twice", id));
      end
      lkp[id].busy = 1;
      lkp[id].lpid = d[15:8];
      lkp[id].pid = d[31:16];
      lkp[id].ea = d[79:32];
      lkp[id].p = proc_of(d[15:8], d[31:16]);
      lkp[id].s = seg_of(lkp[id].p, d[79:32]);
      lkp[id].accept_t = now;
      lres[id].seen = 0;
      lres[id].accept_t = now;
      lkp_outstanding++;
      stat_lookups++;
      bank_lookups[bank_of(d[79:32])]++;
    endfunction

    // is a hit one of the translations that may still be seen
    function string hit_problem(input lookup_t l, input logic [1:0] psize, input logic [39:0] rpn, input logic [16:0] attr);
      int p;
      int s;
      int key;
      p = l.p;
      s = l.s;
      if (p < 0 || s < 0) begin
        return "hit for an address that no page table maps";
      end
      key = rk(p, s);
      for (int i = 0; i < recs[key].size(); i++) begin
        rec_t r;
        r = recs[key][i];
        if (r.fault || r.segfault || r.psize != psize || r.page != page_of(l.ea, psize)) begin
          continue;
        end
        if (r.rpn != rpn || r.attr != attr) begin
          continue;
        end
        if (r.dead) begin
          return $sformatf("stale translation (RPN %h) after the tlbsync that covered it", rpn);
        end
        if (r.cover_rsp_t >= 0 && l.accept_t > r.cover_rsp_t) begin
          return $sformatf("translation (RPN %h) cleared by an invalidation answered at cycle %0d, before the lookup", rpn, r.cover_rsp_t);
        end
        return clear_problem(r, l.accept_t);
      end
      return $sformatf("wrong translation: page size %0d RPN %h attributes %h; %s; %s", psize, rpn, attr,
                       known_pages(p, s, l.ea), rpn_owner(rpn));
    endfunction

    // where a real page number came from, for a message
    function string rpn_owner(input logic [39:0] rpn);
      for (int p = 0; p < NPROC; p++) begin
        for (int s = 0; s < NSEG; s++) begin
          int key;
          key = rk(p, s);
          for (int i = 0; i < recs[key].size(); i++) begin
            rec_t r;
            r = recs[key][i];
            if (!r.fault && r.rpn == rpn) begin
              return $sformatf("RPN %h is LPID %h PID %h ESID %h page %h size %0d%s", rpn, proc_lpid[p], proc_pid[p],
                               seg_esid[p][s], r.page, r.psize, r.dead ? " (dead)" : "");
            end
          end
        end
      end
      return $sformatf("RPN %h was never mapped", rpn);
    endfunction

    // the translations of one page that lookups may see, for a message
    function string known_pages(input int p, input int s, input logic [47:0] ea);
      int key;
      string text;
      key = rk(p, s);
      text = "known:";
      for (int i = 0; i < recs[key].size(); i++) begin
        if (recs[key][i].page == page_of(ea, recs[key][i].psize)) begin
          text = {text, $sformatf(" [size %0d RPN %h%s%s]", recs[key][i].psize, recs[key][i].rpn,
                                  recs[key][i].fault ? " fault" : "", recs[key][i].dead ? " dead" : "")};
        end
      end
      return text;
    endfunction

    // is a fault possible during the lookup
    function bit fault_allowed(input lookup_t l);
      int p;
      int s;
      int key;
      p = l.p;
      s = l.s;
      if (p < 0 || s < 0 || l.ea[27]) begin
        return 1;
      end
      key = rk(p, s);
      if (seg_change_t[p][s] >= l.accept_t) begin
        return 1;
      end
      for (int i = 0; i < recs[key].size(); i++) begin
        rec_t r;
        r = recs[key][i];
        if (!r.fault) begin
          continue;
        end
        if (!r.segfault && (r.psize != seg_psize[p][s] || r.page != page_of(l.ea, r.psize))) begin
          continue;
        end
        if (r.retire_t < 0 || r.retire_t >= l.accept_t) begin
          return 1;
        end
      end
      for (int i = 0; i < segv[key].size(); i++) begin
        segver_t v;
        v = segv[key][i];
        if (v.retire_t < 0 || v.dead || (v.cover_rsp_t >= 0 && l.accept_t > v.cover_rsp_t)) begin
          continue;
        end
        if (!v.present || !page_table.exists(pt_key(v.vsid, v.psize, page_of(l.ea, v.psize)))) begin
          return 1;
        end
      end
      if (seg_present[p][s]) begin
        logic [15:0] page;
        bit          mapped;
        page = page_of(l.ea, seg_psize[p][s]);
        mapped = page_table.exists(pt_key(seg_vsid[p][s], seg_psize[p][s], page));
        return !mapped;
      end
      return 1;
    endfunction

    function void lkp_response(input logic [95:0] d);
      int         id;
      lookup_t    l;
      logic [1:0] status;
      string      problem;
      id = int'(d[7:0]);
      status = d[9:8];
      if (trace) begin
        $display("trace cycle %0d: lookup response %h", now, d);
      end
      if (!lkp[id].busy) begin
        error($sformatf("lookup response %h for ID %0d that is not in flight", d, id));
        return;
      end
      l = lkp[id];
      lkp[id].busy = 0;
      lkp_outstanding--;
      lres[id].seen = 1;
      lres[id].status = status;
      lres[id].psize = d[11:10];
      lres[id].rpn = d[51:12];
      lres[id].attr = d[68:52];
      lres[id].rsp_t = now;
      if (d[95:69] != 0) begin
        error($sformatf("lookup response %h has reserved bits set", d));
      end
      if (status == ST_NOCTX) begin
        stat_noctx++;
        if (!absent_since(l.p, l.accept_t)) begin
          error($sformatf("lookup ID %0d of LPID %h PID %h answered no context while its entry stayed valid", id, l.lpid, l.pid));
        end
        return;
      end
      if (!present_since(l.p, l.accept_t)) begin
        error($sformatf("lookup ID %0d of LPID %h PID %h (no valid entry) answered with status %0d", id, l.lpid, l.pid, status));
        return;
      end
      if (status == ST_RETRY) begin
        stat_retries++;
        retries_seen++;
        return;
      end
      seg_read(l);
      if (status == ST_FAULT) begin
        stat_faults++;
        if (!fault_allowed(l)) begin
          error($sformatf("lookup ID %0d EA %h of LPID %h PID %h answered fault, but its page stayed mapped", id, l.ea, l.lpid, l.pid));
        end
        return;
      end
      stat_hits++;
      bank_hits[bank_of(l.ea)]++;
      problem = hit_problem(l, d[11:10], d[51:12], d[68:52]);
      if (problem != "") begin
        error($sformatf("lookup ID %0d EA %h of LPID %h PID %h: %s", id, l.ea, l.lpid, l.pid, problem));
      end
    endfunction

    // ---------------------------------------------------------------
    // segment caches

    function int esid_bank(input logic [19:0] esid);
      return int'(esid[2:0] ^ esid[5:3]);
    endfunction

    function void seg_reset();
      for (int b = 0; b < NBANK; b++) begin
        for (int e = 0; e < SEG_ENTRIES; e++) begin
          seg_cache[b][e].valid = 0;
          seg_cache[b][e].kept = 0;
          seg_cache[b][e].tag = -1;
          seg_cache[b][e].lpid = 0;
          seg_cache[b][e].pid = 0;
          seg_cache[b][e].esid = 0;
          seg_cache[b][e].fill_t = 0;
        end
        seg_pointer[b] = 0;
        seg_unsure[b] = 0;
      end
    endfunction

    // entry of a context tag and ESID, or -1
    function int seg_find(input int b, input int tag, input logic [19:0] esid);
      for (int e = 0; e < SEG_ENTRIES; e++) begin
        if (seg_cache[b][e].valid && seg_cache[b][e].tag == tag && seg_cache[b][e].esid == esid) begin
          return e;
        end
      end
      return -1;
    endfunction

    // is an entry kept now: 1 kept, 0 free to replace, -1 inside the keep window's spread
    function int seg_kept(input int b, input int e);
      longint age;
      if (!seg_cache[b][e].kept) begin
        return 0;
      end
      age = now - seg_cache[b][e].fill_t;
      if (age < KEEP_MIN - SEG_SLACK) begin
        return 1;
      end
      if (age > KEEP_MAX + SEG_SLACK) begin
        return 0;
      end
      return -1;
    endfunction

    // a segment refill reaches its bank: the same entry, else the lowest invalid one, else
    // the pointer's entry if not kept, else the lowest entry not kept, else nothing
    function void seg_fill(input logic [7:0] lpid, input logic [15:0] pid, input logic [19:0] esid);
      int b;
      int tag;
      int e;
      int kept;
      tag = entry_of(proc_of(lpid, pid));
      if (tag < 0) begin
        return;
      end
      b = esid_bank(esid);
      e = seg_find(b, tag, esid);
      for (int i = 0; i < SEG_ENTRIES && e < 0; i++) begin
        if (!seg_cache[b][i].valid) begin
          e = i;
        end
      end
      if (e < 0) begin
        kept = seg_kept(b, seg_pointer[b]);
        if (kept == 0) begin
          e = seg_pointer[b];
        end
        for (int i = 0; i < SEG_ENTRIES && e < 0 && kept >= 0; i++) begin
          kept = seg_kept(b, i);
          if (kept == 0) begin
            e = i;
          end
        end
        if (kept < 0) begin
          seg_unsure[b] = 1;
        end
        if (e >= 0) begin
          seg_pointer[b] = (seg_pointer[b] + 1) % SEG_ENTRIES;
        end
      end
      if (trace) begin
        $display("trace cycle %0d: segment fill bank %0d tag %0d ESID %h into entry %0d", now, b, tag, esid, e);
      end
      if (e < 0) begin
        return;
      end
      seg_cache[b][e].valid = 1;
      seg_cache[b][e].kept = 1;
      seg_cache[b][e].tag = tag;
      seg_cache[b][e].lpid = lpid;
      seg_cache[b][e].pid = pid;
      seg_cache[b][e].esid = esid;
      seg_cache[b][e].fill_t = now;
    endfunction

    // a segment walk: its lookup found no entry
    function void seg_walk(input logic [7:0] lpid, input logic [15:0] pid, input logic [19:0] esid);
      int b;
      int e;
      b = esid_bank(esid);
      e = seg_find(b, entry_of(proc_of(lpid, pid)), esid);
      if (seg_check && !seg_unsure[b] && e >= 0) begin
        error($sformatf("bank %0d: segment walk for LPID %h PID %h ESID %h, which segment-cache entry %0d still holds",
                        b, lpid, pid, esid, e));
      end
    endfunction

    // a lookup found its segment, so the entry is no longer kept
    function void seg_read(input lookup_t l);
      int b;
      int e;
      b = bank_of(l.ea);
      e = seg_find(b, entry_of(l.p), l.ea[47:28]);
      if (e >= 0) begin
        seg_cache[b][e].kept = 0;
      end else if (seg_check && !seg_unsure[b] && l.s >= 0 && seg_present[l.p][l.s]) begin
        error($sformatf("bank %0d: lookup of LPID %h PID %h EA %h found a segment that its segment cache should have replaced",
                        b, l.lpid, l.pid, l.ea));
      end
    endfunction

    // a sweep first clears the entries of its context tags, and of its ESID for a segment invalidation
    function void seg_sweep(input logic [127:0] d);
      for (int b = 0; b < NBANK; b++) begin
        for (int e = 0; e < SEG_ENTRIES; e++) begin
          if (seg_cache[b][e].valid && seg_cache[b][e].lpid == d[19:12]
              && (d[3:0] == OP_PARTITION || seg_cache[b][e].pid == d[35:20])
              && (d[3:0] != OP_SEGMENT || seg_cache[b][e].esid == d[85:66])) begin
            seg_cache[b][e].valid = 0;
          end
        end
      end
    endfunction

    // a context rewrite's sweep clears its tag
    function void seg_clear_tag(input int tag);
      for (int b = 0; b < NBANK; b++) begin
        for (int e = 0; e < SEG_ENTRIES; e++) begin
          if (seg_cache[b][e].tag == tag) begin
            seg_cache[b][e].valid = 0;
          end
        end
      end
    endfunction

    // segment-cache entries of a bank that hold a context tag and ESID, for a message
    function bit seg_holds(input int p, input int s);
      return seg_find(esid_bank(seg_esid[p][s]), entry_of(p), seg_esid[p][s]) >= 0;
    endfunction

    // ---------------------------------------------------------------
    // ECC reports

    // one report as its bank sends it: counted, and the last one logged
    function void ecc_report(input int b, input int set, input int way, input bit tag, input bit uncorrectable);
      if (uncorrectable) begin
        ecc_uncorr_expect++;
      end else begin
        ecc_corr_expect++;
      end
      ecc_log_expect = {17'd0, 7'(set), 2'(way), 3'(b), tag, uncorrectable, 1'b1};
    endfunction

    // the reports of one read: its bad tag words in way order, then the hit's data word;
    // an error is 0 for none, 1 single or 2 double
    function void ecc_read(input int b, input int set, input int tag_error[4], input int hit_way, input int data_error);
      for (int w = 0; w < 4; w++) begin
        if (tag_error[w] != 0) begin
          ecc_report(b, set, w, 1, tag_error[w] == 2);
        end
      end
      if (hit_way >= 0 && data_error != 0) begin
        ecc_report(b, set, hit_way, 0, data_error == 2);
      end
    endfunction

    // ---------------------------------------------------------------
    // walker memory

    function logic [127:0] walk(input logic [63:0] w);
      logic [127:0] f;
      logic [3:0]   id;
      logic [7:0]   lpid;
      f = 0;
      id = w[3:0];
      lpid = w[12:5];
      f[3:0] = id;
      f[4] = w[4];
      stat_walks++;
      if (w[4] == 1'b0) begin
        logic [1:0]  psize;
        logic [23:0] vsid;
        logic [15:0] page;
        logic [41:0] key;
        psize = w[14:13];
        vsid = w[38:15];
        if (w[63:55] != 0) begin
          error($sformatf("page walk %h has reserved bits set", w));
        end
        if (!vsid_lpid.exists(vsid)) begin
          error($sformatf("page walk %h for VSID %h that no segment refill gave", w, vsid));
          f[5] = 1'b1;
          return f;
        end
        if (vsid_lpid[vsid] != lpid || vsid_psize[vsid] != psize) begin
          error($sformatf("page walk %h: VSID %h belongs to LPID %h with page size %0d", w, vsid, vsid_lpid[vsid], vsid_psize[vsid]));
        end
        page = 16'({w[54:39], 12'd0} >> page_shift(psize));
        key = pt_key(vsid, psize, page);
        page_walk_t[key] = now;
        if (page_table.exists(key)) begin
          f[47:8] = page_table[key].rpn;
          f[64:48] = page_table[key].attr;
          stat_fills++;
          bank_fills[vsid_bank(vsid)]++;
        end else begin
          f[5] = 1'b1;
        end
      end else begin
        int p;
        int s;
        if (w[63:49] != 0) begin
          error($sformatf("segment walk %h has reserved bits set", w));
        end
        p = proc_of(lpid, w[28:13]);
        s = -1;
        if (p >= 0) begin
          for (int t = 0; t < NSEG; t++) begin
            if (seg_esid[p][t] == w[48:29]) begin
              s = t;
            end
          end
        end
        if (s >= 0 && seg_present[p][s]) begin
          f[7:6] = seg_psize[p][s];
          f[31:8] = seg_vsid[p][s];
        end else begin
          f[5] = 1'b1;
        end
      end
      return f;
    endfunction

    function int vsid_bank(input logic [23:0] vsid);
      int p;
      int s;
      p = vsid_proc[vsid];
      s = vsid_seg[vsid];
      return int'(seg_esid[p][s][2:0] ^ seg_esid[p][s][5:3]);
    endfunction

    // ---------------------------------------------------------------
    // registers

    function bit reg_exists(input logic [11:0] a);
      return a <= A_CMD_ERROR || (a >= A_CONTEXT && a <= 12'h0FC);
    endfunction

    function bit reg_writable(input logic [11:0] a);
      return reg_exists(a) && a != A_ID && a != A_STATUS;
    endfunction

    function logic [31:0] merge(input logic [31:0] old, input logic [31:0] data, input logic [3:0] strb);
      logic [31:0] r;
      r = old;
      for (int b = 0; b < 4; b++) begin
        if (strb[b]) begin
          r[8*b +: 8] = data[8*b +: 8];
        end
      end
      return r;
    endfunction

    // a write has been offered to the slave
    function void axi_write_start(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb);
      logic [11:0] a;
      a = {addr[11:2], 2'b00};
      pend_start_t = now;

      // note any injection: without one, the ECC counters must stay at 0
      if (a == A_ECC_INJECT && (merge(ecc_inject, data, strb) & 32'h3) != 0) begin
        ecc_used = 1;
        ecc_write_pending = 1;
      end
      if (a >= A_CONTEXT && a <= 12'h0FC) begin
        int i;
        i = int'(a[6:2]);
        pend_ctx = i;
        pend_data = data;
        pend_strb = strb;
        pend_old = ctx_reg[i];
        pend_new = merge(ctx_reg[i], data, strb);
        if (pend_old[31]) begin
          rw_started++;
        end
        set_state(ctx_proc(pend_old), UNCERTAIN);
        set_state(ctx_proc(pend_new), UNCERTAIN);
      end
    endfunction

    // a write has been answered
    function void axi_write_done(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                                 input logic [1:0] resp, input bit core_reset_seen);
      logic [11:0] a;
      a = {addr[11:2], 2'b00};
      if (a == A_ECC_INJECT) begin
        ecc_write_pending = 0;
      end
      if (!reg_writable(a)) begin
        if (resp != 2'd2) begin
          error($sformatf("write to %h answered %0d, expected SLVERR", addr, resp));
        end
        return;
      end
      if (core_reset_seen) begin
        if (pend_ctx >= 0) begin
          set_state(ctx_proc(pend_new), entry_of(ctx_proc(pend_new)) >= 0 ? PRESENT : ABSENT);
          pend_ctx = -1;
        end
        return;
      end
      if (resp != 2'd0) begin
        error($sformatf("write to %h answered %0d, expected OKAY", addr, resp));
        return;
      end
      if (a == A_CORE_EN) begin
        core_enable = merge(core_enable, data, strb);
        core_enable_unknown = 0;
      end else if (a == A_ECC_INJECT) begin
        ecc_inject = merge(ecc_inject, data, strb);
      end else if (a == A_RETRY) begin
        retries_seen = 0;
      end else if (a == A_DROP) begin
        drops_sent = 0;
      end else if (a == A_CMD_ERROR) begin
        cmd_errors_seen = 0;
      end else if (a == A_ECC_CORR) begin
        ecc_corr_expect = 0;
      end else if (a == A_ECC_UNCORR) begin
        ecc_uncorr_expect = 0;
      end else if (a == A_ECC_LOG) begin
        ecc_log_expect = 0;
      end else if (a >= A_CONTEXT) begin
        int i;
        int old_p;
        int new_p;
        i = int'(a[6:2]);
        old_p = ctx_proc(ctx_reg[i]);
        new_p = ctx_proc(pend_new);
        if (ctx_reg[i][31]) begin
          seg_clear_tag(i);
        end
        finish_context(i, pend_new);

        // the rewrite's sweep cleared the old context, and the new one starts empty
        if (!held_elsewhere(old_p, i)) begin
          clear_process(old_p, pend_start_t);
        end
        if (!held_elsewhere(new_p, i)) begin
          clear_process(new_p, pend_start_t);
        end
      end
    endfunction

    // another entry holds a process, or may hold it
    function bit held_elsewhere(input int p, input int i);
      for (int j = 0; j < NCTX; j++) begin
        if (j != i && (ctx_proc(ctx_reg[j]) == p || (ctx_unknown[j] && ctx_proc(ctx_other[j]) == p))) begin
          return 1;
        end
      end
      return 0;
    endfunction

    function void finish_context(input int i, input logic [31:0] value);
      int old_p;
      int new_p;
      old_p = ctx_proc(ctx_reg[i]);
      new_p = ctx_proc(value);
      if (ctx_reg[i][31]) begin
        rw_done++;
      end
      ctx_reg[i] = value;
      ctx_unknown[i] = 0;
      if (old_p != new_p) begin
        set_state(old_p, ABSENT);
      end
      set_state(new_p, value[31] ? PRESENT : ABSENT);
      pend_ctx = -1;
    endfunction

    // the AXI master lost a write to a control reset
    function void axi_write_lost(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb);
      logic [11:0] a;
      a = {addr[11:2], 2'b00};
      if (a == A_ECC_INJECT) begin
        ecc_write_pending = 0;
      end
      if (a >= A_CONTEXT && a <= 12'h0FC) begin
        ctx_unknown[a[6:2]] = 1;
        ctx_other[a[6:2]] = pend_new;
      end else if (a == A_CORE_EN) begin
        core_enable_unknown = 1;
        core_enable_other = merge(core_enable, data, strb);
      end else if (reg_writable(a)) begin
        counters_exact = 0;
      end
    endfunction

    // check a read against the register model
    function void axi_read_done(input logic [11:0] addr, input logic [31:0] rdata, input logic [1:0] resp,
                                input bit quiet, input bit core_reset_seen);
      logic [11:0] a;
      logic [31:0] expect_value;
      bit          known;
      a = {addr[11:2], 2'b00};
      if (!reg_exists(a)) begin
        if (resp != 2'd2 || rdata != 0) begin
          error($sformatf("read of %h answered %0d data %h, expected SLVERR and 0", addr, resp, rdata));
        end
        return;
      end
      if (core_reset_seen) begin
        return;
      end
      if (resp != 2'd0) begin
        error($sformatf("read of %h answered %0d, expected OKAY", addr, resp));
        return;
      end
      known = 1;
      expect_value = 0;
      case (a)
        A_ID: expect_value = ID_VALUE;
        A_STATUS: begin
          known = quiet;
          if (rdata[31:3] != 0) begin
            error($sformatf("STATUS %h has undefined bits set", rdata));
          end
        end
        A_CORE_EN: begin
          if (core_enable_unknown) begin
            if (rdata != core_enable && rdata != core_enable_other) begin
              error($sformatf("CORE_ENABLE %h after a lost write: expected %h or %h", rdata, core_enable, core_enable_other));
            end
            core_enable = rdata;
            core_enable_unknown = 0;
            return;
          end
          expect_value = core_enable;
        end
        A_ECC_INJECT: expect_value = ecc_inject;
        A_ECC_CORR: begin
          known = (quiet && ecc_exact && counters_exact) || !ecc_used;
          expect_value = ecc_used ? 32'(ecc_corr_expect) : 32'd0;
        end
        A_ECC_UNCORR: begin
          known = (quiet && ecc_exact && counters_exact) || !ecc_used;
          expect_value = ecc_used ? 32'(ecc_uncorr_expect) : 32'd0;
        end
        A_ECC_LOG: begin
          known = (quiet && ecc_exact && counters_exact) || !ecc_used;
          expect_value = ecc_used ? ecc_log_expect : 32'd0;
        end
        A_RETRY: begin
          known = quiet && counters_exact;
          expect_value = 32'(retries_seen);
        end
        A_DROP: begin
          known = quiet && counters_exact;
          expect_value = 32'(drops_sent);
        end
        A_CMD_ERROR: begin
          known = quiet && counters_exact;
          expect_value = 32'(cmd_errors_seen);
        end
        default: begin
          int i;
          i = int'(a[6:2]);
          if (ctx_unknown[i]) begin
            if (rdata != ctx_reg[i] && rdata != ctx_other[i]) begin
              error($sformatf("CONTEXT[%0d] %h after a lost write: expected %h or %h", i, rdata, ctx_reg[i], ctx_other[i]));
            end
            finish_context(i, rdata);
            return;
          end
          expect_value = ctx_reg[i];
        end
      endcase
      if (known && rdata != expect_value) begin
        error($sformatf("register %h reads %h, expected %h", a, rdata, expect_value));
      end
    endfunction

    // ---------------------------------------------------------------
    // resets

    // a core reset drops everything in flight and clears every register
    function void core_reset();
      fab_q.delete();
      ring_q.delete();
      seq_of_cmd.delete();
      ring_seq_of_cmd.delete();
      sync_pending = 0;
      inv_since_reset = 0;
      last_inv_seq = 0;
      rw_started = 0;
      rw_done = 0;
      last_inv_rw_snap = 0;
      for (int i = 0; i < NCORE; i++) begin
        core_acked[i] = 0;
      end
      for (int i = 0; i < 256; i++) begin
        lkp[i].busy = 0;
      end
      lkp_outstanding = 0;
      for (int i = 0; i < NCTX; i++) begin
        ctx_reg[i] = 0;
        ctx_unknown[i] = 0;
      end
      for (int p = 0; p < NPROC; p++) begin
        set_state(p, ABSENT);
      end

      // a context write still waiting for the slave lands on the empty table
      if (pend_ctx >= 0) begin
        pend_old = 0;
        pend_new = merge(0, pend_data, pend_strb);
        set_state(ctx_proc(pend_new), UNCERTAIN);
      end
      core_enable = '1;
      core_enable_unknown = 0;
      ecc_inject = 0;

      // stored words with errors are hidden by the cleared valid bits
      ecc_used = ecc_write_pending;

      // every translation is gone: a hit after the reset needs a walk after it
      clear_keys.delete();
      for (int p = 0; p < NPROC; p++) begin
        clear_process(p, now);
      end
      retries_seen = 0;
      drops_sent = 0;
      cmd_errors_seen = 0;
      counters_exact = 1;
      ecc_corr_expect = 0;
      ecc_uncorr_expect = 0;
      ecc_log_expect = 0;
      seg_reset();
    endfunction

    function void report();
      $display("tsu_tb: lookups %0d hits %0d no-context %0d retries %0d faults %0d walks %0d page refills %0d",
               stat_lookups, stat_hits, stat_noctx, stat_retries, stat_faults, stat_walks, stat_fills);
      $display("tsu_tb: invalidations %0d tlbsyncs %0d stale translations retired %0d",
               stat_invals, stat_syncs, stat_killed);
      for (int b = 0; b < NBANK; b++) begin
        $display("tsu_tb: bank %0d lookups %0d hits %0d page refills %0d", b, bank_lookups[b], bank_hits[b], bank_fills[b]);
      end
    endfunction

  endclass

  // the one model that every agent of the bench reports to
  tsu_ref_model scoreboard;

endpackage
