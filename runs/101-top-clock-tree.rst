Top run 101: clock tree
=======================

The top's tree is built in two parts. ``clock_trunk.tcl`` places the trunk: the ``clk`` pin feeds a
root buffer at the spine's centre, and chains of BUFx12 every 80 µm run west and east to the
quarter points, the column pairs and a tap at each tile column, at positions mirrored about the
centre. Each tap drives the clock pins of its column's two tiles. The spine's registers hang from
leaf drivers in groups by location: the sample port group from the column 0 tap, the decision port
group from the column 7 tap, and the centre group and the mid-spine clock gate from the root.
``axi_clk`` gets a root buffer at the centre and one leaf. The tree builder then finishes the leaf
nets only (``-clk_nets``). ``clock_balance.tcl`` delays each leaf by a chain of BUFx2 until the mean
arrival of its registers equals that of the tiles' registers, which is the tile pin's arrival plus
the tile's insertion delay from its slow-corner Liberty (about 215 ps). The AXI leaf is delayed to
the same arrival. The SDC is then read again and setup and hold are repaired at both corners.

The first build (101a) put the clock gate's 600 registers into the centre group. The gate's delay
split that group in two, and the first round of delay used a step of 16 ps where a BUFx2 gave
18.8 ps, so every leaf came out late (up to 92 ps for ``axi_clk``) with no way back:

::

    clk: 1771 registers, latency min 641.5 mean 729.2 max 797.7, skew 156.2 ps
    port registers: 961, offset from the mean -86.9 to +68.5 ps, 32 beyond 30 ps
    SUMMARY corner=SS mode=func setup_wns=-48.8 ... hold_wns=-62.1 hold_tns=-25536.7

The clock gate now has a leaf of its own, and each round measures the step that a leaf's own chain
gave and adds or removes buffers until the leaf lies within half a step of the target. Three rounds
settle it:

::

    clock round 3: clk_leaf_0 602 registers, mean 744.4 ps, target 739.6 ps, chain 5
    clock round 3: clk_leaf_centre 368 registers, mean 748.0 ps, target 739.6 ps, chain 22
    clock round 3: clk_leaf_gate 600 registers, mean 730.6 ps, target 739.6 ps, chain 17
    clock round 3: clk_leaf_7 201 registers, mean 748.9 ps, target 739.6 ps, chain 8
    clock round 3: clk_leaf_axi 128 registers, mean 737.2 ps, target 739.6 ps, chain 24

Build 101b also had SLVT at 26.7%, from the placement repair, which ran without the flow's list of
barred cells (see run 100). Build 101c bars it.

=============================== ============ ============ ============
Figure (placement estimates)    101a         101b         101c
=============================== ============ ============ ============
Setup WNS SS func (ps)          −48.8        +0.4         −0.3
Hold WNS FF func (ps)           −51.3        +1.7         +0.0
Hold WNS SS func (ps)           −62.1        +13.2        +19.5
Skew SS / FF (ps)               156 / 92     17 / 23      9 / 23
Mean latency SS / FF (ps)       729 / 449    698 / 432    703 / 434
axi_clk mean SS (ps)            764          693          692
Port registers off the mean     −87 to +69   ±11          ±11
Tile clock pins SS (ps)         485–500      485–502      485–502
SLVT share                      38.2%        26.7%        0.0%
=============================== ============ ============ ============

Shift mode has the same hold and over 5 ns of setup slack. The latency is long: about 490 ps of
trunk to the tile pins at SS and the tile's own 215 ps. Because the port budgets count from the
mean arrival, which the timer reaches by a reference pin with no common-path credit, 5% OCV on
each side costs the sample input about 90 ps of setup at SS and the hold repair about 45 ps at FF.
The remaining sample input misses of −0.3 ps come from that.
