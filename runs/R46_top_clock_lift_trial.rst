R46 Top clock groups lifted at global routing, a trial
======================================================

Level ``tsu_top``, a scratch checkout of ee05912 with
``flow/scripts/clock_lift.tcl`` sourced in the global-route stage after
the first route and before setup repair, from R44's clock tree database
(``7_cts.odb``). Three threads, beside R44's router, so the figures are
not bit for bit those that eight threads would give. The flow does not
call the script yet; nothing of the trial's layout is kept.

Why
---

On R44's routed estimate the registers of ``clk`` are clocked between
511 and 701 ps at SS (10th percentile 550 ps, median 597 ps, 90th
percentile 637 ps), against 557 to 688 ps (587, 610, 640) on the
placement estimate at the tree stage. The worst hold misses left at
global routing run from the walk controller's response registers, clocked
at 485 ps through ``clk_tap_1``, to lookup port entries clocked at 684 ps
through ``clk_tap_2``, whose branch carries seven delay buffers of the
tree builder (derated figures of R44's global route). Registers come in
groups behind one clock gate, whose two leaf nets arrive within 1 ps of
each other.

What the script does
--------------------

Each group that arrives more than half a step (18 ps) before the median
gets a chain of BUFx4 in front of its clock gate's clock pin, or in
front of its registers where no gate stands above the leaf; the buffers
are placed by the resizer's ``insert_buffer`` and legalized, and the
whole top is routed again before setup repair::

    lift: pass 1, 10094 registers from 563.7 to 719.7 ps, 10th percentile 598.0, median 626.6, 90th percentile 656.7
    lift: pass 1, 300 buffers in front of 212 groups, target 626.6 ps
    lift: after 300 buffers, 10094 registers from 594.9 to 707.9 ps, 10th percentile 611.5, median 624.6, 90th percentile 646.3

Three forms failed on the way: buffers made in the database alone left
setup repair with ``EST-0104 inconsistent parasitics state``; an
incremental route of the buffers' nets ended with ``GRT-0116`` (global
routing finished with congestion), once after a second pass and once
after the first with the resizer's buffers. The full route after the
buffers clears without overflow (858,915 um).

Result at global routing
------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - R44 (eight threads)
     - R46 trial (three threads)
   * - setup before repair, SS
     - -275.3 ps, 2,282 endpoints
     - -260.3 ps, 2,150 endpoints
   * - setup after the stage, SS
     - -149.3 ps, TNS -28,808.6 ps
     - -132.1 ps, TNS -28,835.8 ps
   * - worst hold before delay cells
     - -168.3 ps, 5,406 endpoints below 10 ps
     - -118.4 ps, 5,907 endpoints below 10 ps
   * - delay cells for hold
     - 8,459
     - 8,607
   * - endpoints still missing hold
     - 73 (88 without setup room)
     - 57 (71 without setup room)
   * - hold after the stage, SS and FF
     - -49.7 and -23.2 ps
     - -39.5 and -17.1 ps
   * - wire
     - 857,019 um
     - 860,422 um

The lift takes 17 ps off the worst setup and 10 ps off the worst hold,
and about a fifth of the endpoints that the delay cells cannot mend. It
does not lower the number of delay cells: more endpoints fall below the
10 ps target (5,907 against 5,406), though by less. Its worst setup
endpoints are still clock gate enables (``clock_gate_copy_263/ENA``), whose
gates are clocked ahead of their registers; a gate is lifted only with
its own group. It is a step for the next layout, not a cure for the
hub's band; which endpoints make up the 5,907 was not read.
