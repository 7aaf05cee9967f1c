R32 Top detailed routing past pin access, and the top's scan shift on its global route
======================================================================================

Level ``tsu_top``, ``make top-final`` from R31's global route, eight
threads.

Clock pin
---------

The first attempt passed pin access (5 minutes 31 seconds, no pin
without an access point) and stopped in the first pass of detailed
routing::

    Failed to find a path between pin clk and source aps:
    [ERROR DRT-0255] Maze Route cannot find path of net clk in worker of routeBox ( 247380 0 ) ( 251370 3990 ).

The top's floorplan places the clock pin with ``place_pin`` centred on the
die's south edge: its M7 rectangle ran from y = -0.128 to 0.128 um, half
outside the die, and its centre stood 16 nm off the M7 tracks; every other
port lies inside the die and on a track. The route stage now moves each
port pin onto a track of its layer and inside the die before routing
(``flow/scripts/detail_route.tcl``); it moved the clock pin alone::

    route: pin clk moved onto its M7 track and into the die, at 248.320 0.000

Second attempt
--------------

Pin access passed again, and the first pass of detailed routing took 1 h
28 min on eight threads, with up to 21 GB, and left 45,304 violations, most
of them on M2 to M4::

    [INFO DRT-0199]   Number of violations = 45304.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0   1029      0    762      0    105      0     70      0
    EOL                  0   1737      0    726      0    706      0    103      0     59      0     21
    Metal Spacing      243   1203      0   3753      0   2337      0    403      0    552      0     43
    Recheck             14   3225      0   2303      0   1047      0    226      0     95      0     41
    Short                0   4239    227   1792     37   2310     53    421     16    430     21     49
    eolKeepOut           0   7839      0   2479      0   3686      0    552      0    238      0    112

The second pass was running when this pass ended, and was stopped with
the session; the top has no routed database. At that rate its 30 passes do
not fit a working session. The markers were not read, since the
router writes its report only every tenth pass; the layers point to the
top's dense standard-cell areas (73% of the core with the banks) rather
than to the wiring over the banks on M6 and M7.

Scan shift on the global route
------------------------------

``make scan-sim-top`` on R31's global route first failed, as it should:
its trace found that the 32 nets named after the top's ``scan_out`` ports
had lost their ports to scan stitching, which a netlist written from that
database would drive twice::

    trace: chain 96 FAILED, 326 flops, true: net scan_out[96] is off its port but written as the port, driven by _118_ (BUFx2_ASAP7_75t_L)
    scan_sim: tsu_top FAILED

The route stage removes those nets first. With that step applied to a
copy of the same database (``TOP_DATABASE=...``, a scratch copy), all
chains shifted clean, the 96 bank chains through the top's netlist and the
top's own 32::

    shift: 128 of 128 chains passed, 44040 flops on chains of 98 to 353, 0 on no chain
    scan_sim: tsu_top passed

This is the global-route netlist, not a final one.
