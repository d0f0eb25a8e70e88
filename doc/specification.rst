jadeite-dfse specification
==========================

jadeite-dfse is the sequence estimator of one 200G PAM4 receive lane. In every cycle of the
1.0625 GHz core clock it takes a word of 100 equalized 6-bit samples and, a fixed number of cycles
later, returns a word of 100 Gray-coded decisions. The search is a 4-state Viterbi on a 1+αD target
in which post-cursors 2 to 5 are cancelled per survivor. The stream is cut into overlapping windows
that 160 engines decode in parallel. Sixteen copies of one hardened tile (``dfse_tile``) hold ten
engines each, and a top-level spine (``dfse``) carries samples out to the tiles and decisions back.
The layout is an ASAP7 hard macro, signed off at SS (0.63 V, 100 C) with 5% OCV, with hold also at FF.

Ports, registers and their cycle-level behaviour are in the interface description
(*jadeite-dfse interface*). This document covers the function, the schedule and the implementation
plan.

Arithmetic
----------

Symbols take the levels −3, −1, +1 and +3, numbered 0 to 3 in that order. A trellis state is the
previous symbol, so state numbers are symbol numbers, and "lower state" means the lower number.
Decisions are Gray coded:

======== ====== =========
Symbol   Level  Decision
======== ====== =========
0        −3     00
1        −1     01
2        +1     11
3        +3     10
======== ====== =========

Samples are 6-bit two's complement values in LSBs. The equalizer's gain control holds the main
cursor at 4 LSB per unit level, so the outer levels sit at ±12 LSB and a full 1+D target peaks at
±24. The coefficients α, h2, h3, h4 and h5 are signed 8-bit values with two fraction bits, in LSB
per unit level (0x10 is 4.0, 0x80 is −32.0).

All branch arithmetic is exact in quarter-LSB units. For a branch from state ``s`` to symbol ``a``
at step ``k`` of a window, with the survivor that ends in ``s`` holding the symbols
``x(k−2) … x(k−5)``, the expected sample in quarter LSBs is::

    E = 16·L(a) + α·L(s) + h2·X(k−2) + h3·X(k−3) + h4·X(k−4) + h5·X(k−5)

where ``L`` gives the level of a symbol and ``X(j)`` is the level of ``x(j)``, or 0 when ``j`` lies
before the window's first step. The state term ``α·L(s)`` is always counted, also at the first step,
where every state stands for one of the four possible previous symbols. The error is
``e = 4·y(k) − E``, and the branch metric is ``min(63, floor(|e| / 4))``. The exact error reaches
about ±2,100 quarter LSBs at extreme coefficients. An implementation may clamp ``e`` to ±300
quarter LSBs (±75 LSB) first, or keep it modulo 4096, because every value beyond ±252 saturates and
a wrapped value still has a magnitude of at least 1,996. The RTL keeps 12 bits.

Path metrics are 9 bits and wrap modulo 512. Metric ``p`` is less than metric ``q`` when
``(p − q) mod 512`` is 256 or more. This is valid because the four metrics of a step never spread
by more than 63 plus the largest branch metric. At each step, each new state ``a`` keeps the
predecessor ``s`` whose sum ``PM(s) + BM(s, a)`` is least, and the lower state on a tie. The
survivor of ``a`` is the survivor of that ``s`` followed by ``a``.

Windows
-------

The window overlap ``O`` sets the window length ``W = 8O/3`` and the kept length ``K = 5O/3``.
The values that meet the latency bound and give every tile the same schedule are 12 and 18:

================================= ======== ========
Quantity                          O = 12   O = 18
================================= ======== ========
Window length W (steps)           32       48
Warm-up steps                     7        10
Kept steps K                      20       30
Merge steps                       5        8
Schedule period P (words)         32       48
Output words per tile Q           2        3
Input words per tile              4        5
Latency L (cycles, W + 7)         39       55
================================= ======== ========

The design is written for both values (``OVERLAP`` in the tile's package) and uses 12, the value
whose tile came nearest the statement of work's 25,000 cells (section Sizing).

Window ``w`` keeps the symbols ``K·w`` to ``K·w + K − 1``, so it starts at symbol
``K·w − warm-up`` and ends at ``K·w + K + merge − 1``. Symbol ``100m + i`` is sample ``i`` of word
``m``. Every window starts with all four path metrics at zero and no history. After its last merge
step, the state with the least metric (the lower state on a tie) gives the ``K`` kept decisions.
Samples before word 0, that is before the first word after a core reset, count as zero.

Windows go round-robin to engines 0 to 159, so engine ``e`` decodes the windows with
``w mod 160 = e``. A round of 160 windows covers ``160·K`` symbols, which is ``P`` words, and the
engine gets one window every ``P`` cycles. Since ``160·K`` is a multiple of 100, engine ``e`` finds
its window at the same position of the sample word in every round, so the distribution has no
shifters. Tile ``t`` holds engines ``10t`` to ``10t + 9``, whose kept symbols are exactly the output
words ``Q·t`` to ``Q·t + Q − 1`` (mod ``P``). Its windows read the words ``Q·t − 1`` to ``Q·t + Q``.
For example, at ``O = 18`` the local engine ``j`` of tile 0 starts at symbol ``30j − 10``:

====== ============= ============= ================
Engine First sample  Last sample   Kept symbols
====== ============= ============= ================
0      word −1, 90   word 0, 37    word 0, 0–29
1      word 0, 20    word 0, 67    word 0, 30–59
2      word 0, 50    word 0, 97    word 0, 60–89
3      word 0, 80    word 1, 27    word 0, 90 to word 1, 19
4      word 1, 10    word 1, 57    word 1, 20–49
5      word 1, 40    word 1, 87    word 1, 50–79
6      word 1, 70    word 2, 17    word 1, 80 to word 2, 9
7      word 2, 0     word 2, 47    word 2, 10–39
8      word 2, 30    word 2, 77    word 2, 40–69
9      word 2, 60    word 3, 7     word 2, 70–99
====== ============= ============= ================

Every tile therefore runs the same relative schedule, started by its own strobe once a round. In any
cycle at most two tiles take the sample word and exactly one tile drives the decision word.

Schedule and latency
--------------------

An engine starts its window in the cycle in which the word that holds its first sample is in the
tile's input register, and takes the rest of a window that spans two words from the next word. It
makes one trellis step a cycle, so output word ``m`` is complete ``W`` steps after input word ``m``
reaches the tile. The register stages from the sample pins to the decision pins are:

============================================================================== =========
Stage                                                                          Registers
============================================================================== =========
Sample port register                                                           1
Mid-spine register (east-half tiles on the way in, west-half on the way out)   1
Tile input register                                                            1
Branch metric precompute                                                       1
Trellis steps                                                                  W
Engine result register                                                         1
Tile output register                                                           1
Decision port register                                                         1
Total                                                                          W + 7
============================================================================== =========

Every word crosses exactly one mid-spine register, so the latency is the same for every word:
55 cycles at ``O = 18`` and 39 at ``O = 12``, against the bound of 58. A word sampled on
``smp_data`` at clock edge ``n`` appears on ``dec_data`` in the cycle after edge ``n + L − 1``, so a
receiver samples it at edge ``n + L``.

``smp_valid`` travels down a delay line whose length comes from the same parameter as the data
path, and becomes ``dec_valid``. The schedule never stalls. A word with ``smp_valid`` low enters as
zero samples and is decoded like any other, and ``dec_data`` is zero whenever ``dec_valid`` is low.

Engine
------

An engine holds a window buffer, the per-survivor branch metric unit, the add-compare-select and the
survivor memory. The window buffer holds the window's samples, written from the tile's input
register in at most two cycles and read by a multiplexer one cycle ahead of their use. The first
three samples are taken straight from the input register, so the buffer holds ``W − 3`` of them.

The trellis step is a one-cycle loop, and it is the hardest path in the design. The only term of the
expected sample that depends on the decision just made is the survivor's history. So one step ahead
we form, for each state ``s`` and each of its four candidate predecessors ``p``, the error
``e(s, p) = 4·y(k+1) − α·L(s) − I(p)`` with
``I(p) = h2·L(p) + h3·X3(p) + h4·X4(p) + h5·X5(p)`` for the survivor that ends in ``p``. We write it
as ``A(s) − B(p)``, so the sixteen errors take four state terms, four predecessor terms and one
subtraction each. Each error gives four saturated metrics ``|e − 16·L(a)|``, but only the four
errors of the chosen predecessors are used. The decision of step ``k`` therefore selects the chosen
error of each new state, and its four metrics are formed behind the select and registered, together
with the path metrics and the survivors' post-cursor sums.

The four metrics of one error share most of their logic. In quarter LSBs ``16·L(a)`` is ``32·a``
less a constant, which leaves the low five bits of the error alone. A metric below 63 therefore needs
the error's upper bits within one small range, and inside it the low bits and their negative give
the metric's low bits for all four symbols. Ahead of the decision each error is reduced to these
fields (13 bits: the range test, five upper bits, a zero test and the two low parts), so that behind
the select only a five-bit subtraction of the symbol and the saturation remain. Forming all 64
metrics ahead of the decision, as release 1.0 did, took 40,000 logic cells a tile and 44% of its
power; the chosen-error form takes 29,000 cells and 2.8 mW a tile less at global route (run 114).

The post-cursor part ``h3·X3 + h4·X4 + h5·X5`` of each survivor is formed one step earlier and
registered as a sum, rather than kept as three symbols and added in the error path. This takes a
multiple select and a carry-save level out of the branch-metric path, and at ``O = 18`` it gave
69,700 cells and −65 ps of slack before repair, against 88,900 cells and −405 ps for three
registered symbols. The loop holds the path-metric add, the four-way compare, these selects and
the metric step behind the error select. Warm-up steps mask the coefficients whose symbols lie
before the window's start.

The survivor memory is a register exchange. The ``K`` kept symbols sit at fixed positions, and each
position is clock-gated until the step that writes it and after the window's last step. The wide
exchange uses the decision registered one cycle later, so only the path metrics, the branch
metrics of the chosen errors and the post-cursor sums load the decision in the loop. The last exchange is folded
into the result select, which picks the survivor of the least final metric into the engine's result
register.

The reference paper on reduced-complexity Viterbi detectors (Fettweis, Karabed, Siegel and Thapar,
*Reduced-complexity Viterbi detector architectures for partial response signalling*, section II)
shifts branch metrics across the compare to reach a compare-select-add loop. That needs metrics that
share terms across states, which per-survivor history and the absolute value remove. For example,
with metrics 0 and 5 and branch metrics 20 and 3, add-compare-select keeps state 1 (sum 8) and a
compare-first loop keeps state 0 (sum 20). The loop therefore stays add-compare-select.

Tile
----

A tile holds its input register, ten engines, two coefficient banks, the output assembly and its
output register. Every tile input is registered at its pin, the sample pins after an AND gate with
the input register's enable, and every output comes from a register.

* The input register (600 bits) is clock-gated to the ``Q + 2`` words that the tile reads.
* ``coef_data`` and ``coef_load`` have a register of their own that is never gated, because a
  coefficient marker can come with a word that the tile does not read. A new set is written into the
  idle bank, and every window that starts with or after the marker's word uses it.
* The output assembly ORs each engine's result bits into ``Q`` words of 200 bits at fixed positions.
  The tile output is zero outside those ``Q`` cycles of each round.

The tile's schedule follows ``smp_start``, a pulse in the cycle in which the tile's ``smp_data``
carries word ``Q·t − 1`` (mod ``P``). Tile ``t`` reads words ``Q·t − 1`` to ``Q·t + Q`` in the ``Q + 2``
cycles from that one on. A word at the tile's ``smp_data`` in the cycle sampled at edge ``n`` gives
its decisions at the tile's ``dec_data`` sampled at edge ``n + W + 4``.

Spine
-----

The spine holds the sample port register at its west end, the distribution bus with one mid-spine
register bank, the decision collection and the decision port register at its east end. Tiles 0 to 7
form the west half (columns 0 to 3) and tiles 8 to 15 the east half (columns 4 to 7). Tile ``t`` sits
in column ``t div 2``, north of the spine for even ``t`` and south for odd ``t``.

* Samples go from the port register straight to the west tiles, and through the mid-spine register
  to the east tiles. Every sample input and ``smp_valid`` meet a register and no gate first: the
  sample window leaves each input about 300 ps of the cycle at SS and must still meet hold at FF.
  Twenty copies of the registered valid flag, each ANDed with a registered copy of the reset stage,
  zero the samples of an invalid word, or of a word that arrives in reset, after the register.
* Decisions are collected as an OR of the tile outputs. The west half's OR is registered at
  mid-spine, then ORed with the east half's at the decision port register.
* The scheduler is a modulo-``P`` word counter that drives the sixteen strobes, each timed for its
  tile's half.
* The coefficient path carries the committed set and its marker with the same pipeline delay as the
  sample word, to every tile.
* The spine's centre also holds the AXI4-Lite slave with the staging and committed registers, the
  valid delay line and the reset synchronizers.

Coefficient update
------------------

Software writes α and h2 to h5 into staging registers and then writes the commit bit. An accepted
commit copies the staged set into a committed copy in the AXI domain, and sends it into the core
with a marker on a definite word ``m_c``: the word that the sample port register captures two clk
edges after the commit's write handshake. Every window whose first sample lies in word ``m_c`` or
later uses the new set, and every earlier window keeps the old one. So a change falls between two
windows for the whole block, and the reference model predicts the first window that uses it.

A commit is refused with SLVERR while the previous set is still in use, which is for 64 clk cycles
after the accepted commit's handshake, and while the core is in reset. The interface description
gives the exact rules.

Clocks, resets and modes
------------------------

========= ============ ======================================================
Clock     Period       Source
========= ============ ======================================================
clk       941.176 ps   port, south edge centre
axi_clk   1882.353 ps  port, south edge centre, half rate, rising edges aligned with clk
========= ============ ======================================================

``axi_clk`` is synchronous to ``clk``, so transfers between the two are timed paths and need no
synchronizers. The AXI tree is small, and its root is delayed to match the core tree's arrival at
the configuration registers.

``rst_n`` (core) and ``axi_rst_n`` (AXI) are active low and may be asserted at any time. Each passes
a two-flop synchronizer in its own domain, and every flop then uses a synchronous reset, since no
ASAP7 scan flop has an asynchronous one. The core reset is pipelined to the tiles and released in
order: the tiles first, then the scheduler and the coefficient path, and the sample port register
last. The zero word that the port register holds just before word 0 is word −1. It carries tile 0's
strobe and the first coefficient marker, so window 0 decodes word 0 with the committed set.

* A core reset alone clears the pipeline and ``dec_valid``, and loads the active set from the
  committed copy when it ends. The AXI registers are untouched.
* An AXI reset alone returns the staging registers and the committed copy to their defaults. The
  active set and the data path are untouched.
* No port accepts a transfer while the logic behind it is in reset.
* Datapath flops (window buffers, survivors, branch metrics) have no reset.

The modes are func and shift. In shift, ``scan_en`` is 1 and both clocks run at 100 MHz. Every clock
gate takes ``scan_en`` on its test enable.

Port timing and clock insertion
-------------------------------

The port budgets of the statement of work count from the mean clock arrival at the port registers,
not from the ``clk`` pin. Sample inputs are thus constrained 612 ps after the clock reaches the
sample port registers, and decision outputs must be stable 424 ps before the next such arrival.
Chip integration must balance the equalizer's output registers and the FEC decoder's input
registers to the clock arrival at these port registers. The measured insertion delay from the
``clk`` pin to them, per corner, is given in the integration notes. The tile is constrained the same
way at its own pins.

Floorplan
---------

The die is about three times as wide as tall. Eight tiles sit north of the spine and eight south, in
columns 0 to 7 from west to east, with channels of about 6 µm (at most 12). The spine is a
full-length strip whose height is set by its wiring, about 870 east-west signals on M4 and M6 beside
its power vias. Samples enter at its west end and decisions leave at its east end, so the data flows
one way. The mid-spine registers, the configuration registers and the clock root sit at its centre,
fed from the south edge through the channel between the fourth and fifth south tiles.

Tiles are placed R0 in the north row and MX in the south row, so each faces the spine with its south
edge. All tile signal pins are on that edge, on M5 and M3. Inside a tile the input register lies
along that edge, the sample trunk feeds the engine rows, and results return to the output assembly
at the same edge.

The tile is sized from its scan netlist at 58% starting utilization. Scan, the clock tree and repair
then add 8 to 24% of cell area. Layers are M1 to M6 in the tile and M1 to M7 at the top. M8 and M9
carry only power.

Power and clock distribution
----------------------------

A tile has M1 and M2 rails, M5 and M6 straps, and its supply pins on M6. The top adds M7, M8 and M9
straps over the whole die, joined to the tiles' M6. The package bumps are assumed to lie over the
block at 50 µm for each rail and are fed over their pad footprint on M9. We expect 0.2 to 0.4 W at
the typical corner, 1 to 2 W/mm². The 3% static drop is split as 0.5% inside the tile and 2.5% in
the top grid, because the drops of the two levels add.

The top clock enters at the south centre and runs north to the spine centre. A trunk that is
mirror-symmetric about the centre feeds the spine's register groups and the sixteen tile clock pins.
The top tree counts each tile's own insertion delay at its pin, so that spine and tile registers are
clocked together. Flat timing across both levels checks it.

Power recovery plan
-------------------

Release 1.0 takes 459.6 mW at TT on the workload (run 111): 16 tiles of 26.8 mW and a spine of
30.6 mW. The breakdown of that layout by cell class and unit is ``doc/reports/power_breakdown_1.0.txt``
(``scripts/power_breakdown.py`` on sign-off's per-instance power tables; a logic cell counts to the
unit of the register whose next value it computes). A 10% cut is 46 mW, and 429 mW of the macro is
in the tiles, so the tile must give most of it. The three largest causes, the fix of each, what it
should save and what it costs:

1. **The trellis loop of every engine.** The add-compare-select cone holds 63% of the tile
   (16.9 mW: 11.8 mW of logic, 4.4 mW in 2,200 loop registers clocked every cycle at about
   2 µW each). It forms all 64 branch metrics of a step before the decision picks 16 of them,
   and compares four sums into each state. Leakage is 0.3% of the tile, so threshold swaps give
   nothing, and the layout tool's power recovery, which swaps thresholds and downsizes cells on
   paths with slack, gained 0.02% at global route (run 113, attempt A). The fix is in the RTL:
   form the 16 kept metrics from the four post-cursor sums after the decision instead of 64 before
   it, which removes up to three quarters of the metric logic (an estimated 2 to 4 mW a tile, 30 to
   60 mW at the macro) but puts the metric arithmetic behind the decision inside the one-cycle loop.
   The tile's setup margin at SS is +30.5 ps, far less than that arithmetic, so the loop would need
   to be re-timed (a second cycle for each step and twice the engines, or a look-ahead form), which
   costs area and may cost latency. It is the only cause large enough for 10% on its own.
2. **Sample wires that switch in every cycle for words that few registers take.** A tile takes 2 of
   the 32 words of a round, but its 600 sample pins change in every cycle: the buffers and hold
   buffers behind them take 1.4 mW a tile (22 mW at the macro). In the spine the distribution's
   buffers take 21.1 mW, 69% of the spine, because the west half's wires and their branches to
   eight tiles change with every word. Fix in the tile: pass the sample pins through an AND with
   the input register's enable, so that the wires behind it switch only for the words it takes;
   function, latency and the tile's pins stay as they are, and the AND adds one gate to paths with
   over 130 ps of setup slack. At global route this saved 0.82 mW a tile, 3.0% (attempt C: 13 mW
   at the macro). Fix in the spine: give the west tiles a gated register of their own at the west
   end, so that their branches change only in the 16 words they read; an estimated 3 to 5 mW for
   600 more flops and a second set of 600 wires along the west half of the spine, whose busiest
   layer is at 44%.
3. **Clock trees and hold buffers.** The tile's clock tree takes 2.6 mW and its hold buffers 0.8
   mW (3.4 mW a tile, 54 mW at the macro), the spine's 1.5 and 2.0 mW. 42% of the tile's hold
   buffers are BUFx4, which take two to three times the power of a BUFx2 for a like delay, and
   the flow repairs hold against a 10 ps margin (``HOLD_SLACK_MARGIN``) on top of the SDC's 8 ps
   hold uncertainty, which leaves +7.9 ps at sign-off beyond that uncertainty. A 5 ps margin
   saved 0.09 mW a tile at global route (attempt B, 0.3%, with 3.7 ps less hold slack at the
   flow's FF corner); barring BUFx4 from the repair saved 0.13% (attempt D), since more, smaller
   buffers were needed. The clock trees' own share is bound by the 7,967 flops' clock pins; a
   tree of BUFx8 and BUFx4 with a 30 ps skew bound saved 0.28 mW a tile (attempt E, 1.0%), for a
   tree 20 ps longer at SS, which the top's trunk balance must follow, and 10 ps of setup at
   global route.

Release 1.1 carries fix 1 in a form that keeps the one-cycle loop: the errors, not the metrics,
are selected by the decision, reduced ahead of it to the few bits that the four metrics of an error
share, so only a five-bit step and the saturation stand behind the select (section Engine). With
the tile's half of fix 2 and the smaller clock tree of fix 3 it took the tile from 26.8 to 23.1 mW
and the macro from 459.6 to 398.2 mW at sign-off (runs 114 and 115). The spine's west register and
the smaller hold margin were not needed and were not made.

Each change is judged at global route with ``make tile-power-stage`` on the workload's activity:
sign-off's activity for a change that keeps the netlist's names, and the stage netlist's own
gate-level run of the workload for an RTL change (run 113). An RTL change keeps the function bit
for bit, enters the design review table, and is proved equal by sign-off's rtl and equiv checks on
the new layout.

Test
----

Flops are scan flops, and SDFHx1's inverted output makes chains invert. Each tile has eight chains,
stitched by location after global placement. At the top the chains of the four tiles of each half
row are joined in series (32 chains), the spine's core-domain flops follow these chains, and the
AXI-domain flops form a 33rd chain. A shift simulation flushes every chain.

The spine's flops follow the tiles' chains rather than head them, so that every tile input is wired
as the RTL wires it: with the spine's flops at the heads, the first tile of each half row took its
scan inputs from spine flops that the RTL does not show, and sign-off's equivalence checks failed
on those 32 tile inputs. The tile chains run from the half rows' outer tiles to the centre, so
their scan inputs enter at the south edge under the outer tiles, and the scan outputs, ``scan_en``
and the AXI chain's input at the south centre. Every scan output, in the tile and at the top,
leaves through an AND gate with ``scan_en`` and then a buffer of its own, so that it is 0 in
functional operation, as the RTL ties it, and never unknown after reset, although most chains end
on flops without reset.

Verification
------------

A bit-exact Python model (``model/``) comes first and writes the testbench's vectors into
``tests/cases/``. It is itself checked against a brute-force search over short windows. The
self-checking top-level testbench is written from this specification and the interface description.
Its runs are listed in the testbench's own file and cover:

* a sustained workload at 100 symbols per cycle, which prints the measured symbols per cycle and
  gives the activity for power;
* coefficient commits at several stream positions, and a commit refused while busy;
* each reset alone in mid-traffic, and an AXI access in the first cycle after each reset;
* valid gaps, with both edges of each gap checked;
* full-swing 1+D (α = 4.0) random symbols with zero noise, where every decision must be right;
* extreme samples and coefficients, and metric ties.

Every run prints the measured latency. The tile has a bench of its own, fed from the model at the
tile's ports, for its mutants and netlist simulation.

Sizing
------

The first synthesis of the tile counted 61,700 cells at ``O = 12`` and 69,330 at ``O = 18`` (run
record *Tile sizing at both overlaps*). Both lie far above the statement of work's 25,000 cells, and
12 is nearer, so the design uses ``O = 12`` and its latency is 39 cycles. The planned size is
corrected to the count, about 62,000 cells and 8,600 µm² of scan netlist a tile. With the spine the
block holds about one million cells after layout.

The outline is derived from the scan netlist of the released tile. In release 1.1 that netlist
holds 7,758.9 µm² of cells, so 58% starting utilization needs 13,377 µm² of core. A core 1.15 times
as tall as wide, on the 0.054 µm site and the 0.27 µm row, is 107.892 × 124.200 µm, and 1.08 µm to
each die edge gives a tile of 110.052 × 126.360 µm (13,906.2 µm²). The top is two tile rows around a
49.95 µm spine with 2.16 µm to the north and south edges, 306.990 µm tall, and eight tile columns
with 3.024 µm to the west and east edges, six 6.048 µm channels and one 11.664 µm centre channel,
934.416 µm wide (286,856 µm², 3.04 to 1). Both outlines are fixed settings of the layout, set again
only when a release changes the tile's netlist. Release 1.0's tile, whose scan netlist held
8,643.4 µm² of cells, was 116.046 × 133.110 µm, and its top 982.368 × 320.490 µm; the branch
metrics formed after the decision took the tile's cells down by 15% (run 114), and the outlines
followed.
