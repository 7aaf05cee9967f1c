R61 make -j2 signoff from a clean clone
=======================================

``make -j2 signoff`` in a fresh clone of main with an empty build folder
(``build`` a link to a new folder), the thread counts of the flow pinned
(bank seven, top eight, the top's detailed routing twelve). It ran beside
the layouts and the sign-off run of R60 in ``build/`` for its first two
hours, so its stage times are those of a shared machine.

The run and its two stops
-------------------------

* 21:04:04, clone of 59b03a5 (the channel tap). The flow's later fixes
  to the top's ECO were pulled into the clone while it was still in the
  bank's stages, before any top stage had started: 52ce0b3 at 21:30 and
  01b7b23 at 22:23 (both change ``flow/scripts/eco_apply.tcl`` alone,
  which no bank stage reads), and 66ecb1d at 23:15 (records and
  ``runs/signoff.csv`` only).
* 22:46:53, stopped after 1 h 42 min 49 s at the bank's views: their pin
  check reads the abstract from the bank's global placement, which no
  target had built (the top's floorplan reads the final LEF since
  316de1d). Fixed in 40526fb (the views wait for the abstract).
* 23:16:10, resumed at 40526fb in the same folder; every stage already
  built was kept by its checksum. Stopped after 63 s: the pin check
  failed on the clock pin, which the bank's detailed-route stage moves
  onto its track inside the die (R55) while the abstract from global
  placement still had it half outside. Fixed in 2788859 (the abstract
  stage puts each pin where the detailed-route stage does); the check
  then passes on the same final LEF.
* 23:48:14, resumed at 2788859: the bank's views, then the top's stages
  from synthesis, the bank's sign-off run beside them, the top's sign-off
  run and the project checks.

What it rebuilt
---------------

* The bank: its final netlist and DEF are byte for byte those of
  ``build/`` (R55's rebuild of R26's layout). Its whole sign-off run in
  the clone: ``SIGNOFF PASS tsu_bank: 28 passed; not applicable: lock,
  frozen, antenna, rebuilt, levels, faults`` (the lock files are not
  beside the clone), every recorded figure equal to ``runs/signoff.csv``.
* The top: its placement database is byte for byte the one in ``build/``
  (R58's, from which R60 started), and its clock
  tree stage gives R60's figures (registers 420.2 to 478.9 ps after the
  banks' balance).

How it ended
------------

The resumed run reached the top's whole sign-off run. At 02:06 on the
next day that run had passed every check up to the router's own check
(43 min 49 s into it) and was in DRC when the machine that ran it was
replaced; the run stopped, and its build folder, logs and report were
lost with the machine. R61 therefore gives no verdict of the top's
sign-off run, and none of the project's checks ran in it. Its figures
above are those read while it ran. ``make -j2 signoff`` was run again
from a new clean clone as one run (R64).
