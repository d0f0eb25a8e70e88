Top run 100: placement closure
==============================

The top was placed on the committed RTL (overlap 12, east half rows' chains running east to west)
with the tile's routed views. The first run (100a) kept the settings of the first floorplan and added
the scan swap and the spine's chain stitching. It missed setup at SS and overflowed the trial
global route at the sample port:

::

    u_sample_port.word_q[518]/SI                      852.42  1025.55  -173.13 (VIOLATED)
    g_tile[6].u_tile/smp_data[532] (dfse_tile)        752.60   903.55  -150.95 (VIOLATED)
    g_tile[7].u_tile/smp_data[532] (dfse_tile)        753.71   889.55  -135.83 (VIOLATED)
    u_mid_spine.word_q[532]/D                         847.43   918.84   -71.41 (VIOLATED)
    [INFO GRT-9010] 781 gcell edges exceed the adjusted capacity by 1232 tracks
    [INFO GRT-9011] Tightest area (18.2, 156.2) (20.5, 158.5) um: 115%

Timing
------

The misses were the sample bus from the west port register to columns 3 and 7, driven through the
chains of small buffers that repair puts in during placement, when it sees the bus only by estimate.
One setup repair on the legal placement (``place_repair.tcl`` after detailed placement) took the
placed slack from −178.8 ps (255 endpoints, TNS −8,041 ps) to +49.0 ps by resizing and buffering.

Layer assignment was tried on the long nets. With nets over 100 µm kept to M4 to M7, the slack
after the same repair was +47.7 ps, but the trial global route read −96.4 ps against −20.8 ps
without it, and overflowed as much (1,200 tracks). With nets over 200 µm on M4 to M7 (run 100b2) it
was −57.5 ps against −35.7 ps. A 60 ps slew limit on every net doubled the cell count (57,489).
Neither went into the flow. The router puts the buses on M4 and M6 by itself (usage 40% and 43%).

The repair swapped 6,467 cells to another threshold, and the clock tree run that followed counted
26.7% SLVT, over the 25% of the statement of work. Repair with SLVT barred reached +51.9 ps on the
same placement, with SLVT down from 24.6% to 6.1%, so the top's layout now bars SLVT at every
stage.

Congestion
----------

The overflow sat in a strip of gcells at the east edge of each register region. Only the
registers are region members, so the placer pushed the AND gate in front of every sample register
and the inverter behind its inverted output (1,200 cells) out of the region, and detailed
placement packed them into a 4 µm strip against its edge (761 cells in 4 µm in run 100b1). A deeper
region (40 µm) only moved the strip. The fix puts those gates into the region with their register
(``regions.tcl``), adds the cells that repair puts inside a region to it (``region_members.tcl``),
lowers the placement density to 0.3 (the spine's rows are 6% full), and widens the centre region to
60 µm to take all of the centre's registers, whose others had formed the next strip at its west
edge.

===== ============================================= ========== ======= ==========================
Run   Change                                        Placed WNS GRT WNS Trial GRT overflow
===== ============================================= ========== ======= ==========================
100a  scan stitched, settings as before             −173.1     −20.8\* 1,232 tracks, 115% at x 18
100b1 sample region 40 µm, density 0.3, repair      +39.8      −35.7   2,173 tracks, 118% at x 39
100b3 and repair's cells join regions               +66.7      −27.4   827 tracks, 109% at x 38
100b5 and gates beside registers in regions, 0.55   +68.7      −44.1   589 tracks, 103% at x 464
100b6 same at density 0.3                           +64.1      −33.7   78 tracks, 97% at x 465
100b7 and centre region 60 µm with all centre logic +49.0      −28.0   10 tracks, 97% at x 460
===== ============================================= ========== ======= ==========================

Slacks are setup at SS in ps, with placement estimates (placed) and global-route estimates before
any repair on the routes (GRT). \* Run 100a's GRT figure is after a trial repair on its placement.
The trial routes used the flow's layer adjustment of 0.25 and stopped after their default
iterations. Hold at placement was +16.4 ps with ideal clocks. Run 100b7 is the settings of commit
e920893. Not checked at this stage: detailed routing, extracted timing, FF corner.
