R63 Release 1.0 candidate: both levels' sign-off runs with the release bars
===========================================================================

``signoff run signoff/NAME.toml --release``, each level in a folder of its
own (``build/signoff/release_top``, ``build/signoff/release_bank``), on
the final databases in ``build/``: the top of R60 (the flow of 01b7b23 on
the RTL of 421ac2c) and the bank of R55 (R26's layout as the flow
rebuilds it from a clean clone), with the lock files compared and the
figures checked against ``runs/signoff.csv``.

* ``tsu_top``, six threads, 64 min 43 s (beside the clean clone's top
  stages of R61)::

      SIGNOFF PASS tsu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

  Every recorded figure within its bound of R60's: setup +15.0 ps, hold
  +2.2 ps, power 203.98 mW, 758,783 um of wire, 7,988.2 um2 of cells.
* ``tsu_bank``, three threads, 30 min 12 s::

      SIGNOFF PASS tsu_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

  Its figures equal R55's recorded ones (setup +3.872 ps, hold +5.183 ps,
  power 23.889 mW).

Both reports carry ``"release": true``. The project's own rows left in
``signoff/pending`` at this release name no sign-off check: the hold
repair's delay-cell count at the top (1,999 where the clock tree aimed at
hundreds) and ``make -j2 signoff`` from a clean clone as one run (R61).
The release runs read the databases in ``build/``, not those of one
``make -j2 signoff`` from a clean checkout, which release 1.0 asks for
first (R61 was resumed twice), so the commit that records this run is
tagged ``v1.0-rc1``, a release candidate.
