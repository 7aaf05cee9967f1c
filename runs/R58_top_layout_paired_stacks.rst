R58 Top laid out with paired supply stacks over the banks, a keep-out at station 5's supply crossing and hold repaired on the failing leg
=======================================================================================================================================

Level ``tsu_top``, the RTL of 421ac2c on the bank rebuilt from a clean
clone in R55, with the flow of 687e0a7 (its stages up to the clock tree
as in 2e6a2ba, which ran them). Eight threads for every stage but detailed routing
(twelve), ``make top-final`` from the floorplan in ``build/``.

What changed against R56
------------------------

* Power grid: each M8 strap of 1.6 um is drawn as two of 0.7 um, 0.5 um
  apart, so that each crossing of an M8 strap with a bank's M5 supply
  pin takes two via stacks of eight rows of cuts (0.6 um M6 and M7 pads
  0.6 um apart; R55's eight-row stacks were DRC clean, and R56's single
  split cuts broke M7 spacing). Outside the banks the second stack of
  each pair is removed (6,928 vias and pads), so the spine's M6 tracks
  are closed no more than in R55.
* Floorplan: cells keep off the supply crossing at (237.47, 135.60) to
  (239.38, 141.00) um, rows cut there, where the router's last markers
  stood in R48 (4), R55 (3) and R56 (13).
* Global route: scan inputs timed for hold as in shift (minimum input
  delay of 0 against each chain clock's mean arrival, in place of the
  functional constraints' false path); hold repaired to 15 ps at scan
  inputs and 25 ps elsewhere (R56: 15 ps everywhere); where an endpoint
  has no setup room, the delay cells go in front of the first input pin
  back along the failing path whose own setup slack pays for them.
* Routed ECO: the hold passes moved from the choosing session to the
  apply session, which reads the extraction again after each pass's
  swaps; hold swaps may take a delay cell's slower twin; a last pass
  makes the delay cell nearest the endpoint of each failing setup path
  its faster twin, turned back if hold through it then misses.

Trials before the run
---------------------

Supply drop in the project's own model (``build/h_ir``: the placed
database of R44 with its grid rebuilt, static, the bumps' feed points,
M8 and M9 at M7's sheet resistance; not sign-off's figures)::

    grid                                   VDD      VSS
    R55 (eight rows, one stack)            2.60%    2.73%   sign-off R55: 2.28%, 2.59%
    R56 (single split cuts)                2.04%    2.15%   sign-off R56: 1.71%, 2.00%
    two stacks at every crossing           2.50%    1.68%
    extra M8 straps in a bank grid         4.28%    2.92%   (dropped)

The model reads R55's and R56's grids 0.1 to 0.3 points above sign-off
and moves with them by the same steps, which gave about 2.2% and 1.5%
for the paired stacks.

The routed ECO on R56's database (scratch): with the hold passes in the
apply session and the extraction read once, setup read -1,857.5 ps after
the hold swaps; with the extraction read again after each pass it read
+11.5 ps, the same as before the swaps, and hold -9.7 ps, the same as
sign-off's. So each swap takes the extracted parasitics off the nets of
its cell, and the passes must read them again. R56's remaining hold
misses had no candidate: the walk controller's response registers (tap
1) against the lookup port's entries (tap 2, clocked 98 ps later at FF),
whose clock runs from tap 2's balance buffer over a 150 um branch to the
channel between banks 5 and 6 (101 ps of it at FF).

Global route, three times
-------------------------

* Hold repaired to 25 ps at every endpoint: 9,555 endpoints below target
  (1,412 at 15 ps in R56), 10,582 delay cells, most of them between
  neighbouring scan flops. Stopped before detailed routing.
* 15 ps at scan inputs and 25 ps elsewhere: 2,648 delay cells; setup
  +1.7 ps at SS, but hold -8.0 ps at FF on 34 endpoints without setup
  room (the walk controller's response registers to the lookup port's
  entries again). Stopped before detailed routing.
* With the delay cells on the failing leg: 2,784 delay cells (120 on a
  leg), 42 taken back for setup; setup +0.5 ps at SS, hold +31.3 ps (SS)
  and +15.0 ps (FF); no overflow, 852,335 um of wire. Kept.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - elapsed
     - result
   * - floorplan, power grid, scan, placement
     - 15 min
     - 107,330 um2 at global placement, 72%
   * - clock tree
     - 6 min
     - registers 434.7 to 512.3 ps on the placement estimate (SS)
   * - global route and repair
     - 20 min
     - setup +0.5 ps, hold +31.3 ps (SS) and +15.0 ps (FF); 2,784 delay
       cells; no overflow
   * - detailed route
     - 23 min (22 min 41 s routing)
     - 0 violations after 9 passes (R56: 13 after 21 passes in 57 min 44 s)
   * - extraction, ECO, finish, GDS
     - 10 min
     - setup -60.0 to +2.9 ps at SS, hold -9.5 to +0.7 ps at FF (timed
       afresh on the extraction); 228 setup, 14 hold and 4 delay chain
       swaps, 49,359 routed nets kept; 108,533 um2, 73%

The router's passes::

    25464, 5870, 4417, 303, 71, 13, 11, 11, 0

The ECO's apply session (``build/tsu_top/10_eco_apply.log``)::

    eco: timed afresh after 228 setup swaps, slow corner, setup WNS -22.2 ps, TNS -67.9 ps, hold WNS 16.2 ps
    eco: timed afresh after 228 setup swaps, fast corner, setup WNS 246.6 ps, TNS 0.0 ps, hold WNS -9.5 ps
    eco: hold pass 1, 9 endpoints below 0 ps at FF, 7 cells made slower
    eco: hold pass 2, 7 endpoints below 0 ps at FF, 5 cells made slower
    eco: hold pass 3, 4 endpoints below 0 ps at FF, 2 cells made slower
    eco: after 14 hold swaps, fast corner, setup WNS 246.6 ps, TNS 0.0 ps, hold WNS 0.7 ps
    eco: delay chain pass 1, 4 endpoints below 0 ps at SS, 4 delay cells made faster, 0 turned back for hold
    eco: after 4 delay cells made faster, slow corner, setup WNS 2.9 ps, TNS 0.0 ps, hold WNS 16.2 ps
    eco: after 4 delay cells made faster, fast corner, setup WNS 256.9 ps, TNS 0.0 ps, hold WNS 0.7 ps

The setup misses left after the threshold swaps were R55's kind: three
inputs of the lookup port (``lkp_req_data[28]``, ``[30]``, ``[47]``)
through a port buffer beside the pin and four delay cells about 50 um
up the channel, whose last drove the long wire to the skid register
(12.4 fF, 179 ps slew at SS). The delay cells stood far from their
register; placing them beside it is the fix at the cause. The last hold
miss before the delay cell swap, -1.5 ps at FF, ran from
``walk_req_ready`` to the walk controller's ``stage_valid``, again
captured through tap 2's branch to the channel (101 ps at FF).

Clock tree on the routed estimate
---------------------------------

``make clock-report`` on R58's global route (SS)::

    tap          registers      min     mean      max   spread
    0              1748    450.4    465.5    484.7     34.3
    1              2578    443.9    464.5    506.7     62.8
    2              4179    442.6    475.7    511.4     68.8
    3              1687    442.0    457.3    475.1     33.1
    all           10192    442.0    468.1    511.4     69.4
    banks' mean internal arrival 454.8 ps, -13.3 ps from the clk registers' mean; worst edge 23.3 ps against 22 ps

Clock pin slew 56.2 ps at TT and 77.4 ps at SS at worst; edge at the
bank pins 23.3 / 18.6 / 16.8 ps (SS/TT/FF) against the views' 22 / 18 /
16 ps. The spread (69.4 ps) is within the 80 ps target but wider than
R56's 60.6 ps; tap 2's branch to the channel between banks 5 and 6 is
the late end.

First sign-off run and the constraints' order
---------------------------------------------

``signoff run signoff/tsu_top.toml -j 8 --only ir,drc,lvs,routing`` on
the first finished database (its own folder): DRC, LVS, the router's
check and IR drop pass, and each of their pending rows had nothing under
it. IR drop: VDD 2.10%, VSS 1.55% against 2.5% (R55: 2.28% and 2.587%).

The whole run with ``--record`` that followed was stopped after its
slack and clocks checks, once both had failed:

* slack: setup -18.0 ps at SS in ``func`` on 23 endpoints (TNS -166.1
  ps), the lookup port's inputs through their delay cells to the skid
  registers, where the ECO had read +2.9 ps; hold -2.9 ps at FF in
  ``shift`` from ``scan_in[112]`` to a context table scan input.
* clocks: port register skew 75.2 ps at SS against 58.8 ps (the lookup
  port's ``hold_request[47]`` at 572.1 ps against the port registers'
  mean of 496.9 ps; 122 of 950 port registers over), 68.5 ps at TT and
  65.2 ps at FF: tap 2's branch to the lookup port in the channel between
  banks 5 and 6 (R56: passed).

The 21 ps between the ECO's setup and sign-off's came from the order in
which the ECO's sessions read their inputs. The port budgets count from
the clock arrival of the register nearest the mean, which the
constraints find when they are read; the ECO read the constraints before
the extraction, and so took ``u_ring_port/g_entry[2].stored[23]``
(511.2 ps at SS) where sign-off takes ``u_hub/g_slot[30].high[5]``
(532.0 ps). Timed again in a scratch session on the same database:

* constraints, then the flow's extraction: setup +2.9 ps at SS;
* constraints, then sign-off's own SPEF: +2.9 ps, the same path, so the
  extractions agree;
* the flow's extraction, then the constraints: -18.0 ps, TNS -166.1 ps,
  sign-off's figures to the tenth of a picosecond.

The ECO's two sessions now read the extraction first (6adf66c), and the
ECO was run again on R58's routed database (``make top-final``, 10 min
from the ECO to the GDS)::

    eco: after, slow corner, setup WNS -43.0 ps, TNS -266.2 ps, hold WNS 16.2 ps
    eco: hold pass 1, 5 endpoints below 0 ps at FF, 5 cells made slower
    eco: hold pass 2, 4 endpoints below 0 ps at FF, 4 cells made slower
    eco: hold pass 3, 1 endpoints below 0 ps at FF, 1 cells made slower
    eco: delay chain pass 1, 16 endpoints below 0 ps at SS, 16 delay cells made faster, 0 turned back for hold
    eco: delay chain pass 2, 3 endpoints below 0 ps at SS, 3 delay cells made faster, 0 turned back for hold
    eco: after 19 delay cells made faster, slow corner, setup WNS 0.7 ps, TNS 0.0 ps, hold WNS 16.2 ps
    eco: after 19 delay cells made faster, fast corner, setup WNS 247.9 ps, TNS 0.0 ps, hold WNS 0.7 ps
    eco: 237 setup, 10 hold and 19 delay chain swaps made, 49359 routed nets kept The global-route stage
reads its constraints before any parasitics too, so its repair also
counted the port budgets from that earlier register; that is left for
the next layout.

Sign-off
--------

``signoff run signoff/tsu_top.toml -j 12 --record`` on the final
database of 6adf66c's ECO, 34 min::

    SIGNOFF OPEN tsu_top (not signed off): 27 passed; open: slack, clocks; not applicable: frozen, antenna, rebuilt, faults, record

* slack: setup passes at SS in both modes (+0.655 ps, the figure in
  ``signoff.csv``); hold passes in ``func``; in ``shift`` -2.9 ps at FF
  on 1 endpoint, ``scan_in[112]`` to
  ``u_ctx_table/g_entry[17].entry_pid[9]`` (SI). The ECO times ``func``
  only.
* clocks: port register skew 75.2 ps at SS (68.5 ps at TT, 65.2 ps at
  FF) against 58.8 ps, ``u_lkp_port/hold_request[47]`` at 572.1 ps
  against the port registers' mean of 496.9 ps, 122 of 950 port
  registers over; clock pin slew passes. The lookup port sits in the
  channel between banks 5 and 6 at the south edge, and its clock comes
  from tap 2's balance buffer at the spine over a 150 um branch to its
  third-level buffer (101 ps of wire at FF); the tree needs a repeater
  or a nearer driver on that branch.
* DRC (the deck on 314 of 1,568 windows), LVS, the router's check, IR
  drop (VDD 2.10%, VSS 1.55%), electrical, power (204.61 mW), gate-level
  simulation, equivalence, mutants and the rest pass.

Project checks on this database
-------------------------------

* Flat timing (``make flat-timing``, four sessions on four threads): setup
  passes in ``func`` and ``shift`` at SS and FF (``func`` SS +3.9 ps);
  hold fails at port inputs: ``func`` FF -4.2 ps on 4 endpoints
  (``lkp_req_valid`` to the lookup port's clock gate enables, and
  ``walk_req_ready`` to ``stage_valid`` -0.5 ps), ``shift`` SS -3.8 ps and
  FF -7.7 ps from ``scan_in[112]``. The flat design's mean clock
  arrival, from which the port budgets count, is 310.0 ps at FF against
  314.6 ps at the top's registers alone. Within a bank hold is +5.5 ps,
  into the banks +43.2 ps, out of a bank +13.7 ps.
* Budgets (``make budgets``): every bank instance keeps its budgets; the
  least margin is 2.2 ps (bank 6, ``cmd_psize[1]``, early input).
* Bus plan (``make bus-plan-check``, after the facts' session was made to
  read the parasitics before the constraints, 8260499): one difference,
  ``ring_ack`` has 125 hold cells against the plan's 0 to 102; no
  segment has negative setup or hold slack. With the constraints read
  first, the same database showed two negative hold segments at FF
  (-9.2 and -6.2 ps) that the sign-off order does not.
* Latency on the top's final netlist with the bank's final netlist in
  its eight banks (``make latency-top-netlist``, 5 min 52 s): invalidation
  12 cycles (bound 14), lookup 12 (bound 13), invalidation interval
  1.394 cycles, sweep 144 cycles; every figure within its bound.
* ``doc/budgets.rst`` was not regenerated: ``make budgets-doc`` wants the
  flat sessions run on the hand-off's netlists, and ``make handoff`` was
  not run on R58.

The routed picture (``runs/images/tsu_top_route.png``) was drawn from the
first finished GDS of R58, whose metal the second ECO did not change
(threshold swaps only).

A global route with the constraints read again (scratch, not kept)
-----------------------------------------------------------------

The global-route stage reads its constraints before any parasitics too.
A trial of that stage on R58's clock tree, with the constraints read
again right after the first routed estimate (eight threads, 22 min, in a
folder of its own), ended with setup -28.8 ps at SS on 23 endpoints
(TNS -233.3 ps), the worst from station 3's ``rsp_status[0]`` through
the hub to a clock gate's enable, against +0.5 ps in R58's own global
route; hold +26.5 ps (SS) and +15.0 ps (FF) with 2,627 delay cells. The
worst path is not a port path, so the change moves repair elsewhere as
well; it was not kept, and the stage still reads its constraints first.
