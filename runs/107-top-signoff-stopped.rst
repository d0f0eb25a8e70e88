Top run 107: whole sign-off of run 106, stopped after 22 minutes
================================================================

The layout of run 106 went into the whole sign-off at commit 22ba605 on 14 cores. It was stopped
after 1,305 s, before DRC, LVS and the mutants, because three checks had failed on faults that a
new build of the top mends, and a whole run then had to follow anyway. What it showed::

    PASS  slack        36 of 36 items passed, 264 s
    PASS  electrical   13 of 13 items passed, 260 s
    PASS  power        4 of 4 items passed, 501 s
    PASS  gatesim      22 of 22 items passed, 509 s
    PASS  clocks       16 of 16 items passed, 906 s
    FAIL  structure    6 of 7 items passed, 71 s
            fail drivers: 8 nets with drivers that can fight not listed under [[allow]] what =
            "drivers": scan_out[10], scan_out[11], scan_out[12], scan_out[13], scan_out[14] and 3 more
    FAIL  equiv        6 of 7 items passed, 100 s
            fail pending/macros: nothing fails under the pending row dfse:equiv:macros: remove the row
    FAIL  rtl          6 of 7 items passed, 142 s
            fail pending/macros: nothing fails under the pending row dfse:rtl:macros: remove the row
    FAIL  crossings    2 of 3 items passed, 108 s
            fail unlisted/func: 104 crossings with no [[crossing]] entry: g_tile[11].u_tile.scan_out[7]
            (asynchronous) to g_tile[9].u_tile.scan_in[7] (clk)
    FAIL  constrained  17 of 19 items passed, 980 s
            fail endpoints/func: 128 endpoints are unconstrained: g_tile[10].u_tile/scan_in[0], ...
            fail endpoints/shift: 128 endpoints are unconstrained: ...
    FAIL  ir           2 of 4 items passed, 1305 s
            fail pending/drop/VDD: nothing fails under the pending row dfse:ir:drop/VDD: remove the row
            fail pending/drop/VSS: nothing fails under the pending row dfse:ir:drop/VSS: remove the row

The equivalence, RTL and IR checks now pass: with the spine's flops behind the tile chains every
tile input is wired as in the RTL, and with the denser M8/M9 grid the worst instance supply in the
check's voltage files is 688.2 mV on VDD and 11.7 mV on VSS, 1.69% and 1.67% of 0.7 V, against
2.55% and 2.67% in run 105. Their pending rows are removed.

Diagnosis of the other three:

* ``structure``: the scan stitch hands the net from each half row's last tile to the spine's first
  scan flop and moves the ``scan_out`` pin to the new gate and buffer. Where that net had been the
  pin's own (8 of 32 chains, those without a buffer between tile and pin), it kept the name
  ``scan_out[c]``, and the netlist read it as the port, with two drivers. The final naming step now
  renames a net that keeps the name of a port it no longer reaches (``flow/top/net_names.tcl``).
* ``crossings`` and ``constrained``: the tile's timing views were written under the functional
  mode's case analysis, where ``scan_en`` = 0 makes the new AND gate constant, so the views had no
  arc from ``clk`` to ``scan_out``. The scan paths from tile to tile then had no launching clock in
  either mode. The views of both levels are now written with ``scan_en`` free, as the layout flow
  times it (``flow/scripts/write_views.tcl``, ``flow/top/write_views.tcl``); each sign-off mode
  still holds ``scan_en`` by its own SDC.

The top was built again from synthesis with the new tile views (run top 108). With the scan paths
between tiles now timed, the flow's repairs took other choices, so run 108's layout is not run
106's.
