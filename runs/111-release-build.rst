Run 111: release build, both levels from an empty folder (release 1.0)
======================================================================

This is the acceptance build of release 1.0. Commit 1a82228 was cloned into a clean checkout, its
``build/`` pointed at a new empty folder, and ``make signoff SIGNOFF_FLAGS=--release`` ran once,
from 11:46 to 14:21 on 15 cores: both levels from RTL to GDS, ECO stages included, the release
sign-off of each level, the top's after the tile's, and every own check
(``scripts/acceptance.py``, summary in ``build/acceptance/summary.txt``). Its flow and checks are
those of run 110 but for the order of the two sign-off runs, and both final DEFs came out with the
same figures as there (tile SHA-256 c7199f88…, top 2956ad4e…).

Stages
------

===================== ======== ==========================================================
Step                  Minutes  Result
===================== ======== ==========================================================
Tile to GDS and views 6.3      PASS
Top to GDS and views  9.4      PASS (beside the tile's sign-off)
Tile sign-off         29.0     SIGNOFF PASS, release
Top sign-off          119.9    SIGNOFF PASS, release
Own checks            4.2      every one PASS (listed below)
===================== ======== ==========================================================

The top's own checks started as soon as the top's layout was done, beside the tile's sign-off; the
top's sign-off started when the tile's had ended, since its levels, power and IR checks read the
tile's own run.

Tile sign-off (release)
-----------------------

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    4 of 4 items passed, 36 s
    PASS  design       14 of 14 items passed, 52 s
    PASS  size         2 of 2 items passed, 58 s
    PASS  structure    6 of 6 items passed, 62 s
    PASS  grid         7 of 7 items passed, 213 s
    PASS  lvs          7 of 7 items passed, 228 s
    PASS  equiv        5 of 5 items passed, 244 s
    PASS  parasitics   3 of 3 items passed, 490 s
    PASS  electrical   13 of 13 items passed, 490 s
    PASS  slack        30 of 30 items passed, 492 s
    PASS  corners      11 of 11 items passed, 492 s
    PASS  crossings    2 of 2 items passed, 579 s
    PASS  bench        7 of 7 items passed, 848 s
    PASS  coverage     3 of 3 items passed, 901 s
    PASS  rtl          5 of 5 items passed, 992 s
    PASS  power        3 of 3 items passed, 1092 s
    PASS  routing      6 of 6 items passed, 1156 s
    PASS  gatesim      8 of 8 items passed, 1220 s
    PASS  ir           2 of 2 items passed, 1389 s
    PASS  drc          3 of 3 items passed, 1503 s
    PASS  exceptions   3 of 3 items passed, 1663 s
    PASS  clocks       10 of 10 items passed, 1664 s
    PASS  constrained  19 of 19 items passed, 1664 s
    PASS  sdc          20 of 20 items passed, 1665 s
    PASS  mutants      2 of 2 items passed, 1732 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       14 of 14 items passed, 0 s
    figures: synth_cells=62911 die_area_um2=15447 core_area_um2=14913 cell_area_um2=9285.6 wire_length_um=3.4124e+05 power_mw=26.813 period_ns=0.94118 setup_slack_ns=0.0305 hold_slack_ns=0.007917 timed_endpoints=32812 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS dfse_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Top sign-off (release)
----------------------

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 49 s
    PASS  structure    7 of 7 items passed, 59 s
    PASS  design       14 of 14 items passed, 68 s
    PASS  placement    4 of 4 items passed, 73 s
    PASS  crossings    3 of 3 items passed, 105 s
    PASS  equiv        6 of 6 items passed, 201 s
    PASS  rtl          6 of 6 items passed, 201 s
    PASS  parasitics   3 of 3 items passed, 205 s
    PASS  electrical   13 of 13 items passed, 206 s
    PASS  slack        36 of 36 items passed, 208 s
    PASS  corners      11 of 11 items passed, 212 s
    PASS  grid         7 of 7 items passed, 300 s
    PASS  macros       7 of 7 items passed, 365 s
    PASS  bench        15 of 15 items passed, 399 s
    PASS  coverage     3 of 3 items passed, 421 s
    PASS  gatesim      22 of 22 items passed, 432 s
    PASS  clocks       16 of 16 items passed, 705 s
    PASS  exceptions   3 of 3 items passed, 705 s
    PASS  constrained  19 of 19 items passed, 753 s
    PASS  power        4 of 4 items passed, 798 s
    PASS  sdc          21 of 21 items passed, 810 s
    PASS  routing      6 of 6 items passed, 858 s
    PASS  ir           2 of 2 items passed, 1280 s
    PASS  lvs          7 of 7 items passed, 1679 s
    PASS  mutants      2 of 2 items passed, 1722 s
    PASS  drc          3 of 3 items passed, 7181 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_latency_cycles=39 bench_symbols_per_cycle=100 synth_cells=5347 die_area_um2=3.1484e+05 core_area_um2=48961 cell_area_um2=3090.1 wire_length_um=1.4495e+06 power_mw=459.65 period_ns=0.94118 setup_slack_ns=0.014832 hold_slack_ns=0.009202 timed_endpoints=29027 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS dfse: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Own checks
----------

================================ ======= ===============================================================
Check                            Result  Figure
================================ ======= ===============================================================
Four-state reset check, RTL      PASS    640 edges, 242 valid decision words, no control output unknown
Four-state, synthesized tile     PASS    the same bench with the tile's synthesized netlist
Four-state, routed tile          PASS    the same bench with the routed tile
Four-state, top netlist          PASS    the top's netlist with sixteen routed tiles
Tile floorplan                   PASS    utilization 60.5% of 14,913 µm² at placement, 8 balanced chains
Tile scan flush                  PASS    8 chains, 7,967 flops in series, 1,252 shift cycles
Top floorplan                    PASS    3.07 to 1, channels 5.8 to 11.8 µm, 979 pins on their sides
Top scan flush                   PASS    33 chains, 129,391 flops in series, 4,315 shift cycles
Flat timing SS and FF            PASS    every group at or above zero (table below)
Track use                        PASS    at most 44% (M6 in the spine), bar 90%
SLVT share                       PASS    tile 8.37%, top with its tiles 8.22% (spine 2.24%)
IR drop of tile plus top         PASS    VDD 1.92%, VSS 1.90% (tile 0.27% and 0.27%, top 1.66% and 1.64%)
================================ ======= ===============================================================

Slack of the flow against sign-off
----------------------------------

Functional mode, in ps, from ``scripts/slack_correlation.py`` in the acceptance. The routed stage is
timed by the layout tool on its own extraction, the final stage by OpenROAD on OpenROAD's extraction
(``flow/scripts/report_final.tcl``), as sign-off times it::

    level      corner check   routed ps  final ps  sign-off ps  final - sign-off
    dfse_tile  SS     setup       +24.6     +30.5        +30.5              +0.0
    dfse_tile  SS     hold        +25.1     +25.0        +25.0              +0.0
    dfse_tile  FF     setup      +223.2    +238.7       +238.7              -0.0
    dfse_tile  FF     hold         +9.1      +7.9         +7.9              -0.0
    dfse       SS     setup       +10.0     +14.8        +14.8              -0.0
    dfse       SS     hold         +6.8     +15.1        +15.1              -0.0
    dfse       FF     setup      +142.9    +149.0       +149.0              +0.0
    dfse       FF     hold         +6.1      +9.2         +9.2              -0.0

The final reports give sign-off's slack to 0.1 ps at both levels and corners. The routed stage, on
the layout tool's own extraction and timer, is 5.9 ps under sign-off's setup at the tile and 4.8 ps
at the top, and reads the top's hold at SS 8.3 ps low: that extractor takes no via resistance (a
SPEF written with the technology's via resistances set was byte for byte the same, run 109), so the
flow's repair after detailed routing still works on wires a few ps from sign-off's. The input ECO,
the final reports and the flat timing read OpenROAD's extraction instead.

Reports of the statement of work
--------------------------------

Routed track use per layer against capacity (``make top-track-use``): the mean number of routed
tracks, signal and clock, across each region against the tracks it has, and the share of track
length used. Supply straps are not counted.

::

    region                           size um             M2             M3             M4             M5             M6             M7
    spine                      976.2x  49.9   356/1294  28%  3187/27115  12%   378/1040  36%  2768/20336  14%   346/ 780  44%  1423/15252   9%
    channel 0-1 south            6.2x 133.1     0/3451   0%     0/ 172   0%     0/2773   0%     0/ 129   0%     0/2079   0%     0/  97   0%
    channel 0-1 north            6.2x 133.1     0/3451   0%     0/ 172   0%     0/2773   0%     0/ 129   0%     0/2079   0%     0/  97   0%
    channel 1-2 south            5.8x 133.1     0/3451   0%     0/ 160   0%     0/2773   0%     0/ 120   0%     0/2079   0%     0/  90   0%
    channel 1-2 north            5.8x 133.1     0/3451   0%     0/ 160   0%     0/2773   0%     0/ 120   0%     0/2079   0%     0/  90   0%
    channel 2-3 south            6.2x 133.1     0/3451   0%     0/ 172   0%     0/2773   0%     0/ 129   0%     0/2079   0%     0/  97   0%
    channel 2-3 north            6.2x 133.1     0/3451   0%     0/ 172   0%     0/2773   0%     0/ 129   0%     0/2079   0%     0/  97   0%
    channel 3-4 south           11.8x 133.1     0/3451   0%    12/ 328   4%     1/2773   0%    48/ 246  20%     1/2079   0%    51/ 184  28%
    channel 3-4 north           11.8x 133.1     0/3451   0%     0/ 328   0%     0/2773   0%     0/ 246   0%     0/2079   0%     0/ 184   0%
    channel 4-5 south            5.8x 133.1     3/3451   0%     0/ 160   0%     0/2773   0%     0/ 120   0%     1/2079   0%     0/  90   0%
    channel 4-5 north            5.8x 133.1     0/3451   0%     0/ 160   0%     0/2773   0%     0/ 120   0%     0/2079   0%     0/  90   0%
    channel 5-6 south            6.2x 133.1     2/3451   0%     0/ 172   0%     0/2773   0%     0/ 129   0%     0/2079   0%     0/  97   0%
    channel 5-6 north            6.2x 133.1     0/3451   0%     0/ 172   0%     0/2773   0%     0/ 129   0%     0/2079   0%     0/  97   0%
    channel 6-7 south            5.8x 133.1     0/3451   0%     0/ 160   0%     1/2773   0%     0/ 120   0%     3/2079   0%     0/  90   0%
    channel 6-7 north            5.8x 133.1     0/3451   0%     0/ 160   0%     0/2773   0%     0/ 120   0%     0/2079   0%     0/  90   0%

Flat timing of the top with its sixteen tiles, on OpenROAD's extraction of both levels
(``make top-flat-timing``):

======================= ================ ================
Paths                   Setup at SS      Hold at FF
======================= ================ ================
Distribution            +45.3 ps         +21.6 ps
Reorder                 +39.4 ps         +57.7 ps
Between registers, all  +29.7 ps         +9.2 ps
======================= ================ ================

Against the earlier sign-off runs
---------------------------------

======================================== ====================== ======================
Figure                                   Runs tile 5, top 108   Run 111
======================================== ====================== ======================
Tile setup at SS, hold at FF (sign-off)  +23.8 / +7.6 ps        +30.5 / +7.9 ps
Tile static IR, VDD / VSS                0.28% / 0.27%          0.265% / 0.266%
Tile power at TT                         27.35 mW               26.81 mW
Tile cells, synthesized / placed         61,700 / 68,044        62,911 / 68,845
Top setup at SS, hold at FF (sign-off)   +0.8 / +9.0 ps         +14.8 / +9.2 ps
Worst port path at SS                    +0.8 ps (SLVT buffer)  +14.8 ps (no SLVT buffer)
Top static IR, VDD / VSS                 1.69% / 1.67%          1.655% / 1.639%
Power at TT (tiles)                      467.7 (437.5) mW       459.6 (429.0) mW
Spine cells, SLVT share                  27,358, 1.4%           28,167, 2.24%
SLVT share, top with its tiles           —                      8.22%
Flat distribution, setup SS / hold FF    +38.7 / +24.5 ps       +45.3 / +21.6 ps
Flat reorder, setup SS / hold FF         +36.3 / +61.4 ps       +39.4 / +57.7 ps
Flat register paths, setup SS / hold FF  +16.8 / +9.0 ps        +29.7 / +9.2 ps
Verdict, tile / top                      PASS / PASS            PASS / PASS
======================================== ====================== ======================

The flat figures of runs 105 to 108 read the tiles' wires from their views; runs 110 and 111 read
them from OpenROAD's extraction of the tile, as they read the top's.

Hand-off
--------

``make handoff HANDOFF_RUN=111`` on this build passed its 12 checks: the commit file (1a82228),
the top's tile views equal to the tile's own (9 of 9), LEF against GDS pins (863 at the tile, 981
at the top), Liberty pins equal to the netlist's ports at SS, TT and FF (861 and 979), and every
view present, fresh and equal to the final netlist, GDS and constraints. It wrote
``build/handoff/MANIFEST.txt`` with each file's size, SHA-256, run and commit: for each level the
GDS, LEF, Liberty at SS, TT and FF, final netlist, SPEF at SS and FF, and the SDC of both modes.
The pin table of the integration notes, written again by ``scripts/pin_table.py`` from this run's
LEF, equals the committed one. ``make tile-image`` and ``make top-image-routed`` on this build drew
the committed pictures byte for byte.

The record
----------

Sign-off writes ``runs/signoff.csv`` only in a run without ``--release``, and refuses the two flags
in one run, so the release build compared its figures with the committed record (runs tile 4 and
top 108; every figure within its 2%) and wrote none. After it, on the same build and layouts,
``signoff run signoff/NAME.toml --record --only bench,size,placement,routing,power,slack,exceptions,constrained``
ran for each level (14:26 to 14:56 for the tile, beside a CI run, and 14:56 to 15:05 for the top):
the checks that give the recorded figures, each of which passed again. They renewed all 12 figures
of the tile and all 14 of the top with this run's values::

    dfse_tile  synth_cells 62911, cell_area_um2 9285.58, wire_length_um 341238, power_mw 26.813,
               setup_slack_ns 0.0305, hold_slack_ns 0.007917, timed_endpoints 32812
    dfse       synth_cells 5347, cell_area_um2 3090.11, wire_length_um 1.4495e+06, power_mw 459.649,
               setup_slack_ns 0.014832, hold_slack_ns 0.009202, timed_endpoints 29027

The other figures (die and core area, period, exceptions, latency and throughput) were already
equal to this run's.

Left out or not run
-------------------

* The top's mutant check passed on its raw score (100% and 80%), but its two extra proofs, which
  try the survivors for equivalence, did not run to an end: the kernel stopped the first (yosys,
  18.3 GB) when memory ran out at 12:41, with the run's IR, LVS and DRC beside it, and the second
  had not finished after its 15 minutes. Sign-off notes both; they could only have removed survivors.
  The tile's proofs ran.
* The release DRC ran on the windows that sign-off draws (654 of the top's 3,267, 36 of the tile's
  168), as every run does.
* A CI run started beside the top's DRC at 12:52 was stopped at 13:03 before it ended, when its
  own mutant proofs took 20 GB and left 8 GB free. CI ran again from 14:27 beside the tile's record
  run and passed (all three branches, 23 minutes); in it the top's second mutant proof was stopped
  at 13 of its 15 minutes, when memory ran down to 1 GB, and its first ran out of time, so the
  mutant check there passed on its raw score, as in the release run.
* CI at commit 6a3903c, which gives the layout flow's and the kit's folders a default, ran alone
  from 15:07 in a clean clone under ``env -i`` (empty HOME, no FLOW_HOME or PDK_ROOT) and passed
  all three branches in 22 minutes.
* The project's CI at commit 0d294ed stopped after 5 s at the model tests: its first ``python3`` on
  ``PATH`` was not the system Python, and ``.ci/run`` had put the distribution's pytest into the
  system Python only. Commits bcce782 and d4cf156 install pytest and KLayout's Python module into
  the first ``python3`` on ``PATH`` and stop when either is still missing there (seen to stop on a
  ``python3`` without pytest). CI at d4cf156 then ran alone from 15:33 in a clean clone under
  ``env -i`` with an empty HOME and that ``PATH`` and passed all three branches in 21 minutes. Neither
  commit touches the design, the flow or the sign-off figures.
