Tile run 003: whole sign-off of the routed tile
===============================================

The layout of run 002 went through the whole sign-off twice. Its netlist is the same for the RTL
of commits a3888b8 and 8427d82, since the second only made 12 the overlap's default, and the
flow's content stamps rebuilt nothing past synthesis.

The first run started at commit a3888b8, while the RTL's default overlap was still 18 and the
tile vectors were written for 18. Sixteen minutes in, commit 8427d82 replaced both, so the bench
ran on the old vectors and the mutants and gate simulations on the new ones:

::

    ERROR mutants   run case=tile_workload of dfse_tile_tb passed once and then did not
    FAIL  gatesim   synth/case=tile_workload: fails from seed1: BENCH FAIL (46 errors)

Bench and gate simulation alone, on the settled files, then passed (4 of 4), and the second whole
run gave the verdict below. Every layout, timing and equivalence check passed. Only the mutant
score of the tile bench is short, which the layout cannot change, so both items stand in
``signoff/pending``:

::

    FAIL  mutants   all: 83.333 % (at least 85), 25 of 30 caught
                    control: 65 % (at least 70), 13 of 20 caught
    SIGNOFF FAIL dfse_tile (not signed off): 25 passed; failed: mutants

=================================== =============================
Figure (sign-off)                   Value
=================================== =============================
Setup WNS, func, SS / TT / FF       +23.8 / +211.4 / +248.1 ps
Hold WNS, func, SS / TT / FF        +23.0 / +13.9 / +7.6 ps
Setup WNS, shift, SS                +3.77 ns
Hold WNS, shift, SS / TT / FF       +23.0 / +13.9 / +7.6 ps
Clock latency at SS / TT / FF       216.9 / 160.1 / 127.9 ps
Clock skew                          10.7 ps
Port registers from the mean        4.5 ps at most (848 registers)
Clock slew at TT                    32.0 ps
Router violations, DRC, LVS         0, 0 (13,590 stock markers), clean
Static IR drop                      0.28% (VDD), 0.27% (VSS)
Power at TT, tile workload          27.3 mW
Cell area, utilization              9,224 µm², 62.2%
Die                                 116.0 × 133.1 µm
Placed cells, synthesized cells     68,036, 61,700
=================================== =============================

The flow's own equivalence of the placed, stitched netlist (``tile-equivalence-place``, then named after the tool) gave no answer
on this RTL. It ran out of its 30-minute budget with 5,382 register inputs unpaired, the output
register's data among them, and it stayed undecided with the reset named (``rst`` held for three
ticks) and with registers that no reset sets left free after it. An earlier RTL had passed the
same job in three minutes. Sign-off's own ``equiv`` (final against synthesized netlist) and ``rtl``
(final netlist against the RTL) passed on the routed layout, so the layout is not in doubt, but
the CI target fails until the job is settled.

The figures went into ``runs/signoff.csv`` with ``--record``. DRC ran on 36 of the die's 168
windows of 10 µm, as the sign-off deck does for a die of this size.
