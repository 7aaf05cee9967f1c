R79 CI on a clean checkout
==========================

``.ci/run`` on a fresh clone of commit 18ad6fe (the top's hold stage of
its own, with the taps balanced on its route; R78's record in
progress), with an empty ``HOME`` and nothing else but ``PATH`` in the
environment (``env -i HOME=... PATH=$PATH``), beside R78's top sign-off
run (eight threads) and the latency run on the top's final netlist
(three)::

    ci: make -j3 test
    PASS  bench        16 of 16 items passed, 155 s      (tsu_top)
    PASS  bench        15 of 15 items passed, 196 s      (tsu_bank)
    PASS  mutants      2 of 2 items passed, 644 s        (tsu_bank)
    PASS  mutants      2 of 2 items passed, 888 s        (tsu_top)
    ci: done

It passed (exit status 0) in 890 s (14 min 50 s). An earlier dry run
the same way on 46ef95b, beside R78's first hold stage, passed in 761 s. The survivors are R75's: in the top the ECC decoder's
column 14 compare in bank 2 and the 64 KB page mask in bank 5, in the
bank a constant bit in the command queue's read index and the page
fill's read counted as the head command's start.

A third dry run the same way on ed8ca4e (R78's records, the README and
the pending rows changed since), with nothing else running, passed in
747 s (12 min 27 s).
