R72 the top's function run with the segment-cache checks
========================================================

The top's bench, coverage and mutant draw at 5a2f260 (the RTL of
c8b5fb9 with two new checks in ``+test=sweep_stream``), three threads::

    signoff run signoff/tsu_top.toml --only lock,design,bench,coverage,mutants -j 3

It passed in 17 min 38 s. Lines 99.7%, branches 99.3%, mutants 27 of 30
(90%) and 20 of 20 in control logic (100%); R70 had 26 and 19.

The two checks and the mutants that they catch:

=============================  ==============================================  =========================
check                          what it holds                                   caught
=============================  ==============================================  =========================
``segments_as_predicted``      after the second round of replacements, every   bank 7's pointer held at
                               segment the model still holds hits, every       0 (R70's survivor)
                               other one walks, two banks at a time
``check_keep_window``          a fill about 996 cycles after the first of 24   bank 2's keep counter
                               kept fills installs nothing, in two rounds      counting by two (R70's
                               256 cycles apart modulo 512                     control survivor)
=============================  ==============================================  =========================

Each check was also run on a copy of the RTL with its fault made by hand
(the keep counter cut to nine bits in bank 2 and in every bank, and bank
7's pointer held at 0), outside the repository, and failed there, for
example::

    ERROR cycle 11684: bank 2: the segment of process 17 was replaced by a fill 996 cycles after the first of 24 kept fills
    ERROR cycle 4330: bank 7, replacements behind the first ones: the segment of process 5 walked, expected a hit

The sweep stream grew from 39,936 to 44,458 cycles; the twelve bench runs
take about 22.7 s one after another (21.7 s before). The bench's
figures did not move: latencies 12 and 12 cycles, sweep 140, interval
1.39, lookup rates 1.000, 0.890 and 0.446.

Still not caught: an ECC decoder column compare in bank 2, the 64 KB page
mask in bank 5 and bank 5's sweep-start decode. A pointer that runs on
past entry 23 instead of wrapping (bank 7, made by hand) passes the whole
bench, because no run moves a pointer past entry 11.
