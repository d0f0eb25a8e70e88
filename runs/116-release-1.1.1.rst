Run 116: release build of 1.1.1, two AXI slave defects and the timing views on sign-off's wires
================================================================================================

Commit 4fbbae5 was cloned into a clean checkout next to the project's lock folder, its ``build/``
pointed at a new empty folder, and ``make signoff SIGNOFF_FLAGS=--release`` ran once, from 04:25 to
05:32 on 15 cores, followed by ``make handoff HANDOFF_RUN=116``. Release 1.1.1 mends two defects of
the AXI slave and writes the Liberty views of both levels on OpenROAD's extraction. The tile's RTL
and layout are those of 1.1, and its final DEF came out byte for byte as run 115's (SHA-256
592e1fbb…). The spine gained three AND gates and one masked status bit, so the top was laid out
anew on the same outline and grid (final DEF c910839b…, the same in the working tree's build and
in the release build).

How the build was prepared
--------------------------

The layouts were first built in the working tree. The first top build, from the tree that became
commit 9221da3, ended with -1.8 ps of hold at FF in the flow's final reports (row top 116a of the
runs table; see The new top layout, below). After the ECO fix the top passed sign-off's size, placement, routing, slack,
bench, constrained, exceptions and clocks checks, and its power, IR and levels checks beside a
whole passing tile run, all with ``--record``, which put the new top's figures into
``runs/signoff.csv`` (4fbbae5), since a release compares with them within 2%. Its mutants,
coverage, design and lock checks passed in a run of their own (29 of 30 and 17 of 20). The tile's
whole sign-off passed unchanged.

AXI slave defects
-----------------

A new top-level case, ``reset_edges``, is written by the model's generator and run by the
unchanged testbench. It has two core resets that start 10 and 11 cycles after an accepted commit,
each with a STATUS read at its first ``axi_clk`` edge after ``a + 3``, and an AXI reset at edge 300
with a write of 0x5A to H2 and a read of ID raised right after the edge at which the reset is first
sampled and held through it. The model now accepts such a request and answers it at edge ``R + 6``,
as the interface description's AXI reset section gives; a request raised before that edge is still
refused by the model. The other cases regenerate byte for byte.

The testbench, run in the simulator on release 1.1's RTL (commit 9200885) with ``+case=reset_edges``,
fails with five errors::

    ERROR edge 116 read 6 at 00c expected 00/00000002 got 00/00000003
    ERROR edge 218 read 13 at 00c expected 00/00000002 got 00/00000003
    ERROR edge 304 write 15 at 014 handshake expected at edge 314
    ERROR edge 304 read 14 at 000 handshake expected at edge 314
    ERROR edge 330 read 16 at 014 expected 00/0000005a got 00/00000000
    BENCH FAIL (5 errors)

The first two are the late COMMIT_BUSY. The busy counter is cleared by ``core_in_reset`` only at the
first ``axi_clk`` edge after it rises, so a read at ``a + 4`` or ``a + 5`` still saw the count. The
next two are handshakes at ``b + 2``. The readies had been set at ``b + 1`` from valids sampled
before the synchronized reset was high, so the handshake completed on the bus while the slave,
which gates its register strobes with the reset, dropped it. No response followed and the write
never acted, which the read of H2 shows. Commit cbcdab8 gates the readies with the synchronized
reset exactly as the strobes are gated, so every handshake on the bus is one the slave acts on, and
masks COMMIT_BUSY with ``core_in_reset``. The case then passes, with every other top-level case, and
sign-off's bench and gate-level checks run it on the RTL and on the top's netlists.

Timing views
------------

The Liberty views were written in the layout tool after its own extraction, which takes no via
resistance (runs 106 and 109). They now read the level's OpenROAD SPEF, the file that the final
reports read and that the hand-off delivers. The tile's equals sign-off's own parasitics file but
for its date line. On the same routed top, views written both ways give these figures for
``smp_data[511]``, the input with the least hold margin at sign-off, with 10 ps transitions at
``clk`` and at the pin (``scripts/liberty_figures.py``):

============================================ ============ ============ ===================
Figure, ps                                   Layout       OpenROAD     OpenSTA on
                                             tool's       extraction   OpenROAD's
                                             extraction                extraction
============================================ ============ ============ ===================
FF, the view's clock tree path, min and max  273.5, 322.4 284.3, 348.8 —
FF, clock arrival at ``word_q[511]``         —            —            346.7
FF, hold constraint, data falling            244.2        270.9        270.8
SS, the view's clock tree path, min and max  441.9, 492.6 460.9, 520.4 —
SS, clock arrival at ``word_q[511]``         —            —            523.7
SS, hold constraint, data falling            346.5        373.9        373.9
============================================ ============ ============ ===================

The last column is what the view must hold: OpenSTA on the same DEF, SPEF and SDC without its port
drivers (as the views are written), the register's clock arrival plus its hold time less the delay
from the pin to the register. The old views asked chip integration for 26.6 ps (FF) and 27.4 ps
(SS) less hold at this input than the layout needs, about what the layout tool's extraction had
read the clock trunk short in run 106 (28.5 ps at FF). Sign-off's own figures on this layout, with
the project's port drivers: the mean clock arrival at the 822 port registers of ``clk`` is
519.3 ps at SS and 321.2 ps at FF, and ``smp_data[511]`` holds with +2.2 ps at FF. The tile's views
moved by 1.1 ps at most (``smp_data[0]`` and the clock tree path), since its tree is short.

The new top layout
------------------

The first top build of the new RTL ended with -1.8 ps of hold at FF on three of the twenty registers
behind ``smp_valid``. The input ECO swaps the register behind an input with under 2 ps of hold and
more than 16 ps of setup, but found only the first register behind the port's buffer tree. It now
swaps every one (commit be5f3c6). The ECO then put buffers on 292 inputs and swapped 21 registers.
The sample inputs bound both margins: +8.7 ps of setup at SS (``smp_data[314]``) and +2.2 ps of
hold at FF (``smp_data[511]``).

The router's last check reports 23 M6 spacing faults on the east edge of tiles 10 and 11, between
the ends of the top's VSS straps at x = 699.352 µm and the tile abstract's obstruction, which
covers the whole outline. The grid is that of release 1.1 byte for byte (compared at the
floorplan with a rebuild of ba52a00). The tile's own M6 stops 1.08 µm inside its edge, so the
metal stands 1.13 µm apart, and sign-off's routing check counts no router violation.

Stages
------

===================== ======== ==========================================================
Step                  Minutes  Result
===================== ======== ==========================================================
Tile to GDS and views 5.0      PASS
Hand-off SDC, tile    5.2      PASS, 54 port groups
Top to GDS and views  7.4      PASS (beside the tile's sign-off)
Hand-off SDC, top     1.6      PASS, 156 port groups
Tile sign-off         18.9     SIGNOFF PASS, release (28 checks)
Top sign-off          43.3     SIGNOFF PASS, release (30 checks)
Other own checks      under 3  every one PASS (scan flush, four-state reset, floorplans,
                               flat timing, track use, SLVT share, IR share)
Hand-off              under 1  HANDOFF PASS
===================== ======== ==========================================================

Sign-off
--------

::

    figures: synth_cells=52995 die_area_um2=13906 core_area_um2=13400 cell_area_um2=8224.6 wire_length_um=2.8508e+05 power_mw=23.067 period_ns=0.94118 setup_slack_ns=0.026403 hold_slack_ns=0.007769 timed_endpoints=32812 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS dfse_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

::

    PASS  drc          3 of 3 items passed, 2593 s
            note: the deck ran on 583 of the die's 2914 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 997 s
            (all: 29 of 30 caught; control: 17 of 20 caught; 0 others proved equivalent)
    figures: bench_latency_cycles=39 bench_symbols_per_cycle=100 synth_cells=5353 die_area_um2=2.8686e+05 core_area_um2=46566 cell_area_um2=2994.5 wire_length_um=1.4012e+06 power_mw=398.28 period_ns=0.94118 setup_slack_ns=0.008729 hold_slack_ns=0.002181 timed_endpoints=29027 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS dfse: 30 passed; not applicable: frozen, antenna, rebuilt, faults

    ACCEPTANCE PASS

The flow's final reports against sign-off's slack, from the acceptance summary::

    level      corner check   routed ps  final ps  sign-off ps  final - sign-off
    dfse_tile  SS     setup       +17.9     +26.4        +26.4              -0.0
    dfse_tile  FF     hold         +8.8      +7.8         +7.8              +0.0
    dfse       SS     setup        +5.7      +8.7         +8.7              -0.0
    dfse       FF     hold         +6.4      +2.2         +2.2              +0.0

Against release 1.1 (run 115):

============================================ ================ ================
Figure                                       Release 1.1      Release 1.1.1
============================================ ================ ================
Macro power at TT on the workload            398.2 mW         398.3 mW
Spine power                                  29.1 mW          29.2 mW
Spine synthesized cells                      5,346            5,353
Top setup at SS / hold at FF                 +19.9 / +8.1 ps  +8.7 / +2.2 ps
Flat timing, distribution                    +25.8 / +15.7 ps +51.8 / +26.1 ps
Flat timing, reorder                         +27.1 / +65.4 ps +96.5 / +64.3 ps
Flat timing, between registers               +24.9 / +7.8 ps  +24.9 / +7.8 ps
SLVT share, top with tiles (spine)           9.18% (2.88%)    9.10% (0.00%)
IR drop of tile plus top, VDD / VSS          1.88 / 1.78%     1.88 / 1.78%
Routed track use in the spine, most          47% (M6)         45% (M6)
Top scan chains, longest                     4,050            4,052
============================================ ================ ================

The tile's figures are run 115's. The pins of the top moved with the new placement, within the
same edges, spans and orders: the sample bus by 0.768 µm north, the decision bus by 1.056 µm south,
and the south centre pins in another order within their span. The integration notes give the new
table, and chip integration must take the new LEF.

Hand-off
--------

::

    PASS commit: 4fbbae5 from build/acceptance/commit.txt
    PASS tile views at the top: 7 of 7 equal to the tile's own
    PASS dfse_tile views: 15 of 15 present, 0 older than 6_final.odb, 2 of 2 equal to the final netlist and GDS
    PASS dfse views: 15 of 15 present, 0 older than 6_final.odb, 2 of 2 equal to the final netlist and GDS
    PASS dfse hand-off constraints: 6 of 6 stand alone, port slack within the tolerance of the project SDC at SS and FF
    HANDOFF PASS

The top's views no longer carry SPEF files of their own, so the tile's views that the top copies
are seven, against nine in run 115. The hand-off SDCs time the 54 tile and 156 top port groups as
the project's SDC does, within 0.001 ps at SS, TT and FF in both modes. The layout picture in the
README was drawn afterwards from this build's final DEF by ``flow/top/image_routed.tcl`` alone.

Not done
--------

* The top's DRC has the release run's draw of 583 of 2,914 windows only, as in 1.1; seeds 4 and 2
  were not run.
* No survivor of the top's mutants was proved equivalent; the check passed on its raw score, 29 of
  30 and 17 of 20 caught (16 of 20 in release 1.1).
