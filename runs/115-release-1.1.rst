Run 115: release build of 1.1, the macro's power from 459.6 to 398.2 mW
=========================================================================

Commit ba52a00 was cloned into a clean checkout next to the project's lock folder, its ``build/``
pointed at a new empty folder, and ``make signoff SIGNOFF_FLAGS=--release`` ran once, from 17:17 to
18:24 on 15 cores, followed by ``make handoff HANDOFF_RUN=115``. Release 1.1 carries run 114's
combination: the branch metrics of the chosen error formed after the decision, the tile's sample
pins behind an AND with the input register's enable, and the tile's clock tree of BUFx8 and BUFx4
under a 30 ps skew bound. The tile's netlist shrank by 15%, so both outlines were derived again at
58% starting utilization (tile 110.052 × 126.360 µm, top 934.416 × 306.990 µm).

How the build was prepared
--------------------------

A first CI run at 0ccf73a failed the tile's floorplan check: with release 1.0's outline the new
tile sat at 53.8% utilization after placement, under the check's band of 55% to 65%, which holds
the statement of work's 58% starting utilization. The outlines were re-derived (493aa15) and the
top's IR feed points written anew from its new DEF (f2c2b3e); CI then passed at f2c2b3e.

A release run compares its figures with ``runs/signoff.csv`` within 2%, and release 1.0's figures
lie 13% and more away. The figures were therefore recorded first from the layouts of f2c2b3e, built
in the working tree (8959049): the tile by a whole sign-off run (SIGNOFF PASS, 28 checks) and
partial ``--record`` runs, the top by partial ``--record`` runs of its size, placement, routing,
timing, bench and power checks, the last beside the tile's passing run so that the macro's power
counts the tiles. The release build's final DEFs came out byte for byte as those of the working
tree (tile SHA-256 592e1fbb…, top 34fd241a…).

A first build
-------------

A first build of the same commit, started at 16:09 in another clean checkout, failed its top
sign-off on two checks. While it ran, the layout pictures were made by ``make tile-image`` and
``make top-image-routed`` from the working tree with that build's folders named on the command
line. Make judged the tile's routing stage stale there, since its stamps name files of the working
tree, and ran it again: the tile's DEF came out the same, but its GDS was merged anew, after the top
had copied the tile's views and while the tile's sign-off ran. The top's ``levels`` check then found
that no tile run had judged the GDS that the top holds, so the macro's power counted the spine
alone and ``record`` failed too::

    FAIL  levels       0 of 1 items passed, 0 s
            fail dfse_tile: no run of its own has judged this GDS; see 'signoff help levels'
    FAIL  record       15 of 16 items passed, 0 s
            fail power_mw: 29.088, recorded as 398.16 (within 7.96)

Every other check of both levels passed in that build (tile SIGNOFF PASS, top 28 of 30). The
release build below ran with nothing touching its folder, and the pictures were drawn afterwards
from its final DEFs by the scripts alone.

Stages
------

===================== ======== ==========================================================
Step                  Minutes  Result
===================== ======== ==========================================================
Tile to GDS and views 4.2      PASS
Hand-off SDC, tile    5.2      PASS, 54 port groups
Top to GDS and views  7.4      PASS (beside the tile's sign-off)
Hand-off SDC, top     1.4      PASS, 156 port groups
Tile sign-off         18.2     SIGNOFF PASS, release (28 checks)
Top sign-off          44.9     SIGNOFF PASS, release (30 checks)
Other own checks      under 3  every one PASS (scan flush, four-state reset, floorplans,
                               flat timing, track use, SLVT share, IR share)
Hand-off              under 1  HANDOFF PASS
===================== ======== ==========================================================

Sign-off
--------

::

    figures: synth_cells=52995 die_area_um2=13906 core_area_um2=13400 cell_area_um2=8224.6 wire_length_um=2.8508e+05 power_mw=23.067 period_ns=0.94118 setup_slack_ns=0.026403 hold_slack_ns=0.007769 timed_endpoints=32812 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS dfse_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

    PASS  drc          3 of 3 items passed, 2691 s
            note: the deck ran on 583 of the die's 2914 windows; --seed draws others
    figures: bench_latency_cycles=39 bench_symbols_per_cycle=100 synth_cells=5346 die_area_um2=2.8686e+05 core_area_um2=46566 cell_area_um2=2996.5 wire_length_um=1.3962e+06 power_mw=398.16 period_ns=0.94118 setup_slack_ns=0.019916 hold_slack_ns=0.008106 timed_endpoints=29027 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS dfse: 30 passed; not applicable: frozen, antenna, rebuilt, faults

    ACCEPTANCE PASS

Against release 1.0 (run 111):

============================================ ================ ================
Figure                                       Release 1.0      Release 1.1
============================================ ================ ================
Macro power at TT on the workload            459.6 mW         398.2 mW
Tile power                                   26.81 mW         23.07 mW
Spine power                                  30.64 mW         29.09 mW
Tile synthesized cells                       62,911           52,995
Tile die                                     15,446.9 µm²     13,906.2 µm²
Top die                                      314,839 µm²      286,856 µm²
Tile setup at SS / hold at FF                +30.5 / +7.9 ps  +26.4 / +7.8 ps
Top setup at SS / hold at FF                 +14.8 / +9.2 ps  +19.9 / +8.1 ps
Flat timing, distribution                    +45.3 / +21.6 ps +25.8 / +15.7 ps
Flat timing, reorder                         +39.4 / +57.7 ps +27.1 / +65.4 ps
Flat timing, between registers               +29.7 / +9.2 ps  +24.9 / +7.8 ps
SLVT share, tile / top                       8.37 / 8.22%     9.37 / 9.18%
IR drop of tile plus top, VDD / VSS          1.92 / 1.90%     1.88 / 1.78%
Routed track use in the spine, most          44% (M6)         47% (M6)
============================================ ================ ================

The power target of release 1.1, at most 413.6 mW, is met with 15.4 mW to spare. The tile's setup
margin at SS fell by 4.1 ps, since the loop now ends in the metric step behind the error select.
The flat distribution paths lost 19.5 ps of setup: they pass the tile's new AND gate, and the
tile's sample register now sits in a smaller, denser tile. The top's own setup margin grew, with
the new trunk balance to the longer tile tree.

The spine's registers are balanced to the tiles' registers through the tile's Liberty, whose clock
tree path is now about 20 ps longer at SS. In the flat timing at SS the worst distribution path
launches at a mid-spine register whose clock arrives 556.5 ps after the ``clk`` pin (late, with the
5% derating) and ends at a sample register of tile 14 whose clock arrives at 494.7 ps (early), with
12.9 ps of common-path pessimism removed; the reorder and register paths show no larger skew.

Hand-off
--------

::

    PASS commit: ba52a00 from build/acceptance/commit.txt
    PASS tile views at the top: 9 of 9 equal to the tile's own
    PASS dfse views: 15 of 15 present, 0 older than 6_final.odb, 2 of 2 equal to the final netlist and GDS
    PASS dfse hand-off constraints: 6 of 6 stand alone, port slack within the tolerance of the project SDC at SS and FF
    HANDOFF PASS

Worst port slack of each mode and corner under the project's SDC and the hand-off SDC, from the
build's hand-off steps: every one of the 54 tile and 156 top port groups equal within 0.001 ps, at
SS, TT and FF in both modes.

Power breakdown
---------------

``doc/reports/power_breakdown_1.1.txt`` is ``scripts/power_breakdown.py`` on this build's
per-instance power tables of both levels, beside release 1.0's ``power_breakdown_1.0.txt``. The
add-compare-select cone of the tile went from 16.92 to 14.26 mW (40,004 to 29,515 logic cells), the
tile's sample input cone from 1.37 to 0.67 mW and its clock tree from 2.63 to 2.42 mW.

DRC coverage
------------

The release run drew 583 of the top's 2,914 windows. To choose further draws, the windows that the
default draw and seeds 1 to 4 cut were read from their ``drc/`` folders on the working tree's
layout of f2c2b3e, whose DEF is the release's, with the run stopped once the windows were cut.
With the default draw, seeds 4 and 2 give 1,098 windows (37.7% of the die) and 543 of the 658 over
the spine (82.5%), the most over the spine of the pairs tried. Those two runs were not made in
this session: the release build took the machine, and its own draw is the only one on the
released layout.

Not done
--------

* The top's DRC on seeds 4 and 2.
* The equivalence job of the new tile against release 1.0.1's RTL gave no answer after 1,238 s
  (verification plan, section Not covered).
