// Segment cache

module tsu_seg_cache
  import tsu_pkg::*;
#(
  parameter int SEG_ENTRIES = 16
) (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_en,
  input  logic [ISSUE_W-1:0]      issue_op,

  // key of a lookup or a fill, and ESID of a segment sweep
  input  logic [CTX_W-1:0]        key_ctx,
  input  logic [ESID_W-1:0]       key_esid,

  // sweep start
  input  logic [NUM_CONTEXTS-1:0] clear_mask,
  input  logic                    clear_segment,

  // segment fill
  input  logic [VSID_W-1:0]       fill_vsid,
  input  logic [1:0]              fill_psize,

  // lookup result, in the same cycle
  output logic                    hit,
  output logic [VSID_W-1:0]       vsid,
  output logic [1:0]              psize
);

  localparam int INDEX_W = $clog2(SEG_ENTRIES);

  logic                                fill;
  logic                                clear;
  logic [SEG_ENTRIES-1:0]              valid;
  logic [SEG_ENTRIES-1:0]              valid_next;
  logic [SEG_ENTRIES*CTX_W-1:0]        entry_ctx;
  logic [SEG_ENTRIES*ESID_W-1:0]       entry_esid;
  logic [SEG_ENTRIES*VSID_W-1:0]       entry_vsid;
  logic [SEG_ENTRIES*2-1:0]            entry_psize;
  logic [SEG_ENTRIES-1:0]              esid_match;
  logic [SEG_ENTRIES-1:0]              key_match;
  logic [SEG_ENTRIES-1:0]              clear_match;
  logic [SEG_ENTRIES-1:0]              free;
  logic [SEG_ENTRIES-1:0]              unkept;
  logic [SEG_ENTRIES-1:0]              pointed;
  logic [SEG_ENTRIES-1:0]              victim;
  logic [SEG_ENTRIES-1:0]              target;
  logic [SEG_ENTRIES-1:0]              written;
  logic                                replace;
  logic [INDEX_W-1:0]                  pointer;
  logic                                valid_clock;
  logic                                pointer_clock;
  logic                                lookup;
  logic [SEG_ENTRIES-1:0]              kept;
  logic [SEG_ENTRIES-1:0]              aged;
  logic [9:0]                          age_count;
  logic                                age_wrap;

  assign fill = issue_op == ISSUE_SEG_FILL;
  assign clear = issue_op == ISSUE_SWEEP_START;
  assign lookup = issue_op == ISSUE_LOOKUP;

  // compare the key and the sweep's mask with every entry
  always_comb begin
    for (int e = 0; e < SEG_ENTRIES; e++) begin
      esid_match[e] = entry_esid[e*ESID_W +: ESID_W] == key_esid;
      key_match[e] = valid[e] && esid_match[e] && entry_ctx[e*CTX_W +: CTX_W] == key_ctx;
      clear_match[e] = valid[e] && clear_mask[entry_ctx[e*CTX_W +: CTX_W]] && (!clear_segment || esid_match[e]);
    end
  end

  // select the matching entry
  always_comb begin
    vsid = '0;
    psize = '0;
    for (int e = 0; e < SEG_ENTRIES; e++) begin
      vsid = vsid | (key_match[e] ? entry_vsid[e*VSID_W +: VSID_W] : '0);
      psize = psize | (key_match[e] ? entry_psize[e*2 +: 2] : '0);
    end
  end

  assign hit = |key_match;

  // pick a victim from the state flops alone, off the key compare
  assign free = ~valid;
  assign unkept = ~kept;
  assign pointed = SEG_ENTRIES'(1) << pointer;
  assign victim = |(pointed & unkept) ? pointed : unkept & (~unkept + 1'b1);

  // fill the same segment's entry, else the lowest free entry, else the victim
  assign target = hit ? key_match : |free ? free & (~free + 1'b1) : victim;
  assign replace = !hit && !(|free) && |unkept;
  assign written = fill ? target : '0;

  // update the valid bits on a fill or a sweep start
  assign valid_next = reset ? '0 : (valid & ~(clear ? clear_match : '0)) | written;

  tsu_clock_gate u_valid_gate (
    .clk       (clk),
    .enable    (reset || fill || clear),
    .scan_en   (scan_en),
    .gated_clk (valid_clock)
  );

  always_ff @(posedge valid_clock) begin
    valid <= valid_next;
  end

  // advance the replacement pointer when it is used
  tsu_clock_gate u_pointer_gate (
    .clk       (clk),
    .enable    (reset || (fill && replace)),
    .scan_en   (scan_en),
    .gated_clk (pointer_clock)
  );

  always_ff @(posedge pointer_clock) begin
    if (reset || pointer == INDEX_W'(SEG_ENTRIES - 1)) begin
      pointer <= '0;
    end
    else begin
      pointer <= pointer + 1'b1;
    end
  end

  // count the keep period
  assign age_wrap = &age_count;

  always_ff @(posedge clk) begin
    if (reset) begin
      age_count <= '0;
    end
    else begin
      age_count <= age_count + 1'b1;
    end
  end

  // Hold a filled entry until a lookup hits it or the count has wrapped
  // twice. Other fills would otherwise evict it before the lookup that asked
  // for it returns. Sweeps leave the kept bit, which is not read while the
  // entry is invalid.
  always_ff @(posedge clk) begin
    if (reset) begin
      kept <= '0;
      aged <= '0;
    end
    else begin
      kept <= (kept & ~(lookup ? key_match : '0) & ~(age_wrap ? aged : '0)) | written;
      aged <= (age_wrap ? '1 : aged) & ~written;
    end
  end

  // entry fields, each entry behind its own gate
  for (genvar e = 0; e < SEG_ENTRIES; e++) begin : g_entry
    logic              entry_clock;
    logic [CTX_W-1:0]  ctx_bits;
    logic [ESID_W-1:0] esid_bits;
    logic [VSID_W-1:0] vsid_bits;
    logic [1:0]        psize_bits;

    tsu_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (fill && target[e]),
      .scan_en   (scan_en),
      .gated_clk (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      ctx_bits <= key_ctx;
      esid_bits <= key_esid;
      vsid_bits <= fill_vsid;
      psize_bits <= fill_psize;
    end

    assign entry_ctx[e*CTX_W +: CTX_W] = ctx_bits;
    assign entry_esid[e*ESID_W +: ESID_W] = esid_bits;
    assign entry_vsid[e*VSID_W +: VSID_W] = vsid_bits;
    assign entry_psize[e*2 +: 2] = psize_bits;
  end

endmodule
