Verification plan
=================

The design is checked by two self-checking testbenches that replay vectors written by the reference
model (``model/``) into ``tests/cases/``. The top-level testbench ``dfse_tb`` drives the ports of
``dfse`` and the tile testbench ``dfse_tile_tb`` those of one ``dfse_tile``. Both were written from
the specification and the interface description, not from the RTL. The vector format is described
with the cases.

A run is selected with ``+case=NAME`` and reads ``tests/cases/NAME/``. ``+period_ns`` sets the
``clk`` period (0.941176 ns by default), and ``axi_clk`` runs at twice that period with its rising
edges on the even ``clk`` edges. Line ``t`` of a case holds the inputs sampled at ``clk`` edge
``t``. The testbench drives it a quarter period after edge ``t − 1`` and reads the outputs a quarter
period before edge ``t``, so nothing it does shares a time step with a clock edge. A run prints
``BENCH PASS`` as its last line only when every check passed and at least one valid decision word
was compared. Otherwise it prints the first ten errors with their edge, expected and received
values, and ends with ``BENCH FAIL``. A watchdog ends a run 256 cycles after its last line is due.

Runs
----

The cases come from the model at the chosen overlap. Each top-level run reads one case folder.

====================== ===========================================================================
Run                    What it covers
====================== ===========================================================================
workload               a sustained stream with every word valid, measured for throughput, and the
                       activity for power
commit                 coefficient commits at several stream positions, and a commit refused while
                       the previous one is busy
core_reset             a core reset in mid-traffic, with AXI accesses going on, an AXI access in the
                       first cycle after it, and a commit during the reset
axi_reset              an AXI reset in mid-traffic while the stream goes on, and a request raised
                       before the slave leaves reset
reset_edges            STATUS read at the first ``axi_clk`` edge after ``a + 3`` of core resets that
                       start 10 and 11 cycles after an accepted commit, and a write and a read
                       raised right after edge ``b`` of an AXI reset and held through it
valid_gaps             gaps in ``smp_valid`` of several lengths, both edges of every gap judged
full_swing             full-swing 1+D symbols (α = 4.0) with zero noise, where every decision is right
extremes               saturated samples and extreme coefficients, where the error must not wrap
ties                   samples that make path metrics tie, where the lower state must win
registers              every register read and written, refused writes and reads, and read and write
                       of one register at the same edge
registers +axi_stress  the same case with the AXI master stressed (below)
patterns               window patterns in all 160 engines, which keep survivors apart to the last
                       step (below)
====================== ===========================================================================

The tile testbench has four runs: ``tile_workload`` (a stream at the tile's ports),
``tile_commit`` (coefficient loads at several words), ``tile_patterns`` (75 rounds of the window
patterns) and ``tile_resets`` (resets of 1 to 9 cycles in mid-round, strobes and markers on the
first edge after them and while ``rst`` is high). ``scan_en`` and ``scan_in`` are held at 0.

Realistic data lets the four survivors of a window merge within a few steps, so a fault in one
branch metric, in one compare or in the final-state select seldom reaches a kept decision. The
pattern runs avoid this with sets in which α = −16 − (h2 + h3 + h4 + h5). A symbol sequence and
its copy one symbol lower then expect the same samples once every tap reaches inside the window,
and two or three survivors run side by side to the last step with metrics a few units apart. For
example, with α = −18 and h5 = 2, every window that follows −1, −1, −1, −1, +3 leaves state 3 on
its best survivor three units ahead of its copy, so a first-step branch metric of state 3
that is too large by more than that changes every kept decision of the window. The styles and
their order are in the cases' own description, and the generator checks that at least a quarter of
the windows keep survivors apart.

A strobe or marker sampled at an edge at which ``rst`` is also sampled high is not accepted. The
bench takes this from the specification (section Clocks, resets and modes, no port accepts a
transfer while the logic behind it is in reset) and the interface description (after ``rst`` the
tile needs a ``coef_load`` no later than its first ``smp_start``). A strobe on the first edge at
which ``rst`` is sampled low starts a round, even after a reset of one cycle.

Checks
------

Every check of the top-level testbench comes from a rule of the interface description. Edges are
numbered as in its section Stream timing, with ``a`` the first edge at which a core reset is
sampled, ``r`` the first edge at which ``rst_n`` is sampled high again, and ``b`` and ``R`` the
same for ``axi_rst_n`` on the even edges.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Check
     - Rule (interface description)
   * - ``dec_valid`` and ``dec_data`` equal the model at every edge the case judges
     - Stream timing, and the specification's function
   * - ``dec_valid`` at edge ``r + 8 + m + L`` equals ``smp_valid`` of word ``m``, and is 0 from ``a + 5`` to ``r + 7 + L``
     - Stream timing; Core reset
   * - ``dec_data`` is zero whenever ``dec_valid`` is low, at every edge from ``a + 5`` of the first reset on
     - Stream timing
   * - ``dec_valid`` is never unknown after the first reset has acted
     - Core reset
   * - The handshake comes at the edge the case gives
     - AXI4-Lite slave; AXI reset
   * - ``s_axi_awready`` equals ``s_axi_wready``, and a ready is high only while its request is
       up (for a write, both ``s_axi_awvalid`` and ``s_axi_wvalid``)
     - AXI4-Lite slave (raised together for one cycle after the request is sampled)
   * - ``s_axi_bvalid`` comes at the edge after the write handshake, never without one
     - AXI4-Lite slave
   * - ``s_axi_rvalid`` comes only after a read handshake, within 32 cycles
     - AXI4-Lite slave
   * - A response held by a low ready stays, unchanged, until it is taken
     - AXI4-Lite slave
   * - BRESP, RRESP and RDATA equal the model
     - Registers; Commit; Collisions on one register
   * - Readies and valids are low from ``b + 3`` to ``R + 2`` (``axi_clk`` edges)
     - AXI reset
   * - Readies and valids are never unknown after the first AXI reset has acted
     - AXI reset

The stream timing checks use no expected file. They take the latency from the overlap
(``L = 8O/3 + 7``) and refuse a case whose latency or valid bits disagree with them. They therefore
judge the valid timing of every word, including the edges that a case leaves unjudged, except
``a + 1`` to ``a + 4`` after each core reset.

The AXI master raises ``s_axi_awvalid`` and ``s_axi_wvalid`` together, or ``s_axi_arvalid``, a
quarter period after the operation's start edge, holds them until the handshake, and keeps
``s_axi_bready`` and ``s_axi_rready`` high. A request is held through an AXI reset, as the master
must. A response still pending when the slave's outputs go quiet is dropped, as the interface allows,
and printed as a note. A request with no handshake within 64 cycles outside reset, or a response
missing after 32, is an error, and so is any operation left open at the end of the run.

With ``+axi_stress`` the master uses the freedom that AXI gives it without moving any handshake
edge of the case, so the same expected edges still hold:

* A write whose channel is free one ``axi_clk`` cycle before its start edge raises ``s_axi_awvalid``
  (even operations) or ``s_axi_wvalid`` (odd ones) a cycle early. A slave that answered one valid
  alone would complete the handshake two edges early.
* An odd operation holds ``s_axi_bready`` or ``s_axi_rready`` low at the first edge of its response,
  when the next operation of the channel starts no earlier than the edge after it. The response
  must stay, and stay unchanged, until it is taken.
* When the next operation is due at the edge after a held response, its request goes up while the
  response is still pending. The slave must not answer it before the response is taken.

The stressed run catches slaves that ignore ``s_axi_bready``, ``s_axi_rready``, ``s_axi_wvalid`` or a
pending response, none of which the plain runs can see.

The tile testbench compares ``dec_data`` with the model at every judged edge. Since ``rst`` is
registered at the pin, it also checks that ``dec_data`` is zero at every edge whose two previous
edges sampled ``rst`` high.

Latency and throughput
----------------------

Latency is measured after every core reset, from the ports alone. The testbench takes the first
edge ``s ≥ r + 8`` at which a valid word is sampled and the first edge ``f > r`` at which
``dec_valid`` is sampled high, and records ``f − s``. It must equal ``L`` and stay within the bound
of 58 cycles, and every run prints the largest as ``FIGURE latency_cycles N``. A valid output word
before any valid input word is an error, and so is a run in which no latency could be measured.

In the workload run the testbench counts the valid output words and the edges from the first to the
last of them, both included, and prints ``FIGURE symbols_per_cycle X`` with X the count times 100
over the edges. A gapless stream gives exactly 100.0.

Scan shift and reset checks
---------------------------

Three checks of our own cover what sign-off leaves to the project. They run with ``make
check-scan-tile``, ``make check-scan-top`` and ``make check-xprop``, build under ``build/checks``, and
use cell models that ``scripts/liberty_models.py`` writes from the kit's Liberty functions (the
clock gate from its kind, since Liberty gives it as a state table).

The scan shift simulation (``scripts/scan_shift.py``) first traces every chain in the netlist, from
``scan_in[c]`` through buffers, inverters, scan flops and, at the top, the tiles' own chains, to
``scan_out[c]``. A two-input gate whose other input is ``scan_en``, through buffers, counts as a
buffer where ``scan_en`` = 1 makes it one: each scan output leaves through such an AND gate. A fork,
a dead end, a chain that ends on another chain's output or a scan flop on no chain stops it there. It then writes a bench that holds ``scan_en`` at 1 and the resets asserted,
clocks the netlist at 100 MHz from an unknown start, and shifts into every chain its own stream: 64
alternating bits, a walking one and pseudo-random bits. The chain passes when its scan output shows
exactly that stream after the traced number of cycles, with the traced inversion, and is unknown
until then. The top runs flat, the spine's netlist with sixteen copies of the tile's (about 1.1
million cells).

=========================== ========= ========================================= ================
Netlist                     Chains    Flops per chain                           Result
=========================== ========= ========================================= ================
Tile, routed (run 111)      8         995 (chain 0, inverting), 996 (chains     pass
                                      1 to 7); 7,967 in all
Top, routed (run 111)       32 + 1    4,024 to 4,059 (chains 0 to 31: four      pass
                                      tile chains, then a segment of spine
                                      flops); 128 (chain 32, ``axi_clk``);
                                      129,391 in all
=========================== ========= ========================================= ================

Chains 1, 3, 5, 7, 8, 12, 16, 18, 21, 26 and 27 invert at the top (run 111), because their flop
count is odd. The top's flush takes 4,315 shift cycles. Until the top's final netlist exists,
``check-scan-top`` takes the placed one; a placed netlist of run 106's first build passed as well.
A copy of the routed tile's netlist whose first scan output gate takes its chain's own data on the
``scan_en`` input stops the trace (``chain 0 has 0 successors``).

The four-state reset check (``tb/dfse_xcheck_tb.sv``) starts ``dfse`` from unknown values with both
resets asserted, releases them at edge 12, and runs 640 ``clk`` edges of traffic: sample words in
random valid runs (unknown data while ``smp_valid`` is low), 86 writes and 87 reads with random
``s_axi_bready`` and ``s_axi_rready``, a core reset alone from edge 240 and an AXI reset alone from
edge 400. Payloads are unknown whenever their valid is low. From edge 5 (``a + 5`` of the interface
description) ``dec_valid`` and ``dec_data`` must be known, and ``scan_out`` with them, since the
interface gives it no edge of its own. From ``axi_clk`` edge 3 (``b + 3``) every AXI ready, valid
and response output must be known, and ``s_axi_rdata`` while ``s_axi_rvalid`` is high. A run with
too little traffic fails as well.

==================================================== =========================================
Design under test                                    Result
==================================================== =========================================
RTL                                                  pass
Spine RTL with the tile's synthesized netlist        pass
Spine RTL with the tile's routed netlist (run 111)   pass
Top's netlist with sixteen routed tiles (run 111)    pass
==================================================== =========================================

Random choices are seeded and drawn every cycle, so every form gets the same stimulus as long as
it behaves like the RTL. All four gave the same 242 valid decision words. The top's netlist
completed one write and one read fewer, because the RTL's slave answered a request at edge 4 of the
unknown start, before the AXI reset had acted, where the netlist's readies were still unknown.
Everything after that edge matched.

Until run tile 5 and run top 106, the routed tile and the top failed on ``scan_out`` alone,
unknown at edges 5 to 51: in functional mode a scan output showed the last flop of its chain, and
six of the tile's eight chains end on datapath flops without a reset (the input register, a window
buffer and a survivor memory), as does chain 32 of the top on an AXI-domain flop. Every scan
output now leaves through an AND gate with ``scan_en`` and a buffer, so it is 0 in functional mode,
as the RTL ties it (run records tile 5 and top 106).

Each check was seen to fail on a bad input, made outside ``rtl/`` and ``build/tile``:

* A copy of the tile's netlist with one scan flop's ``SE`` tied low. The trace passes, and the
  simulation finds chain 0's pattern at no delay (``FAIL: pattern not found at scan_out``).
* A copy with that flop's ``SI`` tied low. The trace stops at the flop before it
  (``chain 0 has 0 successors``).
* A copy of the RTL whose valid delay line has no reset. ``dec_valid`` is unknown from edge 5, and
  the run ends with ``XCHECK FAIL``.

These checks leave out:

* Capture. The shift simulation proves each chain's connection, length and inversion, not the order
  of its flops, and runs without delays, so hold in shift mode is left to static timing.
* Both clocks run in step at 100 MHz in shift mode, so a skew between ``clk`` and ``axi_clk`` is
  not seen.
* The RTL's ``if`` statements treat an unknown condition as false, which the netlist forms do
  not, so only those judge the design's own unknowns fully.

Mutants
-------

Sign-off draws 30 mutants over all modules and 20 in control logic for each level, and needs 26 and
14 of them caught. The draw stays the same while the RTL text does, so the figures below compare
the same mutants before and after the pattern and reset runs were added. Release 1.1 changed the
RTL text and so drew anew, and release 1.1.1 changed the spine's; their survivors are of the kinds
listed below.

=================== ================== ================== ====================================
Level               All modules        Control logic      Runs
=================== ================== ================== ====================================
Tile, before        25 of 30           13 of 20 (fails)   tile_workload, tile_commit
Tile, after         29 of 30           15 of 20           and tile_patterns, tile_resets
Top, before         28 of 30           16 of 20           workload to registers (nine runs)
Top, after          30 of 30           16 of 20           and registers +axi_stress, patterns
Tile, release 1.1   29 of 30           15 of 20           all four tile runs
Top, release 1.1    29 of 30           16 of 20           all eleven top runs
Top, release 1.1.1  29 of 30           17 of 20           all twelve top runs
=================== ================== ================== ====================================

The survivors that the new runs catch, each in one engine only, are:

================================================= ============ ===================================
Mutant                                            Level        Caught by
================================================= ============ ===================================
result select takes the even survivor only        tile         tile_patterns, tile_resets
compare of two sums into state 3, bit 0 stuck     tile         tile_patterns, tile_resets
one branch metric bit 1 inverted                  tile         tile_patterns, tile_resets
post-cursor sum bit 0 lost in one error           tile         tile_patterns, tile_resets
final metrics never loaded                        tile         tile_patterns, tile_resets
input register closed in the first reset cycle    tile         tile_resets
final-state compare of states 3 and 2 stuck       top          patterns
start cycle selects a second branch metric        top          patterns
================================================= ============ ===================================

The top's twelve runs take 12 s together in sign-off's bench check and the tile's four runs 0.2 s
(run 116), against the limit of 40 s.

The mutants that still survive change no output for any input that the interface description
allows, as far as we can see. Sign-off's proof, which starts from any input, did not settle them,
and for the h2 register it cannot, since markers closer than the interface allows do show it.

* A survivor position clock-gated open too early or too late (tile, engines 3 and 9). A position
  takes its state's own symbol in its first cycle, so earlier loads are overwritten, and a load
  after the last step comes at or after the edge at which the result register takes the survivor.
* The constant gate enable ``cycle >= 1`` read as ``cycle >= 0`` (tile, engines 8 and 2, and top,
  tile 5, engine 9). The step counter runs from 1 to W + 2 after a reset and never holds 0.
* The step counter running on past its rest value (tile, engine 3). An idle engine then reloads its
  result register every 64 cycles, but a tile outputs a word only in the round after a strobe, and
  every strobe out of reset restarts the engine, whose result is reloaded before the word is due.
* The h2 register reloaded in every cycle (tile, engine 8). It reloads from the window's own bank,
  which changes during a window only if markers come closer than a window's length. Markers are at
  least the 64-cycle commit busy time apart, except across a core reset, which stops every window.
* The tile output register clocked in every cycle (top, tile 9). Outside its words it takes the zero
  word that it already holds.
* A tile output armed after its first strobe instead of a round later (top, tile 8). The tile then
  drives stale bits in the slots of words −16 and −15, before word 0, where ``dec_valid`` is low and
  the decision port zeroes them.
* An engine result register loaded in every cycle (top, tile 7, engine 7, and in release 1.1's draw
  tile 5, engine 8). Each of these engines has its first sample and its kept symbols in the same
  word (word 2 of the round), so the output register takes its result on the edge after it is
  loaded, and later loads are never sampled.

Not covered
-----------

* Verilator simulates in two states, so the unknown-value checks act only in the four-state
  simulator.
* Back-pressure lasts one cycle at most, and the write address and data are never more than one
  cycle apart, because a case's handshake edges leave no more room.
* No request is raised before edge ``b`` of an AXI reset unless its response is taken by then, so
  a transfer in flight as the reset acts (completing at ``b`` or ``b + 1``, its response dropped
  unless taken by ``b + 2``) is not judged.
* The bench takes the read response at any edge within the timeout and does not judge that
  ``s_axi_rvalid`` rises in the cycle after the handshake.
* Outputs at edges ``a + 1`` to ``a + 4`` of a core reset are only checked for the zero rule and
  for unknown values.
* The scan ports are held inactive. Scan is covered by the shift simulation.
* Every run is at the nominal period. The clock ratio is fixed by the design.
* The tile testbench has no valid signal to follow, so its latency is only checked through the
  model's words. Apart from ``tile_resets`` its cases follow the spine's timing.
* Strobes that come at other than round intervals, and markers closer than the commit busy time,
  are never driven, since the interface description gives no outcome for them.
* The mutants listed above as surviving stay so, because no allowed input shows them.
* Sign-off's proofs of the top's surviving mutants never reach an answer on this machine (15 cores,
  47 GB), so the top's mutant check passes on its raw score alone. Each of its two proofs first
  turns the whole top, sixteen tiles flat, into one netlist. Run alone (``--only mutants -j 1``,
  nothing else heavy beside it, run 112's record), the two ran one after the other and each
  reached 21.5 GB and was stopped by its 15-minute time-out while still preparing that netlist.
  From ``-j 3`` up they start together and need about 43 GB: beside the top's layout or its DRC
  the system stopped one for memory, in run 111, in run 112 and at ``-j 3``. So they fit in memory
  only one at a time, and then not in their time-out; a run with a longer time-out was not tried.
* The window buffer's read is bounded, so the cycles whose sample nothing uses read zero
  (``dfse_window_buffer``, index 0 and above ``W − 3``). The equivalence jobs take every unknown of
  the RTL as a value of its own (``golden_x: free``), and the synthesized tile proves equal under
  it. The same job on the RTL before the bound gave no answer after 1,405 s (run record
  *Closure fixes and trial builds*).
* Release 1.1 forms the branch metrics after the decision (design review row 15). Its synthesized
  tile was compared with release 1.0.1's RTL by the flow's equivalence job
  (``make tile-equivalence-previous``), and the job gave no answer: it stopped at its budget after
  1,238 s with 1,560 register inputs unproved, the 960 branch-metric and 600 sample registers of the
  tile. The old and new next states of the branch metrics agree only while the decision is one-hot,
  which holds in every reachable state (the path metrics spread by less than half their modulus)
  but not in every state, and the sample registers now take zero while their clock is gated. The
  change therefore rests on the benches, which compare every decision with the model, on mutants,
  and on sign-off's equivalence of the layout with the new RTL; no proof of old against new RTL
  was reached.
* The flat timing reads the wires of both levels from OpenROAD's extraction of their final DEFs,
  as sign-off does. The layout tool's own extractor takes no via resistance, and read the top's
  long clock trunk 20 to 30 ps faster at FF than sign-off's.
* The flat timing judges paths between registers; the port paths are the top's own sign-off, since
  the flat session's budget reference is the mean over all registers, tiles included, not the port
  registers' mean that the specification names.
