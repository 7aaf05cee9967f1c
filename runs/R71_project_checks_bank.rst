R71 project checks on R67's bank and the current RTL
====================================================

The project checks that need no routed top, run one after another in
the clone of R67 at c8b5fb9 (the reworked hub), on R67's bank. Each
passed (exit status 0):

* ``make latency-rtl``: built in 240 s; workload 57,394 cycles, sweep
  stream 39,936, rate 7,218::

      latency-rtl: inv_latency_cycles 12 (workload) against the bound of 14: met
      latency-rtl: lookup_latency_cycles 12 (workload) against the bound of 13: met
      latency-rtl: inv_interval_cycles 1.39 (workload) against the bound of 2: met
      latency-rtl: sweep_cycles 148 (sweep_stream) against the bound of 300: met
      latency-rtl: lookup_rate_spread 1 (rate) against the lower bound of 0.995: met
      latency-rtl: lookup_rate_two_banks 0.89 (rate) against the lower bound of 0.885: met
      latency-rtl: lookup_rate_one_bank 0.446 (rate) against the lower bound of 0.444: met
      latency-rtl: PASS, every figure within its bound

* ``make latency-bank-netlist`` (the top's RTL with R67's bank netlist in
  all eight banks): built in 437 s, the same seven figures, each met,
  ``latency-bank-netlist: PASS, every figure within its bound``;
* ``make latency-broken``: every case log fails for its own reason,
  including the new one, ``lookup_rate_one_bank is 0.334, under the
  bound of 0.444``;
* ``make scan-sim-bank``: ``shift: 12 of 12 chains passed, 4382 flops
  on chains of 356 to 366, 0 on no chain``;
* ``make bank-utilization``: 6,504.3 um2 of a 12,294.8 um2 core, 52.9%;
* the SLVT share of the bank alone (``scripts/slvt_share.tcl``, which
  ``make slvt-share`` runs for both levels): 260 SLVT cells of 22,842,
  1.1% against 28%.

Not run, for want of a routed top on the current RTL: ``latency-top-netlist``,
``scan-sim-top``, the top's SLVT share, flat timing, the budgets at the
eight instances, the bus plan check, the hand-off and its read-back, and
the clock report.
