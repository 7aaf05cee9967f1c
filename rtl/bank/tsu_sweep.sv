// Sweep sequencer

module tsu_sweep
  import tsu_pkg::*;
(
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_en,
  input  logic [ISSUE_W-1:0] issue_op,
  input  logic               lookup_waiting,
  input  logic               reads_held,
  output logic               busy,
  output logic               step,
  output logic               last,
  output logic [SET_W-1:0]   set
);

  logic       start;
  logic       advance;
  logic [1:0] phase;
  logic       sweep_clock;

  assign start = issue_op == ISSUE_SWEEP_START;
  assign advance = issue_op == ISSUE_SWEEP;

  // give every fourth cycle to a waiting lookup, and skip the held cycles
  assign step = busy && !(phase == 2'd3 && lookup_waiting) && !reads_held;
  assign last = step && set == SET_W'(SETS - 1);

  // count the cycles and the sets
  tsu_clock_gate u_gate (
    .clk       (clk),
    .enable    (reset || start || busy),
    .scan_en   (scan_en),
    .gated_clk (sweep_clock)
  );

  always_ff @(posedge sweep_clock) begin
    if (reset) begin
      busy <= 1'b0;
    end
    else if (start) begin
      busy <= 1'b1;
    end
    else if (advance && set == SET_W'(SETS - 1)) begin
      busy <= 1'b0;
    end
  end

  always_ff @(posedge sweep_clock) begin
    if (start) begin
      set <= '0;
    end
    else if (advance) begin
      set <= set + 1'b1;
    end
  end

  always_ff @(posedge sweep_clock) begin
    if (start) begin
      phase <= '0;
    end
    else begin
      phase <= phase + 1'b1;
    end
  end

endmodule
