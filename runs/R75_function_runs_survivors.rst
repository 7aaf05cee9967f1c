R75 function runs with checks for the last survivors
====================================================

Both levels' bench, coverage and mutant draw at 01802de (the RTL of
c8b5fb9 with four more bench checks), three threads each::

    signoff run signoff/tsu_top.toml --only lock,design,bench,coverage,mutants -j 3
    signoff run signoff/tsu_bank.toml --only lock,design,bench,coverage,mutants -j 3

Both passed, in about 15 and 10 minutes.

=========  =====================  =====================  =====================
level      lines / branches       mutants, all           mutants, control
=========  =====================  =====================  =====================
tsu_top    99.7% / 99.3%          28 of 30 (R72: 27)     20 of 20
tsu_bank   100% / 100%            29 of 30 (R70: 27)     19 of 20
=========  =====================  =====================  =====================

Each new check failed on a copy of the RTL carrying its mutant, made
outside the repository, and passes on the current RTL:

=============================================  ===================  ==========================================
check                                          bench run            mutant
=============================================  ===================  ==========================================
a process sweep whose start meets reads held   ``ecc``              bank 5's segment cache clearing on the
by ECC reports, a lookup of the swept process                       sweep's set steps, not its start (top)
two cycles behind it, at eight offsets
bank 7's pointer run from entry 12 past 23     ``sweep_stream``     a pointer that runs on past 23 (made by
and round to 2, 32 segments compared                                hand, R72's miss)
a lookup one and two cycles behind a           ``ordering``         the lookup wait counter counting while
by-page invalidation of its page, every bank                        idle (bank)
a lone partition sweep in bank 3 with one      ``sweep_stream``     the arbiter's sweep prediction missing its
lookup at 13 offsets around its end                                 last step (bank)
=============================================  ===================  ==========================================

The twelve bench runs grew by about 8,600 cycles (3.7%) and took 20.6 s
in the top's run.

Survivors
---------

* Top, ECC decoder compare of data column 14 in bank 2: the compare is
  true only for a single-bit error at payload bit 14, data words are
  written only by fills, and injection flips only codeword bit 0, or
  bits 0 and 1.
* Top, 64 KB page mask also clearing EPN bits 3:0 in bank 5: a 4 KB
  page's set is EPN[6:0], so every tag and key compared in a set agree
  on bits 3:0, and written tags and lookup keys are masked alike.
* Bank, the page fill's read no longer counting as the head command's
  start: the flag is read only by the arbiter during the fill, whose own
  steps decide the arbiter in those cycles.
* Bank, bit 10 of a queue index: out of range as Yosys reads it, while
  Verilator drops the extra bit and reads the right entry, so no bench
  run can see it.

The first three are argued from the RTL and the whole bench passes on a
copy with each; none is proven equivalent.

The first version of the sweep-start check failed on the current RTL,
because a lookup accepted in the same cycle as a process sweep reaches
its bank one cycle before the sweep's command and may hit, which the
interface allows (a lookup and a clear are ordered by the bank's SRAM
port). The check's lookup was moved two cycles behind the sweep. The
specification's latency table gives no cycles for a sweep.
