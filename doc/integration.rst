Integration notes
=================

jadeite-dfse is delivered as one hard macro (``dfse``) that holds sixteen copies of the hardened
tile ``dfse_tile``. This page lists what the lane around it must provide and what it can rely on.
Port and register behaviour is in the interface description (*jadeite-dfse interface*).

Clocks
------

``clk`` and ``axi_clk`` enter at the south edge centre. ``axi_clk`` must be derived from the same
source as ``clk`` at half the rate, with rising edges aligned at the macro's pins, because the
transfers between the two domains are timed as synchronous paths and pass no synchronizer.

The port budgets count from the mean clock arrival at the port registers, not from the ``clk`` pin.
The sample inputs are timed 612 ps after the clock reaches the sample port registers, and the
decision outputs settle 424 ps before the next such arrival, that is within 489 ps of it after the
28 ps of setup uncertainty.
So the equalizer's output registers and the FEC decoder's input registers must be balanced to the
clock arrival at these port registers, which is the ``clk`` pin's arrival plus the macro's insertion
delay. The insertion delay per corner is measured on the routed macro and given in the table below.

======== ================================ ====================================
Corner   Mean insertion delay, clk pin    Source
         to the port registers
======== ================================ ====================================
SS       550 ps                           routed top, run top 108, 86f9f00
FF       339 ps                           routed top, run top 108, 86f9f00
======== ================================ ====================================

The figures are sign-off's reference arrivals on the routed top of run 108: the register nearest
the mean clock arrival at both corners, from which sign-off counts the port budgets (549.8 ps at SS
and 338.6 ps at FF). The sample and decision port registers lie between 6.1 ps before and 7.4 ps
after it at both corners. The insertion delay is long because the top balances its registers to
the tiles' own registers, about 217 ps inside each tile's clock pin at SS.

Resets
------

``rst_n`` and ``axi_rst_n`` may be asserted at any time and are synchronized inside. Each must stay
low for at least 8 ``clk`` cycles (``rst_n``) or 4 ``axi_clk`` cycles (``axi_rst_n``), with the
clocks running. Either can be used alone. A core reset clears the data path and restarts the stream
at word 0, 8 edges after its release. An AXI reset returns the coefficient registers to their
defaults and leaves the stream running.

Stream
------

The sample word must arrive every cycle. There is no back-pressure, and ``smp_valid`` low marks a
word that is decoded as zero samples. Decisions come out a fixed 55 cycles later (39 at an overlap
of 12), with ``dec_valid`` equal to the word's ``smp_valid``.

Coefficients
------------

Software writes the five staging registers, then writes 1 to CONTROL.COMMIT. It must check the
write response: SLVERR means that the commit was refused, because an earlier commit was less than
64 ``clk`` cycles before it or the core was in reset, and must be repeated. The committed set comes
into use at a window boundary two cycles after the accepted handshake, as the interface description
gives.

Test
----

In shift mode ``scan_en`` is 1 and both clocks run at 100 MHz. There are 33 chains. Chains 0 to 31
each run through four tiles of one half row, from the outer tile to the centre, and then through
some of the spine's core-domain flops; chain 32 holds the AXI-domain flops. The chains invert,
because the scan flops have only an inverted output. All scan pins are on the south edge:
``scan_in[0]`` to ``scan_in[15]`` under the west end tiles, ``scan_in[16]`` to ``scan_in[31]``
under the east end tiles, and ``scan_en``, ``scan_in[32]`` and every ``scan_out`` in the centre.
Each scan output is gated with ``scan_en`` and is 0 in functional mode.

Power
-----

Supplies are VDD and VSS, from bumps over the block at 50 µm per rail, on M9. The static drop
budget inside the macro is 2.5% in the top grid and 0.5% in each tile.
