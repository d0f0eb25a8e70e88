Tile run 001: first route at an overlap of 12
=============================================

The tile went from synthesis to detailed route at ``OVERLAP = 12`` for the first time, twice: on
the RTL of the working tree just before commit 38177de, and then on 38177de itself. The clock tree
was built with a 20 ps skew bound, the port budgets were read again against it, and setup and hold
were repaired at SS and FF with a hold margin of 10 ps.

Every stage met its own estimate. Global route had no overflow (30.6% of the tracks used, the
tightest spot at 97% beside the clock and scan enable pins), and the router ended with no violation
and no antenna finding after eight passes, in 10 seconds.

The first routed report then showed hold misses at FF, and at SS on the second pass:

::

    g_engine[0].u_engine.u_buffer.g_first[1].stored[2]$_DFF_P_/SI    193.92  175.89  -18.03 (VIOLATED)
    g_engine[4].u_engine.u_buffer.g_first[12].stored[2]$_DFF_P_/SI   176.75  171.32   -5.43 (VIOLATED)

with a mean clock latency of 151 ps at SS against 250 ps at global route. A trial repair on the
routed database claimed +8.6 ps of hold and inserted nothing, and a fresh session on its output
read the same misses. The cause was our report script: it extracted the wires but timed the design
without them, since the layout tool hands extracted parasitics to the timer only through SPEF, and
the warning that the wires had no parasitics went unread. The routed figures of the first pass were
therefore wrong. The stage reports and the view writer now write the SPEF and read it back. With
that, the same database reads +8.6 ps of hold at FF and +23.7 ps at SS.

We kept a repair stage on the extracted wires after detailed routing (hold margin 5 ps), which
changes nothing on this database and mends what a later netlist may leave.

Figures of the second pass (commit 38177de):

================================ =========== =========== =========== ===========
Figure                           Placement   Clock tree  Global rt.  Routed
================================ =========== =========== =========== ===========
Setup WNS at SS, func (ps)       +3.4        +24.6       +11.6       +16.5
Setup TNS at SS (ps)             0           0           0           0
Hold WNS at FF (ps)              —           +10.0       +10.0       +8.6
Hold WNS at SS (ps)              −5.3        +23.7       +24.7       +23.7
Clock skew at SS (ps)            —           8.1         12.3        11.4
Mean clock latency at SS (ps)    —           247.2       250.5       231.7
Port registers off the mean      —           −3.7/+4.1   −6.5/+5.0   −6.2/+4.4
Overflow                         —           —           0           —
Router violations                —           —           —           0
Cells                            —           67,062      67,679      67,679
Utilization                      60%         61.6%       62.0%       62.0%
SLVT share                       —           8.7%        8.6%        8.6%
================================ =========== =========== =========== ===========

Placement timing is on estimated wires with an ideal clock. The RTL moved it between the passes:
−26.6 ps on the first working tree and +3.4 ps on 38177de, both on branch-metric precompute paths
(``u_branch_metrics.state_term`` to ``u_acs.branch_metric``). The later columns come from the stage
reports, one corner a session, the routed column from extraction with the platform's rules. Shift
mode had the same hold figures and over 3.7 ns of setup slack. Sign-off was not run on this
database.
