R26 Bank laid out again, and its whole sign-off run
===================================================

Level ``tsu_bank``, from the floorplan on (``make bank-final bank-views``,
seven threads), after two floorplan changes that R20's routing check asked
for, then ``signoff run signoff/tsu_bank.toml -j 6 --record --out
build/signoff/tsu_bank``.

Changes
-------

- The SRAMs of each column stand 0.144 um apart instead of abutting. The
  SRAM abstract's M4 obstruction is wide metal (0.072 um to any wire), and
  the first read data pin lies 0.048 um above the lower edge, so the wire
  on it stood too close to the SRAM below (six markers in R20). The gaps
  are closed to routing on M1 to M4.
- The clock pin stands on an M3 track, and no other pin comes within four
  tracks of it (one marker in R20, between ``clk`` and ``scan_in[9]``).
- The ECO stage routes every signal net again from its guides, in place of
  the touched nets alone, which had stopped with DRT-1231 (R23).
- The finish stage takes the gap obstructions out: the router counts them
  as wide metal too, and ended both routing passes with the same six
  markers against them, 0.048 um from the wire; the wire stands 0.192 um
  from the SRAM below.

Flow
----

::

    cts: slow corner, setup WNS 13.7 ps, TNS 0.0 ps, hold WNS 11.1 ps (propagated clocks)
    grt: slow corner, setup WNS 7.6 ps, TNS 0.0 ps, hold WNS 22.4 ps
    grt: fast corner, setup WNS 410.4 ps, TNS 0.0 ps, hold WNS 9.8 ps
    [INFO DRT-0267] cpu time = 06:58:18, elapsed time = 01:04:05, memory = 9113.08 (MB), peak = 10891.64 (MB)
    eco: cmd_valid buffered ... eco: scan_out[8] buffered
    eco: wires of 22378 nets taken up for routing again
    [INFO DRT-0267] cpu time = 05:17:03, elapsed time = 00:48:15, ...
    finish: 24 routing obstructions taken out
    Design area 6348 um^2 52% utilization.
    lef_pins_match: PASS, tsu_bank has the same size and 322 pins in both abstracts

The views were written from ``final.odb`` one corner a session; the
bank's insertion delay in the slow view is 124.1 to 207.1 ps (165.6 ps
mean, 166.1 ps in the views of R20). The abstract written at global
placement, which placed the top (R27), matches the final one pin for pin.

Sign-off
--------

The first whole run failed only on four pending rows under which nothing
failed any more (the rows of R20's misses), so the rows were removed and
the run repeated::

    FAIL  crossings    2 of 3 items passed, 117 s
            fail pending/*: nothing fails under the pending row tsu_bank:crossings: remove the row
    FAIL  electrical   13 of 14 items passed, 124 s
            fail pending/port_buffers: nothing fails under the pending row tsu_bank:electrical:port_buffers: remove the row
    FAIL  slack        36 of 37 items passed, 125 s
            fail pending/setup/func/SS: nothing fails under the pending row tsu_bank:slack:setup/func/SS: remove the row
    FAIL  routing      6 of 7 items passed, 161 s
            fail pending/*: nothing fails under the pending row tsu_bank:routing: remove the row
    figures: ... cell_area_um2=3413.7 wire_length_um=1.6259e+05 power_mw=23.808 period_ns=1.176 setup_slack_ns=0.003871 hold_slack_ns=0.00518 ...
