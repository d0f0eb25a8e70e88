Top run 105: first whole sign-off of the top
============================================

The routed top of run 104 (layout of commit a49bd60, the sample mask behind the port register and
the fill placed again after the input ECO) went through the whole sign-off on 12 cores, with the
tile's signed-off views (run tile 4). This is the first whole run on one settled layout.

::

    PASS  structure    7 of 7       PASS  slack        36 of 36
    PASS  crossings    3 of 3       PASS  clocks       16 of 16
    PASS  electrical   13 of 13     PASS  sdc          21 of 21
    PASS  bench        15 of 15     PASS  routing      6 of 6
    PASS  coverage     3 of 3       PASS  power        4 of 4
    PASS  mutants      2 of 2       PASS  macros       7 of 7
    FAIL  gatesim      0 of 22      fail synth/case=workload: BENCH FAIL, edge 0 RVALID high
                                    with no read handshake before it
    FAIL  ir           0 of 2       fail drop/VDD: 2.5493 % (at most 2.5), 17.8 mV at g_tile[10]
                                    fail drop/VSS: 2.666 % (at most 2.5), 18.7 mV at g_tile[13]
    FAIL  lvs          7 of 8       fail pending/wells: nothing fails under the pending row

Gate simulation failed in the testbench, not in the netlist. From a random or all-ones start the
slave's response valid is high at edge 0, before any AXI reset has acted, and the bench judged it.
The interface leaves the outputs open until the reset acts, so the bench now judges the AXI outputs
only from the first reset's effect on (commit 98f1504, as its other AXI checks already did). Run
alone on the same layout, gatesim then passed 22 of 22.

LVS passed: the fill placed again after the input ECO gave every n-well its tap, so the pending row
that the previous layout needed was removed.

The static drop misses its 2.5% share by 0.05 and 0.17 points. The drop peaks over the tiles of
the east half, between the bump rows, so the top grid's M8 and M9 straps (1.6 µm every 25 µm)
carry too much current sideways. Denser or wider straps need a new floorplan of the top and stand
in ``signoff/pending`` until then.

The equivalence checks, which are expected to fail on the 32 head-tile scan inputs listed in
``signoff/pending``, and DRC (654 windows of the top's GDS) and levels had not finished when this
record was written. Their results are not claimed here.

============================ =================
Figure (sign-off)            Value
============================ =================
Setup WNS at SS, func        +1.4 ps
Hold WNS at FF               +1.1 ps
Static IR drop, VDD / VSS    2.55% / 2.67%
Mutants, top bench           both bars met
Lines, branches covered      100%, 100%
============================ =================
