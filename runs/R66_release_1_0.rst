R66 Release 1.0: both levels' sign-off runs with the release bars on R64's databases
====================================================================================

``signoff run signoff/NAME.toml --release``, each level in a folder of its
own (``build/signoff/release_bank``, ``build/signoff/release_top``), in
the clean clone of R64 (0fa677b) on the databases that its ``make -j2
signoff`` had just built, with the lock files compared.

* ``tsu_bank``, seven threads, 14 min 22 s, started once R64's bank
  sign-off run had passed, beside the top's first stages::

      SIGNOFF PASS tsu_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

  Setup +3.872 ps, hold +5.183 ps, power 23.889 mW, as R55 and R64.
* ``tsu_top``, six threads, 75 min 27 s, started with R64's top sign-off
  run (eight threads) on the same final databases and beside it and the
  project checks::

      SIGNOFF PASS tsu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

  Its figures equal those of R64's sign-off run and R60's recorded one:
  setup +15.0 ps at SS, hold +2.2 ps at FF, IR drop 2.10% (VDD), power
  203.98 mW, 758,783 um of wire, 7,988.2 um2 of cells.

Both reports carry ``"release": true``. The project's own row left in
``signoff/pending`` at this release names no sign-off check: the hold
repair's delay-cell count at the top (1,999 where the clock tree aimed at
hundreds). Release 1.0 is commit 0fa677b, tagged ``v1.0``; the records of
R64 to R66 are in the commits after it, which change run records, the
README and the pending rows only.
