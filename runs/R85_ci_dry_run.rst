R85 CI on a clean checkout
==========================

``.ci/run`` on a fresh clone of commit a77d3c7 (the integration notes'
readings and their targets), with an empty ``HOME`` and nothing else but
``PATH`` in the environment (``env -i HOME=... PATH=$PATH``), at nice 10
beside R84's top stages on eight threads::

    ci: make -j3 test
    PASS  bench        16 of 16 items passed, 132 s
    PASS  bench        15 of 15 items passed, 176 s
    PASS  mutants      2 of 2 items passed, 554 s
    PASS  mutants      2 of 2 items passed, 774 s
    ci: done

It passed (exit status 0) in 776 s (12 min 56 s). The ``FAIL`` lines of
its log are those of the four-state check's and the floorplan check's
failing cases, which must fail. The commits after it change only the
integration notes, run records, the index, the pending list and the
README.
