Top run 108: whole sign-off of the top
======================================

The top was built again from synthesis at commit e4ac0cb, with the tile views written with
``scan_en`` free and the net naming of run 107's diagnosis. With the scan paths between tiles now
timed, the flow's repairs chose differently from run 106: routed, the stage reports read +3.0 ps of
setup at SS and +9.5 ps of hold at FF, and the input ECO buffered 12 inputs and swapped no
register, since no sample input was under 2 ps of hold.

Sign-off's slack check then failed setup at SS by 5.1 ps on ``smp_valid`` to its 17 registers
(``u_sample_port.valid_q[*]``): the buffer that the ECO gives every input that meets logic, which
sign-off asks for, cost that path 29 ps as an LVT ``BUFx2``. OpenSTA on OpenROAD's wires read
+0.8 ps with an SLVT ``BUFx2`` in its place and -8.8 ps with an LVT ``BUFx4``. The ECO now gives an
input with under 30 ps of setup slack an SLVT buffer (commit 86f9f00), and the slack check passed.

The whole sign-off ran at commit 86f9f00 on 14 cores, with ``--record``::

    PASS  structure    7 of 7 items passed, 63 s
    PASS  equiv        6 of 6 items passed, 86 s
    PASS  crossings    3 of 3 items passed, 96 s
    PASS  rtl          6 of 6 items passed, 138 s
    PASS  electrical   13 of 13 items passed, 236 s
    PASS  slack        36 of 36 items passed, 238 s
    PASS  macros       7 of 7 items passed, 372 s
    PASS  bench        15 of 15 items passed, 377 s
    PASS  coverage     3 of 3 items passed, 403 s
    PASS  gatesim      22 of 22 items passed, 419 s
    PASS  power        4 of 4 items passed, 443 s
    PASS  clocks       16 of 16 items passed, 678 s
    PASS  constrained  19 of 19 items passed, 820 s
    PASS  ir           2 of 2 items passed, 1145 s
    PASS  lvs          7 of 7 items passed, 1730 s
    PASS  mutants      2 of 2 items passed, 1857 s
    PASS  drc          3 of 3 items passed, 6207 s
            note: the deck ran on 654 of the die's 3267 windows; --seed draws others
            note: 411129 markers lie in 14 rules that stock blocks break too, and are not judged
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dfse: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The run took 104 minutes, most of them in DRC. Its configuration tripled every tool's time-out
(``patience = 3``); no DRC window took over 172 s, and a later commit drops the setting, since it
only held CI's top function run, whose surviving mutants' proofs end at their time-out. ``runs/signoff.csv`` holds its figures (the tile's
rows are those of run tile 4, whose figures run tile 5 repeats but for 0.7 µm² of cell area).

========================================= ================= =================
Figure                                    Run 105           Run 108
========================================= ================= =================
Setup WNS at SS, func (sign-off)          +1.4 ps           +0.8 ps
Hold WNS at FF (sign-off)                 +1.1 ps           +9.0 ps
Static IR drop, VDD / VSS (top grid)      2.55% / 2.67%     1.69% / 1.67%
Power at TT, workload (tiles)             —                 467.7 mW (437.5)
Spine cells, cell area                    27,728, 3,492 µm² 27,358, 3,040 µm²
SLVT share of spine cells                 2.1%              1.4%
Clock latency, skew at the registers      —                 564 ps, 24.7 ps
Port registers off the reference          —                 −6.1 to +7.4 ps
Flat distribution, setup SS / hold FF     +13.6 / +45.3 ps  +38.7 / +24.5 ps
Flat reorder, setup SS / hold FF          +18.8 / +53.6 ps  +36.3 / +61.4 ps
Flat register paths, setup SS / hold FF   —                 +16.8 / +9.0 ps
Mutants, all and control                  both bars met     100%, 80%
Lines, branches covered                   100%, 100%        100%, 100%
Verdict                                   FAIL              PASS
========================================= ================= =================

Spine track use (routed, ``make top-track-use``): M2 25%, M3 11%, M4 36% (377 of 1,040 tracks), M5
14%, M6 47% (368 of 780), M7 10%; every channel under 1% but the south centre channel (M5 18%, M7 29%), which carries the clock,
reset, AXI and scan wires from the south pins.

Own checks on the same layout: ``make check-scan-top`` flushed all 33 chains (129,390 flops,
4,314 shift cycles); ``make check-xprop-top`` passed, with the same 242 valid decision words as the
RTL; the flat timing (``make top-flat-timing``) read the figures in the table above, and routed
track use in the spine is in ``make top-track-use``.
