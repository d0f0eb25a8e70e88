Top run 102: global and detailed route
======================================

The clock tree of run 101 (101c) went to global routing with the flow's own repair step, which first
repairs limits and then timing on the global routes. Its limit repair took the top from 26,283 to
43,058 cells:

::

    [INFO RSZ-0034] Found 1 slew violations.
    [INFO RSZ-0037] Found 3790 long wires.
    [INFO RSZ-0038] Inserted 16041 buffers in 14276 nets.
    [INFO GRT-9010] 263 gcell edges exceed the adjusted capacity by 274 tracks; all have free tracks.
    SUMMARY corner=SS mode=func setup_wns=-50.2 setup_tns=-13582.2 ...

Only one slew limit was broken, and the 16,041 buffers cut bus wires that no limit asked to cut.
The flow's step is now skipped (``SKIP_INCREMENTAL_REPAIR``), and ``grt_repair.tcl`` balances the
clock leaves again on the global routes and repairs setup and hold at both corners, with an
incremental route behind it. That gave −24.1 ps at SS with 242 tracks of overflow, all in gcells
with free tracks, in a band along the middle of the spine's east half (the sample bus to the east
tiles, the west decisions and the east decision OR run side by side there) and at the edges of the
centre region. M4 to M7 now keep 10% of their tracks in reserve for the detailed router, against
25% for M2 and M3 (``grt_layers.tcl``): 12 tracks over at 15%, 1 at 10%.

The trunk was also made faster (BUFx16f every 120 µm in place of BUFx12 every 80 µm), which took
the tiles' pins from about 490 to 420 ps at SS at the tree stage and the registers' latency from
703 to 632 ps.

The last global route left one track over, on one gcell edge with free tracks, and the build went
on to detailed routing by hand (``grt.done`` touched). The detailed router ended with no violations
after its repair on extracted wires.

================================ ================ =============== ================ =================
Figure                           GRT, flow repair GRT, own repair GRT, 10% reserve Routed, extracted
================================ ================ =============== ================ =================
Setup WNS / TNS SS func (ps)     −50.2 / −13,582  −24.1 / −7,515  +2.7 / 0         −12.4 / −646
Hold WNS FF func (ps)            +7.1             +10.1           −19.8            +2.1
Hold WNS SS func (ps)            +31.0            +23.2           +17.2            +12.4
Cells                            43,058           27,466          26,857           26,955
Cell area (µm²)                  4,208.6          3,686.0         3,673.9          3,679.6
GRT overflow (tracks)            274              12              1                routed
Router violations                                                                  0
Clock latency SS / FF (ps)       656 / 387        656 / 386       577 / 348        537 / 318
Skew SS / FF (ps)                39 / 38          41 / 36         17 / 33          24 / 14
Port registers off the mean (ps) −15 to +21       −14 to +28      −15 to +15       −13 to +10
================================ ================ =============== ================ =================

Every remaining setup miss is a sample input at the port register (23 endpoints), and the hold
misses of the 10% route were sample inputs too. Hold repair on the sample inputs takes setup slack
that setup repair cannot win back (RSZ-9487). The window of these paths is narrow because their
budget counts from the mean arrival, which the timer reaches through a reference pin with no
common-path credit, so 5% OCV on each side of about 540 ps of latency costs about 55 ps at SS and
32 ps at FF. ``smp_valid`` adds a fan-out of 600 to the same window through the sample port's
valid mask. The flow repairs with both corners in one session, where the reference pin is chosen
once; one corner a session, as sign-off times, finds hold up to 15 ps worse at FF than the flow's
own repair saw.

Not run here: sign-off (see the quick run), flat timing, the shift-mode paths beyond the stage
reports (shift hold equals func hold, setup has over 5 ns).
