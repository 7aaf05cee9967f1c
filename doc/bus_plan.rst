Bus plan
========

Every bus between the hub and a bank of ``tsu_top`` has one register stage,
in that bank's station. The stations are fenced into the spine beside each
bank's pin edge, so the hop from the hub to a station is one cycle of
repeated wire and the hop from the station to the bank's pins is the same
short one in all eight contexts. The port buses are registered in their
port units. The bus plan states, for every bus, the route, the layers of
each stretch, the stations, the repeaters and the feedthroughs that the
layout must have. It is written by hand ahead of routing, and a check holds
each routed database to it (Specification, Budgets and views).

Buses and where they run
------------------------

A bus is one of the five groups of bank pins for one bank, or one
valid/ready channel of the ports, named by its port prefix. A channel holds
its valid, its data and the ready that answers it. The clocks, the resets
and the scan ports are not buses of the plan.

The banks stand in two rows of four. North banks 0 to 3 have their pins on
their south edge and south banks 4 to 7 on their north edge, so every pin
edge faces the spine. Stations 0 to 3 stand along the spine's north side
and stations 4 to 7 along its south side. The hub fills the middle of the
spine, and the broadcast buses (command and lookup) run from it east and
west to the stations.

The port units stand beside their pins, which puts several of them in the
rows rather than in the spine (R44):

.. list-table::
   :header-rows: 1

   * - unit
     - pins
     - where it stands
   * - ``u_fab_port``
     - West
     - west margin, at the spine's height
   * - ``u_ring_port``
     - North
     - gap between banks 2 and 3, north of the sensor site
   * - ``u_lkp_port`` and part of ``u_walk_ctrl``
     - South
     - channel between banks 5 and 6, and the spine above it
   * - ``u_axi_regs``
     - East
     - south-east region, east of bank 7

Layers
------

The flow routes every signal net on M2 to M7 and the clock nets on M4 to
M7, and M8 and M9 carry power. OpenROAD has no layer range for a single
net, so the flow cannot steer one bus onto chosen layers. The global
router picks each net's layers from the free tracks, under the layer
adjustments of the top (Track budget of the top, Layer adjustments). The
plan therefore gives the layers that each bus may use in each stretch, and
the check fails on a wire outside them.

.. list-table::
   :header-rows: 1

   * - stretch
     - extent
     - layers the plan allows
   * - spine
     - the band between the rows' bank outlines, and 2 um into each bank
       for the hop onto a pin at its spine edge
     - M2, M4 and M6 horizontal, M3 and M5 vertical hops, and M7 for
       vertical hops where M3 and M5 are taken
   * - rows
     - everything outside that band: the banks, the channels between
       them, the west margin, the gap north of the sensor site and the
       south-east region
     - M6 and M7 for the command buses, whose nets run only from the hub
       to the stations and on to the banks, and M2 to M7 for every other
       bus, whose route reaches a unit or pins in the rows

Over a bank only M6 and M7 are allowed for any bus, because the banks route
on M1 to M5 (Specification, Floorplan). The router takes a net over the
banks where the spine is full, and the track budget asks for more of this:
the command and lookup broadcasts and the station returns belong over the
rows on M6 with M7 hops (Track budget of the top, Moving the buses). The
North pins reach the spine on M7 over the sensor site, which blocks M1 to
M6, and the South pins reach it over banks 5 and 6. Both pin groups stand
on M7 at the die edge.

Repeaters
---------

The flow inserts two kinds of cells on a bus, and the plan gives a count
range for each:

.. list-table::
   :header-rows: 1

   * - kind
     - cells
     - inserted by
   * - ``BUF``
     - buffers of any drive strength
     - design repair and setup repair on the placed and routed estimates,
       and the buffers at the top's ports
   * - ``HB``
     - ``HB4xp67_ASAP7_75t_L``
     - hold repair after global routing, counted at 30 to 80 ps each

Any other kind, inverters included, is a difference. The repair buffers
are allowed up to three per bit. The longest hop from the hub to a station
is about 190 um, and the command broadcast took 0.9 to 1.7 buffers per bit
(R44). The command and lookup broadcasts must have at least one buffer for
every two bits, which catches a broadcast that repair left unbuffered. The
reset and settings bus runs its three
settings bits from the AXI slave at the east end to every station and is
allowed 24 buffers.

Hold cells are allowed up to one per bit on the buses between units.
Every hold cell on a bus adds a net, most of them in the spine, and at the
hub's densest cuts the hold cell nets alone take more tracks than M4 and
M6 are short by (Track budget of the top, Moving the buses). A channel
that comes in at a port is allowed up to three per bit: its inputs may
change at the registers' mean clock arrival (minimum input delay 0,
Specification, Budgets and views), and a register clocked up to 30 ps after
that mean, under the 5% derate of its 450 ps insertion (23 ps), the 8 ps
hold uncertainty and the 15 ps that hold repair keeps, needs up to about
76 ps in front of it, which takes three delay cells of 30 ps at FF.

The banks contain no feedthroughs, so the plan gives none. A feedthrough
that is ever planned is written as ``bank 3 (reason)``, and the check then
accepts a net of the bus that reaches that bank's pins.

The plan
--------

The route of a bus names the units that launch into its register stage,
the stage, and the units that capture from the stage, separated by "to".
In a row for several banks, ``b`` stands for the bank. The bank's pins are
named with their edge, the ports with their side. Some more rules apply:

* "every station" is stations 0 to 7,
* "none" stands where the stage's registers take from or feed only their
  own unit,
* the reset synchronizer ``u_clk_rst`` reaches every stage, so it is named
  only where it is the sole source, and a copy of a clock gate that the
  clock tree step makes at the top is counted as its unit's.

The hub's lookup issue reads its own registers alone. A lookup is taken
when the bank that it addresses has an idle slot, or a slot that holds a
hit while that bank's spare answer register is free (Specification,
``tsu_hub``). Each lookup bus therefore takes its slot number and the
ready in its valid from the hub's slot and spare registers, and the rest
from the lookup port. The stations take no part in the issue. A
station's results go to its bank's four slots in the hub and nowhere else,
so the hub is the one sink of each response bus, and the lookup port gets
the answers from the hub's merge. The hub's answers follow its registered
rewrite mark, and a miss takes the mark of a sweep issued in the same
cycle to walk control, which registers it. The mask and the rewrite flag
of invalidation control therefore reach ``lkp_rsp`` only through
registers, and invalidation control is not a source of it
(Specification, Ordering rules).

By the rule above, the write and read response channels of the AXI slave
name the reset synchronizer, the sole source of their stage besides its
own unit and port.

The repeaters are given as a count range for each kind, for the nets from
the launching cell to the stage and from the stage to the bank pins, the
ports or the next unit.

.. list-table:: Bus plan of the top
   :header-rows: 1
   :widths: 14 30 8 8 8 20 8

   * - bus
     - route
     - stations
     - spine
     - rows
     - repeaters
     - feedthroughs
   * - command, banks 0 to 3
     - u_hub, u_inv_ctrl, u_walk_ctrl to station b to bank b (south edge)
     - station b
     - M2 to M7
     - M6, M7
     - BUF 76 to 456, HB 0 to 152
     - none
   * - command, banks 4 to 7
     - u_hub, u_inv_ctrl, u_walk_ctrl to station b to bank b (north edge)
     - station b
     - M2 to M7
     - M6, M7
     - BUF 76 to 456, HB 0 to 152
     - none
   * - lookup, banks 0 to 3
     - u_hub, u_lkp_port to station b to bank b (south edge)
     - station b
     - M2 to M7
     - M2 to M7
     - BUF 22 to 132, HB 0 to 44
     - none
   * - lookup, banks 4 to 7
     - u_hub, u_lkp_port to station b to bank b (north edge)
     - station b
     - M2 to M7
     - M2 to M7
     - BUF 22 to 132, HB 0 to 44
     - none
   * - reset and settings, banks 0 to 3
     - u_axi_regs to station b to bank b (south edge)
     - station b
     - M2 to M7
     - M2 to M7
     - BUF 0 to 24, HB 0 to 4
     - none
   * - reset and settings, banks 4 to 7
     - u_axi_regs to station b to bank b (north edge)
     - station b
     - M2 to M7
     - M2 to M7
     - BUF 0 to 24, HB 0 to 4
     - none
   * - response, banks 0 to 3
     - bank b (south edge) to station b to u_hub
     - station b
     - M2 to M7
     - M2 to M7
     - BUF 0 to 240, HB 0 to 80
     - none
   * - response, banks 4 to 7
     - bank b (north edge) to station b to u_hub
     - station b
     - M2 to M7
     - M2 to M7
     - BUF 0 to 240, HB 0 to 80
     - none
   * - acknowledgment, banks 0 to 3
     - bank b (south edge) to station b to u_axi_regs, u_fab_port, u_hub,
       u_inv_ctrl
     - station b
     - M2 to M7
     - M2 to M7
     - BUF 0 to 42, HB 0 to 14
     - none
   * - acknowledgment, banks 4 to 7
     - bank b (north edge) to station b to u_axi_regs, u_fab_port, u_hub,
       u_inv_ctrl
     - station b
     - M2 to M7
     - M2 to M7
     - BUF 0 to 42, HB 0 to 14
     - none
   * - fab_cmd
     - West pins to u_fab_port to u_axi_regs, u_inv_ctrl
     - none
     - M2 to M7
     - M2 to M7
     - BUF 0 to 390, HB 0 to 390
     - none
   * - fab_rsp
     - u_hub, u_inv_ctrl, u_lkp_port, u_walk_ctrl, every station to
       u_fab_port to West pins
     - none
     - M2 to M7
     - M2 to M7
     - BUF 0 to 198, HB 0 to 66
     - none
   * - ring_ack
     - North pins to u_ring_port to none
     - none
     - M2 to M7
     - M2 to M7
     - BUF 0 to 102, HB 0 to 102
     - none
   * - ring_inv
     - u_inv_ctrl to u_ring_port to North pins
     - none
     - M2 to M7
     - M2 to M7
     - BUF 0 to 390, HB 0 to 130
     - none
   * - lkp_req
     - South pins to u_lkp_port to none
     - none
     - M2 to M7
     - M2 to M7
     - BUF 0 to 294, HB 0 to 294
     - none
   * - lkp_rsp
     - u_hub, u_walk_ctrl to u_lkp_port to South pins
     - none
     - M2 to M7
     - M2 to M7
     - BUF 0 to 294, HB 0 to 98
     - none
   * - walk_fill
     - South pins to u_walk_ctrl to u_axi_regs, u_hub, every station
     - none
     - M2 to M7
     - M2 to M7
     - BUF 0 to 390, HB 0 to 390
     - none
   * - walk_req
     - u_ctx_table to u_walk_ctrl to South pins
     - none
     - M2 to M7
     - M2 to M7
     - BUF 0 to 198, HB 0 to 66
     - none
   * - axi_aw
     - East pins to u_axi_regs to u_ctx_table, u_ring_port
     - none
     - M2 to M7
     - M2 to M7
     - BUF 0 to 42, HB 0 to 42
     - none
   * - axi_w
     - East pins to u_axi_regs to u_ctx_table, u_ring_port
     - none
     - M2 to M7
     - M2 to M7
     - BUF 0 to 114, HB 0 to 114
     - none
   * - axi_b
     - u_clk_rst to u_axi_regs to East pins
     - none
     - M2 to M7
     - M2 to M7
     - BUF 0 to 12, HB 0 to 4
     - none
   * - axi_ar
     - East pins to u_axi_regs to u_ctx_table, u_ring_port
     - none
     - M2 to M7
     - M2 to M7
     - BUF 0 to 42, HB 0 to 42
     - none
   * - axi_r
     - u_clk_rst to u_axi_regs to East pins
     - none
     - M2 to M7
     - M2 to M7
     - BUF 0 to 108, HB 0 to 36
     - none

The table is read by ``scripts/bus_plan.py``, so keep its columns and the
forms of its cells when you change it. A row that does not parse stops the
check.

Generating the table of a database
----------------------------------

You generate the table of a routed database with ``make bus-plan``
(``TOP_DB`` names the database, the routed top by default, and
``CHECK_DIR`` the folder of the facts, ``build/checks`` by default). An
OpenROAD session reads the database and the bank's slow and fast views,
extracts the routed wires and writes the facts of every bus to
``bus_plan.tsv``. ``scripts/bus_plan.py`` then writes the table below
(``BUS_PLAN_TABLE``), which you commit with the layout's run record. On the
final database of R78 the session takes about 2 minutes on two threads.
No table is written from facts with a fault, such as a net without wires
or a segment without a timed path.

A database without routed wires gives its layers from global routing. The
session uses the database's own global routes when it has them, and
otherwise routes the top globally itself, which takes 40 minutes or more
and leaves the database as it was. The session's log, ``bus_plan.log``,
names the worst setup and hold path of every segment.

A bus has two segments: into its register stage and out of it. The table
gives each segment's worst setup slack at the slow corner (SS) and worst
hold slack at the fast corner (FF). For a channel that enters at the
ports, the segment into the stage is timed from the channel's input ports
and to its output ports, and for one that leaves at the ports, the segment
out of the stage is.

Checking a database against the plan
------------------------------------

You check a database with ``make bus-plan-check``. It derives the facts
again when the database, the views, the constraints or the session's script
are newer than them, and compares them with the plan above, not with the
generated table. The check fails when:

* a bus of the database is missing from the plan, or the plan has a bus
  that the database lacks,
* the sources, the register stage, the sinks or the stations differ,
* a bus has a wire on a layer outside the plan's set for the stretch, or
  crosses a bank below M6,
* a bus has a repeater of a kind that its row does not give, or a count of
  a kind outside its range,
* a net of a bus reaches the pins of a bank other than its own and the
  plan gives no feedthrough through that bank,
* any segment has negative setup slack at SS or negative hold slack at FF,
  or no timed path,
* the facts come from another database than ``TOP_DB``, or the session
  found a fault, such as a bank pin that belongs to no bus or a net
  without wires.

The check is seen to fail first. ``make bus-plan-broken``, which the check
runs ahead of its comparison, writes an altered copy of the plan and an
altered copy of the facts (``tests/cases/bus_plan_altered.py``). The
altered plan takes a used layer out of a bus's spine, moves a bus's
repeater range above its count, plans a bus without its station and drops
a row. The altered facts remove a station and add a feedthrough, a bank
crossing on M4, a wire on M1, inverters and a negative hold segment. The
target fails unless the check fails on each copy and names every one of
these differences, and none of them is found in the check of the
originals.

Known limits
------------

The stretches are told apart by position only. The check cannot tell the
sensor site from the rest of the north row, so it does not prove that the
North pins reach the spine on M7 alone, and it checks no wire's direction.

The repeaters of a broadcast are counted along the chain from the hub to
one station, so a buffer that drives several stations counts in each of
their buses.

The slack at the bank pins comes from the bank's timing views, which make
builds again from the latest bank database. Generate the table again
whenever the views change.

Facts of the routed top
-----------------------

On the final database of R82 (R78's layout after the routed ECO with
new wires) every bus has the plan's ends and stations, no bus has a
feedthrough or crosses a bank below M6, and every bus meets setup and
hold. The check fails on 7 differences:

.. list-table::
   :header-rows: 1

   * - difference
     - buses
     - worst
   * - repeaters above the plan's range
     - lookup 3 and 7 (buffers), response 1 and 5 and acknowledgment 1
       and 5 (hold cells)
     - 158 hold cells on response 5, against at most 80
   * - layers outside the plan's
     - command 7, M2 and M3 in the rows
     - the pin hops of three buffers

The widths of these buses are those from which the ranges were derived,
so the ranges stand and the counts are the layout's. Lookups 3 and 7 have
137 and 133 buffers, all between the hub and the station, on a broadcast
whose context tag and page number also reach the hub's 32 slots.
Responses 1 and 5 have 105 and 110 of their hold cells between the
station and the hub, where most returning bits are captured in each of
the four slots of their bank. Acknowledgments 1 and 5 have 22 and 15 of
theirs between the bank's pins and the station.

The wires of command 7 in the rows belong to one bit. Two buffers and a
rebuffer of the hub on it were placed in the mouth of the channel between
banks 4 and 5, at x = 143 to 147 um and up to 1.8 um below the spine
band, and their pins are reached on M2 and M3. The plan gives the command
buses no cell in the rows, so this stays a difference of the layout.

.. include:: bus_plan_table.rst
