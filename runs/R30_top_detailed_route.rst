R30 Top detailed routing, stopped at pin access
===============================================

Level ``tsu_top``, ``make top-final`` from the global route of R28, eight
threads. The stage removed 32 dead nets that had lost their ports to scan
stitching and renamed one inner net, then the router stopped in
its pin access step, before any routing::

    [INFO DRT-0165] Start pin access.
    [ERROR DRT-0073] No access point for g_bank\[4\].u_bank/ack_credit (tsu_bank).
    [ERROR DRT-0073] No access point for g_bank\[0\].u_bank/ack_credit (tsu_bank).
    Error: detail_route.tcl, 81 DRT-0073

What was read, in scratch sessions on ``8_grt.odb``:

- ``pin_access`` alone repeats the error in a minute, with the signal
  layers M2 to M7, M2 to M5 or M3 to M7 alike.
- Both failing pins belong to the west column (banks 0 and 4, at x =
  41.904 um, in R0 and MX). The same pin of banks 1 to 3 and 5 to 7 has
  access. The pin is on an M3 track (centre 88.389 um for bank 0), 0.144 um
  from its neighbours, and the bank's abstract blocks M1 to M5 from 0.072 um
  below its edge; its final and placed abstracts agree.
- No top-level cell lies within 2 um of the pin; the nearest supply shapes
  are an M5 strap of the top 1.26 um to the west, ending 1.1 um below the
  bank, and the M8 straps above. Bank 1 has the same shapes 0.47 um to the
  east of its pin. The nets are plain signal nets with no non-default rule.

- The same error comes on the top's floorplan database (``2_floorplan.odb``)
  and its power grid database, before any top-level cell is placed; with
  the two pins disconnected from their nets; with banks 0 and 4 moved east
  by 0.144 or 0.288 um; and with ``-via_in_pin_bottom_layer`` M2 or M3,
  ``-via_in_pin_top_layer`` M3 or M4, or ``-via_access_layer M4``.

The cause is not found. A first guess, that the west column's offset against M7's 0.064 um pitch
(654.75 pitches, against 2315.25 for bank 1) gave the router a different
class of instance, is ruled out by the moved banks above. The top therefore has no detailed routing, ECO, GDS or whole
sign-off run on this pass, and neither flat timing, the budgets at eight
instances, the top's scan shift nor a routed bus plan could run.

Found in R31: the two pins were only the first pin of each bank
orientation's class, and OpenROAD's abstract covered every signal pin of
the bank with the obstruction of its layer.
