R34 Top placed with cell padding, and hold fixed by delay cells on a trial
=========================================================================

Level ``tsu_top`` with the bank's cut abstracts and views of R26, eight
threads, from the top's scan database of R31. Commit 151fa2d holds the
scripts of this record.

Cause read from R32
-------------------

R32's first pass of detailed routing left 45,304 violations, most of them
on M2 to M4. A count of the standard-cell area in 10 um squares of R31's
global-route database (a scratch OpenROAD session, not committed) found
the hub's band of the spine, from 140 to 150 um up, at 80 to 92% of the
square's area in 13 squares and over 70% in 27, against the placer's target density of
60%: global placement stops at 10% overflow, and on a top whose cells take
a sixth of the free area that overflow gathers in one band. The same
count on R31's global placement already read 82% in the worst square, so
legalization and repair did not cause it. Total standard-cell area was
8,291 um2.

Cell padding
------------

``flow/scripts/settings.tcl`` now gives every top cell a free site on each
side (``set_placement_padding -global -left 1 -right 1``) in global and
detailed placement and in every later legalization; the bank is
unchanged. Placement::

    place: slow corner, setup WNS 50.8 ps, TNS 0.0 ps, hold WNS 3.7 ps (ideal clocks)
    place: fast corner, setup WNS 218.3 ps, TNS 0.0 ps, hold WNS -20.9 ps (ideal clocks)

R31 read +38.4 ps. The padding keeps a site between neighbours, but the
densest 10 um square still holds 82% of its area in cells (146 of its 370
cells are scan flops), so the band stays dense.

Clock tree::

    cts: slow corner, setup WNS -371.5 ps, TNS -41383.0 ps, hold WNS -136.4 ps (propagated clocks)
    cts: fast corner, setup WNS 120.1 ps, TNS 0.0 ps, hold WNS -145.4 ps (propagated clocks)

Global route in the stage: no overflow after 15 extra passes, 845,426 um
of wire, 7 minutes 4 seconds; setup repair went from -223.4 ps (1,283
endpoints) to -41.7 ps (260 endpoints) in 40 minutes::

    final |  10 | 1242 | 254 | 0 | 237 | +0.0% | -41.725 | -177879.5 | -1153.6 | 260 | u_ring_port/out_entry\[73\]$_SDFF_PP0_/D

Hold by delay cells
-------------------

``flow/scripts/hold_insert.tcl`` puts a chain of ``HB4xp67`` delay cells
in front of each endpoint that misses hold, as many as its worst slack
over both corners asks for and no more than its slow-corner setup slack
allows. A probe on R31's database measured one cell at 33.8 ps (fast) and
50.9 ps (slow, rising) on a hold path, and 76.2 ps on a setup path. The
endpoints below 10 ps on R31 were 4,386 scan inputs, 1,282 data inputs
(mostly registers behind input ports, whose minimum delay counts from the
clock's mean arrival) and 417 bank input pins.

Three trials, each stopped:

1. In the stage, after setup repair, on the global route's parasitics:
   9,093 cells, misses from 6,172 to 105::

       hold: pass 1, 6172 endpoints below 10 ps (worst -104.3 ps), 8505 delay cells in front of 6038, 134 without setup room
       hold: 9093 delay cells in all, 105 endpoints still miss hold

   The legalizer then moved all 47,148 cells (2.0 um on average, 91 um at
   most; wire estimate +22%), and the incremental global route was still
   removing overflow, taking the clock nets' non-default rules off, 50
   minutes later. Stopped.
2. The same from the stage's setup-repaired database with every other
   cell locked during legalization, in a scratch session: the wire
   estimate still grew by 23%, and the incremental route was stopped after
   12 minutes.
3. Delay cells on placement estimates ahead of a full global route, in a
   scratch session: 8,785 cells, misses from 6,016 to 56::

       hold: pass 1, 6016 endpoints below 10 ps (worst -144.4 ps), 8250 delay cells in front of 5908, 108 without setup room
       hold: 8785 delay cells in all, 56 endpoints still miss hold

   The full route was still in its extra passes (14 of 50, about two
   minutes each) after 24 minutes. Stopped.

So the flow does not call the script, and the top's hold misses stand.
The misses come from the spread of the top's clock arrivals: the worst
setup path below launches at 763 ps and captures at 607 ps, and hold
paths see the same 150 ps the other way. On the global route below, a
scratch session read the clock arrival at each of the top's 10,192 scan
flops at the slow corner: from 669 to 806 ps, mean 738 ps, and inside
one gated clock (``req_clk``, 168 flops) from 685 to 774 ps. The next pass
works on the tree.

Database routed in R36
----------------------

The stage itself was stopped inside trial 1, so the global route that R36
routes was made in a scratch session from the stage's setup-repaired
database (``8_grt_setup.odb``, written by the stage before trial 1):
legalized, routed again from scratch with the stage's layer adjustments,
antennas repaired, and copied into the build folder. It is not what
``make`` makes, whose stage routes incrementally after its repair::

    [INFO GRT-0018] Total wirelength: 866213 um
    [INFO GRT-0303] Global routing runtime = 00:06:17
    grt: slow corner, setup WNS -91.8 ps, TNS -13224.2 ps, hold WNS -130.4 ps
    grt: fast corner, setup WNS 126.4 ps, TNS 0.0 ps, hold WNS -101.4 ps

Design area 108,396 um2 with the banks (73%). The fresh route reads setup 50 ps worse than the stage's incremental one
(-41.7 ps). The worst path runs from the core reset register through the
hub to ``u_lkp_port/out_entry[55]``, launched at 763 ps and captured at
607 ps.
