R60 Top clock tree with a channel tap for the lookup port: trials and layouts
============================================================================

Level ``tsu_top``, the RTL of 421ac2c on the bank rebuilt from a clean
clone in R55, from R58's placement (``6_place.odb``, the floorplan to
placement stages of 6adf66c, whose inputs the later commits leave
unchanged). Eight threads for every stage but detailed routing (twelve).
The trials ran in folders of their own, each from R58's placement, with
a copy of the flow as it stood; the clean clone of ``make -j2 signoff``
ran beside them on seven threads (R61).

Why
---

R58's sign-off read the port register skew at 75.2 ps against 58.8 ps:
the lookup port's registers lie in the channel between banks 5 and 6,
beside their South pins and up to 150 um below the spine, and were
clocked from tap 2 (53 um east along the spine) through a balance buffer
that drove ten third-level buffers over 92 fF. On R58's extracted wires
the branch from that buffer to the lookup port's third-level buffer took
108 ps at SS (a 242 ps slew at its end); the routed estimate had put it
at 87 ps. The same late clock made the lookup port's inputs need hold
delay cells, and those cells then cost setup at the same inputs.

Trial 1: repeaters on the long branches (not kept)
--------------------------------------------------

Each third-level buffer more than 60 um from its tap got BUFx12f
repeaters every 55 um along the spine and down its channel (the
channel's buffers sharing them): tap 2's channel branch got three, and
its balance buffer's load fell from 80.5 to 36.2 fF. On the routed
estimate (``make clock-report``'s script, SS) the lookup port's groups
came out later, not earlier: 526.0 to 528.5 ps against the registers'
mean of 458.8 ps (R58: 508 to 511 against 468.1), spread 94.7 ps (R58:
69.4). Each repeater is a stage of about 24 ps at SS, as much as some
80 um of that wire, so the repeaters only moved the delay. Global route:
2,928 delay cells (worst hold -111.9 ps before repair), setup +0.1 ps.
Not kept.

Trial 2 and the first layout: a channel tap on the hub's net
------------------------------------------------------------

A fifth tap (``clk_tap_4``), a BUFx12f half way down the channel, clocks
every sink of the channel of the clk pin more than 40 um below the spine
(652 registers, the lookup port's among them); ``hang_banks`` delays it
to the banks' mean insertion in the same two rounds as the other taps (6
BUFx4). It hung on the hub's net (59b03a5).

Clock tree stage: registers 420.2 to 478.9 ps on the placement estimate
after the banks' balance (R58: 418.6 to 512.3). Global route (16 min)::

    hold: pass 1, 1503 endpoints below 25 ps (15 ps at scan inputs; worst -51.6 ps), 1949 delay cells in front of 1503 (0 of them on the failing leg), 0 without setup room
    hold: 1999 delay cells in all, 0 endpoints still miss hold
    hold: 0 endpoints miss setup, 0 delay cells taken out
    grt: slow corner, setup WNS 4.0 ps, TNS 0.0 ps, hold WNS 32.6 ps
    grt: fast corner, setup WNS 217.6 ps, TNS 0.0 ps, hold WNS 15.0 ps

No overflow, 851,228 um of wire. Clock report on the routed estimate
(SS)::

    tap          registers      min     mean      max   spread
    0              1748    460.3    474.1    487.2     26.9
    1              2360    446.2    464.6    483.5     37.4
    2              3745    439.9    458.1    486.0     46.1
    3              1687    444.0    459.3    479.2     35.2
    4               652    465.8    476.2    488.4     22.6
    all           10192    439.9    463.7    488.4     48.5
    banks' mean internal arrival 454.7 ps, -9.0 ps from the clk registers' mean; worst edge 22.8 ps against 22 ps

Clock pin slew 79.9 ps at SS, 57.5 ps at TT and 47.2 ps at FF at worst;
edge at the bank pins 22.8 / 18.5 / 16.9 ps (SS/TT/FF) against the views'
22 / 18 / 16 ps; banks' mean internal arrival -9.0 / -5.8 / -3.3 ps from
the registers' mean (``make clock-report`` on this global route, all
three corners).

Laid out from there (``make top-final`` from the trial's clock tree and
global route, copied into ``build/``): detailed routing converged to 0
violations in six passes, 20 min 29 s on twelve threads::

    24841, 5606, 4369, 299, 35, 0

The ECO's choosing session: setup -67.8 ps at SS on the extracted wires,
+15.1 ps after 106 threshold swaps. Its apply session first stopped on
the timer's assertion (the paths of its two hold searches were joined and
read after the second search had freed the first's; 52ce0b3 reads each
search's pins before the next). Run again::

    eco: timed afresh after 106 setup swaps, fast corner, setup WNS 256.7 ps, TNS 0.0 ps, hold WNS -16.3 ps
    eco: after 7 hold swaps, fast corner, setup WNS 256.7 ps, TNS 0.0 ps, hold WNS -4.8 ps
    eco: 106 setup, 7 hold and 0 delay chain swaps made, 48519 routed nets kept

108,429 um2 of cells, 73%. The project's clock report on the extracted
wires (SS)::

    tap          registers      min     mean      max   spread
    0              1748    465.0    477.6    492.8     27.8
    1              2360    461.3    482.7    505.5     44.2
    2              3745    470.0    492.5    520.1     50.1
    3              1687    462.6    481.3    503.9     41.2
    4               652    488.2    499.8    512.9     24.7
    all           10192    461.3    486.3    520.1     58.8
    ctl_clk registers' mean 453.4 ps, -32.9 ps from clk's

The lookup port's registers are now 13.5 ps after the registers' mean
on average and at most 26.6 ps (R58: up to 75.2 ps in sign-off). The
hold miss left, -4.8 ps at FF, runs from the reset block's control leaf
(``ctl_clk``, 242.4 ps) to ``u_axi_regs/core_state[0]`` (``clk``, tap 3,
326.8 ps), through three cells all of the slowest threshold already, so
the ECO had nothing to swap. The control clock had been matched to the
core clock on the placement estimate (453.3 and 455.7 ps); the core
clock's tree grew by 10 ps to the routed estimate and by 33 ps to the
extracted wires, the control clock's compact tree not at all. With the
channel tap on it, the hub drove 76.4 fF (the west and east branches and
77 um down the channel). This layout was not signed off.

Trial 3: the channel tap on the riser, and the control clock's lead (not kept)
-----------------------------------------------------------------------------

The channel tap hung on the riser's net, beside it, so that the hub
drove the west and east branches alone, as in R58, and the control clock
was matched to 16 ps after the core clock's mean on the placement
estimate, about half the growth that the first layout showed. The
channel tap took 9 delay buffers (6 on the hub); the control clock's
chain came out at 15 buffers and 479.9 ps against the core clock's
446.5 ps, 33.4 ps after it rather than 16, since one buffer is 24 ps.
Global route (22 min)::

    hold: pass 1, 1582 endpoints below 25 ps (15 ps at scan inputs; worst -38.8 ps), 1852 delay cells in front of 1582 (0 of them on the failing leg), 0 without setup room
    hold: 2010 delay cells in all, 0 endpoints still miss hold
    hold: 44 endpoints miss setup, 0 delay cells taken out
    grt: slow corner, setup WNS -20.1 ps, TNS -323.5 ps, hold WNS 25.8 ps
    grt: fast corner, setup WNS 206.0 ps, TNS 0.0 ps, hold WNS 15.0 ps

Its setup repair ended on the lookup port's response registers
(``lkp_rsp_data[0]``), now clocked earlier from the riser while the hub
launches them; the first layout's global route had met setup by 4.0 ps,
and its extracted wires then read 72 ps worse before the ECO. Not kept:
the first layout stands, and its last hold miss is mended in the ECO.

The first layout's ECO again: the control clock's delay chain
---------------------------------------------------------------

The apply session gained a pass for hold misses from the control clock
to the core clock that no cell of the path can mend: the control
clock's delay buffers take their slower twins one at a time, while the
control clock's setup to the core clock keeps 25 ps and its hold from
the core clock stays met (before it: hold -4.8 ps, setup +46.0 ps, hold
from the core clock +70.6 ps, on the extracted wires at both corners).

Run again from the ECO (``make top-final``, 10 min to the GDS)::

    eco: control clock chain, ctl_clk_delay_112333 is BUFx4_ASAP7_75t_R: hold to clk -2.2 ps, setup to clk 36.6 ps, hold from clk 67.6 ps
    eco: control clock chain, ctl_clk_delay_212334 is BUFx4_ASAP7_75t_R: hold to clk 0.0 ps, setup to clk 28.5 ps, hold from clk 65.1 ps
    eco: control clock chain, ctl_clk_delay_312335 is BUFx4_ASAP7_75t_R: hold to clk 2.2 ps, setup to clk 20.4 ps, hold from clk 62.7 ps
    eco: after 10 hold swaps (3 of them in the control clock's chain), slow corner, setup WNS 15.1 ps, TNS 0.0 ps, hold WNS 15.7 ps
    eco: after 10 hold swaps (3 of them in the control clock's chain), fast corner, setup WNS 256.7 ps, TNS 0.0 ps, hold WNS 2.2 ps
    eco: 106 setup, 10 hold and 0 delay chain swaps made, 48519 routed nets kept

(A first pass of it stopped at 0.0 ps, on a 25 ps setup floor; the pass
now stops at 2 ps of hold, with a 10 ps floor, 01b7b23.)

Sign-off
--------

``signoff run signoff/tsu_top.toml -j 8 --record`` on the final database
of 01b7b23's ECO, 42 min beside the clean clone's bank stages (seven
threads)::

    SIGNOFF PASS tsu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    figures: ... cell_area_um2=7988.2 wire_length_um=7.5878e+05 power_mw=203.98 period_ns=1.176 setup_slack_ns=0.015012 hold_slack_ns=0.002226 ...

* slack: setup +15.0 ps at SS in ``func`` (``walk_req_ready`` to a clock
  gate's enable); hold +2.2 ps at FF in both modes (the control leaf to
  ``core_state[0]``, the path that the chain pass mended); hold in
  ``shift`` +15.7 ps at SS (``scan_in[127]``).
* clocks: port register skew 26.7 ps at SS (20.3 ps at TT, 15.2 ps at FF)
  against 58.8 ps, ``u_lkp_port/lkp_req_ready`` at 512.9 ps against the
  port registers' mean of 486.3 ps, none of 950 over (R58: 75.2 ps, 122
  over); clock pin slew 58.2 ps at TT against 60 ps.
* IR drop VDD 2.10%, VSS 1.55%; power 204 mW (203.98); DRC, LVS, the
  router's check (0 violations), electrical and the rest pass.

Project checks on this database
-------------------------------

* Flat timing (``make flat-timing``, four sessions on four threads, every
  bank with its own SPEF): passes in ``func`` and ``shift`` at SS and FF.
  ``func`` SS: setup +3.9 ps (within bank 0), hold +24.6 ps; ``func`` FF:
  hold +2.2 ps (the control leaf to ``core_state[0]``), within a bank
  +5.5 ps, out of a bank +12.4 ps, into a bank +51.0 ps; ``shift``: hold
  +15.7 ps at SS and +2.2 ps at FF. The flat design's mean clock arrival
  is 483.3 ps at SS against 486.2 ps at the top's registers alone, and
  305.3 against 304.7 ps at FF (R58: 4.6 ps apart at FF).
* Budgets (``make budgets``): every bank instance keeps its budgets; the
  least margin is 4.0 ps (bank 2, ``rsp_data[35]``, earliest output).
* Bus plan (``make bus-plan-check``): the routed database follows the plan
  on all 53 buses and no segment is negative (R58: one difference, the
  ring acknowledgment channel's hold cells); the altered plan and facts
  fail on every one of their 10 differences, as they must.
* Latency on the top's final netlist with the bank's final netlist in its
  eight banks (``make latency-top-netlist``, built in 315 s): invalidation
  12 cycles (bound 14), lookup 12 (bound 13), invalidation interval 1.394
  cycles, sweep 144 cycles; every figure within its bound.
* Scan shift (``make scan-sim-top``): 128 of 128 chains shift clean on
  the final netlist, 44,140 flops on chains of 100 to 353 (the top's own
  322 to 329 and the control clock's 100). SLVT (``make slvt-share``): top
  2.2% of its own cells, bank 0.7%; each swapped copy fails, as it must.
* Hand-off (``make handoff handoff-check budgets-doc``): every view read
  back and timed once (PASS), the manifest in ``runs/handoff_manifest.rst``
  and the bank's budgets in ``doc/budgets.rst`` regenerated from R60.
* The project's clock report on the global route (``make clock-report``,
  ``build/clock_report_r60_grt``) is the one above; at FF the control
  clock's registers are 17.5 ps before the core clock's and the worst
  hold from the control clock to the core clock 27.2 ps on that estimate,
  the path that the extracted wires then read at -4.8 ps.

The routed picture (``runs/images/tsu_top_route.png``) is drawn from this
GDS.
