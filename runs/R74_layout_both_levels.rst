R74 both levels laid out again, the bank signed off
===================================================

Both levels from their sources on a new machine, at b031a28 for the bank
and 817dd82 for the top (the RTL of c8b5fb9; the top's global placement
stopped at an overflow of 0.25 with two reweights, R73).

Bank
----

``make bank-built`` ran from 02:56:40 to about 04:45 (1 h 49 min), its
detailed routing and routed ECO on fourteen threads, beside R73's
trials. The routers again stalled on the six gap-obstruction markers
that the finish stage takes out. Then::

    signoff run signoff/tsu_bank.toml -j 7 --record --out build/signoff/tsu_bank
    SIGNOFF PASS tsu_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

in 14 min, its figures written to ``runs/signoff.csv``. The inputs are
those of R67, but the layout is not the same database: the figures moved
a little.

=====================================  ==============  ==============
figure                                 R67             R74
=====================================  ==============  ==============
setup slack, func SS                   +13.7 ps        +17.4 ps
hold slack, func FF                    +5.5 ps         +5.8 ps
cell area                              3,569.9 um2     3,570.8 um2
placed cells                           22,842          22,866
utilization                            52.9%           52.9%
wire length                            170,096 um      170,264 um
power (workload, TT)                   24.20 mW        24.18 mW
IR drop, VDD / VSS                     0.23%           0.23% / 0.22%
=====================================  ==============  ==============

The worst setup path is ``u_ctrl/issue_epn[20]`` to a valid-bit clock
gate (``u_array/g_group[6].u_valid_gate``), and the worst hold path the
scan path from ``u_read/data_c[187]`` to ``u_read/tag_c[170]`` at FF. DRC, LVS, the router's check, equivalence, the
gate-level runs and the mutant draw passed (27 of 30 and 19 of 20 with
the bench of that commit).

Top
---

``make top-final`` from 04:46, eight threads:

=====================  ============================  ==================
stage                  setup at SS                   hold
=====================  ============================  ==================
placement (ideal)      -19.5 ps, TNS -310.7 ps       -8.9 ps (FF)
clock tree             -412.5 ps                     -50.8 ps (FF)
global route           -188.3 ps, TNS -50,061.2 ps   +25.1 ps (SS), +2.7 ps (FF)
=====================  ============================  ==================

The global route had no overflow. Setup repair met 1,578 failing
endpoints and left 502; hold was repaired by 2,797 delay cells in four
passes. The run was stopped at 06:38 as its detailed routing began: with
this much setup left, a routed ECO of threshold swaps cannot close it.
No sign-off run was made on this top.

The worst path, as in R73's trial::

    u_inv_ctrl/inv_mask[2] (clock at 543.6 ps)
    -> hub: the slots' rewrite marks, the merge's pick of the mark
    -> the answer's data forced to 0 for no-context
    -> u_lkp_port/lkp_rsp_data[37] (clock at 417.0 ps)               -188.31 ps

Its data take 1,203 ps against 1,128 ps of period less uncertainty and
setup, and the capture clock is 127 ps earlier than the launch. The
project's clock report on the two databases:

=========================  =====================  =====================
clk registers, SS          clock tree (placement  global route (its
                           estimate)              estimate)
=========================  =====================  =====================
tap 0 mean                 483.3 ps               538.0 ps
tap 1 mean                 482.8 ps               545.9 ps
tap 2 mean                 481.4 ps               513.1 ps
tap 3 mean                 494.7 ps               520.4 ps
tap 4 mean (761 regs)      487.3 ps               439.7 ps
spread, all                45.7 ps                144.5 ps
banks' mean internal       -11.2 ps               -13.0 ps
arrival against the regs'
=========================  =====================  =====================

So two causes remain. The tree, balanced on the placement estimate,
falls apart on the global route's: the fifth tap's registers (the lookup
port's among them) come 74 to 106 ps before the other taps'. And the
reworked hub's path from the rewrite mark through the merge to the
lookup port's data is about 75 ps longer than a cycle on this placement.

A trial on R73's global route database (scratch, not in the flow) trimmed
the tree again on the global route's estimate, with the clock tree
stage's own trim against the median of all registers, and routed the 275
new buffers incrementally: setup went from -142.6 to -103.8 ps at SS
(TNS -32,344 to -20,548 ps), the registers' spread from 117.4 to 61.2
ps, and hold at FF from +15.0 to -16.2 ps before any repair. The worst
path stayed the one above.

The same trim on this top's own global route database (scratch) took
setup from -188.3 to -142.8 ps at SS (TNS -50,984 to -29,534 ps in that
session) and the registers from 424.2-568.7 ps to 506.3-568.7 ps, with
419 buffers in 261 leaf groups, and left hold at FF at -39.7 ps before
repair. The worst paths stayed the lookup port's response registers.

In the hub a marked answer is one whose slot was marked by a rewrite
sweep, or whose context the sweep issued in this very cycle covers
(``inv_mask`` from invalidation control, selected by each slot's context).
That second term puts invalidation control's register, each slot's
context select, the merge's pick and the forcing of every data bit to 0
in one path. A hit that leaves the merge in the sweep's issue cycle read
its bank before the sweep, like one already in the South queue, whose
answer leaves unchanged; a miss leaving in that cycle still needs the
term, to take the mark to walk control.

The project checks that need only the bank, on its R74 netlist and
database, one after another: ``make scan-sim-bank`` (``shift: 12 of 12
chains passed, 4382 flops on chains of 356 to 366, 0 on no chain``),
``make bank-utilization`` (52.9%, and the 5% to 10% band failing as it
should) and ``make latency-bank-netlist`` (the top's RTL with this bank's
netlist in all eight banks: latencies 12 and 12 cycles, interval 1.39,
sweep 146 cycles, rates 1.000, 0.890 and 0.446, ``PASS, every figure
within its bound``). ``make latency-rtl`` at the same commit gave the
same figures on the RTL, also with a sweep of 146 cycles in the longer
sweep stream of R75's bench. The bank's SLVT share on its final database
(``scripts/slvt_share.tcl``, the bank's half of ``make slvt-share``): 281
SLVT cells of 22,866, 1.2% against 28%.

A scratch run of this top's global route stage from its clock tree
database, with the same trim after the first route and repair and before
setup repair (780 buffers in 536 leaf groups, registers 536.2 to 584.9 ps
before setup repair), ended at -147.4 ps setup at SS (TNS -33,399.9 ps,
464 endpoints after repair), +22.9 ps hold at SS and +15.0 ps at FF, with
2,664 delay cells. The trim is not in the flow: the hub's marked-answer
path still misses by about as much as it did.
