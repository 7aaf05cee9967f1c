R36 Top routed with its violations, to GDS and a whole sign-off run
====================================================================

Level ``tsu_top``, ``make top-route`` and ``make top-final`` at commit
91349e0 from R34's global route (made in a scratch session, see R34),
twelve threads for detailed routing and eight for the other stages.

Detailed routing
----------------

Pin access passed (no pin without an access point). The first pass took
1 h 01 min on twelve threads, up to 22 GB, and left 56,069 violations,
more than R32's 45,304 on R31's placement without padding::

    [INFO DRT-0199]   Number of violations = 56069.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0   1188      0    949      0    110      0    111      0
    EOL                  0   2067      0   1065      0    982      0    150      0     83      0      2
    Metal Spacing      243   1514      0   4375      0   2745      0    605      0    719      0     34
    Recheck             14   3356      0   2305      0    997      0    230      0    152      0     70
    Short                0   5261    332   2354     49   2966     72    492     24    649    119    195
    eolKeepOut           0   9123      0   3530      0   5106      0    775      0    608      0    348
    Total wire length = 758140 um.

The padding did not lower the count, so crowding of cells alone is not
its cause.

The second pass took 1 h 24 min and left 26,121 violations; the router
then stopped, as the route stage asks (2 h 26 min in all, 757,907 um of
wire, 740,209 vias, no antenna violation)::

    [INFO DRT-0199]   Number of violations = 26121.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    863      0    570      0     46      0     55      0
    EOL                  0    835      0    600      0    691      0    114      0     68      0      1
    Metal Spacing      170    749      0   2814      0   1463      0    223      0    436      0      5
    Recheck              6    424      0    272      0     31      0      4      0      0      0      0
    Short                0   2004    140   1287     34   1736     32    154      3    164     10     63
    eolKeepOut           0   3372      0   1978      0   3874      0    627      0    176      0     27
    [INFO ANT-0002] Found 0 net violations.

The stage then stopped with an error after writing its database and
printing its last line (``Error: detail_route.tcl, 154 invalid command name
"route: written build/tsu_top/9_route.odb"``); the same lines in a fresh
session on the written database run clean, and the cause is not found.
The database was taken on as written.

Where the markers are
---------------------

The router's marker report, counted in 10 um squares (a scratch count,
not committed), puts nearly all of them in the spine between 130 and 180
um up and 170 to 380 um across, the hub and the stations: up to 1,239 in
one square, against almost none over the banks, in the channels or in the
margins. The spine is 40 um high and carries the hub's logic together with
every east-west bus on M2, M4 and M6, above the M5 straps' via stacks
every 5.4 um. The next pass gives the hub more room along the spine or
moves buses off it.
