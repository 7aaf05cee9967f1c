R44 Bank views as the top sees the bank, and a new layout of the top
====================================================================

Levels ``tsu_bank`` (views only) and ``tsu_top`` (from its power grid),
commit ee05912, with the bank of R40. Seven threads for the views, eight
for the top's stages, twelve for its detailed routing.

Probes behind the views
-----------------------

Four scratch sessions, one corner each, on the bank's final database of
R26 and the top's routed database of R41:

- A ``set_input_transition`` after the SDC does not take a data input's
  driving cell away: the path from ``cmd_sweep_seg`` keeps its 7.20 ps
  edge and 1.17 ps of driver delay at FF. The views' session therefore
  reads the SDC with ``set_driving_cell`` turned off.
- ``set_input_transition`` is read in the session's time unit, the
  picosecond: a first view written with 0.027 gave the clock pin 0.027 ps
  and moved nothing.
- The clock of the bank's input register ``u_ctrl/input_lookup[7]``
  arrives at FF, under a 21 ps edge on the clock pin, at:

  .. list-table::
     :header-rows: 1

     * - parasitics in the session
       - arrival
       - clock pin net
     * - extracted, timed in the same session
       - 106.11 ps
       - 5.42 fF
     * - extracted, written to SPEF and read back
       - 135.05 ps
       - 10.47 fF
     * - sign-off's ``FF.spef`` of R40
       - 135.05 ps
       - 10.47 fF

  Timed straight from the extraction, the session leaves the coupling
  capacitance out; an extraction corner defined first, as sign-off does,
  changes nothing (106.11 ps), nor do the kit's via resistances. This is
  the part of R43's 45 ps that was put down to extraction.
- The edge at the top's eight bank clock pins, on R41's routed top with
  its own SPEF, with the last balance buffer a BUFx4 as built and
  swapped for a BUFx12f:

  .. list-table::
     :header-rows: 1

     * - corner
       - BUFx4
       - BUFx12f
       - BUFx12f, mean
     * - SS
       - 51.3 to 62.4 ps
       - 24.2 to 32.3 ps
       - 26.8 ps
     * - TT
       - 37.2 to 46.6 ps
       - 19.7 to 28.0 ps
       - 22.2 ps
     * - FF
       - 30.6 to 39.8 ps
       - 18.1 to 27.0 ps
       - 20.7 ps

Bank views
----------

``flow/scripts/bank_views.tcl`` now leaves every driving cell out, gives
the clock pin 27, 22 and 21 ps of edge at SS, TT and FF, and times the
extracted wires from their SPEF. The clock tree paths of the views (rise
and fall of the shortest, then of the longest):

.. list-table::
   :header-rows: 1

   * - view
     - R26 views
     - R44 views
   * - slow
     - 124.1, 126.8; 207.1, 231.1 ps
     - 165.8, 167.2; 246.6, 258.0 ps
   * - typical
     - 89.3, 89.1; 154.2, 162.3 ps
     - 122.2, 123.0; 180.5, 186.0 ps
   * - fast
     - 69.8, 68.5; 124.3, 126.8 ps
     - 97.5, 98.3; 144.9, 149.2 ps

The clock pin's capacitance in the slow view rises from 4.52 to 9.57 fF.
The LEF is unchanged and its pins match the abstract from the bank's
global placement.

Top layout
----------

The floorplan was not made again (its inputs are unchanged). The power
grid is R38's g4 (M8 at 10.196 um from 4.044 um, M9 at 5 um), and ``make
bump-sources`` wrote 378 VDD and 504 VSS feed points under the 42 bumps
of each net. Placement with ideal clocks: setup +28.6 ps at SS and
+196.7 ps at FF, hold -3.5 and -25.2 ps (R37: -0.2 ps setup).

Tree: with the new slow view the bank's insertion is 206.2 ps (165.6 ps
in R41); the bank pins stood at 346.7 ps and the top's registers at
637.7 ps, 84.8 ps apart, and four delay buffers below each tap, the
first a BUFx12f, took the banks' side to them (R41: five BUFx4). The
control clock took 20 delay buffers. With propagated clocks and before
repair, setup is -503.6 ps at SS (TNS -102,283.5 ps) and hold -118.0 ps
(SS) and -79.7 ps (FF); R41: -411.4 ps, -111.7 ps and -76.5 ps. The
worst path runs from ``u_clk_rst/core_reset[0]`` to the enable of a clock
gate.

Global route, 26 minutes: the first route clears without overflow, setup
repair works on 2,282 endpoints, and the hold delay cells are then routed
incrementally::

    hold: pass 1, 5406 endpoints below 10 ps (worst -168.3 ps), 8103 delay cells in front of 5337, 69 without setup room
    hold: pass 4, 99 endpoints below 10 ps (worst -77.9 ps), 11 delay cells in front of 11, 88 without setup room
    hold: 8459 delay cells in all, 73 endpoints still miss hold
    grt: slow corner, setup WNS -149.3 ps, TNS -28808.6 ps, hold WNS -49.7 ps
    grt: fast corner, setup WNS 120.0 ps, TNS 0.0 ps, hold WNS -23.2 ps

No layer overflows; the wire is 857,019 um (R37: 896,216 um after the
full reroute of its delay cells). Against R37 (-139.8 ps, hold -2.4 and
-6.9 ps with 18 endpoints left) the hold misses are deeper: the banks'
inputs now demand the bank's real clock insertion, and 88 endpoints have
no setup room for a delay cell. The worst hold paths at FF run from the
walk controller's response registers to the lookup port's entries.

Detailed route and finish
-------------------------

Three passes, twelve threads::

    [INFO DRT-0199]   Number of violations = 40651.
    [INFO DRT-0199]   Number of violations = 13054.
    [INFO DRT-0199]   Number of violations = 11072.
    [INFO DRT-0267] cpu time = 29:57:51, elapsed time = 02:41:18, memory = 20393.27 (MB), peak = 24592.42 (MB)

R41 gave 40,639, 12,880 and 10,897 on R37's global route. 10,816 of the
11,072 lie in the spine between y = 130 and 176 um: by layer M2 3,464, M4
3,179, M3 2,946, M6 394; by type end-of-line keep-out 3,931, metal spacing
2,857, shorts 2,116. The wire is 785,652 um. The finish stage placed
1,144,823 fillers (design area 109,366 um2, 73% with the banks), and the
GDS was written. The routed picture now draws M1 to M7 only: the M9
straps at a 5 um pitch hid every wire below them.

Sign-off
--------

Whole run with ``--record``, eleven threads, 43 minutes, with the IR
drop's pending row removed beforehand::

    SIGNOFF OPEN tsu_top (not signed off): 23 passed; open: routing, drc, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - check
     - R41
     - R44
   * - IR drop
     - 3.76% and 3.49%, failed
     - 1.57% (11 mV) and 1.91% (13.4 mV), passed
   * - setup, SS
     - -169.2 ps, 843 endpoints
     - -195.3 ps, 1,408 endpoints
   * - output setup, SS
     - -2.3 ps at ``lkp_rsp_valid``
     - -82.8 ps at ``lkp_req_ready``
   * - hold, SS, TT and FF
     - -26.6 and -25.8 ps (SS, FF), up to 66 endpoints
     - -49.0, -30.3 and -23.2 ps, up to 60 endpoints
   * - port register skew
     - 68.4 ps at SS, 13 registers
     - 83.4 ps at SS, 17 registers; 61.1 ps at TT, 1 register
   * - clock pin slew, TT
     - 106.2 ps, 60 pins
     - 132.4 ps, 49 pins
   * - slew over 0.32 ns, SS
     - 25 pins, 0.356 ns
     - 16 pins, 0.357 ns
   * - DRC
     - 3,998 markers on 22 rules
     - 3,984 markers on 20 rules
   * - LVS shorts
     - 578, one of them VDD to VSS
     - 615, one of them VDD to VSS
   * - router's check
     - 9,685 violations on 35 of 39 rules
     - 9,625 violations on 36 of 40 rules
   * - power
     - 204.97 mW
     - 205.12 mW

The worst setup path now runs inside the walk controller, from
``u_walk_ctrl/queue_head`` to ``walk_req_data[16]``; the worst output is
``lkp_req_ready`` from the core reset register. The worst hold paths are
the ones that global routing left, from the walk controller's response
registers to the lookup port's entries (``g_entry[2]``), clocked about
200 ps apart on the routed estimate. Gate-level simulation, levels and
IR drop pass among the 23.

Project checks
--------------

Flat timing across both levels, each bank instance with its own SPEF::

    flat-timing: FAIL func_slow: setup failed: 1477 faults, first: -195.3 ps from u_walk_ctrl/queue_head$_SDFFE_PP0P_/QN to u_walk_ctrl/walk_req_data[16]$_DFF_P_/D
    flat-timing: FAIL func_slow: hold failed: 60 faults, first: -49.0 ps from u_walk_ctrl/response_data[55]$_SDFF_PP0_/QN to u_lkp_port/g_entry[2].stored[55]$_DFF_P_/D
    flat-timing: FAIL func_fast: hold failed: 51 faults, first: -23.2 ps from u_walk_ctrl/response_data[49]$_SDFF_PP0_/QN to u_lkp_port/g_entry[2].stored[49]$_DFF_P_/D

Hold from the top into the banks, -41.5 ps at FF on 312 endpoints in
R41, is now -4.3 ps at worst (``g_station[0]`` to bank 0's
``input_lookup[12]``), and +42.0 ps at SS; out of the banks +0.2 ps at
FF. The worst flat paths are the top's own, the same as sign-off's with
the views. Inside one bank setup is +3.9 ps and hold +3.4 ps.

The 128 scan chains shift clean on the final netlist (44,040 flops on
chains of 98 to 353), and the top's SLVT share is 4.4% (2,418 of 54,474
cells). The bus plan table was generated again from the final database;
its check agrees on every route, layer, station and repeater and fails on
31 segments of negative slack, -195.3 ps at worst on ``walk_req``
(R41: 25 segments, -161.8 ps); its worst segment ends on the path that
is the top's worst setup path.

The bank's budgets at the eight instances find no late port and early
ones at banks 0, 2, 4 and 6 only: inputs down to -64.5 ps (``cmd_data``
of bank 0) and outputs to -5.3 ps, 8 faults (R41: -89.4 ps, 14 faults).
The failing cases still fail as they must: flat timing without bank 5's
SPEF names 22,074 drivers without parasitics, and with the period cut its
setup falls from -195.3 to -595.3 ps; budgets of 10% add 1,482 late
ports.

Not done
--------

The edge at the top's bank clock pins was not measured on this layout
against the views' 27, 22 and 21 ps; the new views give the clock pin
about twice the capacitance that the probe's layout saw. The top has no
routed ECO. ``make signoff`` was not run from a clean checkout; a dry
run of it (``make -n signoff``) on a clean clone lists every stage in
order, and in it the project checks find no rule for the files that the
sign-off runs write, since those runs do not run in a dry run.
