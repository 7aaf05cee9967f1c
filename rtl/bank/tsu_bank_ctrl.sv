// Bank command and lookup control

module tsu_bank_ctrl
  import tsu_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_en,

  // commands
  input  logic                    cmd_valid,
  input  logic [1:0]              cmd_op,
  input  logic                    cmd_sweep_seg,
  input  logic [NUM_CONTEXTS-1:0] cmd_mask,
  input  logic [SEQ_W-1:0]        cmd_seq,
  input  logic [1:0]              cmd_psize,
  input  logic [EPN_W-1:0]        cmd_epn,
  input  logic [CTX_W-1:0]        cmd_ctx,
  input  logic [PAYLOAD_W-1:0]    cmd_data,

  // lookups
  input  logic                    req_valid,
  input  logic [SLOT_W-1:0]       req_slot,
  input  logic [CTX_W-1:0]        req_ctx,
  input  logic [EPN_W-1:0]        req_epn,

  // credit return
  output logic                    ack_credit,

  // issue bus, stage G
  output logic [ISSUE_W-1:0]      issue_op,
  output logic [NUM_CONTEXTS-1:0] issue_mask,
  output logic                    issue_sweep_seg,
  output logic [SEQ_W-1:0]        issue_seq,
  output logic [1:0]              issue_psize,
  output logic [EPN_W-1:0]        issue_epn,
  output logic [CTX_W-1:0]        issue_ctx,
  output logic [SLOT_W-1:0]       issue_slot,
  output logic [PAYLOAD_W-1:0]    issue_data,

  // sweep sequencer, fill write and report hold
  output logic                    lookup_waiting,
  output logic                    reads_held,
  input  logic                    sweep_busy,
  input  logic                    sweep_step,
  input  logic                    sweep_last,
  input  logic                    fill_ready,
  input  logic                    reports_waiting
);

  localparam int OPERAND_W       = CTX_W + PAYLOAD_W;
  localparam int COMMAND_W       = 2 + 1 + 2 + EPN_W + OPERAND_W;
  localparam int LOOKUP_W        = SLOT_W + CTX_W + EPN_W;
  localparam int COMMAND_INDEX_W = $clog2(CMD_CREDITS);
  localparam int LOOKUP_INDEX_W  = $clog2(LKP_CREDITS);
  localparam int COMMAND_COUNT_W = $clog2(CMD_CREDITS + 1);
  localparam int LOOKUP_COUNT_W  = $clog2(LKP_CREDITS + 1);

  // queued command
  // The operand holds a fill's context tag and data, or a probe's or sweep's sequence number and mask.
  typedef struct packed {
    logic [1:0]           op;
    logic                 sweep_seg;
    logic [1:0]           psize;
    logic [EPN_W-1:0]     epn;
    logic [OPERAND_W-1:0] operand;
  } command_t;

  // queued lookup
  typedef struct packed {
    logic [SLOT_W-1:0] slot;
    logic [CTX_W-1:0]  ctx;
    logic [EPN_W-1:0]  epn;
  } lookup_t;

  logic                             input_command_valid;
  logic                             input_command_enable;
  logic                             input_command_clock;
  logic [1:0]                       input_op;
  logic                             input_sweep_seg;
  logic [NUM_CONTEXTS-1:0]          input_mask;
  logic [SEQ_W-1:0]                 input_seq;
  logic [1:0]                       input_psize;
  logic [EPN_W-1:0]                 input_epn;
  logic [CTX_W-1:0]                 input_ctx;
  logic [PAYLOAD_W-1:0]             input_data;
  logic                             input_is_fill;
  command_t                         input_command;
  logic                             input_lookup_valid;
  logic                             input_lookup_enable;
  logic                             input_lookup_clock;
  lookup_t                          input_lookup;

  logic [CMD_CREDITS*COMMAND_W-1:0] command_entries;
  logic [COMMAND_INDEX_W-1:0]       command_read_pointer;
  logic [COMMAND_INDEX_W-1:0]       command_write_pointer;
  logic [COMMAND_COUNT_W-1:0]       command_count;
  logic                             head_started;
  logic                             command_empty;
  logic                             command_accept;
  logic                             command_push;
  logic                             command_pop;
  logic                             command_leaving;
  logic                             command_starting;
  logic                             command_state_enable;
  logic                             command_state_clock;
  command_t                         queue_command;
  command_t                         head_command;
  logic                             command_ready;
  logic [ISSUE_W-1:0]               command_issue_op;
  logic [CTX_W-1:0]                 head_command_ctx;
  logic [PAYLOAD_W-1:0]             head_command_data;

  logic [LKP_CREDITS*LOOKUP_W-1:0]  lookup_entries;
  logic [LOOKUP_INDEX_W-1:0]        lookup_read_pointer;
  logic [LOOKUP_INDEX_W-1:0]        lookup_write_pointer;
  logic [LOOKUP_COUNT_W-1:0]        lookup_count;
  logic                             lookup_empty;
  logic                             lookup_accept;
  logic                             lookup_push;
  logic                             lookup_pop;
  logic                             lookup_state_enable;
  logic                             lookup_state_clock;
  lookup_t                          queue_lookup;
  lookup_t                          head_lookup;
  logic                             lookup_ready;
  logic [1:0]                       lookup_wait;
  logic                             lookup_overdue;
  logic                             lookup_wait_enable;
  logic                             lookup_wait_clock;

  logic                             fill_reading;
  logic                             fill_stage_r;
  logic                             fill_stage_c;
  logic                             fill_pending;
  logic                             sweep_starting;
  logic                             sweep_busy_next;
  logic [1:0]                       sweep_phase;
  logic [1:0]                       sweep_phase_next;
  logic                             sweep_phase_enable;
  logic                             sweep_phase_clock;
  logic                             lookup_turn;

  logic [ISSUE_W-1:0]               next_op;
  logic                             take_lookup;
  logic [ISSUE_W-1:0]               issue_op_register;
  logic                             issue_enable;
  logic                             issue_clock;
  logic [OPERAND_W-1:0]             issue_operand;

  // take the valid pins without reset
  // A command that the hub issues in its first cycle out of reset reaches these flops at the end of
  // the bank's last reset cycle, so clearing them in reset would lose it. The queues ignore them in reset.
  always_ff @(posedge clk) begin
    input_command_valid <= cmd_valid;
    input_lookup_valid <= req_valid;
  end

  // register the command fields
  assign input_command_enable = cmd_valid || reset;

  tsu_clock_gate u_input_command_gate (
    .clk       (clk),
    .enable    (input_command_enable),
    .scan_en   (scan_en),
    .gated_clk (input_command_clock)
  );

  always_ff @(posedge input_command_clock) begin
    input_op <= cmd_op;
    input_sweep_seg <= cmd_sweep_seg;
    input_mask <= cmd_mask;
    input_seq <= cmd_seq;
    input_psize <= cmd_psize;
    input_epn <= cmd_epn;
    input_ctx <= cmd_ctx;
    input_data <= cmd_data;
  end

  // register the lookup fields
  assign input_lookup_enable = req_valid || reset;

  tsu_clock_gate u_input_lookup_gate (
    .clk       (clk),
    .enable    (input_lookup_enable),
    .scan_en   (scan_en),
    .gated_clk (input_lookup_clock)
  );

  always_ff @(posedge input_lookup_clock) begin
    input_lookup.slot <= req_slot;
    input_lookup.ctx <= req_ctx;
    input_lookup.epn <= req_epn;
  end

  // pack the command
  assign input_is_fill = input_op == BANK_FILL_PAGE || input_op == BANK_FILL_SEG;

  always_comb begin
    input_command.op = input_op;
    input_command.sweep_seg = input_sweep_seg;
    input_command.psize = input_psize;
    input_command.epn = input_epn;
    input_command.operand = input_is_fill ? {input_ctx, input_data} : OPERAND_W'({input_seq, input_mask});
  end

  // command queue
  // The head stays in the queue while it runs: a page fill until its write, a sweep until its last set.
  assign command_empty = command_count == '0;
  assign command_accept = input_command_valid && !reset;
  assign command_push = command_accept && !(command_empty && command_leaving);
  assign command_pop = command_leaving && !command_empty;

  for (genvar e = 0; e < CMD_CREDITS; e++) begin : g_command
    logic     entry_enable;
    logic     entry_clock;
    command_t entry;

    assign entry_enable = reset || (command_push && command_write_pointer == COMMAND_INDEX_W'(e));

    tsu_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (entry_enable),
      .scan_en   (scan_en),
      .gated_clk (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry <= input_command;
    end

    assign command_entries[e*COMMAND_W +: COMMAND_W] = entry;
  end

  assign command_state_enable = reset || command_push || command_pop || command_starting;

  tsu_clock_gate u_command_state_gate (
    .clk       (clk),
    .enable    (command_state_enable),
    .scan_en   (scan_en),
    .gated_clk (command_state_clock)
  );

  always_ff @(posedge command_state_clock) begin
    if (reset) begin
      command_read_pointer <= '0;
      command_write_pointer <= '0;
      command_count <= '0;
      head_started <= 1'b0;
    end
    else begin
      if (command_pop) begin
        command_read_pointer <= command_read_pointer == COMMAND_INDEX_W'(CMD_CREDITS - 1) ? '0 : command_read_pointer + 1'b1;
      end
      if (command_push) begin
        command_write_pointer <= command_write_pointer == COMMAND_INDEX_W'(CMD_CREDITS - 1) ? '0 : command_write_pointer + 1'b1;
      end
      command_count <= command_count + COMMAND_COUNT_W'(command_push) - COMMAND_COUNT_W'(command_pop);
      head_started <= command_starting || (head_started && !command_leaving);
    end
  end

  // take the input register when the queue is empty
  assign queue_command = command_entries[command_read_pointer*COMMAND_W +: COMMAND_W];
  assign head_command = command_empty ? input_command : queue_command;
  assign command_ready = (!command_empty || command_accept) && !head_started;

  always_comb begin
    case (head_command.op)
      BANK_PROBE:     command_issue_op = ISSUE_PROBE;
      BANK_SWEEP:     command_issue_op = ISSUE_SWEEP_START;
      BANK_FILL_PAGE: command_issue_op = ISSUE_FILL_READ;
      BANK_FILL_SEG:  command_issue_op = ISSUE_SEG_FILL;
    endcase
  end

  // lookup queue
  assign lookup_empty = lookup_count == '0;
  assign lookup_accept = input_lookup_valid && !reset;
  assign lookup_push = lookup_accept && !(lookup_empty && take_lookup);
  assign lookup_pop = take_lookup && !lookup_empty;

  for (genvar e = 0; e < LKP_CREDITS; e++) begin : g_lookup
    logic    entry_enable;
    logic    entry_clock;
    lookup_t entry;

    assign entry_enable = reset || (lookup_push && lookup_write_pointer == LOOKUP_INDEX_W'(e));

    tsu_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (entry_enable),
      .scan_en   (scan_en),
      .gated_clk (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry <= input_lookup;
    end

    assign lookup_entries[e*LOOKUP_W +: LOOKUP_W] = entry;
  end

  assign lookup_state_enable = reset || lookup_push || lookup_pop;

  tsu_clock_gate u_lookup_state_gate (
    .clk       (clk),
    .enable    (lookup_state_enable),
    .scan_en   (scan_en),
    .gated_clk (lookup_state_clock)
  );

  always_ff @(posedge lookup_state_clock) begin
    if (reset) begin
      lookup_read_pointer <= '0;
      lookup_write_pointer <= '0;
      lookup_count <= '0;
    end
    else begin
      if (lookup_pop) begin
        lookup_read_pointer <= lookup_read_pointer == LOOKUP_INDEX_W'(LKP_CREDITS - 1) ? '0 : lookup_read_pointer + 1'b1;
      end
      if (lookup_push) begin
        lookup_write_pointer <= lookup_write_pointer == LOOKUP_INDEX_W'(LKP_CREDITS - 1) ? '0 : lookup_write_pointer + 1'b1;
      end
      lookup_count <= lookup_count + LOOKUP_COUNT_W'(lookup_push) - LOOKUP_COUNT_W'(lookup_pop);
    end
  end

  assign queue_lookup = lookup_entries[lookup_read_pointer*LOOKUP_W +: LOOKUP_W];
  assign head_lookup = lookup_empty ? input_lookup : queue_lookup;
  assign lookup_ready = !lookup_empty || lookup_accept;

  // count the head lookup's wait, up to three cycles
  assign lookup_overdue = lookup_wait == 2'd3;
  assign lookup_wait_enable = reset || lookup_ready;

  tsu_clock_gate u_lookup_wait_gate (
    .clk       (clk),
    .enable    (lookup_wait_enable),
    .scan_en   (scan_en),
    .gated_clk (lookup_wait_clock)
  );

  always_ff @(posedge lookup_wait_clock) begin
    if (reset || take_lookup) begin
      lookup_wait <= '0;
    end
    else if (!lookup_overdue) begin
      lookup_wait <= lookup_wait + 1'b1;
    end
  end

  // follow a fill's read to stage C
  assign fill_reading = issue_op == ISSUE_FILL_READ;
  assign fill_pending = fill_reading || fill_stage_r;

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_stage_r <= 1'b0;
      fill_stage_c <= 1'b0;
    end
    else begin
      fill_stage_r <= fill_reading;
      fill_stage_c <= fill_stage_r;
    end
  end

  // predict the sweep sequencer's next cycle
  // The issue bus is registered, so the choice between a sweep step and a lookup is made one cycle
  // ahead. The phase repeats the sequencer's own count, which gives every fourth cycle to a lookup.
  assign sweep_starting = issue_op == ISSUE_SWEEP_START;
  assign sweep_busy_next = sweep_starting || (sweep_busy && !sweep_last);
  assign sweep_phase_next = sweep_starting ? '0 : sweep_phase + 1'b1;
  assign lookup_turn = sweep_phase_next == 2'd3 && lookup_ready;
  assign sweep_phase_enable = reset || sweep_starting || sweep_busy;

  tsu_clock_gate u_sweep_phase_gate (
    .clk       (clk),
    .enable    (sweep_phase_enable),
    .scan_en   (scan_en),
    .gated_clk (sweep_phase_clock)
  );

  always_ff @(posedge sweep_phase_clock) begin
    sweep_phase <= sweep_phase_next;
  end

  // choose the operation for the next cycle
  // A fill's write comes first, and no read is granted while it is pending or while ECC reports
  // wait. During a sweep the sequencer decides. Otherwise the head command goes first unless a
  // lookup has waited three cycles.
  always_comb begin
    next_op = ISSUE_NONE;
    take_lookup = 1'b0;
    if (reset) begin
      next_op = ISSUE_NONE;
    end
    else if (fill_stage_c) begin
      next_op = ISSUE_FILL_WRITE;
    end
    else if (fill_pending || reports_waiting) begin
      next_op = ISSUE_NONE;
    end
    else if (sweep_busy_next) begin
      next_op = lookup_turn ? ISSUE_LOOKUP : ISSUE_SWEEP;
      take_lookup = lookup_turn;
    end
    else if (lookup_ready && (lookup_overdue || !command_ready)) begin
      next_op = ISSUE_LOOKUP;
      take_lookup = 1'b1;
    end
    else if (command_ready) begin
      next_op = command_issue_op;
    end
  end

  // release the head command
  // A probe or segment fill leaves at issue, a page fill at its write and a sweep at its last set.
  assign command_leaving = next_op == ISSUE_PROBE || next_op == ISSUE_SEG_FILL || next_op == ISSUE_FILL_WRITE || sweep_last;
  assign command_starting = next_op == ISSUE_FILL_READ || next_op == ISSUE_SWEEP_START;

  // register the credit and the sequencer's view of the next issue
  always_ff @(posedge clk) begin
    if (reset) begin
      ack_credit <= 1'b0;
      lookup_waiting <= 1'b0;
      reads_held <= 1'b0;
    end
    else begin
      ack_credit <= command_leaving;
      lookup_waiting <= lookup_ready;
      reads_held <= reports_waiting;
    end
  end

  // register the issue bus
  always_ff @(posedge clk) begin
    issue_op_register <= next_op;
  end

  // issue nothing in reset
  assign issue_op = reset ? ISSUE_NONE : issue_op_register;

  // split the operand
  assign head_command_ctx = head_command.operand[OPERAND_W-1:PAYLOAD_W];
  assign head_command_data = head_command.operand[PAYLOAD_W-1:0];
  assign issue_enable = reset || next_op != ISSUE_NONE;

  tsu_clock_gate u_issue_gate (
    .clk       (clk),
    .enable    (issue_enable),
    .scan_en   (scan_en),
    .gated_clk (issue_clock)
  );

  always_ff @(posedge issue_clock) begin
    issue_sweep_seg <= head_command.sweep_seg;
    issue_psize <= head_command.psize;
    issue_epn <= take_lookup ? head_lookup.epn : head_command.epn;
    issue_operand <= {take_lookup ? head_lookup.ctx : head_command_ctx, head_command_data};
    issue_slot <= head_lookup.slot;
  end

  assign issue_mask = issue_operand[NUM_CONTEXTS-1:0];
  assign issue_seq = issue_operand[NUM_CONTEXTS +: SEQ_W];
  assign issue_data = issue_operand[PAYLOAD_W-1:0];
  assign issue_ctx = issue_operand[OPERAND_W-1:PAYLOAD_W];

  // check the predictions
  // The checks wait for the bank's first reset: a gate-level run starts every register at random,
  // and at the top the bank's reset comes from the top's own reset registers, so a bank can run a
  // few cycles before any reset reaches it. Synthesis leaves the checks and their flag out. The
  // blocks are plain always blocks, because Icarus warns about an assertion in always_ff.
`ifndef SYNTHESIS
  logic checks_armed = 1'b0;

  always @(posedge clk) begin
    if (reset) begin
      checks_armed <= 1'b1;
    end else if (checks_armed) begin
      assert (fill_ready == (issue_op == ISSUE_FILL_WRITE));
      assert (!sweep_busy || sweep_step == (issue_op == ISSUE_SWEEP));
    end
  end
`endif

endmodule
