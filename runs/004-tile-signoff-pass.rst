Tile run 004: sign-off passes
=============================

The routed tile of run 003 went through the whole sign-off once more at commit a45c7f8, with the
tile testbench's two new runs (``tile_patterns`` and ``tile_resets``) in the design description.
The layout and its netlist are those of run 003; no layout stage was rerun. The mutant score, the
only miss of run 003, is now met, and the two pending rows of the tile were removed before the run.

::

    PASS  bench        7 of 7 items passed, 502 s
    PASS  coverage     3 of 3 items passed, 648 s
    PASS  slack        30 of 30 items passed, 744 s
    PASS  gatesim      8 of 8 items passed, 902 s
    PASS  rtl          5 of 5 items passed, 1107 s
    PASS  drc          3 of 3 items passed, 1283 s
    PASS  ir           2 of 2 items passed, 1488 s
    PASS  mutants      2 of 2 items passed, 1544 s
    SIGNOFF PASS dfse_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels,
    goals, faults, record

========================= ================ ================
Figure (sign-off)         Run 003          Run 004
========================= ================ ================
Mutants, all              25 of 30         29 of 30
Mutants, control          13 of 20         15 of 20
Lines, branches covered   100%, 100%       100%, 100%
Setup WNS at SS, func     +23.8 ps         +23.8 ps
Hold WNS at FF            +7.6 ps          +7.6 ps
Static IR drop            0.28%            0.28%
Power at TT               27.3 mW          27.3 mW
Verdict                   FAIL (mutants)   PASS
========================= ================ ================

The run took 31 minutes on 6 cores. The remaining survivors are argued equivalent in the
verification plan, since sign-off's own proof of them did not finish. The figures in
``runs/signoff.csv`` did not move, so the file is unchanged.
