Top run 104: sample port after the RTL change, and buffers at the inputs
=========================================================================

The RTL of commit 03d0488 registers the samples straight from the pins and masks invalid words
after the port register, with twenty copies of the valid flag. The top was laid out again from
synthesis with the flow of run 102 (5,329 cells and 1,918 registers in the netlist, 1,790 clk and
128 axi_clk flops in the chains). Global routing ended without overflow, and the detailed route
with no violations. Sign-off's quick checks then found:

::

    fail port_buffers: 7 ports meet logic with no buffer or pad between: s_axi_awaddr[10], ...
    fail hold/func/FF: -0.006781 ns, smp_data[0] to u_sample_port.word_q[0]/D; 45 of 14253
    PASS  clocks       16 of 16 items passed

Setup passed at every corner, and the sample inputs that missed hold at FF had 44 to 68 ps of setup
at SS. The flow's hold repair runs with both corners in one session, where the reference pin of the
port budgets is chosen once, and it saw these inputs as met.

The final step now buffers inputs (``port_slack.tcl`` and the tool step ``top_eco.tcl``): each
input's worst hold at FF and setup at SS are timed one corner a session, and an input gets a
buffer if it meets logic unbuffered, or if its hold at FF is under the margin while its setup at SS
exceeds 30 ps. The flow's extraction read hold at these inputs 4 to 8 ps better than sign-off's, so
the margin is 8 ps. The first try put the hold buffer at the pin, where it took over the wire to the
register (57 ps at SS on ``smp_data[8]``), and with a margin of 10 ps it buffered 273 inputs:
sign-off then passed hold and port buffers but missed setup at SS by 58.1 ps on 207 inputs. The
buffer now stands beside the input's load.

=============================== ============== ============== ==============
Figure                          No ECO         ECO, at pin    ECO, at load
=============================== ============== ============== ==============
Inputs buffered                 0              273            109
Sign-off setup SS (ps)          pass           −58.1 (207)    +1.4
Sign-off hold FF (ps)           −6.8 (45)      pass           +1.1
port_buffers                    7 ports        pass           pass
Flat all, setup SS (ps)                        −46.3          +13.6
Flat all, hold FF (ps)                         −10.0          −10.0
Flat distribution SS / FF (ps)                 +12.8 / +45.3  +13.6 / +45.3
Flat reorder SS / FF (ps)                      +18.8 / +53.6  +18.8 / +53.6
=============================== ============== ============== ==============

Flat distribution and reorder figures are setup at SS and hold at FF; setup at FF and hold at SS
have over 400 ps and 78 ps. The distribution paths lost about 65 ps of setup at SS against run 102,
because the valid mask now stands after the port register on the way to the tiles. The flat hold
miss at FF is ``dec_data[152]``, an output whose budget counts from the mean arrival of all
registers, the tiles' included, in the flat design.

With the buffers beside their loads, sign-off's slack check passes in both modes at SS, TT and FF
(setup +1.4 ps at SS, hold +1.1 ps at FF, shift setup over 5.1 ns), and so does the electrical
check. The routed top then has 27,728 cells (3,492 µm², 7.7% of the spine's rows, 2.1% SLVT from
the repair on routed wires), a mean clock latency of 542 ps at SS and 324 ps at FF, skew of 41 and
13 ps, and port registers within −22.8 to +16.7 ps of the mean at SS. The tiles' clock pins are
reached at 319 to 332 ps at SS and 204 to 216 ps at FF.

A second quick run, after the rows of the pending list that no longer failed were removed, gave:

::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    figures: period_ns=0.94118 setup_slack_ns=0.001417 hold_slack_ns=0.001081

The clocks check had passed 16 of 16 items on the same layout.
