R83 CI on a clean checkout
==========================

``.ci/run`` on a fresh clone of commit ccd416f (R82's record and the
routed ECO's stages), with an empty ``HOME`` and nothing else but
``PATH`` in the environment (``env -i HOME=... PATH=$PATH``), with
nothing else running::

    ci: make -j3 test
    PASS  bench        16 of 16 items passed, 104 s
    PASS  bench        15 of 15 items passed, 136 s
    PASS  mutants      2 of 2 items passed, 430 s
    PASS  mutants      2 of 2 items passed, 701 s
    ci: done

It passed (exit status 0) in 703 s (11 min 43 s). The commit after it
changes only run records, the index and the README.
