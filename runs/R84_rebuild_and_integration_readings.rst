R84 the delivered layouts built again, and the integration notes' readings
==========================================================================

The chip integration notes gave figures of earlier layouts (R60's top,
R26's and R40's bank) for the block that the hand-off delivers, R82's top
with R74's bank. Their figures were to be read from the delivered
layouts' databases, but this machine's build folder was empty: no
database, parasitics or sign-off report of R74 or R82 was left. The
layouts were built again from the committed sources at 6e6c2a7 (the flow
of R82, and R74's bank flow with the same results), on the flow's pinned
thread counts, and each reading below says on which database it was made
and how that database compares with the delivered one.

The bank
--------

``make bank-built`` from 14:58 to 16:24 (1 h 26 min; detailed routing and
the routed ECO on fourteen threads), beside the top's synthesis. Its views
against the hand-off manifest's SHA-256 (``runs/handoff_manifest.rst``,
R74's files):

==========================  ===========================================
file                        against R74's
==========================  ===========================================
``tsu_bank.lef``            equal (``e955de3d...``)
``tsu_bank_slow.lib``       equal (``4d6daade...``)
``tsu_bank_typical.lib``    equal (``2806c8d1...``)
``tsu_bank_fast.lib``       equal (``c9145017...``)
sign-off netlist            equal (``93482d47...``)
``final.gds``               not equal: its library and cell records carry
                            the time they were written (2026-12-29
                            16:23:17 here)
SPEF (sign-off)             not equal: its ``*DATE`` line carries the
                            time of extraction
==========================  ===========================================

The rebuilt bank is therefore R74's layout in its netlist, abstract and
timing views; its GDS and SPEF were not compared apart from their dates.

``signoff run signoff/tsu_bank.toml -j 7 --out build/signoff/tsu_bank``
(no ``--record``), 15 min beside the top's stages::

    SIGNOFF PASS tsu_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    figures: ... cell_area_um2=3570.8 wire_length_um=1.7026e+05 power_mw=24.179 period_ns=1.176 setup_slack_ns=0.01737 hold_slack_ns=0.005809 ...

The same figures as R74. Its IR drop items, each rail apart::

    drop/VDD  0.22543 % (at most 0.5), 1.58 mV at u_array/g_way[0].u_tag_sram/u_sram (8.792, 99.744)
    drop/VSS  0.22186 % (at most 0.5), 1.55 mV at u_array/g_way[0].u_tag_sram/u_sram (8.792, 99.36)

and its clocks items: mean register arrival 243.3, 177.0 and 140.5 ps at
SS, TT and FF, port register skew 22.2 ps at SS.

``make scan-sim-bank`` on the rebuilt bank: ``scan_sim: tsu_bank
passed``; chains 0 to 10 hold 366 flops each and chain 11 356 (4,382).

The top
-------

``make top-final`` from 16:24, eight threads, twelve for detailed
routing. Where R78's record gives a stage's figures, the rebuild gives
the same:

=====================  ==================================  =================
stage                  R84                                 R78
=====================  ==================================  =================
placement              setup -39.6 ps at SS (TNS           the same
                       -2,081.0 ps), hold -8.9 ps at FF
clock tree             setup -485.3 ps at SS, hold -44.5   the same
                       ps at FF
global route and trim  registers 479.2 to 544.3 ps on the  the same
                       route's estimate, 485.1 to 544.3
                       ps after the trim
setup repair           -66.4 ps at SS, 804 endpoints       the same
                       under the 40 ps margin, worst
                       ``u_lkp_port/stage_marked``
hold stage             setup +25.3 ps after the taps'      the same
                       balance and setup repair; 2,920,
                       164 and 4 delay cells (3,088 in
                       all); setup +0.4 ps, hold +26.4
                       ps at SS and +15.0 ps at FF
detailed route         21 passes in 1 h 16 min on twelve   the same counts
                       threads; the router's counts        (1 h 07 min)
                       37,070, 11,039, 9,458 and so on
                       to 9 after the last
routed ECO, choosing   321 threshold swaps, setup -24.0    the same
                       ps at SS (TNS -480.5 ps)
routed ECO, applying   321 setup and 20 hold swaps; hold   the same
                       +6.4 ps at SS and +3.1 ps at FF;
                       56,196 routed nets kept
                       (``10_eco_swap.odb``)
=====================  ==================================  =================

The wired ECO stage (``eco_route.tcl``, R82's first new stage) started at
20:01 on that database. Its own timing read setup +6.2 ps at SS, as in
R82, and its detailed route was still running at 20:12, when the build
machine was shut down. The build folder went with it, so no later stage
of R84 was run and the rebuilt databases are gone; R86 builds them
again.

Readings on the rebuilt top
---------------------------

``make pin-report`` (``scripts/pin_report.tcl``, new) on the rebuilt
routed database (``9_route.odb``). The floorplan stage places the pins,
the detailed route stage puts the clock pin on its M7 track inside the
die (``route: pin clk moved onto its M7 track and into the die, at
248.320 0.000``), the power grid stage draws the M9 straps, and the ECO
and finish stages move neither::

    pins: clk        South M7 centre 248.336 um, 0.032 x 0.256 um
    pins: ctl_clk    East  M6 centre 117.456 um, 0.069 x 0.032 um
    pins: ctl_rst_n  East  M6 centre 119.376 um, 0.069 x 0.032 um
    pins: rst_n      South M7 centre 225.488 um, 0.032 x 0.069 um
    pins: West   196 signal pins on M6, centres 138.320 to 183.504 um; by prefix: fab 196
    pins: North  164 signal pins on M7, centres 354.896 to 375.760 um; by prefix: ring 164
    pins: South  394 signal pins on M7, centres 221.392 to 271.568 um; by prefix: clk 1, lkp 196, rst 1, walk 196
    pins: East   365 signal pins on M6, centres 0.976 to 133.328 um; by prefix: axi 106, ctl 2, scan 257
    pins: VDD 97 M9 straps, centres 4.832 to 484.832 um, pitches 5.000, widths 1.600, y = 0.531 to 306.729 um
    pins: VSS 98 M9 straps, centres 2.432 to 487.432 um, pitches 5.000, widths 1.600, y = 0.531 to 306.729 um

The spans, the straps and the clock and reset pins are those that the
notes gave, but for the control clock and reset pins, at y = 117.456 and
119.376 um where the notes gave R44's 127.824 and 118.608 um: the pin
placer sets them from the netlist, which has changed since R44. The same
report on the power grid database (``3_pdn.odb``) gave the clock pin's
centre at 248.352 um, before the route stage moves it. On the bank's
database the report fails, as it must (``pins: FAIL: no signal pin on
the West side``, and no M9 strap).

The scan trace of ``make scan-sim-top`` on the rebuilt clock tree
database (``7_cts.odb``), where the top's chains are stitched, and no
later stage stitches them again: chains 0 to 95 as the bank's (366 and
356), chains 96 to 125 349 flops each, chain 126 322 and chain 127 (on
``ctl_clk``) 100; 45,948 flops in all, none on no chain. R82's scan
check on its final database read ``45948 flops on chains of 100 to
366``. On this database the trace flags every top chain, since the
outputs' nets still carry the port names that the detailed route stage
clears (``net scan_out[96] is off its port but written as the port``),
so the shift itself was not run there. ``scripts/chain_lengths.py``
(new, now the last step of ``make scan-sim-top``) prints these groups
from the chain table; it refuses a table with an untraced chain (as here)
or an unparsed line.

The clock report with the shift constraints (``CLOCK_SDC``, new) ran
through on the rebuilt clock tree database at FF, on its placement
estimate, and printed the crossings' slacks and the window line; those
figures are not of the layout and are used nowhere.

Not read
--------

The readings that need the top's final database were not made: the mean
arrival of each clock at its registers at SS, TT and FF and the port
register skew (the sign-off command's clocks check), the slacks of the
paths between ``clk`` and ``ctl_clk`` in ``func`` and ``shift`` (the clock
report on that check's parasitics), each rail's IR drop (its IR drop
check), the scan shift on the final netlist, and the identity of the
rebuilt top's views with R82's hand-off. ``make integration-readings``
makes them all once ``build/tsu_top/final.odb`` exists; the top's views
(``make top-views``) can then be compared with the manifest's SHA-256.
Until then the integration notes give, for the window between the two
clock pins, the bound that R82's sign-off figures set (hold at least +3.2
ps and setup at least +7.0 ps on every path, so 3.2 ps either way), for
the top's rails the drop of the worse rail (2.13%, R82), and say that the
insertion delays were not measured on the delivered layout.
