R27 Top placed on the bank's new abstract, and its tree with split clock gates
==============================================================================

Level ``tsu_top``, ``make top-place`` and ``make top-cts``, eight threads.
The top was floorplanned and placed with the bank abstract written at the
bank's global placement in R26 (``build/tsu_bank/tsu_bank_abstract.lef``),
whose pins the final abstract matches, and timed with the bank's views of
R20; the tree ran with those views too (insertion 166.1 ps against 165.6
ps in R26's).

Placement, ideal clocks::

    Design area 107258 um^2 72% utilization.
    place: slow corner, setup WNS 52.9 ps, TNS 0.0 ps, hold WNS 2.3 ps (ideal clocks)
    place: fast corner, setup WNS 202.2 ps, TNS 0.0 ps, hold WNS -10.3 ps (ideal clocks)

(The area counts the eight banks; the top's own cells take 7,200 um2.)

Clock gates
-----------

R21's tree clocked each clock gate ahead of its registers by the delay
below it, 50 to 330 ps, and the gates whose enables come from long paths
missed setup by up to 191 ps. A scratch session on R21's tree read that
delay, from each gate's clock pin to the mean of its registers: an ICGx1
driving its subtree's first buffer across its unit took up to 163 ps, and
the subtree two or three buffer levels more. Swapping every gate to ICGx5
there took the gate's own delay from 55 ps on average (164 at most) to
36 (63). A second scratch session pushed each gate down to the leaves of
its built subtree; without a new tree the registers below then arrived
200 ps early, so the split was moved ahead of the tree.

The tree stage now makes every gate ICGx5 and splits the registers of each
gate into groups of at most 24 by halving them along their longer spread,
with a copy of the gate at each group's centre on the same enable and test
enable (``flow/scripts/top_trunk.tcl``)::

    trunk: 271 clock gates are now ICGx5
    trunk: 210 clock gates split into groups of 24 registers or fewer, 383 copies added
    trunk: bank pins at 359.6 ps, bank insertion 166.1 ps, top registers at 646.1 ps, -120.4 ps apart
    trunk: 5 delay buffers below each tap on the bank side; top registers at 626.8 ps
    trunk: mean arrival clk 626.8 ps, ctl_clk 626.5 ps with 20 delay buffers
    cts: slow corner, setup WNS -428.6 ps, TNS -37147.3 ps, hold WNS -132.4 ps (propagated clocks)
    cts: fast corner, setup WNS 92.2 ps, TNS 0.0 ps, hold WNS -83.0 ps (propagated clocks)

The stage took 3.5 minutes (R21's, 83). Read in a scratch session on this
database, the 649 gates are clocked at 428 to 596 ps (552 ps on average),
their own delay is 28 to 51 ps (34), and the 10,094 registers arrive at
535 to 682 ps (627). The slack above is before any repair: the split gates'
enable nets are not yet buffered (one drove 8 gates with a 792 ps edge).
After ``repair_design`` alone, in the same session, the worst was -183 ps,
a gate's enable at the end of a path of 1,000 ps from
``u_walk_ctrl/hold_refill[0]`` through the hub.

A third scratch session delayed each gate whose registers arrive more than
a buffer and a half ahead of the mean: it found 15 such gates, added 20
buffers, and left the worst slack at -183 ps, so the stage does not do it.
