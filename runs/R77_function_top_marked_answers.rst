R77 function runs on the hub's registered rewrite mark
======================================================

The hub's answers to the lookup port now follow the registered rewrite
mark alone (ebee9b9): a hit that leaves the merge in a rewrite sweep's
issue cycle read its bank before the sweep and leaves unchanged, while a
miss leaving in that cycle still takes the mark to walk control. The
top's bench, coverage and mutant draw, six threads::

    signoff run signoff/tsu_top.toml -j 6 --only lock,design,bench,coverage,mutants --out build/signoff/function_top

ran first on ebee9b9's RTL with the bench of 50e4d40, and then on
cccdbdd, whose ``axi_rewrite`` run also reads the answers of the hits
held in the hub when the sweep is issued. The bank's RTL and bench did
not change, so its run was not repeated.

=============================  ====================  ====================
figure                         ebee9b9               cccdbdd
=============================  ====================  ====================
bench                          16 of 16 passed       16 of 16 passed
lines / branches               99.7% / 99.3%         99.7% / 99.3%
mutants, all                   28 of 30              28 of 30
mutants, control               20 of 20              20 of 20
lookup rates                   1.000 / 0.890 /       1.000 / 0.890 /
(spread, two banks, one)       0.446                 0.446
=============================  ====================  ====================

The two survivors are R75's, the ECC decoder's compare of column 14 in
bank 2 and the 64 KB mask clearing EPN bits 3:0 in bank 5.

The new check
-------------

In ``check_rewrite_in_flight`` lookup L waits because bank b's four hub
entries and its spare hold hits behind a stalled South port. When the
entry is rewritten, those four are marked, so at least four of the held
lookups must be answered no-context, after every hit that was already in
the South queue. On the RTL the run prints::

    rewrite in flight: 13 lookups of bank 3 held, 7 of 12 again answered no-context, L answered 1, B hit RPN 012cb70977 after 2 tries

On a copy of the RTL outside the repository with ``answer_marked`` tied
to 0 both parts fail, while the test's other checks (L's no-context
answer among them) pass::

    ERROR cycle 923: rewrite in flight: 2 of 12 held lookups of bank 3 answered no-context, expected at least 4
    ERROR cycle 923: rewrite in flight: held hit answered at cycle 867, after a held no-context answer at cycle 860

The protocol model was not run again: it marks lookups at the bank and
walking, and a hit that has read its bank already counts there as in the
South queue, so the change is inside its abstraction.
