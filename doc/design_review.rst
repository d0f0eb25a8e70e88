Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and had only the
statement of work and the plan. Each finding below came with a failing case worked by hand, and the
plan was corrected before the RTL was written. A second review of the plan raised the port-timing
case in row 12. Rows 13 and 14 came from reading the signed-off layouts and their records, and
changed the RTL after its freeze. Rows 15 and 16 came from the power breakdown of release 1.0 and
changed the RTL for release 1.1 without changing its function. The last column names the test or run that shows the fix holds,
and its state at the time of writing.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 26 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - At 8 LSB per level a run of +3 in a 1+D target expects 48 and clips at 31, so the path
       +3, +1, +3, +1 costs less than the true one and half the decisions are wrong without noise.
     - serious
     - Main cursor of 4 LSB per level. Outer levels at ±12, a 1+D target peaks at ±24.
     - Bench run ``full_swing`` (α = 4.0, full-swing random symbols, zero noise). The model asserts
       at generation that every decision is the sent symbol, and the bench compares the RTL with it.
   * - 2
     - Counting both mid-spine registers gives 56 stages, but every word crosses one (55). A valid
       delay of 56 makes ``dec_valid`` lag its data by one cycle at every gap.
     - serious
     - Latency is ``W + 7`` (55 at O = 18). The valid delay takes its length from the same
       parameter as the data path.
     - Bench run ``valid_gaps`` checks both edges of each gap, and every run prints the latency it
       measures.
   * - 3
     - With y = 31, every coefficient at −32.0 and an all-+3 survivor the error is about 500 LSB,
       which wraps in 11 bits and gives a small metric where 63 is due.
     - minor
     - The error is exact, or clamped to ±75 LSB, before the absolute value.
     - Bench run ``extremes``, and the model's unit test of that case.
   * - 4
     - Compare-select-add is not valid for per-survivor absolute metrics. With metrics 0 and 5 and
       branch metrics 20 and 3, add-compare-select keeps state 1 (8) and compare-first keeps
       state 0 (20).
     - minor
     - The loop stays add-compare-select.
     - The model's test against a brute-force search over short windows, which includes this case.
   * - 5
     - The coefficient marker rides the sample word, but a tile's sample register is gated to the
       words it reads. A marker on word 20 reaches only tiles 6 and 7.
     - serious
     - ``coef_data`` and ``coef_load`` have a tile register of their own, never gated.
     - Bench run ``commit`` (commits at several stream positions, against a model that switches
       at one window for the whole block) and the tile bench's ``tile_commit``.
   * - 6
     - Window 0 starts in word −1 while tile 0 is still in reset, so output word 0 after a core
       reset comes from a stale result register and the first marker comes too late.
     - serious
     - Reset released in order: tiles, then scheduler and coefficient path, then the sample port.
       Word −1 carries tile 0's strobe and the marker.
     - Bench run ``core_reset``, which checks output word 0 after a reset in mid-traffic.
   * - 7
     - A core reset loaded the active set from the staging registers, so a half-written set went
       into use without a commit.
     - serious
     - A committed copy in the AXI domain, written only by an accepted commit, feeds the core at
       reset end. Commits are refused while the core is in reset.
     - Bench run ``core_reset`` (partial staging write, core reset, decisions from the committed
       set, commit during reset refused).
   * - 8
     - The loop with the absolute value inside arrives near 1,060 ps in LVT at SS and misses even in
       SLVT, which would also break the 25% SLVT share.
     - serious
     - All 64 branch metrics formed one step ahead. The decision selects sixteen, and the loop is
       add-compare-select only.
     - Tile placement at SS with scan flops, clock gates and OCV, and the SLVT share at both
       levels (run records).
   * - 9
     - Costing flops as plain flops sized the tile at 9,300 µm². Scan flops fill 64% of that before
       scan, clock tree and repair growth.
     - serious
     - Tile sized from the scan netlist at 58% starting utilization.
     - First synthesis with scan flops, and the floorplan check script at placement.
   * - 10
     - A 2% IR share for the top leaves no margin at 1 to 2 W/mm² with bumps at 50 µm fed at single
       points.
     - serious
     - Split 0.5% tile and 2.5% top. Bumps fed over their pad footprint.
     - ``signoff`` ir at both levels, with the bump sources in the top's configuration.
   * - 11
     - A 40 µm spine holds about 890 horizontal tracks for 870 bus wires before the spine's own cells
       route.
     - minor
     - Spine about 50 µm, final height from global route.
     - Top global route with no overflow, and the track-use report for the spine and channels.
   * - 12
     - Port delays given to the ``clk`` pin ignore the clock insertion delay. With 400 ps of
       insertion, hold repair adds 400 ps to every sample input, and in the switch, where the
       equalizer's registers are balanced with the port registers, samples arrive at 1,012 ps
       against a 941 ps period. Decisions keep only 89 ps for the flop and output buffer.
     - serious
     - Port delays count from the mean clock arrival at the port registers (``at_mean_arrival``),
       at the tile too. Chip integration balances to the port registers, and the integration notes
       give the insertion delay per corner.
     - The constraints of both levels, and sign-off's clocks and sdc checks, which hold port
       registers within 30 ps of the mean arrival and the budgets to that arrival.
   * - 13
     - ``smp_valid`` reached its registers through an AND gate with the reset stage and the port
       buffer that a port meeting logic needs, inside the sample window of 612 ps of input delay.
       Setup at SS missed by 5.1 ps until an SLVT port buffer went in (run top 108).
     - serious
     - ``smp_valid`` goes straight into its twenty registers, and a word that arrives in reset is
       dropped after them by a registered copy of the reset stage. The top's hold buffers are LVT.
     - Sign-off's slack check on runs 110 and 111, the top's bench (cycle-exact behaviour), and
       run 109's input slacks.
   * - 14
     - The window buffer's read index runs past the last entry in cycles whose sample nothing uses,
       so the RTL reads an unknown and equivalence had to take it as don't-care. Without that
       setting the job gave no answer in 1,405 s.
     - minor
     - The read is bounded and reads zero outside entries 1 to ``W − 3``. The equivalence jobs
       take no don't-care from the RTL.
     - The flow's equivalence job of the tile (run 109) and sign-off's equivalence check (runs 110
       and 111).
   * - 15
     - Release 1.0 takes 459.6 mW at TT on the workload, 10% over the 413.6 mW that release 1.1 is
       to reach. 63% of the tile is the add-compare-select cone: 40,004 logic cells a tile form all
       64 branch metrics of a step, of which the decision keeps 16.
     - minor
     - The decision selects each new state's chosen error as 13 shared fields, and its four metrics
       are formed behind the select, inside the loop. The errors are ``A(s) − B(p)``. The loop met
       +13.9 ps at SS at global route (run 114).
     - The tile and top benches (bit-exact decisions against the model), the flow's equivalence
       job of the synthesized tile against release 1.0.1's RTL (``make tile-equivalence-previous``,
       same registers), and sign-off's rtl and equiv checks of release 1.1.
   * - 16
     - A tile takes 2 of the 32 words of a round, but its 600 sample pins change in every cycle,
       and the buffers and hold buffers behind them took 1.4 mW a tile in release 1.0.
     - minor
     - The sample pins pass an AND with the input register's enable, so the wires behind it switch
       only for the words that the tile takes. The tile's pins and latency are unchanged.
     - The same benches and equivalence jobs as row 15.
