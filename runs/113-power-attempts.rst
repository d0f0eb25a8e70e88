Run 113: power of release 1.0 broken down, and five attempts on the tile at global route
========================================================================================

Work runs towards release 1.1, whose target is the macro's power at TT on the workload at most
413.6 mW, 10% under run 111's 459.6 mW. Nothing of this run is released: the attempts ran in
scratch clones, and the changes that they tried are not in the repository's flow or RTL.

Breakdown of release 1.0
------------------------

``doc/reports/power_breakdown_1.0.txt`` is ``scripts/power_breakdown.py`` on sign-off's
per-instance power tables (``signoff run ... --only power``) of a rebuild of commit 8f6b136, whose
final DEFs are byte for byte run 111's (SHA-256 c7199f88… and 2956ad4e…) and whose power figures are
run 111's: tile 26.813 mW, spine 30.641 mW (that top run found no tile run to add, so its table
is the spine alone). The largest shares:

========================================== ===== ====================================
Where                                      mW    Share
========================================== ===== ====================================
Tile, add-compare-select cone, all classes 16.92 63.1% of the tile
Tile, of it the cone's logic               11.82 loop logic of ten engines
Tile, of it the loop registers             4.37  2,200 flops clocked in every cycle
Tile, clock tree                           2.63  282 buffers, BUFx12 and BUFx8
Tile, survivor memory cone                 2.68
Tile, sample input cone                    1.37  0.71 of it hold buffers
Spine, distribution cone                   21.08 68.8% of the spine; 19.52 in buffers
Spine, sample port                         3.54  1.80 of it hold buffers
Spine, decision port                       3.19
========================================== ===== ====================================

Leakage is 0.083 mW of the tile's 26.8 mW. The plan drawn from this is the specification's
section Power recovery plan.

How the attempts were judged
----------------------------

Each attempt ran the tile from placement (or from the clock tree) to global route in a clone of
the repository with one change, and ``flow/scripts/power_stage.tcl`` gave the global-routed tile's
power at TT with wires estimated from placement. A change that keeps the netlist's names takes
sign-off's activity of the release layout (``make tile-power-stage``); on the release layout at
global route that gives 27.267 mW against sign-off's 26.813 mW on the final layout. An RTL change
renames the gates, so its stage netlist runs the workload at gate level and its own dump gives the
activity (``make tile-power-stage-sim``); on the release layout that gives 27.224 mW. A third way,
the workload's rates on register outputs alone, propagated by the timer through the logic, gave
87.1 mW for both the release layout and attempt C, and was dropped.

=== ====================================================== ============ ========= ======== ======== ==========
No. Change                                                 Activity     Tile mW   Change   SS setup FF hold
=== ====================================================== ============ ========= ======== ======== ==========
—   release 1.0 layout at global route                     sign-off's   27.267    —        +18.4    +10.0
—   the same                                               own run      27.224    —        +18.4    +10.0
A   ``repair_timing -recover_power 100`` after the tree    sign-off's   27.261    −0.02%   +10.9    +10.3
B   ``HOLD_SLACK_MARGIN`` 10 → 5 ps                         sign-off's   27.180    −0.32%   +13.3    +6.3
C   tile sample pins through an AND with the register's    own run      26.408    −3.00%   +10.0    +10.1
    enable (RTL)
D   no BUFx4 in the repair after the tree                  sign-off's   27.231    −0.13%   +10.0    +10.4
E   clock tree of BUFx8 and BUFx4 (no BUFx12), skew bound  sign-off's   26.983    −1.04%   +8.8     +9.0
    30 ps instead of 20 ps
=== ====================================================== ============ ========= ======== ======== ==========

Setup and hold are the flow's global-route reports (``grt_func_SS`` and ``grt_func_FF``), not
sign-off's.

* A: the layout tool's power recovery swapped 7,699 cells to another threshold, sized 929 up and
  466 down. Leakage is 0.3% of the tile, so the swaps gain nothing, and setup at SS fell by
  7.5 ps. Did not work.
* B: 146 fewer hold buffers after the tree (2,038 against 2,184). The sample inputs' hold buffers
  are set by the input budget's 0 ps minimum and the clock skew, not by the margin. Worked a
  little; it gives away 3.7 ps of the flow's hold margin at FF, which sign-off would show as about
  +4 ps instead of +7.9 ps.
* C: the tile's 600 sample pins pass an AND with the input register's enable, so the wires behind
  it switch in the 4 of 32 cycles in which the register takes a word. The sample input cone fell
  from 1.38 to 0.71 mW and the hold buffers from 0.83 to 0.22 mW; the clock tree, built anew on
  the new placement, rose by 0.15 mW. Worked: 0.82 mW a tile, about 13 mW at the macro (2.8%).
  The gate-level run of the stage netlist passed the tile workload bench. Not yet through the
  design review, routing or sign-off.
* D: with BUFx4 barred, hold repair needed 2,501 buffers after the tree instead of 2,184, most of
  the saving went back, and setup at SS fell to +10.0 ps. Did not work.
* E: the tree's buffers took 2.44 mW instead of 2.75 mW (305 smaller buffers against 282), the
  clock gates 0.05 mW less. The tree is 20 ps longer at SS (248 ps mean insertion against 229 ps)
  and its skew 1.5 ps larger, setup at SS fell to +8.8 ps, and the top, which balances its spine
  registers to the tile's insertion, would need its trunk retuned. Worked: 0.28 mW a tile, 1.0%.

Together, A to E reach about 4.4% of the tile. The 10% target needs the trellis loop's change
(the plan's first cause), which this run did not try.

Measurement notes
-----------------

The attempts ran beside the release 1.0.1 build (run 112) with 3 threads each; their figures do
not depend on the load. The scratch clones and their builds are not kept in the repository.
