R78 the top laid out on the hub's registered rewrite mark
=========================================================

The top from its sources at ebee9b9's RTL (the hub's answers follow the
registered rewrite mark alone), with the global route stage of 35e04f5,
which trims the tree again on its own route's estimate before setup
repair, and the bank of R74 (its global route stage from b031a28's
``global_route.tcl``; ``make -o build/tsu_bank/grt.sum`` kept it, since
the later changes to that script leave the bank's commands as they were).
Eight threads, twelve for detailed routing.

From synthesis to setup repair
------------------------------

``make -o build/tsu_bank/grt.sum top-final`` from 09:04:

=========================  ===============================================
stage                      result
=========================  ===============================================
placement (ideal clocks)   setup -39.6 ps at SS (TNS -2,081.0 ps), hold
                           -8.9 ps at FF
clock tree                 setup -485.3 ps at SS, hold -44.5 ps at FF;
                           registers 461.3 to 518.5 ps after the trims
global route, first route  registers 479.2 to 544.3 ps on the route's
and trim                   estimate, 485.1 to 544.3 ps after 205 trim
                           buffers
setup repair               -66.4 ps at SS, 804 endpoints under the 40 ps
                           margin, worst ``u_lkp_port/stage_marked``
=========================  ===============================================

The setup-repaired database (``8_grt_setup.odb``) was written at 10:30.
The worst paths at placement were the station's response slot to a
slot's ``stale`` (the back-stale gap compare), and walk control's
``queue_valid`` through ``miss_ready``, the hub's offer and rotating pick,
the grant and the picked data to ``lkp_rsp_data``; after the clock tree,
``miss_ready`` through the merge and the lookup port's round robin into
the enable of the lookup port's stage clock gate, behind one INVx1 at
704 ps of slew, with that gate's clock 118 ps before the launch.

The hold cells did not legalize
-------------------------------

In the same session, hold repair put in 3,335, 180, 13 and 1 delay cells
in four passes (pass 1: 1,863 endpoints, worst -112.7 ps), and the
legalization of the delay cells alone, every other cell held, failed on
127 of them, chains of five (DPL-0036). The stage stopped at 10:42.

The top's hold repair is now a stage of its own (46ef95b): it reads
``8_grt_setup.odb``, routes again in full with the same layer
adjustments (now in ``grt_layers.tcl``), and legalizes the delay cells
with their neighbours freed if they do not legalize alone. Run from the
same database (``make -o build/tsu_bank/grt.sum -o build/tsu_top/grt.sum
top-final``, from 15:54), pass 1 met 1,889 endpoints, worst -63.3 ps, and
the four passes put in 2,936 delay cells, which legalized alone. The
stage ended at -112.2 ps setup at SS (TNS -11,593.6 ps) and +25.0 / +12.8
ps hold at SS / FF.

Two scratch sessions on the same database (the stage's commands up to
the delay cells' legalization, with and without ``scan_en`` free) gave
the same -63.3 ps, so the difference from the first session's -112.7 ps
lies in that session's own timing state after its incremental routes;
its cause was not found.

The clock taps on the full route
--------------------------------

The registers' arrivals read by the tree's own measure (slow corner,
the global route's estimate, scratch sessions):

==================================  =========================
database                            registers at SS
==================================  =========================
setup stage, after its trim         485.1 to 544.3 ps
(its own estimate)
``8_grt_setup.odb``, routed afresh  407.1 to 524.0 ps
``8_grt.odb`` of the hold stage     406.9 to 524.4 ps
==================================  =========================

By tap on the fresh route: tap 0 501.4 ps, tap 1 506.7 ps, tap 2 440.5
ps, tap 3 478.1 ps, tap 4 (the channel) 486.5 ps. Every one of the 26
earliest leaf groups was on tap 2. The worst path after the hold stage,
``u_lkp_port/hold_request[24]`` through the context table's compare to
``u_lkp_port/stage_marked``, had its capture register on tap 2's leaf 0
at 395.6 ps against a launch at 526.4 ps (both derated).

That route was detailed-routed (21 passes, 22 markers left: 16 in the
hub near x = 222 um, y = 146 to 161 um, mostly M4 shorts against the
supply, and 5 of one net against obstructions at 352.0, 211.4 um), and
its routed ECO read -133.1 ps at SS before its swaps and -37.6 ps (TNS
-320.7 ps) after 893 threshold swaps: the extracted clock kept tap 2
early, as the fresh global route had it.

The hold stage therefore balances the taps on its own full route
(f4efb1b): each tap early against the latest is delayed as a whole, banks
included, by buffers in front of its tap buffer (tap 2 by three, taps 3
and 4 by one each), the early leaf groups are trimmed against the median
(549 buffers in 524 groups), and setup is repaired again on that
estimate before the delay cells. Registers after the taps' balance:
461.1 to 540.5 ps; after the trim, 479.8 to 540.8 ps.

The hold stage of f4efb1b, from the same ``8_grt_setup.odb``
(``make -o build/tsu_bank/grt.sum -o build/tsu_top/grt.sum
build/tsu_top/8_grt.odb``, 17:00 to 17:50, beside the earlier route's
ECO):

=====================================  ==================================
step                                   result at SS
=====================================  ==================================
full route, taps' balance              tap 2 +3 buffers, taps 3 and 4 +1
                                       each; registers 461.1 to 540.5 ps
leaf trim                              549 buffers in 524 groups;
                                       registers 479.8 to 540.8 ps
                                       (median 504.7 ps)
setup repair (40 ps margin)            from -80.0 to +25.3 ps, 998
                                       endpoints met; 193 buffers, 1,216
                                       cells resized (787 to another
                                       threshold)
delay cells                            2,920, 164 and 4 in three passes
                                       (pass 1: 2,119 endpoints, worst
                                       -73.2 ps), legalized alone; one
                                       taken out again for setup
end of stage                           setup +0.4 ps, TNS 0; hold +26.4
                                       ps at SS and +15.0 ps at FF
=====================================  ==================================

Detailed route and routed ECO
-----------------------------

``make -o build/tsu_bank/grt.sum -o build/tsu_top/grt.sum -o
build/tsu_bank/9_route.spef -o build/tsu_bank/eco.sum top-final`` from
17:54, on that hold stage's database. The two further ``-o`` keep R74's
bank: the new checkout's file dates made the bank's extraction rule
(which goes by dates) extract the bank's routed database again, and the
new SPEF's checksum (its header carries the date) marked the bank's ECO
as changed. The earlier chain had started that ECO again and was stopped;
the bank's databases and views are R74's.

The router ran its 21 passes in 1 h 07 min on twelve threads (37,070
violations after the first, 9,458 after the second, 9 after the last),
and stopped with 9 markers:

* 4 in the hub beside the M5 supply strap at x = 222.1 um, y = 143 to 160
  um (M3 and M6 spacing and an M6 short against VSS and VDD, on walk
  control's, the AXI block's and the hub's nets). The first route of
  this run left 16 of its 22 markers at the same strap, y = 142 to 162
  um: the strap's stacks from the M2 rails to M5 stand in every row
  there, in the hub's densest cells.
* 5 of one net, ``net9999`` (a repair buffer ``place9999`` at 244.6,
  212.5 um to ``wire15151`` at 352.0, 225.2 um), one short on each of M2
  to M6 at 352.0, 211.3 um, just inside the west edge of the reserved
  sensor site, whose obstructions cover M1 to M6 from (351.768, 189.840)
  to (381.768, 219.840) um. The first route left the same five.

After 321 setup swaps the ECO's own timing read -24.0 ps at SS (TNS
-480.5 ps, 40 endpoints); 20 hold swaps, one of them in the control
clock's delay chain, left hold at +6.4 ps at SS and +3.1 ps at FF. The
worst path runs from walk control's ``queue_valid[0]`` through the hub's
pick (27 cells, one wire of 118 ps between two of the hub's buffers) to
``u_lkp_port/lkp_rsp_data[26]``; every cell on it already has the
fastest threshold, and the capture clock is 83 ps before the launch's.
Finish and the GDS stream ran at 19:21.

Checks on the final netlist and database
----------------------------------------

Beside the sign-off run below, one after another:

* ``make latency-top-netlist`` (the top's final netlist with R74's bank
  netlist in its eight black boxes, no cell delays): latencies 12 and 12
  cycles, interval 1.397, sweep 140 cycles (147 in the sweep stream),
  lookup rates 1.000, 0.890 and 0.446, ``PASS, every figure within its
  bound``.
* ``make scan-sim-top``: ``shift: 128 of 128 chains passed, 45948 flops
  on chains of 100 to 366, 0 on no chain``.
* ``make slvt-share``: the top 3,084 SLVT cells of 55,041 (5.6%), the
  bank 281 of 22,866 (1.2%), against 28%; the swapped copy failed as it
  should.
* ``make bus-plan-check`` on ``final.odb``: ``25 differences, FAILED``.
  Sixteen are the lookup and response buses' ends, which the plan still
  draws from the hub before c8b5fb9 (every station a source of each
  lookup bus and a sink of each response bus; the database has the hub
  and the lookup port, and the hub alone), and the lookup port's response
  sources, which since ebee9b9 no longer include invalidation control.
  Five are repeater counts over the plan's ranges (lookup 3 and 7: 137
  and 133 buffers against at most 132; response 1 and 5: 150 and 158
  delay cells against at most 80; acknowledgment 1 and 5: 22 and 17
  against at most 14), one is command 7 on M2 and M3 in the rows against
  the plan's M6 and M7, and one is the lookup response's setup, -24.0 ps.
  The plan was not changed in this run.

Sign-off
--------

::

    signoff run signoff/tsu_top.toml -j 8 --out build/signoff/tsu_top
    SIGNOFF FAIL tsu_top (not signed off): 22 passed; failed: routing, drc, lvs, slack, clocks, electrical, levels, record; not applicable: frozen, antenna, rebuilt, faults

from 19:22 in 3,452 s (57 min), beside the checks above and R79; it was
not recorded. What failed:

* routing, drc and lvs: the router's 9 markers above; the deck, on 314
  of the die's 1,568 windows, found 2 of "M6 may not bend" and 2 of M6
  vertical spacing, all at x = 222.1 to 222.3 um, y = 157 to 160 um; LVS
  traced one short, VSS to ``u_hub/net9675`` on M6.
* slack: setup -24.0 ps at func SS, the path above, 40 of 24,621
  endpoints, -480.5 ps in all. Hold was met: +3.1 ps at FF.
* electrical: 48 pins over the 0.32 ns slew limit at SS (35 at TT, 32
  at FF), worst ``u_walk_ctrl/_9094_/A`` at 0.371 ns.
* clocks: clock pin slew 71.3 ps at TT against 60 ps, on 11 of 10,892
  pins, worst ``u_hub/g_spare[1].data[35]``.
* levels: the bank's sign-off report predates a change of
  ``rtl/top/tsu_hub.sv``; the bank's run was made again (below).
* record: the figures differ from release 1.0's, which
  ``runs/signoff.csv`` holds for the top (cell area 9,010.5 against
  7,988.2 um2, power 208.8 against 204.0 mW, setup -24.0 against +15.0
  ps, 44,954 cells at synthesis against 39,554, 49,914 timed endpoints
  against 47,482, wire 872,673 against 758,780 um), and the three
  lookup rates are not in it yet.

It passed lock, size, design, structure, equiv, bench (16 of 16),
crossings, placement, coverage (99.7% and 99.3%), grid, gatesim (24 of
24), macros, corners, power (208.8 mW), rtl, mutants, exceptions,
constrained, sdc, ir (2.13%, 14.9 mV) and goals. Hold: +18.6 ps at SS,
+3.1 ps at FF in func, +6.4 and +3.1 ps in shift; clock skew 73.9 ps,
port skew 27.3 ps; 55,041 placed cells, 73.2% utilization.

``images/tsu_top_route_r78.png`` is this top's GDS, M1 to M7, drawn by
``flow/scripts/routed_image.py`` with the width that ``make
images-routed`` gives it (800 px), from ``build/tsu_top/final.gds``;
``images/tsu_top_route.png`` stays release 1.0's (R60).

The bank's sign-off run again, on R74's layout and the RTL of 18ad6fe
(the bank's RTL unchanged since 8dbcc6e), after the top's run::

    signoff run signoff/tsu_bank.toml -j 7 --out build/signoff/tsu_bank
    SIGNOFF PASS tsu_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

in 939 s, with R74's figures (setup +17.4 ps at SS, hold +5.8 ps at FF,
3,570.8 um2, 24.18 mW, IR 0.23%) and its record check passing, so the
top's levels check has a current bank report to read in its next run.
