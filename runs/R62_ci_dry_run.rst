R62 CI on a clean checkout
==========================

``.ci/run`` on a fresh clone of commit 2788859, which holds the flow of
R60 (the channel tap, the routed ECO's shift-mode hold timing and control
clock chain pass, the bank views' order-only wait for the abstract and the
abstract's pins on their tracks), with an empty ``HOME`` (``env -i
HOME=... PATH=$PATH``), as CI runs it, beside the clean clone's top stages
of R61 (eight to twelve threads)::

    SIGNOFF PARTIAL tsu_bank (not signed off): 4 passed; ...
    SIGNOFF PARTIAL tsu_top (not signed off): 4 passed; ...
    ci: done
    real	10m36.025s

It passed in 10 min 36 s. The later commits change records, documents,
the pending rows and the hand-off's run labels only.
