R86 the delivered layouts built a second time
=============================================

R84's rebuilt databases went with the build machine before the top's
final database was written, so the readings that the chip integration
notes still lack (the top's mean clock arrivals at SS, TT and FF, the
slacks of the paths between ``clk`` and ``ctl_clk`` in ``func`` and
``shift``, and each of the top's rails' IR drop) could not be made. This
run builds both levels again from the committed sources at cae8db5 (the
flow of R82 unchanged), on an empty build folder and the flow's pinned
thread counts.

The bank
--------

``make bank-built`` from 20:26 to 23:07 (2 h 41 min), beside the top's
synthesis and, for its first 14 min, a CI dry run (R87); the detailed
route took 66 min and the routed ECO 55 min, both on fourteen threads,
against R84's 1 h 26 min for the whole bank on another machine of the
same kind. Its views against the hand-off manifest's SHA-256:

==========================  ===========================================
file                        against R74's
==========================  ===========================================
``tsu_bank.lef``            equal (``e955de3d...``)
``tsu_bank_slow.lib``       equal (``4d6daade...``)
``tsu_bank_typical.lib``    equal (``2806c8d1...``)
``tsu_bank_fast.lib``       equal (``c9145017...``)
==========================  ===========================================

The bank's sign-off was not run on this rebuild (its netlist, abstract
and views are R74's, whose sign-off R84 repeated with R74's figures).

The top
-------

``make top-final`` from 23:07 on eight threads (twelve for detailed
routing). Its stages' own timing, against R78's and R84's:

=====================  ==================================  =================
stage                  R86                                 R78 and R84
=====================  ==================================  =================
placement              setup -39.6 ps at SS (TNS           the same
                       -2,081.0 ps), hold -8.9 ps at FF
clock tree             setup -485.3 ps at SS, hold -44.5   the same
                       ps at FF
global route and trim  registers 479.2 to 544.3 ps on the  the same
                       route's estimate, 485.1 to 544.3
                       ps after 205 trim buffers
setup repair           -66.4 ps at SS, 804 endpoints       the same
                       under the 40 ps margin, worst
                       ``u_lkp_port/stage_marked``
                       (``8_grt_setup.odb`` at 00:56)
=====================  ==================================  =================

The hold stage started at 00:56 on that database; its trim left the
registers at 480.2 to 540.8 ps and the taps' balance at 479.8 to 540.8
ps, and it was still running at 01:56, when the run was stopped so that
the work could land within the session. Its database, the detailed
route, the routed ECO stages and the finish stage were not reached.

Not read
--------

Nothing of the top's final database was read: not its mean clock
arrivals at SS, TT and FF, not the slacks between ``clk`` and ``ctl_clk``
in ``func`` and ``shift``, not each rail's IR drop, and not its views
against the hand-off manifest. The integration notes keep saying so, as
R84 left them. A later session that finds this build folder can go on
from the hold stage with ``make top-final``; in a new checkout the
bank's extraction rule, which compares dates, would run again and with
it every bank stage after it, so it is kept with ``-o
build/tsu_bank/9_route.spef``. From an empty folder the two levels take
six to seven hours to the top's final database (R84's bank 1 h 26 min,
R86's 2 h 41 min; the top about 4 h 30 min), more than a session leaves
for landing its work.
