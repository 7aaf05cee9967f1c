R29 CI on a clean checkout
==========================

``.ci/run`` on a fresh clone of commit d1a25c1, with an empty ``HOME``
(``env -i HOME=... PATH=$PATH``), as CI runs it. The bank now places on
seven threads, and its floorplan has the SRAM gaps and the clock pin on a
track; the floorplan check and its three failing cases ran as before::

    check: macros FAILED
    check: keep-outs FAILED
    check: pins FAILED
    ci: done
    real	13m21.310s

It passed in 13 min 21 s. The ``FAILED`` lines are the broken copies of the
floorplan check, and ``xcheck: FAIL`` that of the four-state check, each of
which must fail.

The same on a fresh clone of commit 1d4949a, the last before this
record's update, after the top's global-route script and the documents
changed::

    ci: done
    real	12m2.601s

It passed in 12 min 3 s.
