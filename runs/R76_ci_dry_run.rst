R76 CI on a clean checkout
==========================

``.ci/run`` on a fresh clone of commit 75db247 (the bench's new checks,
the top's placement options), with an empty ``HOME`` and nothing else but
``PATH`` in the environment (``env -i HOME=... PATH=$PATH``), beside
R74's top global route (eight threads)::

    ci: make -j3 test
    PASS  bench        16 of 16 items passed, 158 s      (tsu_top)
    PASS  bench        15 of 15 items passed, 193 s      (tsu_bank)
    PASS  mutants      2 of 2 items passed, 573 s        (tsu_bank)
    PASS  mutants      2 of 2 items passed, 793 s        (tsu_top)
    ci: done

It passed (exit status 0) in 796 s (13 min 16 s). The lock check reported
not applicable there, since that clone has no locked limits beside it to
compare with. The top's survivors are the ECC decoder's column 14 compare in bank
2 and the 64 KB page mask in bank 5, as in R75.

A second dry run the same way on fe2b5e7 (records, documents and the
hand-off's bank run names changed since) passed in 823 s (13 min 43 s).
