Top run 103: first sign-off checks of the routed top
====================================================

The routed top of run 102 went to sign-off's slack and electrical checks. Slack failed at every
corner with setup at SS far worse than the flow's own extracted report (−12.4 ps on 23 endpoints):

::

    fail setup/func/SS: -0.057507 ns (at least 0), smp_data[327] to u_sample_port.word_q[327]/D;
         607 of 14215 endpoints miss
    fail hold/func/SS: -0.008975 ns (at least 0), scan_in[7] to u_mid_spine.word_q[341]/SI

Sign-off's path showed the clock trunk with no wire at all (1.6 fF on nets of 120 µm), and its
timing log had STA-1652 on every trunk net (``pin clk_west_1:22 not found``). The trunk and delay
scripts named each buffer's output net after the buffer, and a SPEF that holds a net and an
instance of one name is read as the instance, so those nets lost their wires. The sample port
registers then came about 100 ps early against the reference register at the centre. The flow's
own reports read the same SPEF by name and did not see it. Read by the stage report, sign-off's own
SPEF of that layout gave +7.0 ps at SS.

``net_names.tcl`` now renames such nets (94 of them) in the final database before the DEF, netlist
and views are written. Sign-off on the renamed layout:

::

    FAIL  electrical   12 of 13 items passed
          fail port_buffers: 8 ports meet logic with no buffer or pad between: s_axi_arvalid, ...
    FAIL  slack        34 of 36 items passed
          fail hold/func/FF: -0.012099 ns, smp_valid to u_sample_port.word_q[512]/D; 539 of 14215
          fail hold/shift/FF: -0.012099 ns, the same paths
    PASS  clocks       16 of 16 items passed
    figures: setup_slack_ns=0.005219 hold_slack_ns=-0.012099

The hold miss is ``smp_valid``, which reaches all 600 sample registers through the sample port's
valid mask inside the 329 ps input window. Its setup at SS has +11.4 ps, and the 12 ps of hold
delay it needs at FF cost about 19 ps at SS, so no repair closes both. Moving the mask behind the
register in the RTL takes ``smp_valid`` to one register and leaves the sample bits a plain wire.

A trial (run 103b) added a buffer at each input that meets logic before detailed routing (33
buffers). Its clock tree came out differently from run 102's on the same placement (the tree
builder does not repeat itself exactly), with 45 ps of skew at SS and routed misses of −28.9 ps
setup (``scan_out[24]``) and −26.1 ps hold at SS, so it was not kept and was not signed off.

Flat timing
-----------

``scripts/flat_timing.tcl`` timed the top with all sixteen tiles from their netlists and SPEF:

============ ========== ========== ========== ==========
Paths        Setup SS   Hold SS    Setup FF   Hold FF
============ ========== ========== ========== ==========
Distribution +78.4      +112.3     +434.8     +25.9
Reorder      +125.7     +79.0      +426.1     +56.8
All          −15.8      +20.3      +124.8     +8.2
============ ========== ========== ========== ==========

Slacks in ps. The one flat miss is the sample input ``smp_data[327]`` at SS, where the port budget's
mean arrival takes in the tiles' registers too. It failed once on a bad input (a tile SPEF that
does not exist, STA-1640).

Not run on this layout: the remaining sign-off checks (see the whole run, if it finished), and
flat timing in shift mode.
