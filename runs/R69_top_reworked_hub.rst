R69 the top with the reworked hub
=================================

The top's stages again, in R67's clone at c8b5fb9 (the hub whose
``lookup_ready`` comes from registers), with R67's bank and its views,
eight threads, from 02:01:55, beside CI's dry run (R70), R71's checks
and a bench engineer's mutant runs.

Synthesis gave 6,548.0 um2 of the top's own cells against R67's 6,022.9
(+8.7%): the eight spare answer registers (ID, page size, data word,
context tag and two marks each) and their four-way selects.

Global placement stopped at 02:29:26 with an error in its second,
timing- and routability-driven pass::

    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation,
    resulting in an invalid step length (Inf or NaN).

In that pass the wire length rose from 6.76e5 to 4.40e6 um within forty
iterations after the routability step at an overflow of about 0.24
(iteration 370 to 410), and the overflow then stayed near 1.0 until the
error at iteration 3,760. The first pass diverged at the same point
(GPL-0324) and went back to its snapshot of iteration 382, as R67's two
passes both did before converging. The cause was not looked into, and no
setting was changed: the top has no placement, clock tree or route on
the current RTL, and whether the reworked hub closes timing is not
known.
