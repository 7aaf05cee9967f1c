R28 Top global routing and repair
=================================

Level ``tsu_top``, ``make top-grt`` on the tree of R27, eight threads.
``scan_en`` is freed and buffered on placement estimates ahead of the
first route (816 buffers in 79 nets), and the layers hold back 0.2 (M2,
M3), 0.1 (M4, M5) and nothing (M6, M7), as R25 found.

First attempt
-------------

Setup repair, then the bank's sequence of hold and setup passes. The
route had no overflow; setup repair took the worst slack from -206.8 ps to
-72.5 ps, with 41 endpoints left, all clock-gate enables::

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -206.773 |  -189833.3 |   -41528.3 |   1073 | clock_gate_copy_181/ENA
    final |      19 |    1090 |      249 |      0 |   224 |    +0.0% |  -72.500 |  -175260.0 |    -1412.9 |     41 | clock_gate_copy_288/ENA
    [INFO RSZ-0046] Found 6079 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% | -130.756 | -63986.840 | u_ring_port/g_entry[2].stored[84]$_DFF_P_/SI

Most hold misses are scan inputs, where neighbouring flops of a chain hang
below different clock gates whose registers the tree clocks up to 147 ps
apart (535 to 682 ps, R27). The first pass of hold repair had not ended
after 110 minutes, and the run was stopped.

Second attempt
--------------

The same, with hold repaired once, with no margin and at most 5% more
cells (``-max_buffer_percent 5``). Setup came to -57.7 ps with 59
endpoints left; 3,631 endpoints missed hold, by up to 121.4 ps, and the
first pass had not ended after 27 minutes, when the run was stopped::

    final |      15 |    1023 |      195 |      0 |   141 |    +0.0% |  -57.696 |  -173450.4 |    -1281.3 |     59 | clock_gate_copy_288/ENA
    [INFO RSZ-0046] Found 3631 endpoints with hold violations.

Third attempt
-------------

Setup repair alone at the top; the hold misses stand, and are listed in
``signoff/pending``. The stage took 18 minutes. The route has no overflow;
repair ended at -57.7 ps with 59 endpoints, and after the incremental
route the estimate reads::

    M6             2491189        232428            9.33%             0 /  0 /  0
    grt: slow corner, setup WNS -103.8 ps, TNS -1476.8 ps, hold WNS -122.8 ps
    grt: fast corner, setup WNS 101.5 ps, TNS 0.0 ps, hold WNS -75.8 ps
    Design area 108321 um^2 72% utilization.

The worst path (``reports/grt_slow_paths.rpt``) runs from the input
``ring_inv_ready`` (530 ps of its budget) to ``u_ring_port/out_entry[57]``,
whose register is clocked 116 ps ahead of the reference register, and
ends on a 36 fF net with a 362 ps edge. The next is a split clock gate's
enable on the same input, -58.5 ps.

On this database, 1,309 of the top's 44,639 cells are SLVT (2.9%, against
28%), by ``scripts/slvt_share.tcl``.

Bus plan
--------

``make bus-plan TOP_DB=build/tsu_top/8_grt.odb`` wrote the table of
``doc/bus_plan.rst`` from this database (53 buses, layers from global
routing). ``make bus-plan-check`` with the same database showed its altered
copy failing on layers, stations, slack and a missing bus, then failed the
committed table on its own slack, six segments below zero::

    bus-plan-check: ring_inv: slack in (ps) is negative, plan -103.8 and database -103.8
    bus-plan-check: lkp_rsp: slack in (ps) is negative, plan -7.3 and database -7.3
    bus-plan-check: 6 differences, FAILED

The plan and the database agree on every route, layer, station, repeater
and feedthrough; the failure is the top's timing.
