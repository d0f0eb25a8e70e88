Run 109: closure fixes and trial builds
=======================================

Both levels had passed sign-off in builds made stage by stage (tile 5, top 108), the top with
+0.8 ps of setup at SS. This record covers the fixes made before the one clean build (run 110),
each with its failing case and figures, and the trial builds that decided them. The trial builds
were made from commits on the way, in a build folder of their own, and were not signed off as a
whole.

The commits that this record names were made on a line of history that was not kept; their
changes landed together as commits ecb3116 to 1a82228 (runs table, note on runs 109 and 110), and
run 111 rebuilt that state.

Outline and limits
------------------

The locked limits now hold the outline as a goal on ``die_area_um2`` (at most 15,500 µm² for the
tile and 316,000 µm² for the top), and the lock check failed on the two changed files until they
were copied (``signoff lock``: 0 of 2 locked files missing or changed). The outline used to be
derived from each synthesis. It is now a fixed setting, derived once from the frozen RTL's scan
netlist (8,643.4 µm² at 58%): the tile's die is 116.046 × 133.110 µm (15,446.9 µm²) and the top's
982.368 × 320.490 µm (314,839 µm²), in ``flow/tile/config.mk`` and ``flow/top/config.mk``. The top's
floorplan stops if the tile's LEF differs from the fixed size.

Sample-port setup at SS
-----------------------

Run 108 read -5.1 ps at ``smp_valid`` until the input ECO gave it an SLVT port buffer (+0.8 ps).
The path was the pin, the port buffer that sign-off asks for in front of logic (24 to 29 ps), an
AND gate with the reset stage (41 ps), two hold buffers (64 ps) and a buffer to its 17 registers.
Three causes were fixed in turn, each in a trial build of the top:

* RTL (``dfse_sample_port``): ``smp_valid`` goes straight into its twenty registers, and a word that
  arrives in reset is dropped after them by a registered copy of the reset stage. The port then
  meets only the buffers that repair puts in front of its registers. The top's bench passed 15 of
  15 items on the new RTL.
* The global-route repair's final row buffered 14,358 bus wires that had met and resized 30,641
  cells (5_1_grt.log), even with ``-skip_last_gasp`` or ``-repair_tns 0``. Without buffering it
  resized 410 cells and the spine kept 27,312 cells instead of 41,844.
* The sample inputs carry five or six hold buffers each, and the flow chose RVT ones. An RVT buffer's
  delay at SS is 1.86 to 1.94 times its delay at FF, an LVT one's 1.70 to 1.77 (BUFx2, BUFx4,
  HB1xp67, HB2xp67 in the kit's Liberty), so every picosecond of hold at FF cost more setup at SS.
  The top now uses LVT buffers and delay cells only.
* The input ECO counted a port as buffered only with a single buffer load, and put another buffer
  in front of ``smp_valid``'s repair buffers (-23.3 ps at SS in the second trial). A port loaded by
  buffers alone now counts as buffered.

Input slacks on OpenROAD's extraction and OpenSTA, before the input ECO (``input_setup_SS.txt``,
``input_hold_FF.txt``):

=============================== ================== ================== ===================
Input, corner                   Trial 1: RTL only  Trial 2: no buffer  Trial 3: LVT hold
                                                   at global route     buffers
=============================== ================== ================== ===================
``smp_valid`` setup SS          −6.2 ps            +8.2 ps            +26.1 ps
``smp_data`` worst setup SS     −13.7 ps           −4.1 ps            +14.8 ps
``smp_data`` mean setup SS      −3.4 ps            +4.9 ps            +21.0 ps
``smp_valid`` hold FF           +18.7 ps           +8.3 ps            +10.7 ps
``smp_data`` least hold FF      +9.6 ps            +7.8 ps            +11.1 ps
=============================== ================== ================== ===================

On trial 3, ``signoff --only slack,electrical`` passed with setup +14.8 ps at SS and hold +9.2 ps
at FF, and no SLVT port buffer. The worst port path is a sample input, limited by the sample
window (612 ps of input delay, 5% OCV on about 540 ps of clock against the mean port register,
and hold at FF with a 0 ps minimum input delay).

Window buffer read index
------------------------

The read index runs past the buffer's last entry in cycles whose sample nothing uses, and the RTL
gave an unknown there, which the equivalence jobs took as don't-care. The read is now bounded and
reads zero outside entries 1 to ``W − 3``, and the jobs take the RTL's unknowns as values of their
own (``golden_x: free``). With that setting, the job on the RTL before the bound and its
synthesized tile gave no answer: INCONCLUSIVE (exit 2) after 1,405 s, no relation between the
registers found. On the bounded RTL the synthesized tile proved EQUIVALENT in 42 s.

Extraction correlation
----------------------

The layout tool's extractor takes via resistance neither from the technology nor from the
platform's RC settings: with the platform's via values set on the technology's via layers, it
wrote a byte-identical SPEF of the routed tile, and that change was taken out again. Timed by the
layout tool on the first trial's final tile, three extractions read:

================================ ================ =============
Extraction of the final tile     Setup SS         Hold FF
================================ ================ =============
OpenROAD, vias from setRC.tcl    +29.7 ps         +9.2 ps
Layout tool, default             +24.6 ps         +9.1 ps
Layout tool, ``-lef_res``        +27.5 ps         +5.3 ps
================================ ================ =============

On the third trial's top, the layout tool's timer read +1.9 ps at SS on OpenROAD's SPEF, where
OpenSTA read +14.8 ps on the same wires and sign-off +14.8 ps. Both levels' final reports are
therefore timed in OpenROAD on OpenROAD's extraction (``flow/scripts/report_final.tcl``), as the
input ECO already was. The stages before detailed routing use the platform's estimates, which
include via resistance, and the repair after detailed routing still runs on the layout tool's own
extraction. Run 110 gives the table of routed, final and sign-off slack per level and corner.

The flat timing now reads the tile's wires from OpenROAD's extraction of the tile's final DEF too.
On the layouts of run 108:

======================== ======================== ========================
Flat timing, run 108     Tile wires from views    Tile wires from OpenROAD
======================== ======================== ========================
Distribution SS / FF     +38.7 / +24.5 ps         +41.7 / +24.0 ps
Reorder SS / FF          +36.3 / +61.4 ps         +35.8 / +62.0 ps
Register paths SS / FF   +16.8 / +9.0 ps          +22.7 / +8.9 ps
======================== ======================== ========================

Tool names and the acceptance target
------------------------------------

The flat timing's session command moved into the tool layer (``LAYOUT_COMMAND``), and the
equivalence targets are named after the step (``tile-equivalence``). ``make signoff`` now runs the
acceptance (``scripts/acceptance.py``): both levels to GDS, both sign-off runs, and the own checks
(scan flush at both levels, the four-state reset check on RTL, synthesized, routed and top
netlists, the tile and top floorplan checks, flat timing at SS and FF, track use against capacity
with a 90% bar, the SLVT share of tile and top with its tiles counted, and the IR drop of tile plus
top per rail). The new checks were each seen to fail on a bad input: the SLVT share with a 1% bar,
the IR sum with a 1.9% bar and with a report that holds no ir check, and the track use with a 40%
bar. ``make handoff`` has tests of its own (``scripts/test_handoff.py``).

A build from an empty folder stopped at the top's views, which read the tile's typical Liberty
before anything had copied it. The copy is now a prerequisite of the views.

Not run
-------

The top's trial builds ran no whole sign-off, only trial 3's slack and electrical checks. The
tile of the first trial passed its whole sign-off (SIGNOFF PASS, 28 checks, not a release run); its
final DEF is the one run 110 built again.
