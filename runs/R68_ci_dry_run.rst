R68 CI on a clean checkout
==========================

``.ci/run`` on a fresh clone of commit f715cec (the RTL of 8dbcc6e with
its bench), with an empty ``HOME`` (``env -i HOME=... PATH=$PATH``, with
``FLOW_HOME``, ``PDK_ROOT`` and ``PYTHON_EXE`` passed on), on the machine
of R67 and beside its top's global route (eight threads)::

    ci: make -j3 test
    PASS  bench        16 of 16 items passed, 128 s
    PASS  bench        15 of 15 items passed, 167 s
    PASS  mutants      2 of 2 items passed, 570 s
    PASS  mutants      2 of 2 items passed, 853 s
    ci: done

It passed (exit status 0) in 856 s (14 min 16 s). The hub was reworked
after it (c8b5fb9); R70 is CI on that RTL.
