// Bank partition

module tsu_bank
  import tsu_pkg::*;
#(
  parameter int SEG_ENTRIES = 24
) (
  input  logic                        clk,
  input  logic                        rst_n,

  // commands
  input  logic                        cmd_valid,
  input  logic [1:0]                  cmd_op,
  input  logic                        cmd_sweep_seg,
  input  logic [NUM_CONTEXTS-1:0]     cmd_mask,
  input  logic [SEQ_W-1:0]            cmd_seq,
  input  logic [1:0]                  cmd_psize,
  input  logic [EPN_W-1:0]            cmd_epn,
  input  logic [CTX_W-1:0]            cmd_ctx,
  input  logic [PAYLOAD_W-1:0]        cmd_data,

  // lookups
  input  logic                        req_valid,
  input  logic [SLOT_W-1:0]           req_slot,
  input  logic [CTX_W-1:0]            req_ctx,
  input  logic [EPN_W-1:0]            req_epn,

  // lookup results
  output logic                        rsp_valid,
  output logic [SLOT_W-1:0]           rsp_slot,
  output logic [1:0]                  rsp_status,
  output logic [1:0]                  rsp_psize,
  output logic [PAYLOAD_W-1:0]        rsp_data,
  output logic [SEQ_W-1:0]            rsp_seq,

  // completions, credits and ECC reports
  output logic                        ack_done,
  output logic                        ack_credit,
  output logic                        ack_ecc_corr,
  output logic                        ack_ecc_uncorr,
  output logic [9:0]                  ack_ecc_info,

  // settings
  input  logic [1:0]                  cfg_ecc_inject,
  input  logic                        cfg_ecc_target,

  // scan
  input  logic                        scan_en,
  input  logic [BANK_SCAN_CHAINS-1:0] scan_in,
  output logic [BANK_SCAN_CHAINS-1:0] scan_out
);

  logic                        reset;
  logic [1:0]                  ecc_inject;
  logic                        ecc_target;
  logic [ISSUE_W-1:0]          issue_op;
  logic [NUM_CONTEXTS-1:0]     issue_mask;
  logic                        issue_sweep_seg;
  logic [SEQ_W-1:0]            issue_seq;
  logic [1:0]                  issue_psize;
  logic [EPN_W-1:0]            issue_epn;
  logic [CTX_W-1:0]            issue_ctx;
  logic [SLOT_W-1:0]           issue_slot;
  logic [PAYLOAD_W-1:0]        issue_data;
  logic                        lookup_waiting;
  logic                        reads_held;
  logic                        sweep_busy;
  logic                        sweep_step;
  logic                        sweep_last;
  logic [SET_W-1:0]            sweep_set;
  logic                        segment_hit;
  logic [1:0]                  segment_psize;
  logic [VSID_W-1:0]           segment_vsid;
  logic [SET_W-1:0]            access_set;
  logic                        tag_read;
  logic                        data_read;
  logic                        write;
  logic [WAY_W-1:0]            write_way;
  logic [PAYLOAD_W-1:0]        write_tag;
  logic [WAYS*CODEWORD_W-1:0]  tag_words;
  logic [WAYS*CODEWORD_W-1:0]  data_words;
  logic [SET_W-1:0]            check_set;
  logic [WAYS-1:0]             check_valid;
  logic [PLRU_W-1:0]           check_plru;
  logic                        plru_write;
  logic [PLRU_W-1:0]           plru_value;
  logic [SET_W-1:0]            clear_set;
  logic [WAYS-1:0]             clear_ways;
  logic                        fill_ready;
  logic                        reports_waiting;

  // register the reset and the settings at their pins
  always_ff @(posedge clk) begin
    reset <= !rst_n;
    ecc_inject <= cfg_ecc_inject;
    ecc_target <= cfg_ecc_target;
  end

  // tie off the chains, which are stitched after synthesis
  assign scan_out = '0;

  // queues, arbiter and interlocks
  tsu_bank_ctrl u_ctrl (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .cmd_valid       (cmd_valid),
    .cmd_op          (cmd_op),
    .cmd_sweep_seg   (cmd_sweep_seg),
    .cmd_mask        (cmd_mask),
    .cmd_seq         (cmd_seq),
    .cmd_psize       (cmd_psize),
    .cmd_epn         (cmd_epn),
    .cmd_ctx         (cmd_ctx),
    .cmd_data        (cmd_data),
    .req_valid       (req_valid),
    .req_slot        (req_slot),
    .req_ctx         (req_ctx),
    .req_epn         (req_epn),
    .ack_credit      (ack_credit),
    .issue_op        (issue_op),
    .issue_mask      (issue_mask),
    .issue_sweep_seg (issue_sweep_seg),
    .issue_seq       (issue_seq),
    .issue_psize     (issue_psize),
    .issue_epn       (issue_epn),
    .issue_ctx       (issue_ctx),
    .issue_slot      (issue_slot),
    .issue_data      (issue_data),
    .lookup_waiting  (lookup_waiting),
    .reads_held      (reads_held),
    .sweep_busy      (sweep_busy),
    .sweep_step      (sweep_step),
    .sweep_last      (sweep_last),
    .fill_ready      (fill_ready),
    .reports_waiting (reports_waiting)
  );

  // segment cache
  tsu_seg_cache #(
    .SEG_ENTRIES (SEG_ENTRIES)
  ) u_seg_cache (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .issue_op      (issue_op),
    .key_ctx       (issue_ctx),
    .key_esid      (issue_epn[EPN_W-1:EPN_W-ESID_W]),
    .clear_mask    (issue_mask),
    .clear_segment (issue_sweep_seg),
    .fill_vsid     (issue_data[VSID_W-1:0]),
    .fill_psize    (issue_psize),
    .hit           (segment_hit),
    .vsid          (segment_vsid),
    .psize         (segment_psize)
  );

  // sweep sequencer
  tsu_sweep u_sweep (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .issue_op       (issue_op),
    .lookup_waiting (lookup_waiting),
    .reads_held     (reads_held),
    .busy           (sweep_busy),
    .step           (sweep_step),
    .last           (sweep_last),
    .set            (sweep_set)
  );

  // read pipeline, responses and acknowledgments
  tsu_bank_read u_read (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .issue_op        (issue_op),
    .issue_mask      (issue_mask),
    .issue_sweep_seg (issue_sweep_seg),
    .issue_seq       (issue_seq),
    .issue_psize     (issue_psize),
    .issue_epn       (issue_epn),
    .issue_ctx       (issue_ctx),
    .issue_slot      (issue_slot),
    .segment_hit     (segment_hit),
    .segment_psize   (segment_psize),
    .segment_vsid    (segment_vsid),
    .sweep_set       (sweep_set),
    .access_set      (access_set),
    .tag_read        (tag_read),
    .data_read       (data_read),
    .write           (write),
    .write_way       (write_way),
    .write_tag       (write_tag),
    .tag_words       (tag_words),
    .data_words      (data_words),
    .check_set       (check_set),
    .check_valid     (check_valid),
    .check_plru      (check_plru),
    .plru_write      (plru_write),
    .plru_value      (plru_value),
    .clear_set       (clear_set),
    .clear_ways      (clear_ways),
    .fill_ready      (fill_ready),
    .reports_waiting (reports_waiting),
    .rsp_valid       (rsp_valid),
    .rsp_slot        (rsp_slot),
    .rsp_status      (rsp_status),
    .rsp_psize       (rsp_psize),
    .rsp_data        (rsp_data),
    .rsp_seq         (rsp_seq),
    .ack_done        (ack_done),
    .ack_ecc_corr    (ack_ecc_corr),
    .ack_ecc_uncorr  (ack_ecc_uncorr),
    .ack_ecc_info    (ack_ecc_info)
  );

  // SRAMs, valid bits and PLRU
  tsu_tlb_array u_array (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .cfg_ecc_inject (ecc_inject),
    .cfg_ecc_target (ecc_target),
    .access_set     (access_set),
    .tag_read       (tag_read),
    .data_read      (data_read),
    .write          (write),
    .write_way      (write_way),
    .write_tag      (write_tag),
    .write_data     (issue_data),
    .tag_words      (tag_words),
    .data_words     (data_words),
    .check_set      (check_set),
    .check_valid    (check_valid),
    .check_plru     (check_plru),
    .plru_write     (plru_write),
    .plru_value     (plru_value),
    .clear_set      (clear_set),
    .clear_ways     (clear_ways)
  );

endmodule
