// Hashed page walker

module tsu_walker (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         active,
  input  logic         walk_req_valid,
  output logic         walk_req_ready,
  input  logic [63:0]  walk_req_data,
  output logic         walk_fill_valid,
  input  logic         walk_fill_ready,
  output logic [127:0] walk_fill_data
);

  import tsu_ref_model_pkg::*;

  // a walk between its launch and its refill
  typedef struct {
    logic [127:0] fill;
    longint       due;
    logic [23:0]  vsid;
    bit           page;
  } walk_t;

  // settings
  int           req_ready_pct;
  int           latency_min;
  int           latency_max;
  bit           hold_all;
  bit           hold_segments;
  bit           hold_vsid_on;
  logic [23:0]  hold_vsid;
  bit           random_reserved;

  // state
  walk_t        pending[$];
  logic [127:0] extra[$];
  bit           in_flight[16];
  bit           kind_of[16];
  logic [63:0]  walk_of[16];
  bit           sending_extra;
  longint       launched;
  longint       held_seen;
  logic [63:0]  last_walk;

  // last launch and last refill of a segment walk, by LPID, PID and ESID
  longint       segment_walk_t[logic [43:0]];
  longint       segment_fill_t[logic [43:0]];

  initial begin
    req_ready_pct = 100;
    latency_min = 4;
    latency_max = 30;
    hold_all = 0;
    hold_segments = 0;
    hold_vsid_on = 0;
    hold_vsid = 0;
    random_reserved = 0;
    sending_extra = 0;
    launched = 0;
    held_seen = 0;
    last_walk = 0;
    for (int i = 0; i < 16; i++) begin
      in_flight[i] = 0;
      kind_of[i] = 0;
      walk_of[i] = 0;
    end
    walk_req_ready = 0;
    walk_fill_valid = 0;
    walk_fill_data = 0;
  end

  // number of walks waiting for their refill
  function int outstanding();
    return pending.size();
  endfunction

  // number of walks whose refills are held back
  function int held();
    int n;
    n = 0;
    foreach (pending[i]) begin
      if (is_held(pending[i])) begin
        n++;
      end
    end
    return n;
  endfunction

  // a walk in flight, or -1
  function int some_walk();
    for (int i = 0; i < 16; i++) begin
      if (in_flight[i]) begin
        return i;
      end
    end
    return -1;
  endfunction

  function bit is_held(input walk_t w);
    return hold_all || (hold_segments && !w.page) || (hold_vsid_on && w.page && w.vsid == hold_vsid);
  endfunction

  always @(posedge clk) begin
    walk_t w;
    int    ready[$];
    int    pick;

    // drop every walk in reset, as the walker shares rst_n
    if (!rst_n || !active) begin
      pending.delete();
      for (int i = 0; i < 16; i++) begin
        in_flight[i] = 0;
      end
      sending_extra = 0;
      walk_req_ready <= 1'b0;
      walk_fill_valid <= 1'b0;
    end else begin

      // finish the refill on the port
      if (walk_fill_valid && walk_fill_ready) begin
        if (sending_extra) begin
          scoreboard.drops_sent++;
        end else begin
          in_flight[walk_fill_data[3:0]] = 0;
          if (kind_of[walk_fill_data[3:0]]) begin
            segment_fill_t[walk_of[walk_fill_data[3:0]][48:5]] = scoreboard.now;
          end
          if (walk_fill_data[4] && !walk_fill_data[5] && walk_fill_data[7:6] != 2'd3) begin
            scoreboard.seg_fill(walk_of[walk_fill_data[3:0]][12:5], walk_of[walk_fill_data[3:0]][28:13],
                                walk_of[walk_fill_data[3:0]][48:29]);
          end
        end
        sending_extra = 0;
        walk_fill_valid <= 1'b0;
      end

      // start a walk from the memory as it is now
      if (walk_req_valid && walk_req_ready) begin
        if (in_flight[walk_req_data[3:0]]) begin
          scoreboard.error($sformatf("walk %h reuses ID %0d while its walk is in flight", walk_req_data, walk_req_data[3:0]));
        end
        in_flight[walk_req_data[3:0]] = 1;
        kind_of[walk_req_data[3:0]] = walk_req_data[4];
        walk_of[walk_req_data[3:0]] = walk_req_data;
        w.fill = scoreboard.walk(walk_req_data);
        if (random_reserved) begin
          w.fill[127:65] = {$urandom, $urandom};
          if (!w.fill[4]) begin
            w.fill[7:6] = 2'($urandom);
          end else begin
            w.fill[64:48] = 17'($urandom);
          end
        end
        w.due = scoreboard.now + longint'($urandom_range(latency_min, latency_max));
        w.vsid = walk_req_data[38:15];
        w.page = !walk_req_data[4];
        pending.push_back(w);
        launched++;
        last_walk = walk_req_data;
        if (scoreboard.trace) begin
          $display("trace cycle %0d: walk %h", scoreboard.now, walk_req_data);
        end
        if (walk_req_data[4]) begin
          segment_walk_t[walk_req_data[48:5]] = scoreboard.now;
          scoreboard.seg_walk(walk_req_data[12:5], walk_req_data[28:13], walk_req_data[48:29]);
        end
      end

      // offer the next refill, in any order
      if (!walk_fill_valid || walk_fill_ready) begin
        if (extra.size() > 0) begin
          walk_fill_data <= extra.pop_front();
          walk_fill_valid <= 1'b1;
          sending_extra = 1;
        end else begin
          ready.delete();
          foreach (pending[i]) begin
            if (pending[i].due <= scoreboard.now && !is_held(pending[i])) begin
              ready.push_back(i);
            end else if (is_held(pending[i])) begin
              held_seen++;
            end
          end
          if (ready.size() > 0) begin
            pick = ready[$urandom_range(0, ready.size() - 1)];
            walk_fill_data <= pending[pick].fill;
            walk_fill_valid <= 1'b1;
            pending.delete(pick);
          end
        end
      end

      walk_req_ready <= $urandom_range(0, 99) < req_ready_pct;
    end
  end

endmodule
