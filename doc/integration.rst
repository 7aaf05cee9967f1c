Chip integration
================

``tsu_top`` is delivered as one hard block of 489.024 x 307.260 um
(0.150 mm2) that contains its eight ``tsu_bank`` partitions. You place one
in the fabric node of each socket, connect its four sides to the fabric
router, the core ring, the requesters and walker, and the control bus,
feed it at its bump sites on M9, and drive its two clocks from the
socket's clock generator. The block uses M1 to M7 for signals and M8 and
M9 for its power grid.

The port behaviour is in the Interface chapter and the reasons behind
each rule are in the Specification. The figures below are of the
delivered layouts, the top of R82 and the bank of R74, and each names the
run that read it.

Pins
----

Every signal pin is a 32 nm wide stub on a routing track, two tracks
(128 nm) from its neighbour. West and east pins lie on M6 and north and
south pins on M7. Positions are pin centres in the block's own
coordinates, with the origin at the south-west corner and the block in R0.

.. list-table::
   :header-rows: 1

   * - side
     - ports
     - pins
     - layer
     - span along the edge
   * - West (x = 0)
     - ``fab_``
     - 196
     - M6
     - y = 138.320 to 183.504 um
   * - North (y = 307.260 um)
     - ``ring_``
     - 164
     - M7
     - x = 354.896 to 375.760 um
   * - South (y = 0)
     - ``lkp_`` (196) and ``walk_`` (196), interleaved, ``rst_n`` and ``clk``
     - 394
     - M7
     - x = 221.392 to 271.568 um
   * - East (x = 489.024 um)
     - ``axi_`` (106), ``scan_`` (257), ``ctl_clk`` and ``ctl_rst_n``
     - 365
     - M6
     - y = 0.976 to 133.328 um

The clock and reset pins lie within the spans above, at these places:

.. list-table::
   :header-rows: 1

   * - pin
     - side and layer
     - centre
     - size
   * - ``clk``
     - South, M7
     - x = 248.336 um
     - 0.032 x 0.256 um, fixed at the centre of the channel between banks 5
       and 6
   * - ``rst_n``
     - South, M7
     - x = 225.488 um
     - 0.032 x 0.069 um
   * - ``ctl_clk``
     - East, M6
     - y = 117.456 um
     - 0.069 x 0.032 um
   * - ``ctl_rst_n``
     - East, M6
     - y = 119.376 um
     - 0.069 x 0.032 um

The supply pins are the top's M9 straps, which run north to south over the
whole height (y = 0.531 to 306.729 um), 1.6 um wide at a 5 um pitch:

.. list-table::
   :header-rows: 1

   * - net
     - straps
     - strap centres
   * - ``VDD``
     - 97
     - x = 4.832 + 5k um, k = 0 to 96
   * - ``VSS``
     - 98
     - x = 2.432 + 5k um, k = 0 to 97

The positions and straps are those that ``make pin-report`` read on the
top's routed database as R84 built it again from the delivered sources;
no later stage moves a pin or an M9 strap.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - period
     - source
   * - ``clk``
     - 850 MHz
     - 1.176 ns
     - socket clock generator
   * - ``ctl_clk``
     - 425 MHz
     - 2.352 ns
     - the same generator, divided from the source of ``clk``
   * - both, in ``shift``
     - 100 MHz
     - 10 ns
     - tester

The two clocks are related. ``ctl_clk`` must be divided from the source of
``clk`` so that each of its rising edges coincides with every other rising
edge of ``clk`` at the block's pins. Every path between the domains is timed
in one ``clk`` cycle and no synchronizer protects it, so ``ctl_clk`` must
never come from an unrelated source.

The block is timed with both clock pins on one edge, within the setup and
hold uncertainty of 35 ps and 8 ps. Beyond these, the paths between the
domains keep the slack of the delivered layout. A ``ctl_clk`` edge that
reaches its pin before the ``clk`` edge takes from the hold slack of the
paths from ``ctl_clk`` to ``clk`` and from the setup slack of those from
``clk`` to ``ctl_clk``; a later one takes from the setup slack of the
first and the hold slack of the second. The paths between the domains
were not timed apart on the delivered layout. Every path of its sign-off
(R82), in ``func`` and ``shift`` and at each corner, keeps at least
+3.2 ps of hold slack (the least, at FF) and +7.0 ps of setup slack (the
least, at SS), so the paths between the domains keep at least these too.
Your tree must therefore deliver the ``ctl_clk`` edge to its pin at most
3.2 ps before the ``clk`` edge and at most 3.2 ps after it, in both modes.

Each clock has its own tree inside the block. The block's port budgets are
timed against the mean arrival of each clock at the block's registers of
that clock, and your chip tree can treat the clock pin as a sink with that
insertion delay among the other sinks of the same clock. The offset
between the two pins is set by the limits above, not by the difference
between the two insertion delays.

The mean arrivals of the delivered top at SS, TT and FF were not measured
on its layout, and no figure of an earlier layout stands for them. On the
extracted wires of the delivered top, the ``clk`` registers arrive at
493.3 to 568.2 ps at SS (R82's clock report), and the ``clk`` port
registers lie within 36.0 ps of the mean arrival of the ``clk`` registers,
inside the limit of 58.8 ps (R82's sign-off).

Resets
------

Both resets are active low and asynchronous. Each enters a two-flop
synchronizer of its own domain and is then distributed as a synchronous
reset, so you can assert and release them at any time relative to the
clocks. The block times the path from each reset pin to its synchronizer
as a maximum delay of one ``clk`` period.

.. list-table::
   :header-rows: 1

   * - reset
     - domain
     - minimum length
   * - ``rst_n``
     - core (``clk``), every port but AXI, the registers and the context
       table
     - 8 ``clk`` cycles
   * - ``ctl_rst_n``
     - control (``ctl_clk``), the AXI slave only
     - 4 ``ctl_clk`` cycles

One pulse of 9.4 ns meets both minimums. While a domain is in reset its
ports are not ready and drive no valid, and AXI stays not ready until both
domains are out of reset and the clk side is armed. The Specification,
Resets gives what a reset of one domain alone clears.

Commands and lookups accepted before a core reset get no response.
Therefore you must reset the fabric router, the requesters and the walker
with ``rst_n``, or make them drop whatever they have outstanding. The AXI
master must run on the block's ``ctl_clk`` and should be reset with
``ctl_rst_n``, because a transaction in progress at a control reset gets no
response.

Core ring and cores
-------------------

The North port sends each fabric invalidation once to the core ring, and
``ring_ack_data`` returns one bit per core. The block counts, for each
core, the invalidations sent and not yet acknowledged, in a counter that
stops at 15. A tlbsync completes only when the counter of every core
enabled in ``CORE_ENABLE`` is zero, and the ring stalls while any enabled
core's counter is at 15. ``ring_ack`` carries no identifier, so the block
cannot tell an old acknowledgment from a new one. The ring and the cores
must therefore keep these rules:

.. list-table::
   :header-rows: 1

   * - who
     - must
   * - every core
     - acknowledge every invalidation exactly once, in the order received,
       whether or not it is enabled in ``CORE_ENABLE``
   * - the ring stop of a powered-down core
     - acknowledge every invalidation on behalf of its core
   * - the ring stops, on ``rst_n``
     - be reset with the block and drop every pending invalidation, so
       that no acknowledgment owed from before the reset arrives after it
       and is counted for a later invalidation
   * - software enabling a core
     - set the core's bit in ``CORE_ENABLE`` again only when the core owes
       no acknowledgment

An acknowledgment that crosses a core reset, or a core enabled while it
owes more than the counter shows, lets a tlbsync complete early, before the
core has performed an invalidation. A disabled core's counter still runs,
but it stops at 0 and 15 and nothing waits for it, so it cannot show what
the core owes. Enable a core only once its ring stop has returned an
acknowledgment for every invalidation that it has received.

Supply
------

The block has one supply, ``VDD`` with ``VSS``. Timing is signed off at
0.63 V (SS, 100 C), and power and IR drop are analysed at 0.7 V (TT, 25 C).
The workload of the testbench draws 208.8 mW in the top's sign-off (R82).

You feed the block through bumps on M9 on a 40 um grid, 12 columns by 7
rows, with a 16 um pad each. The grid is centred on the block, and ``VDD``
and ``VSS`` alternate in both directions, 42 bumps each:

.. list-table::
   :header-rows: 1

   * - rows
     - bump rows at y
     - ``VDD`` bumps at x
     - ``VSS`` bumps at x
   * - 0, 2, 4, 6
     - 33.630, 113.630, 193.630, 273.630 um
     - 24.512 + 80k um, k = 0 to 5
     - 64.512 + 80k um, k = 0 to 5
   * - 1, 3, 5
     - 73.630, 153.630, 233.630 um
     - 64.512 + 80k um, k = 0 to 5
     - 24.512 + 80k um, k = 0 to 5

Each pad covers three ``VDD`` straps or four ``VSS`` straps, and the top's
sign-off feeds each strap at three points under the pad (378 ``VDD`` and
504 ``VSS`` feed points in all). If your bump plan differs, the top's IR
drop must be analysed again with your sites.

The static IR drop of the block is limited to 3% per rail. Because the
drops of the two levels add, the limit is split between them:

.. list-table::
   :header-rows: 1

   * - level
     - share of the limit
     - ``VDD``
     - ``VSS``
   * - ``tsu_bank``
     - 0.5%
     - 0.23% (1.58 mV), R84
     - 0.22% (1.55 mV), R84
   * - ``tsu_top``, up to the bank pins
     - 2.5%
     - at most 2.13% (14.9 mV), R82
     - at most 2.13% (14.9 mV), R82

The top's sign-off (R82) gave the drop of its worse rail, 2.13% (14.9
mV); each rail's own drop on the delivered top was not measured. Both
levels count each SRAM at 1.5 mW or more. The drop in the chip's own
grid and package, up to the bumps, is not part of these shares.

Sensor site
-----------

The block keeps a 30 x 30 um site free for the socket's thermal sensor and
process monitor, in the gap between north banks 2 and 3, a quarter of the
width from the east edge and a third of the height from the north edge.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - centre
     - (366.768, 204.840) um
   * - corners
     - (351.768, 189.840) and (381.768, 219.840) um
   * - kept clear
     - placement, and routing on M1 to M6
   * - crossing the site
     - the North port's signal wires on M7, and the ``VDD`` and ``VSS``
       straps on M8 and M9

No cell, tap cell or filler of the block stands in the site, and its rows
are cut at its edges. The sensor's own cells and wires on M1 to M6 can
therefore go there without any change to the block.

Budgets
-------

The input and output delays of every port group, with the driver and load
that they assume, are given in the Specification, Budgets and views. They
are timed against the mean clock arrivals given under Clocks above, so your
chip timing must use the same reference. The windows at the pins of the
eight bank instances, which matter only if the top's logic in front of a
bank changes, are given in Bank budgets, Budgets.

Scan
----

The block has full scan with 128 chains. Scan ports are timed in ``shift``
only, with both clocks at 100 MHz. In functional operation you must hold
``scan_en`` low, and every ``scan_out`` is then 0.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - use
   * - ``scan_en``
     - in
     - 1
     - shift enable, also the test enable of every clock gate
   * - ``scan_in``
     - in
     - 128
     - chain inputs
   * - ``scan_out``
     - out
     - 128
     - chain outputs, gated by ``scan_en``

.. list-table::
   :header-rows: 1

   * - chains
     - where
     - clock
     - flops per chain
   * - 12b to 12b + 10
     - bank b (b = 0 to 7)
     - ``clk``
     - 366
   * - 12b + 11
     - bank b
     - ``clk``
     - 356
   * - 96 to 125
     - top
     - ``clk``
     - 349
   * - 126
     - top
     - ``clk``
     - 322
   * - 127
     - top
     - ``ctl_clk``
     - 100

The chains hold 45,948 flops, and the longest takes 366 shift cycles, as
the scan shift check traced them on the top's final database (R82). The
length of each chain was traced on both levels built again from the
delivered sources, the top's where its chains are stitched, at its clock
tree (R84).

Latency on the delivered netlists
---------------------------------

The testbench's latency and throughput figures hold on the final netlists,
not only on the RTL. ``make latency`` runs the workload, the sweep stream
and the lookup rate streams on three builds (the RTL, the top's RTL with
the bank's final netlist in all eight banks, and the top's final netlist
with the bank's final netlist in its eight black boxes) and fails when a
figure misses its bound or is missing. The netlists are simulated with
Verilator and cell models taken from the kit's Liberty files, without
cell delays, so these runs show the cycle behaviour of the netlists and
leave timing to sign-off.

On the delivered netlists, R82's top with R74's bank in its eight banks
(``make latency-top-netlist``, R82):

.. list-table::
   :header-rows: 1

   * - figure
     - bound
     - delivered netlists
   * - ``inv_latency_cycles``
     - at most 14
     - 12
   * - ``lookup_latency_cycles``
     - at most 13
     - 12
   * - ``inv_interval_cycles``
     - at most 2
     - 1.397
   * - ``sweep_cycles``
     - at most 300
     - 147
   * - ``lookup_rate_spread``, lookups a cycle with the banks in turn
     - at least 0.995
     - 1.000
   * - ``lookup_rate_two_banks``, with two banks in turn
     - at least 0.885
     - 0.890
   * - ``lookup_rate_one_bank``, with one bank
     - at least 0.444
     - 0.446

The two latencies and the three lookup rates are measured with no other
traffic. The interval and the sweep come from random traffic,
which depends on the order in which the simulator runs the bench's
processes that wake on the same edge. That order can change from one
build to the next, even with the same sources in another folder, so the
traffic and these two figures can change a little from build to build.
