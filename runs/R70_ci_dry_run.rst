R70 CI on a clean checkout
==========================

``.ci/run`` on a fresh clone of commit c8b5fb9 (the reworked hub), with
an empty ``HOME`` and nothing else but ``PATH`` in the environment
(``env -i HOME=... PATH=$PATH``), beside R69's top stages (eight
threads)::

    ci: make -j3 test
    PASS  bench        16 of 16 items passed, 145 s
    PASS  coverage     3 of 3 items passed, 155 s
    PASS  mutants      2 of 2 items passed, 618 s      (tsu_bank)
    PASS  mutants      2 of 2 items passed, 949 s      (tsu_top)
    ci: done

It passed (exit status 0) in 951 s (15 min 51 s). Figures from its
function runs:

=========  =====================  =====================  ======================
level      lines / branches       mutants, all           mutants, control
=========  =====================  =====================  ======================
tsu_top    99.7% / 99.3%          26 of 30 (86.7%)       19 of 20 (95%)
tsu_bank   100% / 100%            27 of 30 (90%)         19 of 20 (95%)
=========  =====================  =====================  ======================

The bench's figures: lookup and by-page latencies 12 and 12 cycles,
sweep 140 cycles, interval 1.39 cycles, lookup rates 1.000, 0.890 and
0.446 a cycle. The top's survivors are an ECC data-decoder column compare
in bank 2, bank 7's segment pointer held at 0, a 64 KB page mask in bank
5, bank 5's segment cache decoding its sweep start from another issue
code, and (control) bank 2's keep counter counting by two.
