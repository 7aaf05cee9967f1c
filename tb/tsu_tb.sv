// Lobby-TSU top-level testbench

`timescale 1ns/1ps

module tsu_tb;

  import tsu_ref_model_pkg::*;

  // reset lengths, and the clk edges after an edge of rst_n or ctl_rst_n at which
  // the synchronizer and the two register stages have surely passed it on
  localparam int CORE_RESET_CYCLES = 8;
  localparam int CTL_RESET_CYCLES  = 4;
  localparam int CORE_TAKE_EDGES   = 7;
  localparam int CORE_LEAVE_EDGES  = 3;
  localparam int CTL_TAKE_EDGES    = 13;
  localparam int CTL_LEAVE_EDGES   = 6;

  // bounds of the specification
  localparam int INV_INTERVAL_BOUND = 2;
  localparam int SWEEP_BOUND        = 300;
  localparam int INV_LATENCY_BOUND  = 14;
  localparam int LOOKUP_BOUND       = 13;

  // sweep with a lookup waiting in every fourth cycle, from the specification's Throughput table
  localparam int SWEEP_PLANNED      = 199;

  // clocks and resets
  logic clk;
  logic ctl_clk;
  logic rst_n;
  logic ctl_rst_n;
  real  period_ns;

  // West
  logic         fab_cmd_valid;
  logic         fab_cmd_ready;
  logic [127:0] fab_cmd_data;
  logic         fab_rsp_valid;
  logic         fab_rsp_ready;
  logic [63:0]  fab_rsp_data;

  // North
  logic         ring_inv_valid;
  logic         ring_inv_ready;
  logic [127:0] ring_inv_data;
  logic         ring_ack_valid;
  logic         ring_ack_ready;
  logic [31:0]  ring_ack_data;

  // South
  logic         lkp_req_valid;
  logic         lkp_req_ready;
  logic [95:0]  lkp_req_data;
  logic         lkp_rsp_valid;
  logic         lkp_rsp_ready;
  logic [95:0]  lkp_rsp_data;
  logic         walk_req_valid;
  logic         walk_req_ready;
  logic [63:0]  walk_req_data;
  logic         walk_fill_valid;
  logic         walk_fill_ready;
  logic [127:0] walk_fill_data;

  // East
  logic         axi_awvalid;
  logic         axi_awready;
  logic [11:0]  axi_awaddr;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [31:0]  axi_wdata;
  logic [3:0]   axi_wstrb;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [11:0]  axi_araddr;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;

  // scan, held off
  logic         scan_en;
  logic [127:0] scan_in;
  logic [127:0] scan_out;

  // run state
  string        test;
  int           seed;
  logic         active;
  longint       cycle;
  longint       limit_cycles;
  longint       core_fall_t;
  longint       core_rise_t;
  longint       ctl_fall_t;
  longint       ctl_rise_t;

  tsu_top dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .ctl_clk         (ctl_clk),
    .ctl_rst_n       (ctl_rst_n),
    .fab_cmd_valid   (fab_cmd_valid),
    .fab_cmd_ready   (fab_cmd_ready),
    .fab_cmd_data    (fab_cmd_data),
    .fab_rsp_valid   (fab_rsp_valid),
    .fab_rsp_ready   (fab_rsp_ready),
    .fab_rsp_data    (fab_rsp_data),
    .ring_inv_valid  (ring_inv_valid),
    .ring_inv_ready  (ring_inv_ready),
    .ring_inv_data   (ring_inv_data),
    .ring_ack_valid  (ring_ack_valid),
    .ring_ack_ready  (ring_ack_ready),
    .ring_ack_data   (ring_ack_data),
    .lkp_req_valid   (lkp_req_valid),
    .lkp_req_ready   (lkp_req_ready),
    .lkp_req_data    (lkp_req_data),
    .lkp_rsp_valid   (lkp_rsp_valid),
    .lkp_rsp_ready   (lkp_rsp_ready),
    .lkp_rsp_data    (lkp_rsp_data),
    .walk_req_valid  (walk_req_valid),
    .walk_req_ready  (walk_req_ready),
    .walk_req_data   (walk_req_data),
    .walk_fill_valid (walk_fill_valid),
    .walk_fill_ready (walk_fill_ready),
    .walk_fill_data  (walk_fill_data),
    .axi_awvalid     (axi_awvalid),
    .axi_awready     (axi_awready),
    .axi_awaddr      (axi_awaddr),
    .axi_wvalid      (axi_wvalid),
    .axi_wready      (axi_wready),
    .axi_wdata       (axi_wdata),
    .axi_wstrb       (axi_wstrb),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (axi_bready),
    .axi_bresp       (axi_bresp),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (axi_arready),
    .axi_araddr      (axi_araddr),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (axi_rready),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  tsu_core_ring u_ring (
    .clk            (clk),
    .rst_n          (rst_n),
    .active         (active),
    .ring_inv_valid (ring_inv_valid),
    .ring_inv_ready (ring_inv_ready),
    .ring_inv_data  (ring_inv_data),
    .ring_ack_valid (ring_ack_valid),
    .ring_ack_ready (ring_ack_ready),
    .ring_ack_data  (ring_ack_data)
  );

  tsu_walker u_walker (
    .clk             (clk),
    .rst_n           (rst_n),
    .active          (active),
    .walk_req_valid  (walk_req_valid),
    .walk_req_ready  (walk_req_ready),
    .walk_req_data   (walk_req_data),
    .walk_fill_valid (walk_fill_valid),
    .walk_fill_ready (walk_fill_ready),
    .walk_fill_data  (walk_fill_data)
  );

  tsu_axi_master u_axi (
    .ctl_clk     (ctl_clk),
    .ctl_rst_n   (ctl_rst_n),
    .rst_n       (rst_n),
    .active      (active),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (axi_awaddr),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp)
  );

  // ---------------------------------------------------------------
  // clocks: ctl_clk rises on every other clk rising edge

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.176;
    end
    clk = 1'b0;
    ctl_clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      ctl_clk = !ctl_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // count cycles between edges, so every agent sees one number at an edge
  always @(negedge clk) begin
    cycle <= cycle + 1;
    scoreboard.now = cycle + 1;
  end

  // ---------------------------------------------------------------
  // fabric master and lookup requester

  // fabric commands waiting to be offered
  logic [127:0] fab_tx[$];
  bit           fab_tx_measure[$];
  int           fab_offer_pct;
  int           fab_rsp_ready_pct;
  bit           fab_rsp_stall;
  longint       fab_accepted;
  longint       fab_last_t;
  longint       fab_stall_cycles;
  bit           fab_measure_now;

  // lookups waiting to be offered, and the random generator
  logic [95:0]  lkp_tx[$];
  bit           lkp_pending;
  logic [95:0]  lkp_pending_data;
  bit           lkp_gen_on;
  int           lkp_rate_pct;
  int           lkp_max_out;
  int           lkp_rsp_ready_pct;
  bit           lkp_rsp_stall;
  int           lkp_unknown_pct;
  int           lkp_hole_pct;
  int           lkp_slots;
  int           lkp_hot_pct;
  int           lkp_procs[$];
  longint       lkp_accepted;
  longint       lkp_rsp_count;

  // what the DUT showed last cycle, for the handshake rules
  bit           hold_fab_rsp;
  logic [63:0]  held_fab_rsp;
  bit           hold_lkp_rsp;
  logic [95:0]  held_lkp_rsp;
  bit           hold_walk;
  logic [63:0]  held_walk;
  bit           hold_ring;
  logic [127:0] held_ring;

  // a random lookup over the chosen processes
  function automatic logic [95:0] random_lookup(input int id);
    logic [95:0] d;
    int          p;
    int          s;
    int          k;
    d = {$urandom, $urandom, $urandom};
    d[7:0] = 8'(id);
    if (lkp_procs.size() == 0 || $urandom_range(0, 99) < lkp_unknown_pct) begin
      d[15:8] = 8'h77;
      d[31:16] = 16'($urandom);
      d[79:32] = {$urandom, $urandom};
      return d;
    end
    p = lkp_procs[$urandom_range(0, lkp_procs.size() - 1)];
    s = $urandom_range(0, NSEG - 1);
    k = $urandom_range(0, lkp_slots - 1);

    // a few hot pages, so a translation is often looked up again after it changes
    if ($urandom_range(0, 99) < lkp_hot_pct) begin
      p = lkp_procs[$urandom_range(0, lkp_procs.size() < 4 ? lkp_procs.size() - 1 : 3)];
      s = $urandom_range(0, 1);
      k = $urandom_range(0, 1);
    end
    d[15:8] = scoreboard.proc_lpid[p];
    d[31:16] = scoreboard.proc_pid[p];
    if ($urandom_range(0, 99) < lkp_hole_pct) begin
      d[79:32] = scoreboard.hole_ea(p, s);
    end else begin
      d[79:32] = scoreboard.slot_ea(p, s, k);
    end
    return d;
  endfunction

  // a free ID of the random generator
  function automatic int free_id();
    int id;
    for (int tries = 0; tries < 8; tries++) begin
      id = $urandom_range(0, 191);
      if (!scoreboard.lkp[id].busy && !id_queued(id)) begin
        return id;
      end
    end
    return -1;
  endfunction

  function automatic bit id_queued(input int id);
    if (lkp_pending && lkp_pending_data[7:0] == 8'(id)) begin
      return 1;
    end
    foreach (lkp_tx[i]) begin
      if (lkp_tx[i][7:0] == 8'(id)) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // internal reset may be on: from a few cycles after a fall until well after the rise
  function automatic bit core_in_reset_window();
    return !rst_n || cycle < core_rise_t + 16;
  endfunction

  function automatic bit core_surely_in_reset();
    if (!rst_n) begin
      return cycle >= core_fall_t + CORE_TAKE_EDGES;
    end
    return core_rise_t - core_fall_t >= CORE_TAKE_EDGES && cycle <= core_rise_t + CORE_LEAVE_EDGES;
  endfunction

  function automatic bit ctl_surely_in_reset();
    if (!ctl_rst_n) begin
      return cycle >= ctl_fall_t + CTL_TAKE_EDGES;
    end
    return cycle >= ctl_fall_t + CTL_TAKE_EDGES && cycle <= ctl_rise_t + CTL_LEAVE_EDGES;
  endfunction

  always @(posedge clk) begin
    bit          offer;
    int          id;

    if (active) begin

      // responses first, so a lookup that leaves with a tlbsync's response counts before it
      if (lkp_rsp_valid && lkp_rsp_ready) begin
        scoreboard.lkp_response(lkp_rsp_data);
        lkp_rsp_count++;
      end
      if (fab_rsp_valid && fab_rsp_ready) begin
        scoreboard.fab_response(fab_rsp_data);
      end

      // requests taken at this edge
      if (fab_cmd_valid && fab_cmd_ready) begin
        void'(scoreboard.fab_accept(fab_cmd_data, fab_measure_now));
        void'(fab_tx.pop_front());
        void'(fab_tx_measure.pop_front());
        fab_accepted++;
        fab_last_t = cycle;
      end else if (fab_cmd_valid) begin
        fab_stall_cycles++;
      end
      if (lkp_req_valid && lkp_req_ready) begin
        scoreboard.lkp_accept(lkp_req_data);
        lkp_accepted++;
        lkp_pending = 0;
      end

      // outputs hold valid and data until taken, except across a core reset
      if (!core_in_reset_window()) begin
        if (hold_fab_rsp && (!fab_rsp_valid || fab_rsp_data != held_fab_rsp)) begin
          scoreboard.error("fabric response dropped or changed before it was taken");
        end
        if (hold_lkp_rsp && (!lkp_rsp_valid || lkp_rsp_data != held_lkp_rsp)) begin
          scoreboard.error("lookup response dropped or changed before it was taken");
        end
        if (hold_walk && (!walk_req_valid || walk_req_data != held_walk)) begin
          scoreboard.error("walk launch dropped or changed before it was taken");
        end
        if (hold_ring && (!ring_inv_valid || ring_inv_data != held_ring)) begin
          scoreboard.error("ring invalidation dropped or changed before it was taken");
        end
      end
      hold_fab_rsp = fab_rsp_valid && !fab_rsp_ready;
      held_fab_rsp = fab_rsp_data;
      hold_lkp_rsp = lkp_rsp_valid && !lkp_rsp_ready;
      held_lkp_rsp = lkp_rsp_data;
      hold_walk = walk_req_valid && !walk_req_ready;
      held_walk = walk_req_data;
      hold_ring = ring_inv_valid && !ring_inv_ready;
      held_ring = ring_inv_data;

      // no port takes a transfer while its domain is in reset
      if (core_surely_in_reset()) begin
        if (fab_cmd_ready || lkp_req_ready || walk_fill_ready || ring_ack_ready) begin
          scoreboard.error($sformatf("ready in core reset: fabric %b lookup %b refill %b ring %b",
                                     fab_cmd_ready, lkp_req_ready, walk_fill_ready, ring_ack_ready));
        end
        if (fab_rsp_valid || lkp_rsp_valid || walk_req_valid || ring_inv_valid) begin
          scoreboard.error($sformatf("valid in core reset: fabric %b lookup %b walk %b ring %b",
                                     fab_rsp_valid, lkp_rsp_valid, walk_req_valid, ring_inv_valid));
        end
      end
      if (scan_out != 0) begin
        scoreboard.error("scan_out is not 0 with scan_en low");
      end

      // offer the next fabric command
      offer = fab_cmd_valid && !fab_cmd_ready;
      if (!offer && fab_tx.size() > 0 && $urandom_range(0, 99) < fab_offer_pct) begin
        offer = 1;
      end
      fab_cmd_valid <= offer;
      if (offer) begin
        fab_cmd_data <= fab_tx[0];
        fab_measure_now = fab_tx_measure[0];
      end
      fab_rsp_ready <= !fab_rsp_stall && $urandom_range(0, 99) < fab_rsp_ready_pct;

      // offer the next lookup
      if (!lkp_pending && lkp_tx.size() > 0) begin
        lkp_pending_data = lkp_tx.pop_front();
        lkp_pending = 1;
      end else if (!lkp_pending && lkp_gen_on && scoreboard.lkp_outstanding < lkp_max_out
                   && $urandom_range(0, 99) < lkp_rate_pct) begin
        id = free_id();
        if (id >= 0) begin
          lkp_pending_data = random_lookup(id);
          lkp_pending = 1;
        end
      end
      lkp_req_valid <= lkp_pending;
      lkp_req_data <= lkp_pending_data;
      lkp_rsp_ready <= !lkp_rsp_stall && $urandom_range(0, 99) < lkp_rsp_ready_pct;
    end
  end

  // AXI takes nothing while either domain is in reset, and answers nothing in a control reset
  always @(posedge ctl_clk) begin
    if (active) begin
      if (core_surely_in_reset() || ctl_surely_in_reset()) begin
        if (axi_awready || axi_wready || axi_arready) begin
          scoreboard.error($sformatf("AXI ready in reset: aw %b w %b ar %b", axi_awready, axi_wready, axi_arready));
        end
      end
      if (ctl_surely_in_reset() && (axi_bvalid || axi_rvalid)) begin
        scoreboard.error($sformatf("AXI response valid in control reset: b %b r %b", axi_bvalid, axi_rvalid));
      end
    end
  end

  // ---------------------------------------------------------------
  // common tasks

  task automatic cycles(input int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic ctl_cycles(input int n);
    repeat (n) @(posedge ctl_clk);
  endtask

  // what is in flight, for a message
  function automatic void dump_state();
    $display("tsu_tb: state: fabric %0d queued, %0d in flight, valid %b ready %b; lookups %0d in flight, %0d queued; walks %0d; ring received %0d of %0d",
             fab_tx.size(), scoreboard.fab_q.size(), fab_cmd_valid, fab_cmd_ready, scoreboard.lkp_outstanding, lkp_tx.size(),
             u_walker.outstanding(), u_ring.received, scoreboard.inv_since_reset);
    $display("tsu_tb: state: AXI busy %b address %h write %b aw %b w %b ar %b, %0d queued; awready %b wready %b arready %b bvalid %b rvalid %b",
             u_axi.busy, u_axi.current.addr, u_axi.current.write, u_axi.aw_done, u_axi.w_done, u_axi.ar_done, u_axi.queue.size(),
             axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid);
    for (int i = 0; i < 256; i++) begin
      if (scoreboard.lkp[i].busy) begin
        $display("tsu_tb: state: lookup ID %0d EA %h LPID %h PID %h taken at cycle %0d", i, scoreboard.lkp[i].ea,
                 scoreboard.lkp[i].lpid, scoreboard.lkp[i].pid, scoreboard.lkp[i].accept_t);
      end
    end
    foreach (scoreboard.fab_q[i]) begin
      $display("tsu_tb: state: fabric command %h taken at cycle %0d", scoreboard.fab_q[i].data, scoreboard.fab_q[i].accept_t);
    end
  endfunction

  // stop with a verdict when the run takes too long
  always @(posedge clk) begin
    if (cycle > limit_cycles) begin
      dump_state();
      scoreboard.error($sformatf("watchdog: test %s still running after %0d cycles", test, limit_cycles));
      $display("BENCH FAIL");
      $finish;
    end
  end

  task automatic progress(input string text);
    $display("tsu_tb: cycle %0d: %s", cycle, text);
  endtask

  // AXI accesses
  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                           output logic [1:0] resp);
    longint target;
    u_axi.write(addr, data, strb);
    target = u_axi.issued;
    while (u_axi.completed < target) begin
      @(posedge ctl_clk);
    end
    resp = u_axi.last_resp;
  endtask

  task automatic axi_read(input logic [11:0] addr, input bit quiet, output logic [31:0] data);
    longint target;
    u_axi.read(addr, quiet);
    target = u_axi.issued;
    while (u_axi.completed < target) begin
      @(posedge ctl_clk);
    end
    data = u_axi.last_rdata;
  endtask

  // start an access and come back at once
  function automatic longint axi_start_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb);
    u_axi.write(addr, data, strb);
    return u_axi.issued;
  endfunction

  function automatic longint axi_start_read(input logic [11:0] addr);
    u_axi.read(addr, 0);
    return u_axi.issued;
  endfunction

  // wait for an access started earlier
  task automatic axi_wait(input longint target, output logic [1:0] resp);
    while (u_axi.completed < target) begin
      @(posedge ctl_clk);
    end
    resp = u_axi.last_resp;
  endtask

  // a context write that does not wait for its response
  function automatic void context_change_later();
    int i;
    int q;
    i = $urandom_range(0, NCTX - 1);
    q = spare_proc();
    if ($urandom_range(0, 3) == 0 || q < 0) begin
      void'(axi_start_write(A_CONTEXT + 12'(4 * i), 32'd0, 4'hF));
    end else begin
      void'(axi_start_write(A_CONTEXT + 12'(4 * i), scoreboard.ctx_value(q), 4'hF));
    end
  endfunction

  task automatic write_reg(input logic [11:0] addr, input logic [31:0] data);
    logic [1:0] resp;
    axi_write(addr, data, 4'hF, resp);
  endtask

  task automatic read_reg(input logic [11:0] addr);
    logic [31:0] data;
    axi_read(addr, 0, data);
  endtask

  // read every register whose value the model knows
  task automatic read_all(input bit quiet);
    logic [31:0] data;
    axi_read(A_ID, quiet, data);
    axi_read(A_STATUS, quiet, data);
    axi_read(A_CORE_EN, quiet, data);
    axi_read(A_ECC_INJECT, quiet, data);
    axi_read(A_RETRY, quiet, data);
    axi_read(A_DROP, quiet, data);
    axi_read(A_CMD_ERROR, quiet, data);
    axi_read(A_ECC_CORR, quiet, data);
    axi_read(A_ECC_UNCORR, quiet, data);
    axi_read(A_ECC_LOG, quiet, data);
    for (int i = 0; i < NCTX; i++) begin
      axi_read(A_CONTEXT + 12'(4 * i), quiet, data);
    end
  endtask

  // put a process in a context entry
  task automatic set_context(input int i, input int p);
    logic [1:0] resp;
    axi_write(A_CONTEXT + 12'(4 * i), p < 0 ? 32'd0 : scoreboard.ctx_value(p), 4'hF, resp);
  endtask

  // fill the table with the first processes
  task automatic program_contexts(input int count);
    for (int i = 0; i < count; i++) begin
      set_context(i, i);
    end
  endtask

  // queue a fabric command
  task automatic fab_send(input logic [127:0] d);
    fab_tx.push_back(d);
    fab_tx_measure.push_back(0);
  endtask

  task automatic fab_send_measured(input logic [127:0] d);
    fab_tx.push_back(d);
    fab_tx_measure.push_back(1);
  endtask

  // invalidate a page of a process
  task automatic inv_page(input int p, input int s, input int k);
    fab_send(scoreboard.fab_command(OP_PAGE, p, scoreboard.seg_psize[p][s], scoreboard.slot_ea(p, s, k), 1));
  endtask

  task automatic inv_segment(input int p, input int s);
    fab_send(scoreboard.fab_command(OP_SEGMENT, p, 2'($urandom), {scoreboard.seg_esid[p][s], 28'($urandom)}, 1));
  endtask

  task automatic inv_process(input int p);
    fab_send(scoreboard.fab_command(OP_PROCESS, p, 2'($urandom), {$urandom, $urandom}, 1));
  endtask

  task automatic inv_partition(input int p);
    fab_send(scoreboard.fab_command(OP_PARTITION, p, 2'($urandom), {$urandom, $urandom}, 1));
  endtask

  task automatic tlbsync();
    fab_send(scoreboard.fab_command(OP_SYNC, -1, 2'($urandom), {$urandom, $urandom}, 1));
  endtask

  // wait until every fabric command has its response
  task automatic wait_fabric(input int timeout);
    int n;
    n = 0;
    while ((fab_tx.size() > 0 || fab_cmd_valid || scoreboard.fab_q.size() > 0) && n < timeout) begin
      @(posedge clk);
      n++;
    end
    if (n >= timeout) begin
      dump_state();
      scoreboard.error($sformatf("fabric commands still unanswered after %0d cycles (%0d waiting, %0d in flight)",
                                 timeout, fab_tx.size(), scoreboard.fab_q.size()));
    end
  endtask

  // wait until every lookup has its response
  task automatic wait_lookups(input int timeout);
    int n;
    n = 0;
    while ((lkp_tx.size() > 0 || lkp_pending || scoreboard.lkp_outstanding > 0) && n < timeout) begin
      @(posedge clk);
      n++;
    end
    if (n >= timeout) begin
      scoreboard.error($sformatf("%0d lookups still unanswered after %0d cycles", scoreboard.lkp_outstanding, timeout));
    end
  endtask

  // stop the generator and let everything drain
  task automatic quiesce();
    lkp_gen_on = 0;
    wait_lookups(30000);
    wait_fabric(30000);
    while (u_walker.outstanding() > 0 || u_axi.busy || u_axi.queue.size() > 0) begin
      @(posedge clk);
    end
    cycles(20);
  endtask

  // one lookup with its own ID, answered before this returns
  task automatic lookup_once(input logic [7:0] lpid, input logic [15:0] pid, input logic [47:0] ea,
                             input int id, output logic [1:0] status, output longint latency);
    logic [95:0] d;
    int          n;
    d = {16'($urandom), ea, pid, lpid, 8'(id)};
    scoreboard.lres[id].seen = 0;
    lkp_tx.push_back(d);
    n = 0;
    @(posedge clk);
    while (!(scoreboard.lres[id].seen && !scoreboard.lkp[id].busy && !id_queued(id)) && n < 20000) begin
      @(posedge clk);
      n++;
    end
    if (n >= 20000) begin
      scoreboard.error($sformatf("lookup ID %0d EA %h not answered", id, ea));
    end
    status = scoreboard.lres[id].status;
    latency = scoreboard.lres[id].rsp_t - scoreboard.lres[id].accept_t;
  endtask

  // look up a mapped page until it hits; returns the tries it took
  task automatic lookup_until_hit(input int p, input logic [47:0] ea, input int id, input int tries_max,
                                  output int tries, output longint latency);
    logic [1:0] status;
    tries = 0;
    status = ST_RETRY;
    while (status != ST_HIT && tries < tries_max) begin
      lookup_once(scoreboard.proc_lpid[p], scoreboard.proc_pid[p], ea, id, status, latency);
      tries++;
    end
    if (status != ST_HIT) begin
      scoreboard.error($sformatf("lookup of EA %h for process %0d did not hit in %0d tries (status %0d)", ea, p, tries_max, status));
    end
  endtask

  // lookups sent together, each with the ID of its place in the batch
  logic [95:0] batch[$];

  function automatic void batch_add(input int p, input logic [47:0] ea);
    int id;
    id = batch.size();
    scoreboard.lres[id].seen = 0;
    batch.push_back({16'd0, ea, scoreboard.proc_pid[p], scoreboard.proc_lpid[p], 8'(id)});
  endfunction

  function automatic void batch_send();
    foreach (batch[i]) begin
      scoreboard.lres[i].seen = 0;
      lkp_tx.push_back(batch[i]);
    end
  endfunction

  function automatic bit batch_answered();
    foreach (batch[i]) begin
      if (!scoreboard.lres[i].seen || scoreboard.lkp[i].busy) begin
        return 0;
      end
    end
    return 1;
  endfunction

  function automatic logic [1:0] batch_status(input int i);
    return scoreboard.lres[i].status;
  endfunction

  task automatic batch_wait(input int timeout);
    int n;
    n = 0;
    while (!batch_answered() && n < timeout) begin
      @(posedge clk);
      n++;
    end
    if (n >= timeout) begin
      dump_state();
      scoreboard.error($sformatf("%0d lookups sent together not all answered in %0d cycles", batch.size(), timeout));
    end
  endtask

  task automatic batch_run(input int timeout);
    batch_send();
    batch_wait(timeout);
  endtask

  // wait until the walker holds a number of walks
  task automatic wait_walks(input int count, input int timeout);
    int n;
    n = 0;
    while (u_walker.outstanding() < count && n < timeout) begin
      @(posedge clk);
      n++;
    end
    if (n >= timeout) begin
      scoreboard.error($sformatf("%0d walks in flight while %0d misses wait; the in-flight table holds 16",
                                 u_walker.outstanding(), count));
    end
  endtask

  // a segment walk for a process's segment was launched at or after a time
  function automatic bit segment_walked_since(input int p, input int s, input longint t);
    logic [43:0] key;
    key = {scoreboard.seg_esid[p][s], scoreboard.proc_pid[p], scoreboard.proc_lpid[p]};
    return u_walker.segment_walk_t.exists(key) && u_walker.segment_walk_t[key] >= t;
  endfunction

  // the first slot of a segment whose page is mapped
  function automatic int mapped_slot(input int p, input int s);
    return mapped_slot_after(p, s, -1);
  endfunction

  // the next mapped slot after one
  function automatic int mapped_slot_after(input int p, input int s, input int skip);
    for (int k = skip + 1; k < NSLOT; k++) begin
      if (scoreboard.slot_mapped(p, s, k)) begin
        return k;
      end
    end
    return -1;
  endfunction

  function automatic bit mapped_slot_is(input int p, input int s, input int k);
    return scoreboard.slot_mapped(p, s, k);
  endfunction

  function automatic int seg_in_bank(input int p, input int bank);
    for (int s = 0; s < NSEG; s++) begin
      if (bank_of({scoreboard.seg_esid[p][s], 28'd0}) == bank) begin
        return s;
      end
    end
    return 0;
  endfunction

  // ---------------------------------------------------------------
  // resets

  // pulse rst_n for a number of clk cycles, starting mid-cycle
  task automatic core_reset(input int length);
    @(negedge clk);
    rst_n = 1'b0;
    core_fall_t = cycle;
    repeat (length) @(negedge clk);
    rst_n = 1'b1;
    core_rise_t = cycle;
    if (scoreboard.trace) begin
      $display("trace: rst_n low from cycle %0d to %0d", core_fall_t, core_rise_t);
    end
    scoreboard.core_reset();
  endtask

  // pulse ctl_rst_n for a number of ctl_clk cycles
  task automatic ctl_reset(input int length);
    @(negedge clk);
    ctl_rst_n = 1'b0;
    ctl_fall_t = cycle;
    repeat (2 * length) @(negedge clk);
    ctl_rst_n = 1'b1;
    ctl_rise_t = cycle;
  endtask

  // pulse both together
  task automatic both_reset();
    @(negedge clk);
    rst_n = 1'b0;
    ctl_rst_n = 1'b0;
    core_fall_t = cycle;
    ctl_fall_t = cycle;
    repeat (2 * CTL_RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    ctl_rst_n = 1'b1;
    core_rise_t = cycle;
    ctl_rise_t = cycle;
    scoreboard.core_reset();
  endtask

  // offer a command, a lookup and a register read in the first cycle after a reset
  task automatic access_after_reset(input int p);
    logic [31:0] data;
    logic [1:0]  status;
    longint      latency;
    fab_send(scoreboard.fab_command(OP_PAGE, p, scoreboard.seg_psize[p][0], scoreboard.slot_ea(p, 0, 0), 0));
    tlbsync();
    lookup_once(scoreboard.proc_lpid[p], scoreboard.proc_pid[p], scoreboard.slot_ea(p, 1, 0), 250, status, latency);
    wait_fabric(2000);
    axi_read(A_ID, 0, data);
  endtask

  // power-on: both resets, then the first contexts
  task automatic boot(input int contexts);
    rst_n = 1'b0;
    ctl_rst_n = 1'b0;
    cycles(20);
    active = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    ctl_rst_n = 1'b1;
    core_rise_t = cycle;
    ctl_rise_t = cycle;
    scoreboard.core_reset();
    program_contexts(contexts);
    progress($sformatf("reset done, %0d contexts written", contexts));
  endtask

  // ---------------------------------------------------------------
  // OS sequences: change the walker's memory, invalidate, tlbsync

  task automatic os_page_change(input int p, input bit sync);
    int s;
    int k;
    s = $urandom_range(0, NSEG - 1);
    k = $urandom_range(0, NSLOT - 1);

    // change the page of a lookup in flight half the time, so refills race the invalidation
    if ($urandom_range(0, 1) == 1) begin
      for (int tries = 0; tries < 16; tries++) begin
        int id;
        id = $urandom_range(0, 191);
        if (scoreboard.lkp[id].busy && scoreboard.lkp[id].p >= 0 && scoreboard.lkp[id].s >= 0) begin
          for (int slot = 0; slot < NSLOT; slot++) begin
            if (scoreboard.slot_ea(scoreboard.lkp[id].p, scoreboard.lkp[id].s, slot) >> 12
                == scoreboard.lkp[id].ea >> 12
                || page_of(scoreboard.lkp[id].ea, scoreboard.seg_psize[scoreboard.lkp[id].p][scoreboard.lkp[id].s])
                   == scoreboard.seg_page[scoreboard.lkp[id].p][scoreboard.lkp[id].s][slot]) begin
              p = scoreboard.lkp[id].p;
              s = scoreboard.lkp[id].s;
              k = slot;
            end
          end
          break;
        end
      end
    end
    if ($urandom_range(0, 9) == 0) begin
      scoreboard.os_unmap_page(p, s, k);
    end else begin
      scoreboard.os_remap_page(p, s, k);
    end
    if (scoreboard.seg_present[p][s]) begin
      fab_send(scoreboard.fab_command(OP_PAGE, p, scoreboard.seg_psize[p][s], scoreboard.slot_ea(p, s, k), 1));
    end else begin
      inv_segment(p, s);
    end
    if (sync) begin
      tlbsync();
    end
  endtask

  task automatic os_segment_change(input int p, input bit sync);
    int s;
    s = $urandom_range(0, NSEG - 1);
    if ($urandom_range(0, 7) == 0) begin
      scoreboard.os_unmap_segment(p, s);
    end else begin
      scoreboard.os_remap_segment(p, s, 2'($urandom_range(0, 2)));
    end
    case ($urandom_range(0, 5))
      0: inv_process(p);
      1: inv_partition(p);
      default: inv_segment(p, s);
    endcase
    if (sync) begin
      tlbsync();
    end
  endtask

  // a command with an unknown opcode or page size
  task automatic bad_command();
    logic [127:0] d;
    d = scoreboard.fab_command(OP_PAGE, 0, 2'd3, {$urandom, $urandom}, 1);
    if ($urandom_range(0, 1) == 1) begin
      d[3:0] = 4'($urandom_range(6, 15));
    end else if ($urandom_range(0, 1) == 1) begin
      d[3:0] = 4'd0;
    end
    fab_send(d);
  endtask

  // a process that no entry holds
  function automatic int spare_proc();
    int q;
    for (int tries = 0; tries < 200; tries++) begin
      q = $urandom_range(0, NPROC - 1);
      if (scoreboard.entry_of(q) < 0 && scoreboard.proc_state[q] == ABSENT) begin
        return q;
      end
    end
    return -1;
  endfunction

  // rewrite a random entry with another process, or clear it, or write it again
  task automatic context_change();
    int i;
    int q;
    logic [1:0] resp;
    i = $urandom_range(0, NCTX - 1);
    case ($urandom_range(0, 5))
      0: set_context(i, -1);
      1: begin
        if (scoreboard.ctx_reg[i][31]) begin
          axi_write(A_CONTEXT + 12'(4 * i), scoreboard.ctx_reg[i], 4'($urandom_range(1, 15)), resp);
        end
      end
      default: begin
        q = spare_proc();
        if (q >= 0) begin
          set_context(i, q);
        end
      end
    endcase
  endtask

  // processes that lookups should use: those in the table, and a few that are not
  task automatic lookups_over_table();
    lkp_procs.delete();
    for (int p = 0; p < NPROC; p++) begin
      if (scoreboard.entry_of(p) >= 0 || $urandom_range(0, 9) == 0) begin
        lkp_procs.push_back(p);
      end
    end
  endtask

  // ---------------------------------------------------------------
  // measurements without contention

  longint fig_lookup;
  longint fig_inv;
  longint fig_sweep;
  real    fig_interval;

  // a hit in every bank, alone in the design
  task automatic measure_lookups(input int p);
    int     s;
    int     k;
    int     tries;
    longint latency;
    logic [47:0] ea;
    for (int b = 0; b < NBANK; b++) begin
      s = seg_in_bank(p, b);
      k = mapped_slot(p, s);
      if (k < 0) begin
        continue;
      end
      ea = scoreboard.slot_ea(p, s, k);
      lookup_until_hit(p, ea, 240, 4, tries, latency);
      cycles(30);
      lookup_until_hit(p, ea, 241, 1, tries, latency);
      if (latency > fig_lookup) begin
        fig_lookup = latency;
      end
      if (latency > LOOKUP_BOUND) begin
        scoreboard.error($sformatf("lookup hit in bank %0d took %0d cycles, over the bound of %0d", b, latency, LOOKUP_BOUND));
      end
      cycles(10);
    end
    progress($sformatf("lookup hit latency %0d cycles at most", fig_lookup));
  endtask

  // bring a page into its bank, clear it with one command alone, and see the next lookup walk
  task automatic clear_in_banks(input int p, input logic [3:0] op, input string what);
    int          s[NBANK];
    int          k[NBANK];
    logic [47:0] ea[NBANK];
    int          tries;
    longint      latency;
    longint      walks;
    for (int b = 0; b < NBANK; b++) begin
      s[b] = seg_in_bank(p, b);
      k[b] = mapped_slot(p, s[b]);
      if (k[b] >= 0) begin
        ea[b] = scoreboard.slot_ea(p, s[b], k[b]);
        lookup_until_hit(p, ea[b], 245, 4, tries, latency);
      end
    end
    cycles(20);
    for (int b = 0; b < NBANK; b++) begin
      if (k[b] < 0) begin
        continue;
      end
      if (op == OP_PAGE) begin
        fab_send_measured(scoreboard.fab_command(OP_PAGE, p, scoreboard.seg_psize[p][s[b]], ea[b], 0));
      end else if (op == OP_SEGMENT) begin
        fab_send_measured(scoreboard.fab_command(OP_SEGMENT, p, 2'd0, {scoreboard.seg_esid[p][s[b]], 28'd0}, 0));
      end else if (b == 0) begin
        fab_send_measured(scoreboard.fab_command(op, p, 2'd0, 48'd0, 0));
      end
      wait_fabric(2000);
      cycles(20);
      if (op == OP_PAGE || op == OP_SEGMENT) begin
        walks = u_walker.launched;
        lookup_until_hit(p, ea[b], 246, 4, tries, latency);
        if (u_walker.launched == walks) begin
          scoreboard.error($sformatf("%s did not clear EA %h in bank %0d", what, ea[b], b));
        end
      end
    end
    if (op == OP_PROCESS || op == OP_PARTITION) begin
      for (int b = 0; b < NBANK; b++) begin
        if (k[b] >= 0) begin
          walks = u_walker.launched;
          lookup_until_hit(p, ea[b], 246, 4, tries, latency);
          if (u_walker.launched == walks) begin
            scoreboard.error($sformatf("%s did not clear EA %h in bank %0d", what, ea[b], b));
          end
        end
      end
    end
    progress($sformatf("%s cleared its translation in every bank", what));
  endtask

  // by-page invalidations and sweeps alone, in every bank
  task automatic measure_invalidations(input int p);
    clear_in_banks(p, OP_PAGE, "by-page invalidation");
    fig_inv = scoreboard.max_inv_latency;
    if (fig_inv > INV_LATENCY_BOUND) begin
      scoreboard.error($sformatf("by-page invalidation took %0d cycles, over the bound of %0d", fig_inv, INV_LATENCY_BOUND));
    end
    clear_in_banks(p, OP_PROCESS, "process invalidation");
    clear_in_banks(p, OP_PARTITION, "partition invalidation");
    clear_in_banks(p, OP_SEGMENT, "segment invalidation");
    fig_sweep = scoreboard.max_sweep_latency;
    check_sweep_bound();
    progress($sformatf("by-page invalidation %0d cycles, sweep %0d cycles", fig_inv, fig_sweep));
  endtask

  function automatic void check_sweep_bound();
    if (scoreboard.max_sweep_latency > SWEEP_BOUND) begin
      scoreboard.error($sformatf("a sweep took %0d cycles, over the bound of %0d", scoreboard.max_sweep_latency, SWEEP_BOUND));
    end
  endfunction

  // ---------------------------------------------------------------
  // tests

  `include "tsu_tb_tests.svh"

  // ---------------------------------------------------------------
  // run

  initial begin
    bit coverage_ok;

    // settings before any edge
    cycle = 0;
    active = 1'b0;
    rst_n = 1'b0;
    ctl_rst_n = 1'b0;
    core_fall_t = 0;
    core_rise_t = 0;
    ctl_fall_t = 0;
    ctl_rise_t = 0;
    scan_en = 1'b0;
    scan_in = '0;
    fab_cmd_valid = 1'b0;
    fab_cmd_data = '0;
    fab_rsp_ready = 1'b0;
    lkp_req_valid = 1'b0;
    lkp_req_data = '0;
    lkp_pending = 0;
    lkp_pending_data = '0;
    lkp_rsp_ready = 1'b0;
    fab_offer_pct = 100;
    fab_rsp_ready_pct = 100;
    fab_rsp_stall = 0;
    fab_accepted = 0;
    fab_last_t = 0;
    fab_stall_cycles = 0;
    fab_measure_now = 0;
    lkp_gen_on = 0;
    lkp_rate_pct = 50;
    lkp_max_out = 8;
    lkp_rsp_ready_pct = 100;
    lkp_rsp_stall = 0;
    lkp_unknown_pct = 2;
    lkp_hole_pct = 3;
    lkp_slots = NSLOT;
    lkp_hot_pct = 0;
    lkp_accepted = 0;
    lkp_rsp_count = 0;
    hold_fab_rsp = 0;
    held_fab_rsp = 0;
    hold_lkp_rsp = 0;
    held_lkp_rsp = 0;
    hold_walk = 0;
    held_walk = 0;
    hold_ring = 0;
    held_ring = 0;
    fig_lookup = 0;
    fig_inv = 0;
    fig_sweep = 0;
    fig_interval = 0.0;
    coverage_ok = 1;

    if (!$value$plusargs("test=%s", test)) begin
      test = "random";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    scoreboard = new();
    scoreboard.trace = $test$plusargs("trace");
    scoreboard.build_world();
    limit_cycles = 400000;
    $display("tsu_tb: test %s seed %0d clk period %0.3f ns", test, seed, period_ns);

    case (test)
      "workload": test_workload();
      "random": test_random();
      "reset_core": test_reset_core();
      "reset_ctl": test_reset_ctl();
      "reset_both": test_reset_both();
      "ecc": test_ecc();
      "axi_rewrite": test_axi_rewrite();
      "sweep_stream": test_sweep_stream();
      "sync_stall": test_sync_stall();
      "ordering": test_ordering();
      "rate": test_rate();
      default: scoreboard.error($sformatf("unknown test %s", test));
    endcase

    scoreboard.report();
    $display("tsu_tb: %0d cycles, %0d fabric commands, %0d lookups", cycle, fab_accepted, lkp_accepted);
    if (scoreboard.errors > 0) begin
      $display("tsu_tb: %0d errors", scoreboard.errors);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
