// Bank hub

module tsu_hub
  import tsu_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  early_reset,
  input  logic                                  scan_en,

  // invalidations from invalidation control
  input  logic                                  inv_valid,
  output logic                                  inv_ready,
  input  logic [1:0]                            inv_op,
  input  logic                                  inv_rewrite,
  input  logic                                  inv_sweep_seg,
  input  logic [NUM_CONTEXTS-1:0]               inv_mask,
  input  logic [SEQ_W-1:0]                      inv_seq,
  input  logic [1:0]                            inv_psize,
  input  logic [EPN_W-1:0]                      inv_epn,
  output logic [NUM_BANKS-1:0]                  bank_done,

  // issued invalidations
  output logic                                  issue_valid,
  output logic [NUM_CONTEXTS-1:0]               issue_mask,
  output logic                                  issue_rewrite,

  // tlbsync marking
  input  logic                                  mark_old,
  output logic                                  any_old,

  // lookups from the lookup port
  input  logic                                  lookup_valid,
  output logic                                  lookup_ready,
  input  logic [7:0]                            lookup_id,
  input  logic [CTX_W-1:0]                      lookup_ctx,
  input  logic [EPN_W-1:0]                      lookup_epn,
  input  logic [2:0]                            lookup_bank,
  input  logic                                  lookup_stale,
  input  logic                                  lookup_marked,

  // hits and marked answers to the lookup port
  output logic                                  hub_rsp_valid,
  input  logic                                  hub_rsp_ready,
  output logic [7:0]                            hub_rsp_id,
  output logic [1:0]                            hub_rsp_status,
  output logic [1:0]                            hub_rsp_psize,
  output logic [RPN_W-1:0]                      hub_rsp_rpn,
  output logic [ATTR_W-1:0]                     hub_rsp_attr,
  output logic                                  hub_rsp_old,

  // misses to walk control
  output logic                                  miss_valid,
  input  logic                                  miss_ready,
  output logic [7:0]                            miss_id,
  output logic [CTX_W-1:0]                      miss_ctx,
  output logic [EPN_W-1:0]                      miss_epn,
  output logic                                  miss_kind,
  output logic [1:0]                            miss_psize,
  output logic [VSID_W-1:0]                     miss_vsid,
  output logic [2:0]                            miss_bank,
  output logic                                  miss_stale,
  output logic                                  miss_marked,

  // fills from walk control
  input  logic                                  fill_valid,
  output logic                                  fill_ready,
  input  logic [2:0]                            fill_bank,
  input  logic [1:0]                            fill_op,
  input  logic [CTX_W-1:0]                      fill_ctx,
  input  logic [1:0]                            fill_psize,
  input  logic [EPN_W-1:0]                      fill_epn,
  input  logic [PAYLOAD_W-1:0]                  fill_data,

  // settings and error reports
  input  logic [1:0]                            cfg_ecc_inject,
  input  logic                                  cfg_ecc_target,
  output logic [NUM_BANKS-1:0]                  ecc_corrected,
  output logic [NUM_BANKS-1:0]                  ecc_uncorrectable,
  output logic [NUM_BANKS-1:0][9:0]             ecc_info,

  // bank pins
  output logic [NUM_BANKS-1:0]                  bank_rst_n,
  output logic [NUM_BANKS-1:0]                  bank_cmd_valid,
  output logic [NUM_BANKS-1:0][1:0]             bank_cmd_op,
  output logic [NUM_BANKS-1:0]                  bank_cmd_sweep_seg,
  output logic [NUM_BANKS-1:0][NUM_CONTEXTS-1:0] bank_cmd_mask,
  output logic [NUM_BANKS-1:0][SEQ_W-1:0]       bank_cmd_seq,
  output logic [NUM_BANKS-1:0][1:0]             bank_cmd_psize,
  output logic [NUM_BANKS-1:0][EPN_W-1:0]       bank_cmd_epn,
  output logic [NUM_BANKS-1:0][CTX_W-1:0]       bank_cmd_ctx,
  output logic [NUM_BANKS-1:0][PAYLOAD_W-1:0]   bank_cmd_data,
  output logic [NUM_BANKS-1:0]                  bank_req_valid,
  output logic [NUM_BANKS-1:0][SLOT_W-1:0]      bank_req_slot,
  output logic [NUM_BANKS-1:0][CTX_W-1:0]       bank_req_ctx,
  output logic [NUM_BANKS-1:0][EPN_W-1:0]       bank_req_epn,
  input  logic [NUM_BANKS-1:0]                  bank_rsp_valid,
  input  logic [NUM_BANKS-1:0][SLOT_W-1:0]      bank_rsp_slot,
  input  logic [NUM_BANKS-1:0][1:0]             bank_rsp_status,
  input  logic [NUM_BANKS-1:0][1:0]             bank_rsp_psize,
  input  logic [NUM_BANKS-1:0][PAYLOAD_W-1:0]   bank_rsp_data,
  input  logic [NUM_BANKS-1:0][SEQ_W-1:0]       bank_rsp_seq,
  input  logic [NUM_BANKS-1:0]                  bank_ack_done,
  input  logic [NUM_BANKS-1:0]                  bank_ack_credit,
  input  logic [NUM_BANKS-1:0]                  bank_ack_ecc_corr,
  input  logic [NUM_BANKS-1:0]                  bank_ack_ecc_uncorr,
  input  logic [NUM_BANKS-1:0][9:0]             bank_ack_ecc_info,
  output logic [NUM_BANKS-1:0][1:0]             bank_cfg_ecc_inject,
  output logic [NUM_BANKS-1:0]                  bank_cfg_ecc_target
);

  localparam int OPERAND_W = CTX_W + PAYLOAD_W;
  localparam int SLOTS = NUM_BANKS * LKP_CREDITS;
  localparam int INDEX_W = $clog2(SLOTS);
  localparam int CREDIT_W = $clog2(CMD_CREDITS + 1);
  localparam int TAG_W = $clog2(NUM_CONTEXTS);
  localparam int LOW_W = PAYLOAD_W - VSID_W;
  localparam int WORD_W = VSID_W + CTX_W + EPN_W;
  localparam int RECORD_GROUP = NUM_CONTEXTS / 2;

  // reset leaves
  logic                             reset;
  logic [NUM_BANKS/2-1:0]           pair_reset;
  logic [NUM_CONTEXTS/RECORD_GROUP-1:0] record_reset;

  // command bus
  logic                             fill_issue;
  logic [NUM_BANKS-1:0]             fill_target;
  logic [NUM_BANKS-1:0]             cmd_take;
  logic [NUM_BANKS-1:0]             credit_free;
  logic [1:0]                       bus_op;
  logic                             bus_sweep_seg;
  logic [1:0]                       bus_psize;
  logic [EPN_W-1:0]                 bus_epn;
  logic [OPERAND_W-1:0]             bus_operand;

  // lookup bus
  logic                             lookup_issue;
  logic [NUM_BANKS-1:0]             req_take;
  logic [NUM_BANKS-1:0]             slot_open;
  logic [SLOT_W-1:0]                open_slot [NUM_BANKS];
  logic [NUM_BANKS-1:0]             spare_open;
  logic [SLOT_W-1:0]                spare_slot [NUM_BANKS];
  logic [NUM_BANKS-1:0]             displace;
  logic [SLOT_W-1:0]                bus_slot;

  // return side of the stations
  logic [NUM_BANKS-1:0]             back_valid;
  logic [SLOT_W-1:0]                back_slot [NUM_BANKS];
  logic [1:0]                       back_status [NUM_BANKS];
  logic [1:0]                       back_psize [NUM_BANKS];
  logic [PAYLOAD_W-1:0]             back_word [NUM_BANKS];
  logic [NUM_BANKS-1:0]             back_hit;
  logic [NUM_BANKS-1:0]             back_credit;
  logic [NUM_BANKS-1:0]             back_stale;

  // invalidation record and scrub
  logic [SEQ_W-1:0]                 rec [NUM_CONTEXTS];
  logic [NUM_CONTEXTS-1:0]          rec_valid;
  logic [NUM_CONTEXTS-1:0]          rec_set;
  logic [SEQ_W-1:0]                 counter;
  logic                             counter_clk;
  logic [TAG_W-1:0]                 scrub_tag;
  logic [NUM_CONTEXTS-1:0]          scrub_select;
  logic [SEQ_W-1:0]                 scrub_number;
  logic [SEQ_W-1:0]                 scrub_age;
  logic                             scrub_clear;
  logic [NUM_CONTEXTS-1:0]          lookup_select;
  logic [SEQ_W-1:0]                 lookup_record;
  logic                             lookup_record_valid;

  // slot table
  logic [SLOTS-1:0]                 slot_busy;
  logic [SLOTS-1:0]                 slot_arrived;
  logic [SLOTS-1:0]                 slot_hit;
  logic [SLOTS-1:0]                 slot_segment;
  logic [SLOTS-1:0]                 slot_old;
  logic [SLOTS-1:0]                 slot_stale_now;
  logic [SLOTS-1:0]                 slot_marked;
  logic [SLOTS-1:0]                 slot_marked_now;
  logic [7:0]                       slot_id [SLOTS];
  logic [CTX_W-1:0]                 slot_ctx [SLOTS];
  logic [1:0]                       slot_psize [SLOTS];
  logic [WORD_W-1:0]                slot_word [SLOTS];
  logic [SEQ_W-1:0]                 slot_record [SLOTS];
  logic [SLOTS-1:0]                 slot_record_valid;

  // spare answer registers, one for each bank
  logic [NUM_BANKS-1:0]             spare_valid;
  logic [NUM_BANKS-1:0]             spare_marked;
  logic [NUM_BANKS-1:0]             spare_marked_now;
  logic [NUM_BANKS-1:0]             spare_old;
  logic [7:0]                       spare_id [NUM_BANKS];
  logic [1:0]                       spare_psize [NUM_BANKS];
  logic [PAYLOAD_W-1:0]             spare_data [NUM_BANKS];

  // merge
  logic [SLOTS-1:0]                 offer;
  logic [SLOTS-1:0]                 grant;
  logic [INDEX_W-1:0]               grant_index;
  logic [INDEX_W-1:0]               first;
  logic                             leave;
  logic [7:0]                       pick_id;
  logic [1:0]                       pick_psize;
  logic                             pick_hit;
  logic                             pick_segment;
  logic                             pick_stale;
  logic                             pick_marked;
  logic                             pick_marked_now;
  logic                             pick_answer;
  logic                             pick_old;
  logic [WORD_W-1:0]                pick_word;
  logic [NUM_BANKS-1:0]             spare_grant;
  logic                             spare_pick;
  logic                             slot_leave;
  logic [7:0]                       spare_pick_id;
  logic [1:0]                       spare_pick_psize;
  logic [PAYLOAD_W-1:0]             spare_pick_data;
  logic                             spare_pick_marked;
  logic                             spare_pick_old;
  logic                             answer;
  logic                             answer_marked;

  // pick the first request at or after start, else the first one
  function automatic logic [SLOTS-1:0] rotate_pick(input logic [SLOTS-1:0] request, input logic [INDEX_W-1:0] start);
    logic [SLOTS-1:0] upper;
    logic [SLOTS-1:0] chosen;
    upper = request & ({SLOTS{1'b1}} << start);
    chosen = upper == '0 ? request : upper;
    return chosen & (~chosen + SLOTS'(1));
  endfunction

  // number of a one-hot slot
  function automatic logic [INDEX_W-1:0] slot_index(input logic [SLOTS-1:0] one_hot);
    logic [INDEX_W-1:0] index;
    index = '0;
    for (int e = 0; e < SLOTS; e++) begin
      index = index | (INDEX_W'(e) & {INDEX_W{one_hot[e]}});
    end
    return index;
  endfunction

  // register the reset leaves
  // The leaves are kept, because synthesis would otherwise merge them into
  // one register that drives the whole unit.
  (* keep *)
  always_ff @(posedge clk) begin
    reset <= early_reset;
  end

  for (genvar p = 0; p < NUM_BANKS / 2; p++) begin : g_pair_reset
    (* keep *)
    always_ff @(posedge clk) begin
      pair_reset[p] <= early_reset;
    end
  end

  for (genvar g = 0; g < NUM_CONTEXTS / RECORD_GROUP; g++) begin : g_record_reset
    (* keep *)
    always_ff @(posedge clk) begin
      record_reset[g] <= early_reset;
    end
  end

  // command issue
  // An invalidation goes to every bank and needs a credit in each. A fill
  // waits while an invalidation is offered, so fills never hold one back.
  assign inv_ready = ~reset & (&credit_free);
  assign issue_valid = inv_valid & inv_ready;
  assign issue_mask = inv_mask;
  assign issue_rewrite = inv_rewrite;

  assign fill_target = NUM_BANKS'(1) << fill_bank;
  assign fill_ready = ~reset & ~inv_valid & (|(credit_free & fill_target));
  assign fill_issue = fill_valid & fill_ready;
  assign cmd_take = {NUM_BANKS{issue_valid}} | ({NUM_BANKS{fill_issue}} & fill_target);

  assign bus_op = inv_valid ? inv_op : fill_op;
  assign bus_sweep_seg = inv_valid & inv_sweep_seg;
  assign bus_psize = inv_valid ? inv_psize : fill_psize;
  assign bus_epn = inv_valid ? inv_epn : fill_epn;
  assign bus_operand = inv_valid ? OPERAND_W'({inv_seq, inv_mask}) : {fill_ctx, fill_data};

  // lookup issue
  // A bank with no idle slot takes a lookup into a slot that holds a hit,
  // and the hit's answer moves to the bank's spare register unless it
  // leaves in the same cycle. Ready comes from registers alone, because the
  // merge's grant and the leave are too late for it.
  assign lookup_ready = ~reset & (slot_open[lookup_bank] | spare_open[lookup_bank]);
  assign lookup_issue = lookup_valid & lookup_ready;
  assign req_take = {NUM_BANKS{lookup_issue}} & (NUM_BANKS'(1) << lookup_bank);
  assign bus_slot = slot_open[lookup_bank] ? open_slot[lookup_bank] : spare_slot[lookup_bank];
  assign displace = req_take & ~slot_open;

  // per-bank credits and free slots
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    logic [CREDIT_W-1:0]    credits;
    logic                   credit_clk;
    logic [LKP_CREDITS-1:0] idle;
    logic [LKP_CREDITS-1:0] held;

    // count command credits
    tsu_clock_gate u_credit_gate (
      .clk       (clk),
      .enable    (cmd_take[b] | back_credit[b] | pair_reset[b/2]),
      .scan_en   (scan_en),
      .gated_clk (credit_clk)
    );

    always_ff @(posedge credit_clk) begin
      if (pair_reset[b/2]) begin
        credits <= CREDIT_W'(CMD_CREDITS);
      end else begin
        credits <= credits - CREDIT_W'(cmd_take[b]) + CREDIT_W'(back_credit[b]);
      end
    end

    assign credit_free[b] = credits != '0;

    // find the lowest free slot
    assign idle = ~slot_busy[b*LKP_CREDITS+:LKP_CREDITS];
    assign slot_open[b] = |idle;

    always_comb begin
      open_slot[b] = '0;
      for (int s = LKP_CREDITS - 1; s >= 0; s--) begin
        if (idle[s]) begin
          open_slot[b] = SLOT_W'(s);
        end
      end
    end

    // find the lowest slot holding a hit, while the spare register is free
    assign held = slot_arrived[b*LKP_CREDITS+:LKP_CREDITS] & slot_hit[b*LKP_CREDITS+:LKP_CREDITS];
    assign spare_open[b] = ~spare_valid[b] & (|held);

    always_comb begin
      spare_slot[b] = '0;
      for (int s = LKP_CREDITS - 1; s >= 0; s--) begin
        if (held[s]) begin
          spare_slot[b] = SLOT_W'(s);
        end
      end
    end
  end

  // stations beside the banks
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_station
    tsu_station u_station (
      .clk                 (clk),
      .early_reset         (early_reset),
      .scan_en             (scan_en),
      .cmd_valid           (cmd_take[b]),
      .cmd_op              (bus_op),
      .cmd_sweep_seg       (bus_sweep_seg),
      .cmd_psize           (bus_psize),
      .cmd_epn             (bus_epn),
      .cmd_operand         (bus_operand),
      .req_valid           (req_take[b]),
      .req_slot            (bus_slot),
      .req_ctx             (lookup_ctx),
      .req_epn             (lookup_epn),
      .cfg_ecc_inject      (cfg_ecc_inject),
      .cfg_ecc_target      (cfg_ecc_target),
      .rsp_valid           (back_valid[b]),
      .rsp_slot            (back_slot[b]),
      .rsp_status          (back_status[b]),
      .rsp_psize           (back_psize[b]),
      .rsp_word            (back_word[b]),
      .ack_done            (bank_done[b]),
      .ack_credit          (back_credit[b]),
      .ack_ecc_corr        (ecc_corrected[b]),
      .ack_ecc_uncorr      (ecc_uncorrectable[b]),
      .ack_ecc_info        (ecc_info[b]),
      .bank_rst_n          (bank_rst_n[b]),
      .bank_cmd_valid      (bank_cmd_valid[b]),
      .bank_cmd_op         (bank_cmd_op[b]),
      .bank_cmd_sweep_seg  (bank_cmd_sweep_seg[b]),
      .bank_cmd_mask       (bank_cmd_mask[b]),
      .bank_cmd_seq        (bank_cmd_seq[b]),
      .bank_cmd_psize      (bank_cmd_psize[b]),
      .bank_cmd_epn        (bank_cmd_epn[b]),
      .bank_cmd_ctx        (bank_cmd_ctx[b]),
      .bank_cmd_data       (bank_cmd_data[b]),
      .bank_req_valid      (bank_req_valid[b]),
      .bank_req_slot       (bank_req_slot[b]),
      .bank_req_ctx        (bank_req_ctx[b]),
      .bank_req_epn        (bank_req_epn[b]),
      .bank_rsp_valid      (bank_rsp_valid[b]),
      .bank_rsp_slot       (bank_rsp_slot[b]),
      .bank_rsp_status     (bank_rsp_status[b]),
      .bank_rsp_psize      (bank_rsp_psize[b]),
      .bank_rsp_data       (bank_rsp_data[b]),
      .bank_rsp_seq        (bank_rsp_seq[b]),
      .bank_ack_done       (bank_ack_done[b]),
      .bank_ack_credit     (bank_ack_credit[b]),
      .bank_ack_ecc_corr   (bank_ack_ecc_corr[b]),
      .bank_ack_ecc_uncorr (bank_ack_ecc_uncorr[b]),
      .bank_ack_ecc_info   (bank_ack_ecc_info[b]),
      .bank_cfg_ecc_inject (bank_cfg_ecc_inject[b]),
      .bank_cfg_ecc_target (bank_cfg_ecc_target[b])
    );
  end

  // invalidation record
  for (genvar t = 0; t < NUM_CONTEXTS; t++) begin : g_record
    logic             record_clk;
    logic [SEQ_W-1:0] number;

    assign rec_set[t] = issue_valid & inv_mask[t];

    tsu_clock_gate u_record_gate (
      .clk       (clk),
      .enable    (rec_set[t] | record_reset[t/RECORD_GROUP]),
      .scan_en   (scan_en),
      .gated_clk (record_clk)
    );

    always_ff @(posedge record_clk) begin
      number <= inv_seq;
    end

    assign rec[t] = number;

    always_ff @(posedge clk) begin
      if (record_reset[t/RECORD_GROUP]) begin
        rec_valid[t] <= 1'b0;
      end else begin
        rec_valid[t] <= rec_set[t] | (rec_valid[t] & ~(scrub_clear & scrub_select[t]));
      end
    end
  end

  // keep the number of the last invalidation issued
  tsu_clock_gate u_counter_gate (
    .clk       (clk),
    .enable    (issue_valid | reset),
    .scan_en   (scan_en),
    .gated_clk (counter_clk)
  );

  always_ff @(posedge counter_clk) begin
    if (reset) begin
      counter <= '0;
    end else begin
      counter <= inv_seq;
    end
  end

  // scrub one tag in each cycle
  // A record 16,384 or more behind the counter is dropped, so that every
  // comparison stays within half the range of the numbers.
  assign scrub_select = NUM_CONTEXTS'(1) << scrub_tag;

  always_comb begin
    scrub_number = '0;
    for (int t = 0; t < NUM_CONTEXTS; t++) begin
      scrub_number = scrub_number | (rec[t] & {SEQ_W{scrub_select[t]}});
    end
  end

  assign scrub_age = counter - scrub_number;
  assign scrub_clear = scrub_age[SEQ_W-1] | scrub_age[SEQ_W-2];

  always_ff @(posedge clk) begin
    if (reset) begin
      scrub_tag <= '0;
    end else begin
      scrub_tag <= scrub_tag + TAG_W'(1);
    end
  end

  // read the record for the lookup being issued
  // Keep the record as it is at issue. A later invalidation of the context
  // sets the slot's stale bit directly, so the check at arrival needs no
  // newer record. A decoded select maps to fewer cells than an index.
  assign lookup_select = NUM_CONTEXTS'(1) << lookup_ctx;

  always_comb begin
    lookup_record = '0;
    for (int t = 0; t < NUM_CONTEXTS; t++) begin
      lookup_record = lookup_record | (rec[t] & {SEQ_W{lookup_select[t]}});
    end
  end

  assign lookup_record_valid = |(rec_valid & lookup_select);

  // check arriving misses against the record kept at issue
  // A miss whose bank had not yet performed an invalidation of its tag when
  // the lookup read may have seen what that invalidation clears.
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_arrival
    logic [LKP_CREDITS-1:0] slot_select;
    logic [SEQ_W-1:0]       number;
    logic                   number_valid;
    logic [SEQ_W-1:0]       gap;

    assign back_hit[b] = back_status[b] == BANK_HIT;
    assign slot_select = LKP_CREDITS'(1) << back_slot[b];

    always_comb begin
      number = '0;
      number_valid = 1'b0;
      for (int s = 0; s < LKP_CREDITS; s++) begin
        number = number | (slot_record[b*LKP_CREDITS+s] & {SEQ_W{slot_select[s]}});
        number_valid = number_valid | (slot_record_valid[b*LKP_CREDITS+s] & slot_select[s]);
      end
    end

    assign gap = number - back_word[b][SEQ_W-1:0];
    assign back_stale[b] = ~back_hit[b] & number_valid & (gap != '0) & ~gap[SEQ_W-1];
  end

  // slot table, four slots for each bank
  // A slot's word holds the request's context tag and page number until the
  // result arrives. A miss adds its VSID in the top bits and keeps the rest.
  // A hit no longer needs them and puts its data word in the top and the
  // bottom bits.
  for (genvar e = 0; e < SLOTS; e++) begin : g_slot
    localparam int B = e / LKP_CREDITS;
    localparam int S = e % LKP_CREDITS;

    logic               take;
    logic               arrive;
    logic               arrive_hit;
    logic               covered;
    logic               rewritten;
    logic               held_hit;
    logic               stale;
    logic               marked;
    logic               request_clk;
    logic               low_clk;
    logic               result_clk;
    logic [7:0]         id;
    logic [1:0]         status;
    logic [1:0]         psize;
    logic [LOW_W-1:0]   low;
    logic [WORD_W-VSID_W-LOW_W-1:0] middle;
    logic [VSID_W-1:0]  high;
    logic [SEQ_W-1:0]   record;
    logic               record_valid;

    assign take = req_take[B] & (bus_slot == SLOT_W'(S));
    assign arrive = back_valid[B] & (back_slot[B] == SLOT_W'(S));
    assign arrive_hit = arrive & back_hit[B];
    assign covered = issue_valid & inv_mask[slot_ctx[e]];
    assign rewritten = covered & inv_rewrite;
    assign held_hit = slot_arrived[e] & slot_hit[e];

    always_ff @(posedge clk) begin
      if (pair_reset[B/2]) begin
        slot_busy[e] <= 1'b0;
        slot_arrived[e] <= 1'b0;
      end else begin
        slot_busy[e] <= take | (slot_busy[e] & ~(grant[e] & slot_leave));
        slot_arrived[e] <= arrive | (slot_arrived[e] & ~(grant[e] & slot_leave) & ~take);
      end
    end

    // track staleness and the rewrite mark from issue to departure, and the
    // tlbsync mark of hits
    always_ff @(posedge clk) begin
      if (take) begin
        stale <= lookup_stale;
        marked <= lookup_marked;
        slot_old[e] <= 1'b0;
      end else begin
        stale <= slot_stale_now[e] | (arrive & back_stale[B]);
        marked <= slot_marked_now[e];
        slot_old[e] <= slot_old[e] | (mark_old & (held_hit | arrive_hit));
      end
    end

    assign slot_stale_now[e] = stale | covered;
    assign slot_marked[e] = marked;
    assign slot_marked_now[e] = marked | rewritten;

    // request fields
    tsu_clock_gate u_request_gate (
      .clk       (clk),
      .enable    (take | pair_reset[B/2]),
      .scan_en   (scan_en),
      .gated_clk (request_clk)
    );

    always_ff @(posedge request_clk) begin
      id <= lookup_id;
      middle <= {lookup_ctx, lookup_epn[EPN_W-1:LOW_W]};
      record <= lookup_record;
      record_valid <= lookup_record_valid;
    end

    // bottom bits, a hit's or the page number's
    tsu_clock_gate u_low_gate (
      .clk       (clk),
      .enable    (take | arrive_hit | pair_reset[B/2]),
      .scan_en   (scan_en),
      .gated_clk (low_clk)
    );

    always_ff @(posedge low_clk) begin
      low <= arrive_hit ? back_word[B][LOW_W-1:0] : lookup_epn[LOW_W-1:0];
    end

    // result fields
    tsu_clock_gate u_result_gate (
      .clk       (clk),
      .enable    (arrive | pair_reset[B/2]),
      .scan_en   (scan_en),
      .gated_clk (result_clk)
    );

    always_ff @(posedge result_clk) begin
      status <= back_status[B];
      psize <= back_psize[B];
      high <= back_word[B][PAYLOAD_W-1:LOW_W];
    end

    assign slot_id[e] = id;
    assign slot_psize[e] = psize;
    assign slot_word[e] = {high, middle, low};
    assign slot_record[e] = record;
    assign slot_record_valid[e] = record_valid;
    assign slot_ctx[e] = middle[WORD_W-VSID_W-LOW_W-1:EPN_W-LOW_W];
    assign slot_hit[e] = status == BANK_HIT;
    assign slot_segment[e] = status == BANK_SEG_MISS;
  end

  // spare answer registers
  // A spare holds the hit that a lookup took the slot of, and goes out
  // ahead of the slots.
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_spare
    localparam int FIRST = b * LKP_CREDITS;

    logic [LKP_CREDITS-1:0] select;
    logic                   kept;
    logic                   spare_clk;
    logic                   marked;
    logic [CTX_W-1:0]       ctx;
    logic [7:0]             id;
    logic [1:0]             psize;
    logic [PAYLOAD_W-1:0]   data;
    logic [7:0]             id_in;
    logic [1:0]             psize_in;
    logic [PAYLOAD_W-1:0]   data_in;
    logic [CTX_W-1:0]       ctx_in;

    assign select = LKP_CREDITS'(1) << spare_slot[b];
    assign kept = displace[b] & ~(slot_leave & (|(grant[FIRST+:LKP_CREDITS] & select)));

    always_ff @(posedge clk) begin
      if (pair_reset[b/2]) begin
        spare_valid[b] <= 1'b0;
      end else begin
        spare_valid[b] <= kept | (spare_valid[b] & ~(spare_grant[b] & leave));
      end
    end

    // track the rewrite mark and the tlbsync mark as a held hit does
    always_ff @(posedge clk) begin
      if (displace[b]) begin
        marked <= |(slot_marked_now[FIRST+:LKP_CREDITS] & select);
        spare_old[b] <= (|(slot_old[FIRST+:LKP_CREDITS] & select)) | mark_old;
      end else begin
        marked <= spare_marked_now[b];
        spare_old[b] <= spare_old[b] | mark_old;
      end
    end

    assign spare_marked_now[b] = marked | (issue_valid & inv_mask[ctx] & inv_rewrite);

    // take the answer fields of the chosen slot
    always_comb begin
      id_in = '0;
      psize_in = '0;
      data_in = '0;
      ctx_in = '0;
      for (int s = 0; s < LKP_CREDITS; s++) begin
        id_in = id_in | (slot_id[FIRST+s] & {8{select[s]}});
        psize_in = psize_in | (slot_psize[FIRST+s] & {2{select[s]}});
        data_in = data_in | ({slot_word[FIRST+s][WORD_W-1:WORD_W-VSID_W], slot_word[FIRST+s][LOW_W-1:0]} & {PAYLOAD_W{select[s]}});
        ctx_in = ctx_in | (slot_ctx[FIRST+s] & {CTX_W{select[s]}});
      end
    end

    tsu_clock_gate u_spare_gate (
      .clk       (clk),
      .enable    (displace[b] | pair_reset[b/2]),
      .scan_en   (scan_en),
      .gated_clk (spare_clk)
    );

    always_ff @(posedge spare_clk) begin
      id <= id_in;
      psize <= psize_in;
      data <= data_in;
      ctx <= ctx_in;
    end

    assign spare_id[b] = id;
    assign spare_psize[b] = psize;
    assign spare_data[b] = data;
    assign spare_marked[b] = marked;
  end

  // merge
  // Offer one held result in each cycle, in turn. A miss is offered only
  // while walk control can take it, so that misses never hold hits back.
  // A marked result goes to the lookup port as no-context, hit or miss.
  assign offer = slot_arrived & (slot_hit | slot_marked | {SLOTS{miss_ready}});
  assign grant = rotate_pick(offer, first);
  assign grant_index = slot_index(grant);
  assign spare_pick = |spare_valid;
  assign spare_grant = spare_valid & (~spare_valid + NUM_BANKS'(1));

  always_comb begin
    spare_pick_id = '0;
    spare_pick_psize = '0;
    spare_pick_data = '0;
    spare_pick_marked = 1'b0;
    spare_pick_old = 1'b0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      spare_pick_id = spare_pick_id | (spare_id[b] & {8{spare_grant[b]}});
      spare_pick_psize = spare_pick_psize | (spare_psize[b] & {2{spare_grant[b]}});
      spare_pick_data = spare_pick_data | (spare_data[b] & {PAYLOAD_W{spare_grant[b]}});
      spare_pick_marked = spare_pick_marked | (spare_marked[b] & spare_grant[b]);
      spare_pick_old = spare_pick_old | (spare_old[b] & spare_grant[b]);
    end
  end

  always_comb begin
    pick_id = '0;
    pick_psize = '0;
    pick_hit = 1'b0;
    pick_segment = 1'b0;
    pick_stale = 1'b0;
    pick_marked = 1'b0;
    pick_marked_now = 1'b0;
    pick_old = 1'b0;
    pick_word = '0;
    for (int e = 0; e < SLOTS; e++) begin
      pick_id = pick_id | (slot_id[e] & {8{grant[e]}});
      pick_psize = pick_psize | (slot_psize[e] & {2{grant[e]}});
      pick_hit = pick_hit | (slot_hit[e] & grant[e]);
      pick_segment = pick_segment | (slot_segment[e] & grant[e]);
      pick_stale = pick_stale | (slot_stale_now[e] & grant[e]);
      pick_marked = pick_marked | (slot_marked[e] & grant[e]);
      pick_marked_now = pick_marked_now | (slot_marked_now[e] & grant[e]);
      pick_old = pick_old | (slot_old[e] & grant[e]);
      pick_word = pick_word | (slot_word[e] & {WORD_W{grant[e]}});
    end
  end

  assign leave = (hub_rsp_valid & hub_rsp_ready) | (miss_valid & miss_ready);
  assign slot_leave = leave & ~spare_pick;

  always_ff @(posedge clk) begin
    if (reset) begin
      first <= '0;
    end else if (slot_leave) begin
      first <= grant_index + INDEX_W'(1);
    end
  end

  // hits and marked answers to the lookup port
  // The route and the answer follow the registered mark. A hit that leaves
  // in the cycle a rewrite sweep is issued read its bank before the sweep,
  // as one already in the South queue did, and leaves unchanged; a miss
  // leaving in that cycle takes the sweep's mark to walk control.
  assign pick_answer = pick_hit | pick_marked;
  assign answer = spare_pick | pick_answer;
  assign answer_marked = spare_pick ? spare_pick_marked : pick_marked;
  assign hub_rsp_valid = answer;
  assign hub_rsp_id = spare_pick ? spare_pick_id : pick_id;
  assign hub_rsp_status = answer_marked ? LKP_NOCONTEXT : LKP_HIT;
  assign hub_rsp_psize = answer_marked ? 2'd0 : spare_pick ? spare_pick_psize : pick_psize;
  assign {hub_rsp_attr, hub_rsp_rpn} = answer_marked ? '0 :
    spare_pick ? spare_pick_data : {pick_word[WORD_W-1:WORD_W-VSID_W], pick_word[LOW_W-1:0]};
  assign hub_rsp_old = spare_pick ? spare_pick_old : pick_old;

  // misses to walk control
  assign miss_valid = (|offer) & ~answer;
  assign miss_id = pick_id;
  assign miss_vsid = pick_word[WORD_W-1:WORD_W-VSID_W];
  assign miss_ctx = pick_word[EPN_W+:CTX_W];
  assign miss_epn = pick_word[EPN_W-1:0];
  assign miss_kind = pick_segment ? WALK_SEGMENT : WALK_PAGE;
  assign miss_psize = pick_psize;
  assign miss_bank = grant_index[INDEX_W-1:SLOT_W];
  assign miss_stale = pick_stale;
  assign miss_marked = pick_marked_now;

  // hits still inside from before a tlbsync's mark
  assign any_old = (|(slot_arrived & slot_old)) | (|(spare_valid & spare_old));

endmodule
