Run 110: closure build, both levels from an empty folder (release 1.0)
=======================================================================

This is the acceptance build of release 1.0. Commit 9c74bf7 was cloned into a clean checkout, its
``build/`` pointed at a new empty folder, and ``make signoff SIGNOFF_FLAGS=--release`` ran once,
from 08:38 to 11:03 on 15 cores: both levels from RTL to GDS, the release sign-off of each
level, and every own check (``scripts/acceptance.py``, summary in ``build/acceptance/summary.txt``).
The tile and the top came out bit for bit as in the third trial build of run 109 (the same SHA-256
of both final DEFs).

The commits that this record names were made on a line of history that was not kept; their
changes landed together as commits ecb3116 to 1a82228 (runs table, note on runs 109 and 110), and
run 111 rebuilt that state.

Two attempts came before it, each from a clean checkout and an empty folder:

* At 7b9ec7b with ``--record --release``, sign-off refused both levels at once: it takes the two
  flags only in runs of their own, since a release compares its figures with the record. The top's
  scan flush, four-state check and flat timing also failed there, on the tile netlist that nothing
  had copied into the top's views; commit a935f3b copies every tile view before the floorplan.
* At 6d9217f with ``--release``, the tile passed its release sign-off (28 checks, the same figures
  as below) and every own check passed, but the top's sign-off was killed when memory ran out, 18
  minutes in, while a CI run went on beside it. Its 25 checks up to then had passed.

The build therefore ran the release, and ``runs/signoff.csv`` was not rewritten: the release's
record check compared this run's main figures with the committed ones, from runs tile 4 and top
108, within its 2%.

Stages
------

===================== ======== ==========================================================
Step                  Minutes  Result
===================== ======== ==========================================================
Tile to GDS and views 8.4      PASS
Top to GDS and views  12.4     PASS (beside the tile's sign-off)
Tile sign-off         39.6     SIGNOFF PASS, release
Top sign-off          124.0    SIGNOFF FAIL, release: 28 passed, levels and record failed
Own checks            5.8      every one PASS (listed below)
===================== ======== ==========================================================

The top's sign-off and own checks started as soon as the top's layout was done, beside the tile's
sign-off.

Tile sign-off (release)
-----------------------

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    4 of 4 items passed, 58 s
    PASS  design       14 of 14 items passed, 68 s
    PASS  size         2 of 2 items passed, 78 s
    PASS  structure    6 of 6 items passed, 88 s
    PASS  grid         7 of 7 items passed, 105 s
    PASS  equiv        5 of 5 items passed, 276 s
    PASS  lvs          7 of 7 items passed, 306 s
    PASS  crossings    2 of 2 items passed, 324 s
    PASS  parasitics   3 of 3 items passed, 931 s
    PASS  rtl          5 of 5 items passed, 932 s
    PASS  electrical   13 of 13 items passed, 932 s
    PASS  slack        30 of 30 items passed, 935 s
    PASS  power        3 of 3 items passed, 935 s
    PASS  corners      11 of 11 items passed, 937 s
    PASS  routing      6 of 6 items passed, 1163 s
    PASS  coverage     3 of 3 items passed, 1163 s
    PASS  ir           2 of 2 items passed, 1401 s
    PASS  bench        7 of 7 items passed, 1425 s
    PASS  gatesim      8 of 8 items passed, 1430 s
    PASS  drc          3 of 3 items passed, 2057 s
    PASS  exceptions   3 of 3 items passed, 2297 s
    PASS  constrained  19 of 19 items passed, 2297 s
    PASS  clocks       10 of 10 items passed, 2298 s
    PASS  sdc          20 of 20 items passed, 2299 s
    PASS  mutants      2 of 2 items passed, 2363 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       14 of 14 items passed, 0 s
    SIGNOFF PASS dfse_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Top sign-off (release)
----------------------

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 52 s
    PASS  structure    7 of 7 items passed, 57 s
    PASS  design       14 of 14 items passed, 76 s
    PASS  equiv        6 of 6 items passed, 84 s
    PASS  placement    4 of 4 items passed, 84 s
    PASS  crossings    3 of 3 items passed, 93 s
    PASS  parasitics   3 of 3 items passed, 249 s
    PASS  electrical   13 of 13 items passed, 251 s
    PASS  slack        36 of 36 items passed, 255 s
    PASS  corners      11 of 11 items passed, 256 s
    PASS  rtl          6 of 6 items passed, 337 s
    PASS  grid         7 of 7 items passed, 386 s
    PASS  macros       7 of 7 items passed, 506 s
    PASS  coverage     3 of 3 items passed, 509 s
    PASS  bench        15 of 15 items passed, 528 s
    PASS  gatesim      22 of 22 items passed, 548 s
    PASS  power        4 of 4 items passed, 580 s
    PASS  exceptions   3 of 3 items passed, 756 s
    PASS  clocks       16 of 16 items passed, 871 s
    PASS  constrained  19 of 19 items passed, 990 s
    PASS  sdc          21 of 21 items passed, 1064 s
    PASS  routing      6 of 6 items passed, 1148 s
    PASS  ir           2 of 2 items passed, 1348 s
    PASS  mutants      2 of 2 items passed, 1976 s
    PASS  lvs          7 of 7 items passed, 2163 s
    PASS  drc          3 of 3 items passed, 7430 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail dfse_tile: no run of its own has judged this GDS; see 'signoff help levels'
    PASS  goals        3 of 3 items passed, 0 s
    FAIL  record       15 of 16 items passed, 0 s
            fail power_mw: 30.641, recorded as 467.69 (within 9.35)
    SIGNOFF FAIL dfse (not signed off): 28 passed; failed: levels, record; not applicable: frozen, antenna, rebuilt, faults

Why the top's release failed
----------------------------

Both failed items come from the order of the runs. The committed acceptance script started the
top's sign-off as soon as the top's layout was done, beside the tile's sign-off, and the top's
checks that read the tile's own run found none:

* ``levels``: "dfse_tile: no run of its own has judged this GDS". The tile's release run, which
  judged the same GDS and passed, ended 27 minutes after the top's run had started.
* ``record``: "power_mw: 30.641, recorded as 467.69", since the top's power counted the tiles as
  their Liberty views state, without the tiles' own power.

Every other check of the top passed, DRC on 654 windows and LVS among them. Commit 21bf8c4 makes
the acceptance start the top's sign-off only after the tile's. There was no time left in the
session for another release run of the top (124 minutes); a run of the two failed checks and of
power and IR on the same build after the tile's run is below.

Run on the same build at 11:10, after the tile's run, into ``build/signoff/dfse_after_tile``
(``signoff run signoff/dfse.toml --only levels,record,power,ir``, no release)::

    PASS  power        4 of 4 items passed, 273 s
    PASS  ir           2 of 2 items passed, 806 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       2 of 2 items passed, 0 s
    figures: power_mw=459.65

This is not a release verdict: the top of release 1.0 stays not signed off until a release run of
the top passes.

Power and IR of the top
-----------------------

The committed acceptance script started the top's sign-off as soon as the top's layout was done,
beside the tile's sign-off. The top's power and IR checks count each tile with the power of the
tile's own sign-off run, which had not ended, so the release run counted the tiles as their Liberty
views state and noted that its power and IR were estimates: 1.04% (VDD) and 1.08% (VSS) at the top.
Once the tile's run had ended, ``signoff run signoff/dfse.toml --only power,ir`` ran again on the
same build (``build/signoff/dfse_power_ir``), with each tile at its 26.81 mW: 459.6 mW at TT, and
a static drop of 1.655% (VDD) and 1.639% (VSS) at the top, within the top's 2.5% share. The IR
figures of this record, the README and the integration notes are that run's, and the own check of
tile plus top was run again on it (``scripts/ir_share.py``): VDD 1.92%, VSS 1.90%. A later commit
makes the acceptance start the top's sign-off after the tile's.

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
IR drop of tile plus top         PASS    VDD 1.92%, VSS 1.90% (second run of the top's power and IR)
================================ ======= ===============================================================

Slack of the flow against sign-off
----------------------------------

Functional mode, in ps. The routed stage is timed by the layout tool on its own extraction, the
final stage by OpenROAD on OpenROAD's extraction (``flow/scripts/report_final.tcl``), as sign-off
times it::

    level      corner check   routed ps  final ps  sign-off ps  final - sign-off
    dfse_tile  SS     setup       +24.6     +30.5        +30.5              +0.0
    dfse_tile  SS     hold        +25.1     +25.0        +25.0              +0.0
    dfse_tile  FF     setup      +223.2    +238.7       +238.7              -0.0
    dfse_tile  FF     hold         +9.1      +7.9         +7.9              -0.0
    dfse       SS     setup       +10.0     +14.8        +14.8              -0.0
    dfse       SS     hold         +6.8     +15.1        +15.1              -0.0
    dfse       FF     setup      +142.9    +149.0       +149.0              +0.0
    dfse       FF     hold         +6.1      +9.2         +9.2              -0.0

The final reports give sign-off's slack to 0.1 ps at both levels and corners. The routed stage,
on the layout tool's extraction and timer, was 6 ps under sign-off's setup at the tile and 4.8 ps
at the top, and read the top's hold at SS 8.3 ps low. The acceptance did not print this table,
because it waits for both sign-off runs to pass; it was made afterwards by the same script
(``scripts/slack_correlation.py``) on the same reports.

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
Figure                                   Runs tile 5, top 108   Run 110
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
Verdict, tile / top                      PASS / PASS            PASS / FAIL (levels, record)
======================================== ====================== ======================

The flat figures of runs 105 to 108 read the tiles' wires from their views; run 110 reads them from
OpenROAD's extraction of the tile, as it reads the top's.

Hand-off
--------

``make handoff HANDOFF_RUN=110`` on this build passed its 12 checks: the commit file (9c74bf7),
the top's tile views equal to the tile's own (9 of 9), LEF against GDS pins (863 at the tile, 981
at the top), Liberty pins equal to the netlist's ports at SS, TT and FF (861 and 979), and every
view present, fresh and equal to the final netlist, GDS and constraints. It wrote
``build/handoff/MANIFEST.txt`` with each file's size, SHA-256, run and commit.

Not run or not rewritten
------------------------

* ``runs/signoff.csv`` keeps the figures of runs tile 4 and top 108, as above.
* The release DRC ran on the windows that sign-off draws (a fifth of the die's), as every run does.
