// Bank read pipeline

module tsu_bank_read
  import tsu_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        scan_en,

  // issue bus, stage G
  input  logic [ISSUE_W-1:0]          issue_op,
  input  logic [NUM_CONTEXTS-1:0]     issue_mask,
  input  logic                        issue_sweep_seg,
  input  logic [SEQ_W-1:0]            issue_seq,
  input  logic [1:0]                  issue_psize,
  input  logic [EPN_W-1:0]            issue_epn,
  input  logic [CTX_W-1:0]            issue_ctx,
  input  logic [SLOT_W-1:0]           issue_slot,

  // segment cache and sweep, stage G
  input  logic                        segment_hit,
  input  logic [1:0]                  segment_psize,
  input  logic [VSID_W-1:0]           segment_vsid,
  input  logic [SET_W-1:0]            sweep_set,

  // array access, stage G
  output logic [SET_W-1:0]            access_set,
  output logic                        tag_read,
  output logic                        data_read,
  output logic                        write,
  output logic [WAY_W-1:0]            write_way,
  output logic [PAYLOAD_W-1:0]        write_tag,

  // words read, stage R
  input  logic [WAYS*CODEWORD_W-1:0]  tag_words,
  input  logic [WAYS*CODEWORD_W-1:0]  data_words,

  // valid bits and replacement state, stage C
  output logic [SET_W-1:0]            check_set,
  input  logic [WAYS-1:0]             check_valid,
  input  logic [PLRU_W-1:0]           check_plru,
  output logic                        plru_write,
  output logic [PLRU_W-1:0]           plru_value,

  // clears and fill write, stage D
  output logic [SET_W-1:0]            clear_set,
  output logic [WAYS-1:0]             clear_ways,
  output logic                        fill_ready,

  // hold on reads while reports wait
  output logic                        reports_waiting,

  // lookup results
  output logic                        rsp_valid,
  output logic [SLOT_W-1:0]           rsp_slot,
  output logic [1:0]                  rsp_status,
  output logic [1:0]                  rsp_psize,
  output logic [PAYLOAD_W-1:0]        rsp_data,
  output logic [SEQ_W-1:0]            rsp_seq,

  // completions and ECC reports
  output logic                        ack_done,
  output logic                        ack_ecc_corr,
  output logic                        ack_ecc_uncorr,
  output logic [9:0]                  ack_ecc_info
);

  localparam int TAG_W          = EPN_W + 2 + CTX_W;
  localparam int ESID_LSB       = EPN_W - ESID_W;
  localparam int REPORT_DEPTH   = 4;
  localparam int REPORT_INDEX_W = $clog2(REPORT_DEPTH);
  localparam int REPORT_COUNT_W = $clog2(REPORT_DEPTH + 1);

  // operation fields from stage G to stage C
  // The aux field holds a lookup's VSID or a probe's or sweep's sequence number.
  typedef struct packed {
    logic                    segment_miss;
    logic [SET_W-1:0]        set;
    logic [NUM_CONTEXTS-1:0] mask;
    logic [1:0]              psize;
    logic [EPN_W-1:0]        epn;
    logic                    sweep_seg;
    logic [SLOT_W-1:0]       slot;
    logic [VSID_W-1:0]       aux;
  } fields_t;

  // errors of one read still to be reported
  // A data error can only come from a way whose tag is good, so a read has at most four errors.
  typedef struct packed {
    logic [SET_W-1:0] set;
    logic [WAYS-1:0]  bad_tags;
    logic [WAYS-1:0]  tag_double;
    logic             data_error;
    logic             data_double;
    logic [WAY_W-1:0] way;
  } errors_t;

  localparam int ERRORS_W = $bits(errors_t);
  localparam int STORE_W  = REPORT_DEPTH * ERRORS_W;

  // lowest way of a set of ways
  function automatic logic [WAY_W-1:0] first_way(input logic [WAYS-1:0] ways);
    logic [WAY_W-1:0] index;
    index = '0;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (ways[w]) begin
        index = WAY_W'(w);
      end
    end
    return index;
  endfunction

  // tree PLRU victim and update
  // Bit 0 points to the pair to replace, bit 1 into ways 0 and 1, bit 2 into ways 2 and 3.
  function automatic logic [WAY_W-1:0] plru_victim(input logic [PLRU_W-1:0] bits);
    return bits[0] ? {1'b1, bits[2]} : {1'b0, bits[1]};
  endfunction

  function automatic logic [PLRU_W-1:0] plru_touch(input logic [PLRU_W-1:0] bits, input logic [WAY_W-1:0] way);
    logic [PLRU_W-1:0] touched;
    touched = bits;
    touched[0] = !way[1];
    if (way[1]) begin
      touched[2] = !way[0];
    end
    else begin
      touched[1] = !way[0];
    end
    return touched;
  endfunction

  logic [ISSUE_W-1:0]          op_g;
  logic [ISSUE_W-1:0]          op_r;
  logic [ISSUE_W-1:0]          op_c;
  logic [ISSUE_W-1:0]          op_d;
  fields_t                     fields_g;
  fields_t                     fields_r;
  fields_t                     fields_c;
  logic                        active_g;
  logic                        active_r;
  logic                        active_c;
  logic                        lookup_g;
  logic                        sweep_g;
  logic                        clears_g;
  logic [1:0]                  psize_g;
  logic                        fields_r_clock;
  logic                        fields_c_clock;
  logic                        tag_clock;
  logic                        data_clock;
  logic                        reads_tags_r;
  logic                        reads_data_r;
  logic [WAYS*CODEWORD_W-1:0]  tag_c;
  logic [WAYS*CODEWORD_W-1:0]  data_c;
  logic                        reads_c;
  logic                        sweep_c;
  logic                        clears_c;
  logic [NUM_CONTEXTS-1:0]     mask_c;
  logic [EPN_W-1:0]            epn_c;
  logic [WAYS*CHECK_W-1:0]     tag_syndrome;
  logic [WAYS-1:0]             tag_error;
  logic [WAYS-1:0]             tag_double;
  logic [WAYS-1:0]             live;
  logic [WAYS-1:0]             match;
  logic [WAYS-1:0]             hits_c;
  logic [WAYS-1:0]             clear_c;
  logic                        hit_c;
  logic [WAY_W-1:0]            hit_way;
  logic [WAY_W-1:0]            way_c;
  logic [CODEWORD_W-1:0]       data_selected;
  logic [CHECK_W-1:0]          data_syndrome_c;
  logic                        stage_d_clock;
  logic                        word_d_clock;
  logic [WAYS-1:0]             clear_d;
  logic                        hit_d;
  logic [WAYS-1:0]             bad_tags_d;
  logic [WAYS-1:0]             tag_double_d;
  logic                        segment_miss_d;
  logic [SET_W-1:0]            set_d;
  logic [1:0]                  psize_d;
  logic [SLOT_W-1:0]           slot_d;
  logic [VSID_W-1:0]           aux_d;
  logic [WAY_W-1:0]            way_d;
  logic [PAYLOAD_W-1:0]        payload_d;
  logic [CHECK_W-1:0]          syndrome_d;
  logic                        data_single;
  logic                        data_double;
  logic [PAYLOAD_W-1:0]        data_corrected;
  logic                        lookup_d;
  logic                        hit_good_d;
  logic                        done_d;
  logic                        ecc_corr_d;
  logic                        ecc_uncorr_d;
  logic [WAYS-1:0]             double_way_d;
  errors_t                     found_d;
  logic                        found_any_d;
  logic [STORE_W-1:0]          report_entries;
  logic [REPORT_INDEX_W-1:0]   report_read_pointer;
  logic [REPORT_INDEX_W-1:0]   report_write_pointer;
  logic [REPORT_COUNT_W-1:0]   report_count;
  logic [REPORT_COUNT_W-1:0]   report_count_next;
  logic                        report_push;
  logic                        report_pop;
  logic                        report_state_enable;
  logic                        report_state_clock;
  logic [WAYS-1:0]             reported_tags;
  errors_t                     report_head;
  errors_t                     report_source;
  logic [WAYS-1:0]             report_bad_tags;
  logic [WAYS-1:0]             report_tag_double;
  logic [WAYS-1:0]             report_bit;
  logic                        report_tag;
  logic [WAY_W-1:0]            report_way;
  logic                        report_double;
  logic                        report_valid;
  logic                        report_rest_valid;
  logic                        response_clock;
  logic                        info_clock;
  logic                        sequence_clock;
  logic [SEQ_W-1:0]            last_cleared;

  // decode the operation in stage G
  assign lookup_g = issue_op == ISSUE_LOOKUP;
  assign sweep_g = issue_op == ISSUE_SWEEP;
  assign clears_g = issue_op == ISSUE_PROBE || sweep_g;

  // take a lookup's page size from its segment
  assign psize_g = lookup_g ? segment_psize : issue_psize;

  // form the key and the set
  always_comb begin
    fields_g.segment_miss = lookup_g && !segment_hit;
    fields_g.set = sweep_g ? sweep_set : set_index(psize_g, issue_epn);
    fields_g.mask = clears_g ? issue_mask : NUM_CONTEXTS'(1) << issue_ctx;
    fields_g.psize = psize_g;
    fields_g.epn = issue_epn & epn_mask(psize_g);
    fields_g.sweep_seg = issue_sweep_seg;
    fields_g.slot = issue_slot;
    fields_g.aux = lookup_g ? segment_vsid : VSID_W'(issue_seq);
  end

  // pass only the reading operations down the pipeline
  always_comb begin
    op_g = ISSUE_NONE;
    if (lookup_g || clears_g || issue_op == ISSUE_FILL_READ) begin
      op_g = issue_op;
    end
  end

  assign active_g = op_g != ISSUE_NONE;

  // drive the SRAMs
  assign access_set = fields_g.set;
  assign tag_read = active_g && !fields_g.segment_miss;
  assign data_read = lookup_g && segment_hit;
  assign write = issue_op == ISSUE_FILL_WRITE;
  assign write_way = way_d;
  assign write_tag = {{(PAYLOAD_W - TAG_W){1'b0}}, issue_ctx, issue_psize, fields_g.epn};

  // register the operation for stage R
  always_ff @(posedge clk) begin
    if (reset) begin
      op_r <= ISSUE_NONE;
    end
    else begin
      op_r <= op_g;
    end
  end

  tsu_clock_gate u_fields_r_gate (
    .clk       (clk),
    .enable    (active_g),
    .scan_en   (scan_en),
    .gated_clk (fields_r_clock)
  );

  always_ff @(posedge fields_r_clock) begin
    fields_r <= fields_g;
  end

  // register the words read
  assign active_r = op_r != ISSUE_NONE;
  assign reads_tags_r = active_r && !fields_r.segment_miss;
  assign reads_data_r = op_r == ISSUE_LOOKUP && !fields_r.segment_miss;

  tsu_clock_gate u_tag_gate (
    .clk       (clk),
    .enable    (reads_tags_r),
    .scan_en   (scan_en),
    .gated_clk (tag_clock)
  );

  always_ff @(posedge tag_clock) begin
    tag_c <= tag_words;
  end

  tsu_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (reads_data_r),
    .scan_en   (scan_en),
    .gated_clk (data_clock)
  );

  always_ff @(posedge data_clock) begin
    data_c <= data_words;
  end

  // register the operation for stage C
  always_ff @(posedge clk) begin
    if (reset) begin
      op_c <= ISSUE_NONE;
    end
    else begin
      op_c <= op_r;
    end
  end

  tsu_clock_gate u_fields_c_gate (
    .clk       (clk),
    .enable    (active_r),
    .scan_en   (scan_en),
    .gated_clk (fields_c_clock)
  );

  always_ff @(posedge fields_c_clock) begin
    fields_c <= fields_r;
  end

  assign active_c = op_c != ISSUE_NONE;
  assign reads_c = active_c && !fields_c.segment_miss;
  assign sweep_c = op_c == ISSUE_SWEEP;
  assign clears_c = op_c == ISSUE_PROBE || sweep_c;
  assign check_set = fields_c.set;

  // take the key out of the structure
  // Icarus cannot index a structure member with a variable, so the mask is a plain vector here.
  assign mask_c = fields_c.mask;
  assign epn_c = fields_c.epn;

  // check and compare the raw tag of every way
  // A sweep matches on the context mask alone, or on the mask and the ESID.
  for (genvar w = 0; w < WAYS; w++) begin : g_way
    logic [CODEWORD_W-1:0] tag;
    logic [CHECK_W-1:0]    recomputed;
    logic [EPN_W-1:0]      tag_epn;
    logic [1:0]            tag_psize;
    logic [CTX_W-1:0]      tag_ctx;
    logic                  context_match;
    logic                  page_match;
    logic                  segment_match;

    assign tag = tag_c[w*CODEWORD_W +: CODEWORD_W];
    assign tag_epn = tag[EPN_W-1:0];
    assign tag_psize = tag[EPN_W +: 2];
    assign tag_ctx = tag[EPN_W+2 +: CTX_W];

    tsu_ecc_enc u_tag_check (
      .payload (tag[PAYLOAD_W-1:0]),
      .check   (recomputed)
    );

    assign tag_syndrome[w*CHECK_W +: CHECK_W] = recomputed ^ tag[CODEWORD_W-1:PAYLOAD_W];
    assign tag_error[w] = check_valid[w] && recomputed != tag[CODEWORD_W-1:PAYLOAD_W];
    assign tag_double[w] = !(^tag_syndrome[w*CHECK_W +: CHECK_W]);
    assign live[w] = check_valid[w] && recomputed == tag[CODEWORD_W-1:PAYLOAD_W];
    assign context_match = mask_c[tag_ctx];
    assign page_match = tag_psize == fields_c.psize && tag_epn[ESID_LSB-1:0] == epn_c[ESID_LSB-1:0];
    assign segment_match = tag_epn[EPN_W-1:ESID_LSB] == epn_c[EPN_W-1:ESID_LSB];
    assign match[w] = context_match && (sweep_c || page_match) && (segment_match || (sweep_c && !fields_c.sweep_seg));
  end

  // clear bad tags always, matching tags for a probe or sweep
  assign hits_c = live & match;
  assign clear_c = reads_c ? tag_error | (clears_c ? hits_c : '0) : '0;
  assign hit_c = op_c == ISSUE_LOOKUP && reads_c && |hits_c;

  // choose the way: a hit, else the lowest free way, else the PLRU victim
  assign hit_way = first_way(hits_c);
  assign way_c = |hits_c ? hit_way : |(~live) ? first_way(~live) : plru_victim(check_plru);

  // touch the way of a lookup hit or of a fill
  assign plru_write = hit_c || op_c == ISSUE_FILL_READ;
  assign plru_value = plru_touch(check_plru, way_c);

  // select the hit way's data word and take its syndrome
  assign data_selected = data_c[hit_way*CODEWORD_W +: CODEWORD_W];

  tsu_ecc_dec u_data_decoder (
    .codeword         (data_selected),
    .syndrome         (data_syndrome_c),
    .correct_payload  (payload_d),
    .correct_syndrome (syndrome_d),
    .single_error     (data_single),
    .double_error     (data_double),
    .corrected        (data_corrected)
  );

  // register the outcome of the check for stage D
  always_ff @(posedge clk) begin
    if (reset) begin
      op_d <= ISSUE_NONE;
      clear_d <= '0;
      hit_d <= 1'b0;
      bad_tags_d <= '0;
    end
    else begin
      op_d <= op_c;
      clear_d <= clear_c;
      hit_d <= hit_c;
      bad_tags_d <= reads_c ? tag_error : '0;
    end
  end

  tsu_clock_gate u_stage_d_gate (
    .clk       (clk),
    .enable    (active_c),
    .scan_en   (scan_en),
    .gated_clk (stage_d_clock)
  );

  always_ff @(posedge stage_d_clock) begin
    segment_miss_d <= fields_c.segment_miss;
    set_d <= fields_c.set;
    psize_d <= fields_c.psize;
    slot_d <= fields_c.slot;
    aux_d <= fields_c.aux;
    way_d <= way_c;
    tag_double_d <= tag_double;
  end

  tsu_clock_gate u_word_d_gate (
    .clk       (clk),
    .enable    (hit_c),
    .scan_en   (scan_en),
    .gated_clk (word_d_clock)
  );

  always_ff @(posedge word_d_clock) begin
    payload_d <= data_selected[PAYLOAD_W-1:0];
    syndrome_d <= data_syndrome_c;
  end

  // a double error in the hit data word makes a page miss and clears the way
  assign lookup_d = op_d == ISSUE_LOOKUP;
  assign hit_good_d = hit_d && !data_double;
  assign double_way_d = hit_d && data_double ? WAYS'(1) << way_d : '0;
  assign clear_set = set_d;
  assign clear_ways = clear_d | double_way_d;

  // give the chosen way to the fill's write, issued in this cycle
  assign fill_ready = op_d == ISSUE_FILL_READ;

  // finish a probe, or a sweep at its last set
  assign done_d = op_d == ISSUE_PROBE || (op_d == ISSUE_SWEEP && set_d == SET_W'(SETS - 1));

  // collect the errors of the read in stage D
  always_comb begin
    found_d.set = set_d;
    found_d.bad_tags = bad_tags_d;
    found_d.tag_double = tag_double_d;
    found_d.data_error = hit_d && (data_single || data_double);
    found_d.data_double = data_double;
    found_d.way = way_d;
  end

  assign found_any_d = |found_d.bad_tags || found_d.data_error;

  // report from the head entry while errors wait, else from stage D
  // The head's tags already reported are masked off, so every entry is written only once.
  assign report_head = report_entries[report_read_pointer*ERRORS_W +: ERRORS_W];
  assign report_source = reports_waiting ? report_head : found_d;
  assign report_bad_tags = report_source.bad_tags & ~reported_tags;
  assign report_tag_double = report_source.tag_double;

  // take the lowest bad tag, then the hit data word
  assign report_tag = |report_bad_tags;
  assign report_bit = report_bad_tags & (~report_bad_tags + 1'b1);
  assign report_way = report_tag ? first_way(report_bad_tags) : report_source.way;
  assign report_double = report_tag ? report_tag_double[report_way] : report_source.data_double;
  assign report_valid = report_tag || report_source.data_error;
  assign ecc_corr_d = report_valid && !report_double;
  assign ecc_uncorr_d = report_valid && report_double;
  assign report_rest_valid = |(report_bad_tags & ~report_bit) || (report_source.data_error && report_tag);

  // store a read's errors behind the waiting ones, or its later errors when none wait
  // The arbiter stops granting reads one cycle after the first push, so four more reads can still
  // arrive. Four entries hold them, because the first read's own entry has drained by the fourth.
  assign report_push = reports_waiting ? found_any_d : report_rest_valid;
  assign report_pop = reports_waiting && !report_rest_valid;

  for (genvar e = 0; e < REPORT_DEPTH; e++) begin : g_report
    logic    entry_enable;
    logic    entry_clock;
    errors_t entry;

    assign entry_enable = report_push && report_write_pointer == REPORT_INDEX_W'(e);

    tsu_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (entry_enable),
      .scan_en   (scan_en),
      .gated_clk (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry <= found_d;
    end

    assign report_entries[e*ERRORS_W +: ERRORS_W] = entry;
  end

  // advance the store and mark the head's reported tags
  assign report_count_next = report_count + REPORT_COUNT_W'(report_push) - REPORT_COUNT_W'(report_pop);
  assign report_state_enable = reset || report_push || reports_waiting;

  tsu_clock_gate u_report_state_gate (
    .clk       (clk),
    .enable    (report_state_enable),
    .scan_en   (scan_en),
    .gated_clk (report_state_clock)
  );

  always_ff @(posedge report_state_clock) begin
    if (reset) begin
      report_read_pointer <= '0;
      report_write_pointer <= '0;
      report_count <= '0;
      reports_waiting <= 1'b0;
      reported_tags <= '0;
    end
    else begin
      if (report_pop) begin
        report_read_pointer <= report_read_pointer + 1'b1;
      end
      if (report_push) begin
        report_write_pointer <= report_write_pointer + 1'b1;
      end
      report_count <= report_count_next;
      reports_waiting <= report_count_next != '0;
      reported_tags <= report_pop ? '0 : reported_tags | report_bit;
    end
  end

  // register the bank outputs
  always_ff @(posedge clk) begin
    if (reset) begin
      rsp_valid <= 1'b0;
      ack_done <= 1'b0;
      ack_ecc_corr <= 1'b0;
      ack_ecc_uncorr <= 1'b0;
    end
    else begin
      rsp_valid <= lookup_d;
      ack_done <= done_d;
      ack_ecc_corr <= ecc_corr_d;
      ack_ecc_uncorr <= ecc_uncorr_d;
    end
  end

  tsu_clock_gate u_response_gate (
    .clk       (clk),
    .enable    (lookup_d),
    .scan_en   (scan_en),
    .gated_clk (response_clock)
  );

  always_ff @(posedge response_clock) begin
    rsp_slot <= slot_d;
    rsp_status <= segment_miss_d ? BANK_SEG_MISS : hit_good_d ? BANK_HIT : BANK_PAGE_MISS;
    rsp_psize <= psize_d;
    rsp_data <= hit_good_d ? data_corrected : PAYLOAD_W'(aux_d);
    rsp_seq <= last_cleared;
  end

  tsu_clock_gate u_info_gate (
    .clk       (clk),
    .enable    (ecc_corr_d || ecc_uncorr_d),
    .scan_en   (scan_en),
    .gated_clk (info_clock)
  );

  always_ff @(posedge info_clock) begin
    ack_ecc_info <= {report_source.set, report_way, report_tag};
  end

  // record the last invalidation performed in this bank
  // A lookup reads it in stage D, so it sees exactly the clears that its stage C saw.
  tsu_clock_gate u_sequence_gate (
    .clk       (clk),
    .enable    (reset || done_d),
    .scan_en   (scan_en),
    .gated_clk (sequence_clock)
  );

  always_ff @(posedge sequence_clock) begin
    last_cleared <= reset ? '0 : aux_d[SEQ_W-1:0];
  end

  // check that the store never overflows
  // The check waits for the bank's first reset, because the store's count is unknown before it.
`ifndef SYNTHESIS
  logic checks_armed = 1'b0;

  always @(posedge clk) begin
    if (reset) begin
      checks_armed <= 1'b1;
    end else if (checks_armed) begin
      assert (!(report_push && !report_pop && report_count == REPORT_COUNT_W'(REPORT_DEPTH)));
    end
  end
`endif

endmodule
