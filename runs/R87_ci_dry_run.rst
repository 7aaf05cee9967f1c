R87 CI on a clean checkout
==========================

``.ci/run`` on a fresh clone of commit 3190171 (the README's and the
pending list's account of the integration readings), with an empty
``HOME`` and nothing else but ``PATH`` in the environment (``env -i
HOME=... PATH=$PATH``), at nice 10 beside R86's top stages on eight
threads::

    ci: make -j3 test
    PASS  bench        16 of 16 items passed, 192 s
    PASS  bench        15 of 15 items passed, 222 s
    PASS  mutants      2 of 2 items passed, 771 s
    PASS  mutants      2 of 2 items passed, 876 s
    ci: done

It passed (exit status 0) in 915 s (15 min 15 s). Its ``FAIL`` lines are
those of the four-state check's and the floorplan check's failing cases
(``xcheck: FAIL at 7056 ps, an output is unknown``; ``check: macros``,
``keep-outs`` and ``pins FAILED`` on the broken copy), which must fail.
The same dry run on cae8db5, at the start of R86's bank stages, passed in
833 s. The commit after it adds only run records and the index.
