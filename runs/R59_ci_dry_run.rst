R59 CI on a clean checkout
==========================

``.ci/run`` on a fresh clone of commit e63bdea, which holds the flow of
R58 (paired supply stacks over the banks, the keep-out at station 5's
supply crossing, scan inputs timed for hold at global routing, hold on
the failing leg, the routed ECO reading its extraction before its
constraints) with R58's records, with an empty ``HOME`` (``env -i
HOME=... PATH=$PATH``), as CI runs it, on an idle machine::

    SIGNOFF PARTIAL tsu_bank (not signed off): 4 passed; ...
    SIGNOFF PARTIAL tsu_top (not signed off): 4 passed; ...
    ci: done
    real	9m26.554s

It passed in 9 min 27 s. The failing lines in its log are the broken
copies of the floorplan check and of the four-state check, each of which
must fail.
