R31 Top pin access found, and the top's chains reordered by clock arrival
=========================================================================

Level ``tsu_top`` with the bank's abstracts, eight threads, from the
top's floorplan.

Pin access
----------

R30's detailed route stopped with no access point for ``ack_credit`` of
banks 0 and 4. ``ack_credit`` is the first pin of the bank's abstract, and
banks 0 and 4 are the first instances of the two bank orientations (R0 and
MX), which the router treats as its two classes of instance: it stops at
the first pin of each class that has no access, so every pin of the bank
was in question, not one. OpenROAD's abstract with
``-bloat_occupied_layers`` writes one obstruction rectangle over the whole
bank on each occupied layer, M1 to M5, from 0.072 um below the bank's
south edge, and the bank's 320 signal pins are M3 rectangles on that edge,
inside the M3 obstruction.

``scripts/abstract_cutouts.py`` now rewrites both abstracts with each
signal pin cut out of its layer's obstruction, one track pitch around it
and through the obstruction's edge. Its check mode fails on OpenROAD's
abstract (``abstract-cutouts: 320 of 320 signal pins covered, FAILED``)
and passes on the cut one::

    abstract-cutouts: build/tsu_bank/tsu_bank_abstract.lef: 320 pin shapes cut out of the obstructions
    abstract-cutouts: build/tsu_bank/tsu_bank_abstract.lef: 320 signal pins, none covered by an obstruction, PASS

In a scratch session, the cut abstract swapped in for the banks of R28's
global route, ``pin_access`` found planar access on all 644 pins of the
two classes and ended in 3 minutes 38 seconds::

    #macroGenAp            = 2560
    #macroValidPlanarAp    = 2560
    #macroNoAp             = 0

The top was then floorplanned and placed again on the cut abstract::

    place: slow corner, setup WNS 38.4 ps, TNS 0.0 ps, hold WNS 3.7 ps (ideal clocks)
    place: fast corner, setup WNS 201.3 ps, TNS 0.0 ps, hold WNS -20.9 ps (ideal clocks)

Chains reordered by clock arrival
---------------------------------

R28's hold misses were mostly scan inputs: neighbours in a chain stitched
by location hang below different clock gates. A scratch session on R27's
tree counted the misses on placement estimates, then regrouped each of
the top's 32 chains by the net that clocks its flops, the group of the
latest mean arrival first (``flow/scripts/scan_reorder.tcl``)::

    hold slow: SI 1350 other 574 worst -132.4
    hold fast: SI 2264 other 1285 worst -83.0
    scan: 10154 flops moved within their chains by clock arrival, 300 unloaded buffers removed
    hold slow: SI 70 other 557 worst -74.0
    hold fast: SI 206 other 1239 worst -51.6

The tree stage then called it on the new placement::

    scan: 10149 flops moved within their chains by clock arrival, 1 without an arrival, 302 unloaded buffers removed
    cts: slow corner, setup WNS -388.0 ps, TNS -63490.1 ps, hold WNS -122.9 ps (propagated clocks)
    cts: fast corner, setup WNS 117.2 ps, TNS 0.0 ps, hold WNS -80.0 ps (propagated clocks)

Without the reordering the same tree reads a TNS of -36,497.5 ps and a
fast-corner hold WNS of -127.1 ps: the regrouped chains make long scan
nets, which load the flops' outputs. At global routing, repair_design
inserted 1,332 buffers in 320 nets (816 in 79 without), the first route
took 9 minutes 2 seconds (3 minutes 13 without), and setup repair took 40
minutes, from -255.0 ps to -44.0 ps with 191 endpoints left::

    final |  6 | 1103 | 195 | 0 | 236 | +0.0% | -44.014 | -178547.7 | -987.6 | 191 | u_ring_port/out_entry\[72\]$_SDFF_PP0_/D
    grt: hold repair from 23:15:05
    [INFO RSZ-0046] Found 1588 endpoints with hold violations.
        0 |  0 |  0 |  0 | +0.0% | -138.631 | -55442.684 | u_walk_ctrl/skid_refill[16]$_DFF_P_/D

Hold repair of the 1,588 endpoints had not ended after 23 minutes, when the
run was stopped so that routing could start. The flow therefore does not
call the reordering on this pass (``flow/scripts/scan_reorder.tcl`` stays,
with this record named in it), and the top's hold misses stand.

Global route without the reordering
-----------------------------------

The tree and global route without the reordering ran from the same
placement, in a scratch build folder with the committed tree and route
scripts, and their databases and logs were copied into the build folder.
Setup repair alone; the route had no overflow::

    grt: slow corner, setup WNS -46.9 ps, TNS -419.2 ps, hold WNS -139.4 ps
    grt: fast corner, setup WNS 152.5 ps, TNS 0.0 ps, hold WNS -95.2 ps

repair_design inserted 992 buffers in 197 nets before the first route
and 115 in 126 after it; the route ran 3 minutes 13 seconds, with no
overflow and 811,638 um of wire; setup repair ended at -49.8 ps with 68
endpoints, and the incremental route read -46.9 ps. Design area 108,374
um2 (73%). This database is the one routed in R32.

On this database, 1,647 of the top's 44,878 cells are SLVT (3.7%, against
28%), by ``scripts/slvt_share.tcl``.

Bus plan
--------

``make bus-plan TOP_DB=build/tsu_top/8_grt.odb`` wrote the table of
``doc/bus_plan.rst`` again from this database (53 buses). ``make
bus-plan-check`` with the same database showed its altered copy failing,
then failed the table on its own slack, 13 segments below zero::

    bus-plan-check: the altered table fails on layers, stations, slack and a missing bus, as it should
    bus-plan-check: ring_inv: slack in (ps) is negative, plan -61.8 and database -61.8
    bus-plan-check: 13 differences, FAILED

Every other field agrees; the failure is the top's timing.
