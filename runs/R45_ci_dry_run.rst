R45 CI on a clean checkout
==========================

``.ci/run`` on a fresh clone of commit ee05912, which holds the new bank
views script, the top's new power grid and bump feed points, the first
balance buffer and the incremental route of the hold cells, with an
empty ``HOME`` (``env -i HOME=... PATH=$PATH``), as CI runs it, while
R44's global route ran beside it on eight threads::

    ci: done
    real	12m0.092s

It passed in 12 min 0 s. The failing lines in its log are the broken
copies of the floorplan check and of the four-state check, each of which
must fail.
