R82 the top's routed ECO with new wires, as stages of the flow
===============================================================

The top from R78's routed database, through the routed ECO's stages of
7cd34a5 and 919549c: ``eco.tcl`` and ``eco_apply.tcl`` (R78's threshold
swaps, now written to ``10_eco_swap.odb``), ``eco_route.tcl`` (the changes
that need new wires, routed incrementally on twelve threads, kept as
``10_eco_route.odb``) and ``eco_swap.tcl`` (threshold swaps on the
extraction of that route, written to ``10_eco.odb``), then finish and the
GDS. R78's stages up to the detailed route were not run again; ``make -o
build/tsu_bank/grt.sum -o build/tsu_top/grt.sum -o build/tsu_bank/9_route.spef
-o build/tsu_bank/eco.sum -o build/tsu_top/9_route.spef`` kept them and
R74's bank, as in R78. The swaps' session, run again for its new output
name, wrote a database identical to R78's ``10_eco.odb`` (same MD5).

The wired ECO
-------------

``eco_route.tcl`` from 04:09 to 04:35. Its own timing reads R78's
extraction (``9_route.spef``); nets that it changes are timed without
wires until routed.

==========================================  ==================================
rule                                        on R78's database
==========================================  ==================================
drivers of one-load nets over 300 ps of     16 cells to the next faster
slew at SS take their faster twin, while    threshold (14 of them hold delay
hold from them keeps 15 ps at FF            cells, worst 340.2 to 293.5 ps)
launch registers under 25 ps at SS clocked  10 of 50 registers: walk
ahead of their leaf buffer and trims,       control's ``queue_valid[0]``,
where setup into them keeps 10 ps           ``queue_valid[1]`` and ``reset``
                                            (-24.0, -23.4, -21.3 ps; 63.8 ps
                                            earlier at SS, 32.8 at FF), and
                                            seven of the hub (2.8 to 24.6
                                            ps; 29.9 to 35.8 ps earlier)
hold from a moved register under 15 ps at   4 delay cells at scan inputs
FF: a delay cell at the scan input that     (HB1 to HB4); every moved
ends its worst hold path                    register then keeps 17.3 ps or
                                            more
threshold swaps repaired again on the       11 cells; setup from -18.1 ps
moved clocks (15 ps margin)                 (a slot's ``status[1]``, behind a
                                            clock gate) to +6.2 ps
clock gates whose registers' clock pins     7 gates split (worst 89.2 ps,
reach 70 ps at SS split in two by place     ``clock_gate_copy_360``)
cells of nets with markers against the      ``wire15151`` moved 7.176 um west
sensor site moved off its west edge
rail-to-M5 stacks of the M5 straps within   the VSS strap at x = 222.072 um
1 um of a supply marker taken out from      and the VDD strap at 222.264 um,
5 um below the lowest marker to 5 um        196 vias and pads each, from
above the highest, the M6 pads there kept   y = 138.100 to 164.652 um; 5 M6
a track clear while the router runs         pads covered
data nets of several loads with a load      9 buffers (walk control's
over 300 ps at SS buffered at the centre    ``net12151``, 54 loads, and
of their loads                              ``net12231``, 32, among them)
==========================================  ==================================

The detailed router, on the routed database: 1,325 violations after its
first pass, 211, 169, 83, 40, 20, 14, 14, and none after the ninth (20
min 15 s). The stage wrote its database with no marker.

The flow's extraction of that route read setup -18.5 ps at SS (TNS -65.7
ps, 28 endpoints) and hold +3.2 ps at FF. The worst path ran from the
hub's ``g_slot[31].status[1]`` through the slew buffer put on
``u_hub/net8154`` (26 loads; 91.0 ps, then an AND4x1 of the LVT set at
119.8 ps) into walk control's queue entry ``g_queue[0].stored[78]``.
``eco_swap.tcl`` chose 7 threshold swaps there in one session, inside
the global router's incremental mode, and made them in a second without
the router: setup +6.6 ps at SS, hold +3.2 ps at FF, 56,216 routed nets
kept. Its first form, a single session that never started the router,
crashed in the router's callback on the first swap (``addDirtyNet``),
as R54 had found.

Finish and the GDS stream ran at 06:00. ``images/tsu_top_route_r82.png``
is this top's GDS, M1 to M7, drawn by ``flow/scripts/routed_image.py``
(``make build/tsu_top_route.png``, 800 px wide).

Checks on the final netlist and database
----------------------------------------

Beside the sign-off run:

* ``make latency-top-netlist``: latencies 12 and 12 cycles, interval
  1.397, sweep 147 cycles in the sweep stream, lookup rates 1.000, 0.890
  and 0.446, ``PASS, every figure within its bound``.
* ``make scan-sim-top``: ``shift: 128 of 128 chains passed, 45948 flops
  on chains of 100 to 366, 0 on no chain``.
* ``make slvt-share``: the top 3,118 SLVT cells of 55,061 (5.7%), against
  28%.
* ``make top-views``: the top's timing views at SS, TT and FF from
  ``final.odb``, one corner a session.
* ``make bus-plan-check`` on ``final.odb``: ``7 differences, FAILED``,
  the repeater counts of lookup 3 and 7 (137 and 133 buffers against at
  most 132), response 1 and 5 (150 and 158 delay cells against at most
  80) and acknowledgment 1 and 5 (22 and 17 against at most 14), and
  command 7 on M2 and M3 in the rows; the lookup response meets setup
  (+13.4 ps into the lookup port). ``make bus-plan`` wrote the plan's
  table from the same facts.
* ``make clock-report CLOCK_DB=build/tsu_top/final.odb
  CLOCK_SPEF_DIR=build/signoff/tsu_top/parasitics`` (into
  ``build/clock_report_r82``): at SS the registers' arrivals spread 74.9
  ps (493.3 to 568.2 ps), the banks' mean internal arrival is 25.1 ps
  before the registers' mean, and the worst register clock pin slew is
  66.6 ps; at TT 63.7 ps, -15.2 ps and 46.5 ps; at FF -9.2 ps and 36.9
  ps. These are on the extracted wires, not on the routed estimate that
  the tree's target names.

Sign-off
--------

::

    signoff run signoff/tsu_top.toml -j 8 --record --out build/signoff/tsu_top
    SIGNOFF PASS tsu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

from 06:04 in about 3,200 s (53 min), beside the checks above; its figures are written
to ``runs/signoff.csv``. Setup +7.0 ps at SS (func), 49,928 timed
endpoints; hold +18.5, +13.1 and +3.2 ps at SS, TT and FF in func, +6.4,
+8.0 and +3.2 ps in shift; no pin over the slew or capacitance limits
(worst load ``hold_19/Y``, 17.9 fF of 23.04); clock pin slew 46.5 ps at
TT; clock skew 74.9 ps, port skew 36.0 ps; DRC, LVS and the router's
check clean; IR drop 2.13% (14.9 mV); 208.8 mW; 9,014.4 um2 of cells,
873,480 um of wire.

After the sign-off run
----------------------

* ``make flat-timing budgets``: both levels flat with each bank's
  parasitics, setup +10.3 ps at SS and hold +3.2 ps at FF in func (+253.3
  ps setup at FF, +18.5 ps hold at SS), shift hold +6.4 ps at SS and +3.2
  ps at FF; ``budgets: every bank instance keeps its budgets``.
  After R83: ``flat-timing-broken`` (a bank's SPEF left out: 23,260
  drivers without parasitics; the period cut: setup from +10.3 to -389.7
  ps) and ``budgets-broken`` (at 10%: 2,395 more late ports) failed as
  they should.
* ``make handoff handoff-check`` with ``HANDOFF_TOP_RUN`` and
  ``HANDOFF_TOP_SIGNOFF_RUN`` at R82: the top's LEF (1,119 signal pins,
  none covered), GDS, the three Liberty views of ``make top-views``,
  netlist, SPEF and SDC collected into ``build/handoff`` and the manifest
  (``runs/handoff_manifest.rst``); every view read back and timed,
  ``handoff-check: every view reads back``. After R83,
  ``handoff-check-broken``: the abstract, manifest, parasitics and both
  Liberty cases failed as they should.
* ``make budgets-doc``: ``doc/budgets.rst`` written again from this
  hand-off and flat timing.

Not run on this layout: the bank's sign-off (R74's stands, and this
run's levels check passed on it), and ``make -j2 signoff`` as one
command.
