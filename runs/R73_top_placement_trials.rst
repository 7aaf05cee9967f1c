R73 the top's global placement on the reworked hub
==================================================

The top's floorplan to placement at b031a28 (the RTL of c8b5fb9) in a
scratch folder, on eight threads, beside the bank's stages. The bank's
views came from that bank's own early databases: the abstract from its
global placement (``flow/scripts/bank_abstract.tcl``, pins cut out) and
Liberty views written by ``flow/scripts/bank_views.tcl`` from its clock
tree database on the placement estimate. The top's sign-off layout takes
the final views instead, so these figures steer the settings only.

R69's second global placement pass had diverged (GPL-0305) after both
passes came near an overflow of 0.24, where R67's had been reverted to
snapshots. Both trials stop each pass at 0.25, through a file of the top's
own (``flow/tsu_top/place_global.tcl``) that only the top's placement
checksum reads, so the bank's placement is unchanged.

===========================================  =============  ==============  ================
trial                                        passes ended   reweights       placement (SS)
===========================================  =============  ==============  ================
b: ``-overflow 0.25`` in both passes         0.249, 0.249   0.634 only      -119.9 ps, TNS -29,712.6 ps, 529 endpoints
c: b, and reweights at 0.64 and 0.30         0.249, 0.249   0.634, 0.295    -1.5 ps, TNS -1.5 ps
===========================================  =============  ==============  ================

In b the second reweight, at the default's later overflow, never came
before the stop, and the worst paths ran from walk control's reset leaf
and ``miss_ready`` through the hub's merge into the lookup port's
response and queue registers, with the merge's grant buffered out to 108
um away and back. Trial c went into the flow (817dd82).

Trial c's later stages, on the same early views: the clock tree at
-422.1 ps (cloned clock gates behind a NAND2x1 with a 766 ps edge, which
the global route stage's repair mends), and the global route at -142.6 ps
setup at SS (TNS -33,355.0 ps) and +17.6 ps hold at SS, +15.0 ps at FF,
with no overflow. Its worst path::

    u_inv_ctrl/inv_mask[21] (clock at 625.7 ps)
    -> hub lookup issue -> u_lkp_port/g_entry[1].stored[39] (clock at 497.8 ps)    -142.61 ps

The path's data take 1,156 ps; the rest is 128 ps of clock skew.
``scripts/clock_report.tcl`` on the two databases gave:

=========================  =====================  =====================
clk registers              clock tree (placement  global route (its
                           estimate)              estimate)
=========================  =====================  =====================
tap 0 mean                 580.6 ps               604.7 ps
tap 1 mean                 570.6 ps               598.9 ps
tap 2 mean                 574.7 ps               581.6 ps
tap 3 mean                 574.5 ps               580.4 ps
tap 4 mean (757 regs)      586.7 ps               528.8 ps
spread, all                49.6 ps                117.4 ps
=========================  =====================  =====================

The tree is balanced on the placement estimate, which reads tap 4's
branches slower than their global route does, and the other taps'
faster, so the balance no longer holds at the global route.
