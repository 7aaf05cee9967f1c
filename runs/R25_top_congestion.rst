R25 Top global routing congestion, study
========================================

Level ``tsu_top``, the tree database of R27 (``build/tsu_top/7_cts.odb``),
in scratch sessions of two threads each: ``scan_en`` freed and buffered on
placement estimates (``repair_design -slew_margin 30 -cap_margin 20``),
then ``global_route`` with ``-allow_congestion`` so that the congestion
report is written.

With a quarter of every layer held back (the setting of R22) and no extra
passes, the first route left 8,797 gcell edges over capacity, all but a
few on the horizontal layers::

    M2             1359932        257421           18.93%            12 /  0 / 3326
    M4             1331301        294926           22.15%             8 /  0 / 2099
    M6             1766895        211617           11.98%             8 /  0 / 3365
    Total         10236935       1207610           11.80%            30 /  3 / 8797

Binned by place, the overflow lies in the spine (y from 120 to 200 um),
which carries every east-west bus between the banks and the hub, and over
the banks, where M6 is the only horizontal layer. There 705 gcell edges have
no capacity at all: the supply's stacked vias from the M5 straps to the M8
straps close M6 under each 1.6 um M8 strap every 5.4 um. With extra passes,
the router began to take the tree's non-default rules off clock nets one
at a time (GRT-0273) and restarted its passes after each, which is why
R22 stalled.

With 0.2 held back on M2 and M3, 0.1 on M4 and M5 and none on M6 and M7,
the first route left 2,512 edges over, and 30 extra passes allowed cleared
them in ten, in four minutes, with no rule taken off::

    Total         12732935       1214298            9.54%             0 /  0 /  0
    [INFO GRT-0303] Global routing runtime = 00:04:00

These adjustments are the top's in ``flow/scripts/global_route.tcl``; the
bank keeps a quarter on every layer. Fewer via cuts between M5 and M8
(``add_pdn_connect -max_rows``) would give back M6 under the straps, and
is not tried on this pass.
