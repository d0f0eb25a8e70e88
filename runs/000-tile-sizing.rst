Tile sizing at both overlaps
============================

The window overlap had two usable values, 12 and 18, and the specification takes the one whose tile
comes nearest the statement of work's 25,000 cells. We synthesized the tile at both from commit
8427d82's RTL with ``make tile-synth-overlaps`` (SS libraries, scan-ready netlist with every register
kept, 941.176 ps). The counts come from ``scripts/cell_counts.py``.

==================================== ========= =========
Figure                               O = 12    O = 18
==================================== ========= =========
Cells, all                           61,700    69,330
Logic cells (no buffers, flops,      53,303    58,772
clock gates or ties)
of which inverters                   13,552    15,318
Flops                                7,967     9,929
Clock gates                          268       368
Area, synthesized (µm²)              8,063     9,234
Area with SDFHx1 scan flops (µm²)    8,643     9,957
SLVT share                           1.8%      1.8%
==================================== ========= =========

Both counts lie well above 25,000 and above the plan's estimates (40,000 and 45,000). O = 12 is
nearer, so the design takes it (latency 39 cycles). The tile comes out at about 1.5 times the plan.
About one cell in four is an inverter: every register keeps its polarity, and the scan flop has only
an inverted output. The post-cursor sum is kept per survivor in registers, which cost fewer cells
than the literal three-symbol history (a trial of that form gave about 88,900 cells at O = 18).

The tile's outline is derived from the scan area at 58% utilization, about 116 × 133 µm, and the
die from it, about 982 × 320 µm. At 16 tiles and the spine the block holds about 1.0 million cells
after layout, against the statement of work's estimate of 415,000.
