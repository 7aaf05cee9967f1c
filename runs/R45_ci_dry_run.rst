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

The same on a fresh clone of commit 3a23146, which holds R44's records,
pending rows, README and the regenerated bus plan table, with nothing
beside it::

    ci: done
    real	11m45.220s

It passed in 11 min 45 s.
