Tile run 002: scan outputs without a buffer
===========================================

The routed tile of run 001 (commit 38177de) went to sign-off's slack and electrical checks. Slack
passed in both modes at SS, TT and FF, with +23.9 ps of setup at SS and +6.5 ps of hold at FF.
The electrical check failed on five scan outputs:

::

    FAIL  electrical   12 of 13 items passed
          fail port_buffers: 5 ports meet logic with no buffer or pad between: scan_out[3],
          scan_out[4], scan_out[5], scan_out[6], scan_out[7]

The flow buffers every port before global placement, while the RTL still ties ``scan_out`` low.
The chains are stitched after that, and the stitching script joined a scan output straight to the
net of its chain's last flop wherever no buffer stood at the port. Five of those flops also feed
logic, so their ports met logic directly. The script now puts a buffer of its own
(``scan_out_buffer_N``) between the flop and the port, placed at the pin and legalized with the
rest. The floorplan check still traces eight chains of 995 and 996 flops through it.

The layout was rebuilt from placement on commit a3888b8, whose RTL change (clock gate pin names)
left the netlist's function as it was.

============================== ============= =============
Figure                         Run 001       Run 002
============================== ============= =============
Setup WNS at SS, sign-off (ps) +23.9         +23.8
Hold WNS at FF, sign-off (ps)  +6.5          +7.6
Setup WNS at SS, flow (ps)     +16.5         +16.8
Hold WNS at FF, flow (ps)      +8.6          +5.7
port_buffers                   5 ports fail  pass
Clock skew at SS (ps)          11.4          10.8
Mean clock latency at SS (ps)  231.7         217.7
Cells                          67,679        68,036
Utilization                    62.0%         62.2%
SLVT share                     8.6%          7.5%
Router violations              0             0
============================== ============= =============

Only slack and electrical were run on either layout. The whole sign-off followed on run 002.
