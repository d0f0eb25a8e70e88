Top run 106: scan segments behind the tile chains, denser M8/M9 grid, inputs timed on sign-off's wires
=======================================================================================================

Run 105 left four open items at the top (``signoff/pending``): the static drop missed the 2.5%
share (2.55% VDD, 2.67% VSS), the equivalence and RTL checks failed on the 32 scan inputs of the
head tiles, which the layout fed from the spine's scan segments, the routed netlists' ``scan_out``
was unknown after reset, and flat hold missed by 10.0 ps at ``dec_data[152]``. This run is a new
layout of the top from synthesis, with the tile of run tile 5 (scan outputs gated, sign-off PASS).
It was built several times on the way; each step below names what decided it.

Scan
----

The spine's core-domain flops now follow the tile chains instead of heading them
(``flow/top/scan_stitch.tcl``, commit 265014d): the last tile of each half row feeds a segment of
spine flops that runs out along the outer half of its band and back, and then an AND gate with
``scan_en`` and a buffer of its own drive ``scan_out[c]``. Every tile input is then wired as in the
RTL. With the scan inputs left in the centre channel, placement missed setup at SS by up to
131.6 ps, on ``scan_in[23]`` to ``g_tile[14]``, since an input now crossed half the die to the
chain's first tile (input delay 376 ps of the 941 ps period). The 32 tile-chain inputs therefore
enter at the south edge under the outer tiles (``flow/top/pins.tcl``), and placement met at
+63.0 ps. ``make check-scan-top`` flushes all 33 chains through the gates (129,390 flops in series,
4,314 shift cycles). The floorplan check holds the new pin places and fails a scan input left in the
centre (``scripts/test_check_top_floorplan.py``).

Sign-off's electrical check failed a scan output that met its gate at the port (seen first on the
tile, run tile 5), so each gate is followed by a buffer.

Power grid
----------

M8 and M9 straps went from 1.6 µm every 25 µm to 1.8 µm (the deck's limit is 2 µm) every 12.5 µm
for each rail, 2.25 times the copper (``flow/top/pdn.tcl``, commit cefb07b). The feed points were
regenerated from the final DEF (``make top-power-sources``): 1,240 for VDD and 1,080 for VSS on 78
M9 straps of each net, a bump every 50 µm.

Timing repair at global route
-----------------------------

On two builds the setup repair at global route reached +4.9 ps and +11.4 ps at SS and then, in the
step that sizes every cell together at its end, inserted 13,563 and 13,407 buffers on bus wires
that had met, and ended at -26.5 ps and -27.9 ps (setup -35.0 ps and -47.5 ps in the stage
reports). ``-skip_last_gasp`` did not stop it. ``-few_cells``, which changes only the cells of
failing paths, ended the repair at +14.5 ps with 484 cells resized (``flow/top/grt_repair.tcl``,
commit ffffaba).

Inputs timed on sign-off's wires
--------------------------------

The first complete build read +10.5 ps of setup at SS and +9.5 ps of hold at FF routed, in the
flow's own reports, but sign-off's slack check failed hold at FF by 5.3 ps on ``smp_data[301]``,
54 sample inputs in all. The input ECO had judged that input +14.5 ps. The clock path to the sample
port registers ends 28.5 ps later at FF in sign-off's timing than in the flow's (369.2 against
340.7 ps), most of it on the long trunk buffers west of the centre, while the reference register in
the mid-spine moved 9.8 ps. The layout tool's extraction is the cause: the same DEF extracted by
OpenROAD with the platform's via resistances and timed by OpenSTA gave -5.34 ps, sign-off's figure.
The ECO's slack lists now come from that extraction (``flow/top/port_slack_extracted.tcl``), as does
the flat timing's top SPEF (``flow/top/extract_openroad.tcl``).

With the right slacks, 600 inputs lay under the 8 ps hold margin, but a BUFx2 at a sample input
gave 9 to 14 ps of hold at FF for 18 to 28 ps of setup at SS (measured over the 56 inputs that
took one), more than most of them had: sign-off still failed 36 inputs by up to 2.8 ps. The clock
skew between corners sets the window: the sample port registers are clocked 60 ps after the
reference register at FF and 75 ps before it at SS, since the mid-spine branch is a chain of
delay cells and the west trunk is mostly wire. A register swap gives hold at a better price:
SDFHx4 in place of SDFHx1 gave 5.8 ps of hold at FF for 13 ps of setup at SS at ``smp_data[590]``.
The ECO (``tools/top_eco.tcl``, commit accfd11) buffers an input under 5 ps of hold with more than
30 ps of setup, and swaps the register behind one under 2 ps with more than 16 ps: 70 buffers and
245 registers, routed in place with no violation and no overflow.

Results
-------

Sign-off's slack and electrical checks on the final layout (commit c693d08)::

    PASS  electrical   13 of 13 items passed, 171 s
    PASS  slack        36 of 36 items passed, 171 s
    figures: period_ns=0.94118 setup_slack_ns=0.005751 hold_slack_ns=0.001035

======================================== ================= =================
Figure                                   Run 104/105       Run 106
======================================== ================= =================
Setup WNS at SS, sign-off                +1.4 ps           +5.8 ps
Hold WNS at FF, sign-off                 +1.1 ps           +1.0 ps
Routed, stage reports, SS setup / FF     +7.4 / +6.5 ps    +23.2 / +10.1 ps
hold
Spine cells, area (routed)               27,728, 3,492 µm² 28,178, 3,020 µm²
Flat distribution, setup SS / hold FF    +13.6 / +45.3 ps  +24.4 / +28.8 ps
Flat reorder, setup SS / hold FF         +18.8 / +53.6 ps  +38.9 / +71.2 ps
Flat register paths, setup SS / hold FF  —                 +16.8 / +9.1 ps
Scan shift, 33 chains                    pass              pass
Four-state check, top netlist            fail, scan_out    pass
======================================== ================= =================

The flat figures of run 106 read the top's wires from OpenROAD's extraction and the tile's from its
views; those of run 104 read the layout tool's extraction at both levels. Flat timing now judges
paths between registers; port paths are the top's own timing, since the flat session's reference
for the port budgets is the mean over every register, tiles included, not the port registers' mean
that the specification names (``dec_data[152]`` read -10.0 ps of hold against it in run 104).

The whole sign-off of this layout is run top 107.
