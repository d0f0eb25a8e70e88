Run 114: two designs of the branch metrics, and the combination for release 1.1, at global route
================================================================================================

Release 1.1 is to take at most 413.6 mW at TT on the workload, 10% under release 1.0's 459.6 mW.
Run 113's breakdown put 44% of the tile in the logic of the add-compare-select cone, which formed
all 64 branch metrics of a step (16 errors, four symbols each) before the decision kept 16 of them.
This run tried two designs of that logic and then the better one with attempts C and E of run 113.

Each design ran the tile from synthesis to global route in a clone of its own (8 threads), and
``make tile-power-stage-sim`` gave its power: the stage netlist runs the tile workload bench at
gate level (``BENCH PASS`` in each), and the layout tool reads its dump at TT with wires estimated
from placement. The breakdown is ``scripts/power_breakdown.py`` on each stage's instance table.
Setup and hold are the flow's global-route reports (``grt_func_SS`` and ``grt_func_FF``). The
release 1.0 row is commit d3f6577 built the same way; it reproduces run 113's 27.224 mW, +18.4 ps
and +10.0 ps.

=== ===================================================== ======== ======== ============== ======== =======
No. Design                                                Tile mW  Change   Cone logic     SS setup FF hold
                                                                            cells, mW
=== ===================================================== ======== ======== ============== ======== =======
—   release 1.0 (64 metrics before the decision)          27.224   —        39,982, 11.97  +18.4    +10.0
1   shared metric logic of one error, errors ``A − B``    27.145   −0.29%   38,231, 11.41  +9.3     +10.0
2   metrics of the chosen error after the decision        24.439   −10.2%   29,268, 9.33   +13.9    +10.1
2CE design 2, sample pins through the enable AND (C),     23.353   −14.2%   29,160, 9.28   +11.5    +10.0
    tree of BUFx8 and BUFx4 under 30 ps (E)
=== ===================================================== ======== ======== ============== ======== =======

"Cone logic" is the logic cells whose nearest register downstream is in ``u_acs``, and their
power. The whole tile had 68,837 cells at global route in release 1.0, 67,911 with design 1,
58,373 with design 2 and 58,600 with the combination.

* Design 1 keeps 64 metrics but writes the four metrics of one error with their shared logic: the
  low five bits of the error are common to ``|E − 32 a|`` for a = 0 to 3, so the low metric bits,
  the zero test and one range test on the upper bits are formed once, and a five-bit count gives
  each metric's upper bits. The errors take one subtraction each from four state and four
  predecessor terms. Synthesis had already shared most of this: the cone lost 1,751 cells and
  0.56 mW, and a clock tree of 342 buffers instead of 282 (built anew on the new placement) took
  0.21 mW of it back. Setup at SS fell to +9.3 ps. Worked a little, not taken on its own.
* Design 2 keeps the errors ahead of the decision, reduced to the 13 bits that design 1 shares
  (range test, five upper bits, zero test, both low parts), and selects the chosen error of each
  new state with the decision. The four metrics of that error are formed behind the select, so an
  engine forms 16 metrics a step instead of 64. This puts a five-bit subtraction and the
  saturation into the loop. Synthesis estimated the loop met with 0 ps to spare, placement gave
  +4.7 ps at SS with ideal clocks (release 1.0: −15.5 ps), and global route +13.9 ps. The cone lost
  10,714 cells and 2.64 mW. Worked: −10.2% of the tile.
* The combination adds run 113's attempts C and E. The sample input cone fell from 1.38 to
  0.68 mW, the hold buffers from 0.83 to 0.23 mW, and the clock tree from 2.75 to 2.59 mW, with
  the tree's mean insertion at SS 247 ps against 228 ps. Setup at SS is +11.5 ps, hold at FF
  +10.0 ps. −14.2% of the tile.

Scaled to the macro with release 1.0's spine (16 × 26.813 × 23.353 / 27.224 + 30.641 mW), the
combination would give about 399 mW, 13% under release 1.0 and under the 413.6 mW target. The
spine's gated west register (the specification's Power recovery plan, cause 2) was not built: the
tiles reach the target without it, and it would add 600 flops and a second set of sample wires
along the busiest half of the spine.

Function
--------

The RTL of design 2 with C (commits dea6619 and 6bf6d0c) passed sign-off's lock, design, bench,
coverage and mutants checks of the tile (7 of 7 bench runs, mutants 29 of 30 and 15 of 20, with
the same survivors as release 1.0) and the bench check of the top (15 of 15 runs). The
synthesized tile was then compared with release 1.0.1's RTL by the flow's equivalence job
(``make tile-equivalence-previous``), since the change keeps every register: see the result in
run 115's record.

Not done
--------

* Design 1 and design 2 were not routed; only the combination goes on to the release build.
* The spine's gated west register was not tried.
* Attempt B (hold margin 5 ps) was left out, so the hold margin stays as in release 1.0.
