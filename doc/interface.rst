jadeite-dfse interface
======================

This is what is seen at the ports of ``dfse`` and of its hardened tile ``dfse_tile``, cycle by
cycle, and what the configuration registers do. It is written to verify from. Function and schedule
are in the specification (*jadeite-dfse specification*).

Top-level ports
---------------

=============== ======= ====== ======== ====================================================
Port            Width   Dir    Clock    Function
=============== ======= ====== ======== ====================================================
clk             1       in              core clock, 941.176 ps
axi_clk         1       in              AXI clock, twice the core period, rising edges aligned
rst_n           1       in     (async)  core reset, active low
axi_rst_n       1       in     (async)  AXI reset, active low
smp_data        600     in     clk      100 samples, sample ``i`` in ``[6i+5:6i]``, two's complement
smp_valid       1       in     clk      the word on ``smp_data`` is real
dec_data        200     out    clk      100 decisions, decision ``i`` in ``[2i+1:2i]``, Gray coded
dec_valid       1       out    clk      the word on ``dec_data`` is real
s_axi_awaddr    12      in     axi_clk  write address
s_axi_awvalid   1       in     axi_clk
s_axi_awready   1       out    axi_clk
s_axi_wdata     32      in     axi_clk
s_axi_wstrb     4       in     axi_clk
s_axi_wvalid    1       in     axi_clk
s_axi_wready    1       out    axi_clk
s_axi_bresp     2       out    axi_clk  00 OKAY, 10 SLVERR
s_axi_bvalid    1       out    axi_clk
s_axi_bready    1       in     axi_clk
s_axi_araddr    12      in     axi_clk  read address
s_axi_arvalid   1       in     axi_clk
s_axi_arready   1       out    axi_clk
s_axi_rdata     32      out    axi_clk
s_axi_rresp     2       out    axi_clk  00 OKAY, 10 SLVERR
s_axi_rvalid    1       out    axi_clk
s_axi_rready    1       in     axi_clk
scan_en         1       in              scan shift enable, 0 in functional mode
scan_in         33      in              scan chain inputs
scan_out        33      out             scan chain outputs
=============== ======= ====== ======== ====================================================

The slave has no AxPROT inputs, since every register is open to every master. The scan ports are
declared in the RTL and wired when the chains are stitched in the layout. In the RTL ``scan_out`` is
zero. In the layout each scan output leaves through an AND gate with ``scan_en`` and a buffer, so it is
zero whenever ``scan_en`` is 0 there too.

Stream timing
-------------

Clock edges are counted from the first rising ``clk`` edge at which the core's reset synchronizer
samples ``rst_n`` high, which is edge 0. The sample port captures word 0 at edge 8, and word ``m`` at
edge ``8 + m``. Every cycle carries a word, valid or not. The decisions of word ``m`` are sampled on
``dec_data`` at edge ``8 + m + L``, where ``L`` is the latency (55 at ``O = 18``, 39 at ``O = 12``),
and ``dec_valid`` at that edge equals ``smp_valid`` as sampled with word ``m``.

* A word sampled with ``smp_valid`` low is decoded as zero samples, and its decisions come out as
  zero with ``dec_valid`` low.
* Words sampled before edge 8 are dropped, and count as zero samples.
* ``dec_data`` is zero whenever ``dec_valid`` is low, at every edge.

For example, with ``L = 55`` and ``rst_n`` sampled high first at edge 0, a word driven so that it is
sampled at edge 108 is word 100, and its decisions are sampled at edge 163.

Core reset
----------

``rst_n`` must stay low for at least 8 ``clk`` cycles. Let edge ``a`` be the first edge at which it
is sampled low.

* Until edge ``a + 4`` the decisions of the earlier stream still come out as section Stream timing
  gives. From edge ``a + 5`` until edge ``8 + L`` after the release, ``dec_valid`` and ``dec_data``
  sample as zero.
* Everything in the pipeline is lost, and after the release the stream starts again at word 0 with
  zero history before it, as after power-up.
* When the core leaves reset, the active coefficient set is loaded from the committed copy as it
  stands after edge 6 of the release, and every window of the new stream uses it until the next
  accepted commit.
* The AXI slave keeps working, and its registers keep their values.

AXI4-Lite slave
---------------

Transfers are single beats. The slave handles one write and one read at a time, and the two
channels are independent.

* Write: when ``s_axi_awvalid`` and ``s_axi_wvalid`` are both sampled high at an ``axi_clk`` edge and
  no write response is pending, the slave raises ``s_axi_awready`` and ``s_axi_wready`` together for
  one cycle, so the handshake completes at the next edge. The register changes at that handshake
  edge. ``s_axi_bvalid`` rises in the following cycle and stays high, with ``s_axi_bresp``, until
  ``s_axi_bready`` is sampled high.
* Read: when ``s_axi_arvalid`` is sampled high and no read response is pending, ``s_axi_arready``
  rises for one cycle and the handshake completes at the next edge. ``s_axi_rvalid`` rises in the
  following cycle and stays high, with ``s_axi_rdata`` and ``s_axi_rresp``, until ``s_axi_rready``
  is sampled high. ``s_axi_rdata`` holds the register's value as it was just before the handshake
  edge.
* A response still counts as pending at the edge at which ``s_axi_bready`` (``s_axi_rready``) takes
  it, so a request sampled there gets its ready one cycle later.
* A write is refused with SLVERR, and changes nothing, when its address is not a writable register,
  when ``awaddr[1:0]`` is not zero, or when ``s_axi_wstrb`` is not 1111.
* A read of an address that is not a register, or with ``araddr[1:0]`` not zero, returns zero data
  with SLVERR.

Registers
---------

Addresses are byte addresses. Unused bits read as zero and are ignored on writes.

======= ================ ====== =========== ===================================================
Offset  Name             Access Reset       Function
======= ================ ====== =========== ===================================================
0x000   ID               RO     0x44465345  block identifier
0x008   CONTROL          WO     0x00000000  bit 0 COMMIT: writing 1 commits the staged set; reads 0
0x00C   STATUS           RO     see below   bit 0 COMMIT_BUSY, bit 1 CORE_RESET
0x010   ALPHA            RW     0x00000008  bits 7:0, staged α (default 2.0)
0x014   H2               RW     0x00000000  bits 7:0, staged h2
0x018   H3               RW     0x00000000  bits 7:0, staged h3
0x01C   H4               RW     0x00000000  bits 7:0, staged h4
0x020   H5               RW     0x00000000  bits 7:0, staged h5
0x030   ALPHA_COMMITTED  RO     0x00000008  bits 7:0, committed α
0x034   H2_COMMITTED     RO     0x00000000  bits 7:0, committed h2
0x038   H3_COMMITTED     RO     0x00000000  bits 7:0, committed h3
0x03C   H4_COMMITTED     RO     0x00000000  bits 7:0, committed h4
0x040   H5_COMMITTED     RO     0x00000000  bits 7:0, committed h5
======= ================ ====== =========== ===================================================

Writing 0 to COMMIT is accepted with OKAY and does nothing. A write to a RO register gets SLVERR.
COMMIT_BUSY reads 1 while a commit would be refused because of an earlier one. CORE_RESET reads 1
while a commit would be refused because the core is in reset.

Commit
------

A commit is a write of 1 to COMMIT. Let its handshake complete at ``clk`` edge ``E`` (an edge of both
clocks).

* It is refused with SLVERR, and changes nothing, when an earlier commit was accepted at an edge
  ``E0`` with ``E − E0 < 64`` and its busy period has not ended. A core reset ends at its edge
  ``a + 4`` the busy period of every commit accepted up to its edge ``a + 3``.
* It is refused with SLVERR when ``E`` lies at or after edge ``a + 4`` of a core reset and before
  edge 8 of its release. At edges ``a + 1`` to ``a + 3`` it may be accepted or refused, and BRESP
  says which. An accepted one then takes effect through the load at the release.
* Otherwise it is accepted with OKAY. At edge ``E`` the committed copy takes the staged values. The
  new set comes into use with the word captured by the sample port at edge ``E + 2``, that is word
  ``m_c = E − 6`` in the stream counting of section Stream timing. Every window whose first sample
  lies in word ``m_c`` or later uses it.

For example, at ``O = 18`` a commit accepted at edge 108 takes effect from word 102, whose first
symbol is 10,200. Window 340 starts at symbol 10,190 in word 101 and keeps the old set. Window 341
starts at symbol 10,220 and uses the new one. Word 102 is not a multiple of 48, so the change falls
in the middle of a round, between two engines of tile 2.

Collisions on one register
--------------------------

========================================= ============================================
Case                                      Outcome
========================================= ============================================
Read and write handshakes of one register the read returns the value before the write
at the same edge
Commit at the same edge as a read of a    the read returns the value before the commit
committed register
Staging write after an accepted commit    changes only the staging register; the new
                                          value goes into use at the next commit
Commit while an earlier one is busy       SLVERR, nothing changes
Commit during a core reset                SLVERR (see section Commit)
Core reset during a busy period           busy ends at edge ``a + 4`` (section Commit)
AXI reset during a busy period            busy goes on; an AXI reset never shortens it
========================================= ============================================

There is only one write channel, so two writes never meet in one cycle.

AXI reset
---------

``axi_rst_n`` must stay low for at least 4 ``axi_clk`` cycles. Let ``b`` be the first ``axi_clk``
edge at which it is sampled low. No ready samples high from edge ``b + 2``, so no request is
accepted as the reset acts. A response still valid at ``b + 2`` is taken there if its ready is high
and is dropped otherwise, and from ``b + 3`` every ready and valid output samples low. A request
sampled at edge ``b`` or earlier may still complete at ``b`` or ``b + 1``, and its response is
dropped unless it is taken by ``b + 2``, so a master that is not reset with the slave must have no
transfer outstanding when it asserts ``axi_rst_n``. At edge ``b + 2`` the staging registers and
the committed copy return to their defaults. The active set in the core and the data path are
untouched, and the stream goes on undisturbed.

After the release, count ``axi_clk`` edges from the first at which ``axi_rst_n`` is sampled high
(edge 0). The slave samples its request channels from edge 2 on. A request whose valid signals are
high at edge 2 completes its handshake at edge 3. An earlier one waits, as AXI allows, and the
master must hold it.

Tile ports
----------

================ ====== ====== ====================================================================
Port             Width  Dir    Function
================ ====== ====== ====================================================================
clk              1      in     core clock
rst              1      in     synchronous reset, active high, registered at the pin
smp_data         600    in     the sample word, as at the top
smp_start        1      in     high in the cycle whose word is the tile's first (``Q·t − 1`` mod ``P``)
coef_data        40     in     {h5, h4, h3, h2, α}, 8 bits each, α in bits 7:0
coef_load        1      in     the set on ``coef_data`` comes into use with this cycle's word
dec_data         200    out    the tile's output words, zero in every other cycle
scan_en          1      in     scan shift enable
scan_in          8      in     scan chain inputs
scan_out         8      out    scan chain outputs
================ ====== ====== ====================================================================

Tile timing counts the word on ``smp_data`` at the edge at which the tile samples it. A word sampled
at edge ``n`` gives decisions sampled at edge ``n + W + 4`` on the tile's ``dec_data``, where
``W + 4`` is 52 at ``O = 18`` and 36 at ``O = 12``. ``smp_start`` is sampled with the tile's first
word, and the tile then reads that word and the next ``Q + 1``. ``coef_load`` is sampled with the
word ``m_c`` of section Commit, and every window of the tile that starts in that word or later uses
the new set. After ``rst`` the tile needs one ``coef_load`` no later than its first ``smp_start``, which the
spine sends with word −1. While ``rst`` is high, ``dec_data`` is zero from the second edge on, and a ``smp_start`` or
``coef_load`` sampled with ``rst`` high is ignored.
