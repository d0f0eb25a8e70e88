Runs
====

One row for each run that reached a stage worth keeping. Slacks are setup (WNS, TNS) at SS and hold
at FF, in the functional mode, in ps. Area is the cell area without taps and fill, in µm². Each run
with a record has its own file in this folder.

========= ======= ============== ====== ======= ====== ======== === ===== =============================
Run       Commit  Stage reached  WNS    TNS     Hold   Overflow DRC Area  Record
========= ======= ============== ====== ======= ====== ======== === ===== =============================
tile 1a   (work)  detailed route +62.0* 0       −0.9*  0        0   9,421 001-tile-first-route.rst
tile 1b   38177de detailed route +16.5  0       +8.6   0        0   9,183 001-tile-first-route.rst
tile 1c   38177de sign-off quick +23.9† 0       +6.5†  0        0   9,183 002-tile-scan-out-buffers.rst
tile 2    a3888b8 GDS, views     +16.8  0       +5.7   0        0   9,224 002-tile-scan-out-buffers.rst
tile 2q   a3888b8 sign-off quick +23.8† 0       +7.6†  0        0   9,224 002-tile-scan-out-buffers.rst
tile 3a   a3888b8 sign-off       +23.8† 0       +7.6†  0        0   9,224 003-tile-signoff.rst
tile 3b   8427d82 sign-off       +23.8† 0       +7.6†  0        0   9,224 003-tile-signoff.rst
tile 4    a45c7f8 sign-off PASS  +23.8† 0       +7.6†  0        0   9,224 004-tile-signoff-pass.rst
tile 5    b942d60 sign-off PASS  +23.8† 0       +7.6†  0        0   9,225 005-tile-scan-out-gates.rst
top 100a  (work)  placement      −173.1 −2,599  +27.8◦ 1,232‡   —   2,400 100-top-placement.rst
top 100b  e920893 placement      +49.0  0       +16.4◦ 10‡      —   2,671 100-top-placement.rst
top 101c  (work)  clock tree     −0.3   −0.7    +0.0   —        —   2,915 101-top-clock-tree.rst
top 102   0f6128d detailed route −12.4  −646    +2.1   1        0   3,680 102-top-route.rst
top 103   21ac04d sign-off quick +5.2†  0       −12.1† 1        0   3,680 103-top-signoff-quick.rst
top 104   eb32ed1 sign-off quick +1.4†  0       +1.1†  0        0   3,492 104-top-input-eco.rst
top 105   a49bd60 sign-off       +1.4†  0       +1.1†  0        0   3,492 105-top-signoff.rst
top 106a  (work)  global route   −47.5  −10,131 −2.1   0        —   3,934 106-top-scan-tails-grid.rst
top 106b  ffffaba sign-off quick +4.7†  0       −5.3†  0        0   3,020 106-top-scan-tails-grid.rst
top 106   c693d08 sign-off quick +5.8†  0       +1.0†  0        0   3,020 106-top-scan-tails-grid.rst
top 107   22ba605 sign-off, part +5.8†  0       +1.0†  0        0   3,020 107-top-signoff-stopped.rst
top 108a  e4ac0cb sign-off quick −5.1†  −74.6   +9.0†  0        0   3,040 108-top-signoff.rst
top 108   86f9f00 sign-off PASS  +0.8†  0       +9.0†  0        0   3,040 108-top-signoff.rst
top 109a  2c6a1a6 GDS, views     −13.7§ —       +9.6§  0        0   5,067 109-closure-fixes.rst
top 109b  3e0cfab GDS, views     −4.1§  —       +7.8§  0        0   3,079 109-closure-fixes.rst
top 109c  67aabb2 sign-off quick +14.8† 0       +9.2†  0        0   3,090 109-closure-fixes.rst
tile 110  9c74bf7 sign-off PASS  +30.5† 0       +7.9†  0        0   9,286 110-closure-build.rst
top 110   9c74bf7 sign-off FAIL  +14.8† 0       +9.2†  0        0   3,090 110-closure-build.rst
tile 111  1a82228 sign-off PASS  +30.5† 0       +7.9†  0        0   9,286 111-release-build.rst
top 111   1a82228 sign-off PASS  +14.8† 0       +9.2†  0        0   3,090 111-release-build.rst
tile 112  b4eadde sign-off PASS  +30.5† 0       +7.9†  0        0   9,286 112-release-1.0.1.rst
top 112   b4eadde sign-off PASS  +14.8† 0       +9.2†  0        0   3,090 112-release-1.0.1.rst
tile 113  (work)  global route   +18.4  0       +10.0  0        —   9,285 113-power-attempts.rst
tile 114a (work)  global route   +9.3   0       +10.0  0        —   9,190 114-metric-designs.rst
tile 114b (work)  global route   +13.9  0       +10.1  0        —   8,264 114-metric-designs.rst
tile 114c (work)  global route   +11.5  0       +10.0  0        —   8,242 114-metric-designs.rst
tile 115  ba52a00 sign-off PASS  +26.4† 0       +7.8†  0        0   8,225 115-release-1.1.rst
top 115   ba52a00 sign-off PASS  +19.9† 0       +8.1†  0        0   2,997 115-release-1.1.rst
top 116a  (work)  final report   +8.3   0       −1.8   0        23  —     116-release-1.1.1.rst
tile 116  4fbbae5 sign-off PASS  +26.4† 0       +7.8†  0        0   8,225 116-release-1.1.1.rst
top 116   4fbbae5 sign-off PASS  +8.7†  0       +2.2†  0        0   2,994 116-release-1.1.1.rst
========= ======= ============== ====== ======= ====== ======== === ===== =============================

Figures marked † are sign-off's own (slack check, extracted, one corner a session), and the others
come from the flow's stage reports. Figures marked * were timed without wire parasitics and are not
valid. Run 1a used uncommitted RTL from before commit 38177de. DRC is the router's count. Figures
marked § are the sample inputs' worst slacks before the input ECO, from OpenSTA on OpenROAD's
extraction (trial builds of run 109).

Run 113's row is the release layout at global route, against which its five power attempts were
judged; the attempts' own figures are in its record.
Rows 114a to 114c are the two branch-metric designs and their combination with run 113's
attempts C and E, each at global route.
Row top 116a is the first top build of release 1.1.1's RTL, before the input ECO swapped every
register behind ``smp_valid``; its figures are the flow's final reports on OpenROAD's extraction,
and its DRC count is the router's reports against the tile abstract's obstruction (run 116).

Runs 109 and 110 name commits (2c6a1a6, 3e0cfab, 67aabb2, 7b9ec7b, a935f3b, 6d9217f, 9c74bf7,
21bf8c4, 869a30e) of a line of history that was not kept. Their changes landed together as commits
ecb3116 to 1a82228: the RTL of 869a30e is that of e576853, and the flow and checks of 9c74bf7 are
those of 1a82228 but for the order fix of 21bf8c4 (the top's sign-off after the tile's). Run 111
rebuilt 1a82228 from an empty folder.

Top runs: slacks come from the top's own stage reports, one corner a session, and the hold of a
placement (◦) is at SS with ideal clocks. Overflow marked ‡ is a trial global route of the
placement. Area is the spine's cell area without fill, and without taps from the clock tree on.
