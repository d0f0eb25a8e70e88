Run 112: release build of 1.0.1, hand-off corrections
=====================================================

Commit b4eadde was cloned into a clean checkout next to the project's lock folder, its ``build/``
pointed at a new empty folder, and ``make signoff SIGNOFF_FLAGS=--release`` ran once, from 18:59 to
22:32 on 15 cores, followed by ``make handoff HANDOFF_RUN=112``. The RTL and the layout flow are
those of release 1.0 (run 111): both final DEFs came out byte for byte as there (tile SHA-256
c7199f88…, top 2956ad4e…), and every sign-off figure is run 111's. What 1.0.1 adds is in the
hand-off and its checks. The build took 58 minutes longer than run 111 because the work runs of run
113 and the DRC and mutant measurements below ran beside it at low priority.

Stages
------

===================== ======== ==========================================================
Step                  Minutes  Result
===================== ======== ==========================================================
Tile to GDS and views 10.9     PASS
Top to GDS and views  20.3     PASS (beside the tile's sign-off)
Tile sign-off         45.2     SIGNOFF PASS, release (28 checks)
Top sign-off          156.5    SIGNOFF PASS, release (30 checks)
Hand-off SDC, tile    16.1     PASS, 54 port groups
Hand-off SDC, top     3.5      PASS, 156 port groups
Other own checks      6.4      every one PASS, as in run 111
Hand-off              under 2  HANDOFF PASS
===================== ======== ==========================================================

Sign-off
--------

Both runs printed what run 111 printed, check for check, with the lock compared this time (3 of 3
items, against 2 of 2 where the lock folder was missing)::

    figures: synth_cells=62911 die_area_um2=15447 core_area_um2=14913 cell_area_um2=9285.6 wire_length_um=3.4124e+05 power_mw=26.813 period_ns=0.94118 setup_slack_ns=0.0305 hold_slack_ns=0.007917 timed_endpoints=32812 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS dfse_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

    PASS  drc          3 of 3 items passed, 9383 s
            note: the deck ran on 654 of the die's 3267 windows; --seed draws others
    figures: bench_latency_cycles=39 bench_symbols_per_cycle=100 synth_cells=5347 die_area_um2=3.1484e+05 core_area_um2=48961 cell_area_um2=3090.1 wire_length_um=1.4495e+06 power_mw=459.65 period_ns=0.94118 setup_slack_ns=0.014832 hold_slack_ns=0.009202 timed_endpoints=29027 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS dfse: 30 passed; not applicable: frozen, antenna, rebuilt, faults

    ACCEPTANCE PASS

The own checks gave run 111's figures: flat timing +45.3 / +21.6 ps on the distribution, +39.4 /
+57.7 ps on the reorder paths and +29.7 / +9.2 ps between all registers (setup at SS / hold at FF),
track use at most 44% (M6 in the spine), SLVT 8.37% (tile) and 8.22% (top), IR drop of tile plus top
1.92% (VDD) and 1.90% (VSS), scan flush of 8 and 33 chains. ``runs/signoff.csv`` keeps run 111's
figures, which these repeat; a release run records nothing.

Hand-off constraints
--------------------

``make tile-handoff-sdc top-handoff-sdc`` read each level's final layout with OpenROAD's extraction
and the kit's Liberty of one corner, read the project's SDC against the built tree, wrote it back
with ``write_sdc`` and added the port registers' clock arrival into every budget. The project's
SDCs fail the stand-alone check (``scripts/handoff_sdc.py check constraints/*.sdc``)::

    FAIL constraints/dfse.sdc:35: reads or names a file: source /opt/signoff/sdc.tcl
    FAIL constraints/dfse.sdc: 3 lines read or name something outside it
    FAIL constraints/dfse_shift.sdc: 1 lines read or name something outside it
    FAIL constraints/dfse_tile.sdc: 3 lines read or name something outside it
    FAIL constraints/dfse_tile_shift.sdc: 2 lines read or name something outside it

(the other lines read the environment for the layout flow's settings), and the twelve hand-off SDCs
pass it in ``make handoff``. The offsets written into them, ps (late / early arrival of the reference
register of each clock):

===== ====== =================================== ===================================
Level Corner ``clk``                             ``axi_clk``
===== ====== =================================== ===================================
tile  SS     224.3 / 195.3                       —
tile  FF     133.4 / 113.5                       —
top   SS     581.4 / 507.9                       600.2 / 525.1
top   FF     355.8 / 311.4                       349.5 / 308.2
===== ====== =================================== ===================================

Timed again with the hand-off SDCs, the worst port slack of each mode and corner (from
``sdc_timing.txt``, which also lists each of the 54 and 156 port groups)::

    level      mode   corner check   project SDC  hand-off SDC
    dfse_tile  func   SS     setup     +114.17      +114.17
    dfse_tile  func   SS     hold       +29.59       +29.59
    dfse_tile  func   FF     setup     +238.70      +238.70
    dfse_tile  func   FF     hold        +7.92        +7.92
    dfse_tile  shift  SS     hold       +44.33       +44.33
    dfse_tile  shift  FF     hold       +15.09       +15.09
    dfse       func   SS     setup      +14.83       +14.83
    dfse       func   SS     hold       +15.12       +15.12
    dfse       func   FF     setup     +149.00      +149.00
    dfse       func   FF     hold       +10.70       +10.70
    dfse       shift  SS     hold       +15.12       +15.12
    dfse       shift  FF     hold       +10.70       +10.70

No group differs by more than 0.001 ps, at SS, TT or FF, in either mode. The first form tried took
the early arrival for an output's ``-max`` budget; on the tile it timed ``dec_data`` 29.0 ps worse
than the project's SDC, which showed that the timer counts a budget from its reference register's
late arrival for ``-max`` and its early arrival for ``-min``, at outputs as at inputs.

Hand-off
--------

::

    PASS commit: b4eadde from build/acceptance/commit.txt
    PASS tile views at the top: 9 of 9 equal to the tile's own
    PASS dfse_tile views: 15 of 15 present, 0 older than 6_final.odb, 2 of 2 equal to the final netlist and GDS
    PASS dfse_tile hand-off constraints: 6 of 6 stand alone, port slack within the tolerance of the project SDC at SS and FF
    PASS dfse views: 15 of 15 present, 0 older than 6_final.odb, 2 of 2 equal to the final netlist and GDS
    PASS dfse hand-off constraints: 6 of 6 stand alone, port slack within the tolerance of the project SDC at SS and FF
    HANDOFF PASS

The manifest names the one SPEF of each level the nominal extraction used at SS and FF.

DRC coverage
------------

Sign-off's drc runs the deck on a draw of 36 of the tile's 168 windows and 654 of the top's 3,267.
The tile was run again with ``--only drc`` and its own ``--out`` on a rebuild whose DEF is the
release's and whose GDS ``strmcmp`` finds equal to the release's. Seeds were chosen from the draws
of seeds 1 to 65, whose windows a run cuts before its deck starts, so that few runs cover the die:
seeds 1, 35, 20, 12, 32, 40, 45, 51, 23, 2 and 18, and the default draw again. Every run passed with
no marker outside the kit's stock rules, in 750 to 1,053 s at ``-j 4``. Together with the release's
own run they cover all 168 windows (``doc/reports/drc_coverage_tile_1.0.1.txt``).

The top has the release's draw only: 654 windows, 20.0% of the die, and 421 of the 693 windows that
touch the spine (60.8%; ``doc/reports/drc_coverage_top_1.0.1.txt``). Its windows over a tile hold
that tile's GDS, which the tile's runs covered. Two further draws of the top were not run: one took
9,383 s of this build at ``-j 12`` (7,181 s in run 111), and two more did not fit beside the release
build, the tile's draws and CI in the session.

The top's mutant proofs
-----------------------

The top's mutant check passes on its raw score (30 of 30, 16 of 20), and its two proofs of the
survivors never end. Measured with ``signoff run signoff/dfse.toml --only mutants`` and an own
``--out``, the machine's used memory sampled every 5 s:

=============================== ============================================================
Run                             What the proofs did
=============================== ============================================================
``-j 3``, beside the top layout Both started together. The system stopped the first for memory
                                at 21.9 GB, with 46.8 GB of 47 in use; the second reached its
                                15-minute time-out.
``-j 1``, alone                 One after the other. Each reached 21.5 GB and was stopped by its
                                15-minute time-out while still preparing the flat netlist
                                (opt_clean); the whole check took 3,506 s.
Release sign-off, ``-j 12``     Both started together beside the top's DRC and LVS and the
                                tile's further DRC draws; the system stopped the first for memory
                                at 18.8 GB, the second reached its time-out.
=============================== ============================================================

So the proofs fit in memory only one at a time, and then not in their time-out. Scheduling the
acceptance differently cannot help while sign-off starts both at once from ``-j 3`` up, and a run at
``-j 1`` leaves them unfinished too. A run with a longer time-out (``patience``) was not tried. The
item stays listed in the verification plan and the README.

CI
--

``.ci/run`` ran in a clean clone of commit 9f41462 with an empty HOME and ``env -i``, the first
``python3`` on ``PATH`` being a pyenv Python: all three branches passed in 21 minutes (model tests,
bench, coverage and mutants of both levels, the tile to global placement with its checks and
equivalence, early sign-off of both levels). The later commits change documents, run records and
the report title option of ``scripts/drc_coverage.py``; the model tests passed again on c40ffe2 the
same way.
