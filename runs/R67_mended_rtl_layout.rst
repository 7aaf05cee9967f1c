R67 both levels laid out from the mended RTL
============================================

Both levels were laid out anew in a fresh clone of main (first at
45600a0: RTL of 8dbcc6e, flow of fedf9a5) with an empty build folder, on
a machine whose build cache was empty. The bank was then signed off. The
top's global route missed setup by 161.0 ps, so its layout was stopped
in detailed routing and the hub was reworked (R69).

Bank
----

``make bank-built`` ran from 22:33:55 to 00:22:05, 1 h 48 min 10 s, with
the bank's detailed routing and routed ECO on fourteen threads (R64 on
seven: 2 h 6 min). Stage ends: placement 22:39, clock tree 22:53, global
route 23:00, detailed route 23:42 (42 min), routed ECO 00:19 (37 min),
views 00:22. Beside it ran the function checks of the new bench and, for
a while, two bench engineers' mutant runs (four threads each).

=====================  ==================  ==================
stage                  setup WNS at SS     hold WNS at FF
=====================  ==================  ==================
placement (ideal)      +50.8 ps            -9.9 ps
clock tree             +0.1 ps             +9.9 ps
global route           +3.0 ps             +10.0 ps
sign-off               +13.7 ps            +5.5 ps
=====================  ==================  ==================

The detailed router reached 6 markers by its fifth pass and kept them to
its last (64th) pass; the routed ECO's router did the same from its sixth
pass to its thirtieth. These are the six wires against the gap
obstructions that the finish stage takes out, as in R26. Most of each
router run after the fifth pass is spent on them.

Sign-off, three runs of ``signoff run signoff/tsu_bank.toml -j 7``:

* the run of ``make signoff`` (00:22): 28 passed, ``record`` failed,
  since the figures differ from release 1.0's record (synthesis 18,947
  cells against 18,056, 3,569.9 against 3,413.8 um2 of cells, 18,960
  against 18,346 timed endpoints, 170,096 against 162,590 um of wire)
  and the three lookup rates were not yet recorded;
* ``--record`` (about 00:37): ``SIGNOFF PASS tsu_bank: 28 passed; not
  applicable: frozen, antenna, rebuilt, levels, faults, record``, which
  wrote ``runs/signoff.csv``;
* without ``--record`` (about 00:55, its own ``--out``): ``SIGNOFF PASS
  tsu_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels,
  faults``, with ``PASS record 21 of 21 items``.

Figures of the last run: setup +13.7 ps (SS), hold +5.5 ps (FF), power
24.198 mW, IR drop 0.23%, 22,842 placed cells, 52.9% utilization,
170,096 um of wire, no router or DRC violation, coverage 100% of lines
and branches, mutants 27 of 30 (90%) and 19 of 20 (95%), the bench's
lookup rates 1.000, 0.890 and 0.446 a cycle. Its bench ran the top's RTL
of 8dbcc6e around the bank; the hub has changed since (R69), and the
bank's RTL has not.

At 01:59 a mistaken ``make top-views`` with another build folder linked
to the bank's wrote the bank's floorplan and supply databases again from
the same inputs, with their checksum files naming the other folder. It
was stopped before any later stage; the checksum files were set back to
the build folder's paths, every checksum was checked against its files
(``md5sum -c``), and the later databases, views and GDS are the ones of
the runs above.

Top
---

The top's stages ran from 00:22 on eight threads, beside the bank's
sign-off runs.

=====================  ==================  ==================
stage                  setup WNS at SS     hold WNS
=====================  ==================  ==================
placement (ideal)      +27.1 ps            -7.7 ps (FF)
clock tree             -393.5 ps           -52.8 ps (FF)
global route           -161.0 ps           +15.0 ps (FF)
=====================  ==================  ==================

After the global route's repair, 947 endpoints missed setup (TNS
-43,429.5 ps), and hold was repaired with 1,579 delay cells. The worst
path::

    u_walk_ctrl/queue_valid[0] (clock at 508.8 ps)
    -> miss_ready -> hub merge offer, 32-slot grant, pick
    -> u_lkp_port response arbitration (hub_rsp_ready) -> leave
    -> lookup_ready -> lookup issue -> slot take
    -> clock_gate_copy_235/ENA (clock at 359.6 ps)    -161.02 ps

Same-cycle slot reuse put the merge and the lookup port's arbitration in
front of ``lookup_ready``, and from there the slots' request and
bottom-bit clock gates, whose clock arrives about 150 ps before the
launching register's. The routed ECO can only swap thresholds, so the
run was stopped in its detailed routing at 01:56 and the hub reworked
(c8b5fb9, R69). No sign-off run was made on this top.

The top's Liberty views on this top
-----------------------------------

``flow/scripts/top_views.tcl`` ran, as ``make top-views`` runs it, on a
copy of this top's global route database (no routed wires, so its
parasitics were estimated from placement), one corner in two sessions
each: the clock pins' edge under sign-off's driving cell was 20.1 / 19.8
ps (rise / fall) on ``clk`` and 13.9 / 15.4 ps on ``ctl_clk`` at SS, and
the three models were written. ``scripts/handoff_liberty.tcl`` then read
each back against a netlist and an abstract written from the same
database (its physical-only cells left out, as the sign-off netlist has
them), the bank's Liberty and the top's SDC: ``handoff-check tsu_top
liberty slow: PASS``, and the same at TT and FF, with 387 setup, 259
hold and 264 clock-to-output arcs on ``clk`` and 63, 61 and 39 on
``ctl_clk``, and one insertion arc each way on both. A first read-back
with a netlist that kept the tap cells failed on them, as it should. The
views of a routed, signed-off top have not been written yet.
