R33 CI on a clean checkout
==========================

``.ci/run`` on a fresh clone of commit ce8cd5f, with an empty ``HOME``
(``env -i HOME=... PATH=$PATH``), as CI runs it, while the top's detailed
routing ran beside it on eight threads::

    check: macros FAILED
    check: keep-outs FAILED
    check: pins FAILED
    ci: done
    886.95 s

It passed in 14 min 47 s. The ``FAILED`` lines are the broken copies of
the floorplan check, and ``xcheck: FAIL`` that of the four-state check,
each of which must fail. The later commits change only documents and run
records.
