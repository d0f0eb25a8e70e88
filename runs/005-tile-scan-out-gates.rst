Tile run 005: scan outputs gated with scan_en, sign-off passes
==============================================================

The four-state reset check failed the routed tile on ``scan_out`` alone: in functional mode a scan
output showed the last flop of its chain, and six of the eight chains end on datapath flops without
a reset, so the outputs stayed unknown until edge 51 after the release (``signoff/pending`` row
``xprop``, runs top 104 and 105). The fix gates each scan output with ``scan_en``, so that it is 0 in
functional operation, as the RTL ties it.

Two ways were tried:

* Stitching the gate in after global placement (``flow/scripts/scan_stitch.tcl``). The placement
  moved with it, and global route ended with one track over on M3 at (37.6, 75.2) µm, 102% of what
  detailed routing can fill. The flow stops on any overflow, so this was dropped, and the stitch
  script was left as it was.
* An ECO on the routed database (``tools/tile_eco.tcl``, between the flow's final step and the GDS):
  an ``AND2x2`` ahead of each scan output's buffer, its other input on the nearest net of
  ``scan_en``'s buffer tree (``net4894`` for all eight), routed in place. The rest of the layout is
  that of run 004.

The first ECO replaced the buffers with the gates. Sign-off's electrical check failed it::

    FAIL  electrical   12 of 13 items passed, 554 s
            fail port_buffers: 8 ports meet logic with no buffer or pad between: scan_out[0], ...

The gate now goes ahead of the buffer, which stays. The in-place route had 0 violations and no
overflow. The whole sign-off then passed at commit b942d60, on 6 cores in 31 minutes::

    PASS  lvs          7 of 7 items passed, 294 s
    PASS  coverage     3 of 3 items passed, 475 s
    PASS  electrical   13 of 13 items passed, 596 s
    PASS  slack        30 of 30 items passed, 556 s
    PASS  equiv        5 of 5 items passed
    PASS  rtl          5 of 5 items passed, 904 s
    PASS  ir           2 of 2 items passed, 1120 s
    PASS  drc          3 of 3 items passed, 1444 s
    PASS  mutants      2 of 2 items passed, 1671 s
    SIGNOFF PASS dfse_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels,
    goals, faults

========================= ================ ================
Figure                    Run 004          Run 005
========================= ================ ================
Setup WNS at SS, func     +23.8 ps         +23.8 ps
Hold WNS at FF            +7.6 ps          +7.6 ps
Cell area                 9,224.1 µm²      9,224.8 µm²
Static IR drop            0.28%            0.28%
Power at TT               27.3 mW          27.3 mW
Mutants, all and control  29/30, 15/20     29/30, 15/20
Scan shift, 8 chains      pass             pass
Four-state check, routed  fail, scan_out   pass
========================= ================ ================

The four-state check of the spine's RTL with this routed tile (``make check-xprop-routed``) passes,
with the same 242 valid decision words as the RTL. The scan shift simulation (``make
check-scan-tile``) traces every chain through its gate, which ``scan_en`` holds open in shift
mode. A copy of the netlist whose first gate takes its chain's own data on the ``scan_en`` input
stops the trace (``chain 0 has 0 successors after ...``).
