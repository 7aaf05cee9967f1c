R64 make -j2 signoff from a clean clone: release 1.0
=====================================================

``make -j2 signoff`` in a fresh clone of main at 0fa677b, with an empty
build folder (``build`` a link to a new folder), on a machine whose build
cache was empty: no database, view or report of an earlier run existed on
it. The thread counts of the flow are pinned (bank seven, top eight, the
top's detailed routing twelve; the bank's sign-off run seven, the top's
eight). It ran as one run from 02:22:02 to 07:58:02, 5 h 36 min 0 s (20,160 s), without a stop
or a resumption. For its first twelve minutes CI's dry run (R65) ran
beside it; from the bank's views on, the bank's release run (R66) and
then the top's went beside it, as R66 says.

Verdicts
--------

The target's own summary::

    signoff: tsu_bank exit status 0
    signoff: tsu_top exit status 0
    signoff: project_checks exit status 0

and ``make`` ended with exit status 0.

* ``tsu_bank``: ``SIGNOFF PASS tsu_bank: 29 passed; not applicable:
  frozen, antenna, rebuilt, levels, faults``, the lock files compared.
  Its figures equal ``runs/signoff.csv`` (R55's recorded run) within the
  CSV's rounding: setup +3.872 ps, hold +5.183 ps, power 23.889 mW,
  162,588.6 um of wire, 21,679 placed cells.
* ``tsu_top``: ``SIGNOFF PASS tsu_top: 30 passed; not applicable: frozen, antenna,
  rebuilt, faults``, the lock files compared. Setup +15.0 ps at SS, hold
  +2.2 ps at FF, port register skew 26.7 / 20.3 / 15.2 ps at SS / TT / FF
  against 58.8 ps, clock pin slew 58.2 ps at TT against 60 ps, IR drop
  2.10% (VDD), power 203.98 mW, 758,783 um of wire, 7,988.2 um2 of cells,
  no router violation: every figure of ``runs/signoff.csv`` equal to
  R60's recorded run within the CSV's rounding.
* Project checks (``make -k`` of the list in the Makefile), every one
  passing, each failing case failing as it must:

  * flat timing across both levels, every bank with its own parasitics:
    ``func`` SS setup +3.9 ps, hold +24.6 ps; ``func`` FF hold +2.2 ps;
    ``shift`` SS hold +15.7 ps, FF hold +2.2 ps; ``flat-timing: every
    session passed``;
  * ``budgets: every bank instance keeps its budgets`` at all eight
    placed instances;
  * ``bus-plan-check: the database follows the plan on 53 buses, and no
    segment is negative``;
  * latency: 12 / 12 cycles (lookup hit / by-page invalidation), sweep
    140 (144 in the sweep stream), interval 1.392 on the RTL and the
    bank's final netlist and 1.394 on the top's final netlist with the
    eight banks' inside: ``latency: PASS on rtl, bank-netlist and
    top-netlist``;
  * scan shift 12 of 12 chains in the bank, 128 of 128 at the top
    (44,140 flops, chains of 100 to 353);
  * the four-state check (805 checks of every output, none unknown), the
    floorplan checks of both levels, SLVT 0.7% (bank) and 2.2% (top),
    the bank's routed utilization 51.6%, the abstract checks' failing
    cases, ``handoff`` and ``handoff-check`` (every view reads back);
  * the clock report: the banks' mean internal arrival -9.0 / -5.8 /
    -3.3 ps from the top registers' mean at SS / TT / FF, edge at the
    bank pins 22.8 / 18.5 / 16.9 ps against the views' 22 / 18 / 16 ps,
    register clock pin slew 47.2 ps at FF, as R60.

Stage times
-----------

Each stage's elapsed time, from the time its database was written (the
time of the stage before it, or the start):

.. code-block:: text

    start 02:22:02
    tsu_bank  1_synth.v                    02:22:52 +   0.8 min  total    0.8
    tsu_bank  2_floorplan.odb              02:23:12 +   0.3 min  total    1.2
    tsu_bank  3_pdn.odb                    02:23:37 +   0.4 min  total    1.6
    tsu_bank  4_scan.odb                   02:24:00 +   0.4 min  total    2.0
    tsu_bank  5_gplace.odb                 02:27:20 +   3.3 min  total    5.3
    tsu_bank  tsu_bank_abstract_raw.lef    02:27:23 +   0.1 min  total    5.4
    tsu_bank  tsu_bank_abstract.lef        02:27:23 +   0.0 min  total    5.4
    tsu_bank  6_place.odb                  02:28:27 +   1.1 min  total    6.4
    tsu_bank  7_cts.odb                    02:38:44 +  10.3 min  total   16.7
    tsu_bank  8_grt.odb                    02:42:45 +   4.0 min  total   20.7
    tsu_bank  9_route.odb                  03:41:27 +  58.7 min  total   79.4
    tsu_bank  10_eco.odb                   04:26:05 +  44.6 min  total  124.1
    tsu_bank  final.odb                    04:26:49 +   0.7 min  total  124.8
    tsu_bank  final.v                      04:26:50 +   0.0 min  total  124.8
    tsu_bank  final.gds                    04:26:55 +   0.1 min  total  124.9
    tsu_bank  tsu_bank_slow.lib            04:27:16 +   0.3 min  total  125.2
    tsu_bank  tsu_bank_raw.lef             04:27:17 +   0.0 min  total  125.3
    tsu_bank  tsu_bank_typical.lib         04:27:41 +   0.4 min  total  125.7
    tsu_bank  tsu_bank_fast.lib            04:28:09 +   0.5 min  total  126.1
    tsu_bank  tsu_bank.lef                 04:28:09 +   0.0 min  total  126.1
    tsu_top   1_synth.v                    04:29:20 + 127.3 min  total  127.3
    tsu_top   2_floorplan.odb              04:29:38 +   0.3 min  total  127.6
    tsu_top   3_pdn.odb                    04:31:53 +   2.3 min  total  129.9
    tsu_top   4_scan.odb                   04:34:23 +   2.5 min  total  132.4
    tsu_top   5_gplace.odb                 04:47:12 +  12.8 min  total  145.2
    tsu_top   6_place.odb                  04:49:06 +   1.9 min  total  147.1
    tsu_top   7_cts.odb                    04:57:14 +   8.1 min  total  155.2
    tsu_top   8_grt_setup.odb              05:19:35 +  22.3 min  total  177.6
    tsu_top   8_grt.odb                    05:23:37 +   4.0 min  total  181.6
    tsu_top   9_route.odb                  05:53:24 +  29.8 min  total  211.4
    tsu_top   10_eco.odb                   06:07:15 +  13.8 min  total  225.2
    tsu_top   final.odb                    06:13:24 +   6.2 min  total  231.4
    tsu_top   final.v                      06:13:34 +   0.2 min  total  231.5
    tsu_top   final.gds                    06:14:14 +   0.7 min  total  232.2

The bank's layout takes 2 h 6 min, of which detailed routing takes
58.7 min and the routed ECO, which routes the bank again after its
threshold swaps, 44.6 min, all on seven threads. The top's stages take
1 h 46 min from synthesis to GDS (global route 26.3 min, detailed routing
29.8 min on twelve threads, ECO 13.8 min). The bank's sign-off run took
14 min 46 s beside the top's first stages; the top's sign-off run
62 min 3 s (06:14:23 to 07:16:26) beside the top's release run; the project checks 41 min 36 s (07:16:26 to 07:58:02).

What it rebuilt
---------------

No database of an earlier run was on the machine to compare byte for
byte, so the rebuild is compared by its figures:

* the bank: every figure of its sign-off run equal to R55's;
* the top's clock tree: registers 420.2 to 478.9 ps after the banks'
  balance, as R60;
* the top's global route: setup +4.0 ps at SS, hold +32.6 ps (SS) and
  +15.0 ps (FF), 1,999 delay cells (1,949, 49 and 1 in three passes), as
  R60;
* the top's detailed routing: 24,841 violations after the first pass, 0
  after the sixth, as R60;
* the top's ECO: setup -67.8 to +15.1 ps at SS with 106 swaps, then 10
  hold swaps, 3 of them in the control clock's chain, hold +2.2 ps at
  FF, as R60;
* the top's sign-off figures: as listed above, equal to R60's.

Time against the aim of five hours
----------------------------------

The run took 5 h 36 min against the aim of five hours or less. Where the
time goes: the bank's detailed routing and its routed ECO (1 h 43 min on
seven threads, while eight cores wait, since the top's stages need the
bank's views), the top's stages (1 h 46 min), and the top's sign-off run
(62 min; DRC ends last). The
aim is not met; the row ``make_signoff_time`` in ``signoff/pending``
holds it. The bank's ECO routes every net again after its threshold
swaps, where the top's keeps the routed nets (48,519 kept in R64);
routing only the nets that the swaps touch would save most of its
44.6 min, at the price of a bank layout that is no longer R26's.

Hand-off manifest
-----------------

``runs/handoff_manifest.rst`` is the one that this run's ``make handoff``
wrote, at 0fa677b. Its run labels name the layouts' runs (R60 for the
top, R55 for the bank), which R64 rebuilt with the same figures. The two
GDS files have the same sizes as in R60's manifest and other SHA-256
sums; the cause of the difference was not looked into.
