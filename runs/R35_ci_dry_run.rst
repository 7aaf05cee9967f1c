R35 CI on a clean checkout
==========================

``.ci/run`` on a fresh clone of commit 151fa2d, with an empty ``HOME``
(``env -i HOME=... PATH=$PATH``), as CI runs it, while the top's global
and detailed routing ran beside it on eight and twelve threads::

    check: macros FAILED
    check: keep-outs FAILED
    check: pins FAILED
    ci: done
    real	16m58.616s

It passed in 16 min 59 s, two minutes slower than R33 with the machine
shared. The ``FAILED`` lines are the broken copies of the floorplan
check, and ``xcheck: FAIL`` that of the four-state check, each of which
must fail. The commits after 151fa2d change the top's route, ECO and
finish stages, which CI does not run, and documents and run records.
