R65 CI on a clean checkout
==========================

``.ci/run`` on a fresh clone of commit 0fa677b (the flow of R60, with
R63's records), with an empty ``HOME`` (``env -i
HOME=... PATH=$PATH``), as CI runs it, on a machine whose build cache was
empty, beside the bank's first stages of R64 (seven threads)::

    ci: make -j3 test
    SIGNOFF PARTIAL tsu_top (not signed off): 3 passed; not applicable: lock, placement; ...
    SIGNOFF PARTIAL tsu_bank (not signed off): 4 passed; not applicable: lock; ...
    SIGNOFF PARTIAL tsu_bank (not signed off): 4 passed; not applicable: lock; ...
    SIGNOFF PARTIAL tsu_top (not signed off): 4 passed; not applicable: lock; ...
    ci: done

It passed (exit status 0) in 714 s (11 min 54 s). The later commits change
run records, documents and the pending rows only.
