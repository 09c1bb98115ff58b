jaleo-me interface
==================

This is what the encoder pipe sees at the ports of ``jaleo_me``. The function
behind it (candidates, validity, cost and selection) is in the jaleo-me
specification. Samples in every data word are little-endian: sample ``j`` of
a word is bits ``[8j+7:8j]``, at column ``j`` from the word's left edge.

Ports
-----

Every stream is valid/ready: a beat transfers at a rising edge of its clock at
which valid and ready are both high. Every port is registered next to its pin.

===================== ========= ======= ==================================================
port                  direction clock   use
===================== ========= ======= ==================================================
``clk``               in                core clock, 740.7 ps
``reg_clk``           in                register clock, 1,481.4 ps, divided by two from the
                                        source of ``clk`` and phase-aligned with it
``rst_n``             in                core reset, active low
``reg_rst_n``         in                register reset, active low
``src_valid``         in        clk     source rows
``src_ready``         out       clk
``src_data[127:0]``   in        clk     one block row, 16 samples
``src_last``          in        clk     last row of the block
``rec_valid``         in        clk     reconstruction writes
``rec_ready``         out       clk
``rec_data[127:0]``   in        clk     16 reconstructed samples
``rec_addr[11:0]``    in        clk     ``[11]`` row tag, ``[10:4]`` row ``y mod 128``,
                                        ``[3:0]`` word ``(x mod 256) >> 4``
``ref_valid``         in        clk     temporal window fill
``ref_ready``         out       clk
``ref_data[255:0]``   in        clk     32 window samples
``ref_addr[7:0]``     in        clk     ``[7:2]`` row ``y mod 64``, ``[1:0]`` word
                                        ``(x mod 128) >> 5``
``ref_last``          in        clk     last beat of the block's fill packet
``seed_valid``        in        clk     predictor seeds
``seed_ready``        out       clk
``seed_data[63:0]``   in        clk     seed packet beat
``seed_last``         in        clk     last beat of the seed packet
``res_valid``         out       clk     result beats
``res_ready``         in        clk
``res_data[127:0]``   out       clk     one result
``res_last``          out       clk     last beat of the block's results
``res_issue``         out       clk     one cycle high for each group issue
``axil_*``            both      reg_clk AXI4-Lite slave, 12-bit address, 32-bit data
``scan_en``           in                scan shift enable
``scan_in[15:0]``     in                scan chain inputs
``scan_out[15:0]``    out               scan chain outputs
===================== ========= ======= ==================================================

The AXI4-Lite port has ``axil_awvalid``, ``axil_awready``, ``axil_awaddr[11:0]``,
``axil_wvalid``, ``axil_wready``, ``axil_wdata[31:0]``, ``axil_wstrb[3:0]``,
``axil_bvalid``, ``axil_bready``, ``axil_bresp[1:0]``, ``axil_arvalid``,
``axil_arready``, ``axil_araddr[11:0]``, ``axil_rvalid``, ``axil_rready``,
``axil_rdata[31:0]`` and ``axil_rresp[1:0]``. It has no protection signals.

Block order
-----------

Blocks are numbered in the order of their seed packets. Each block has, in
that same order on each port, one seed packet, one source block and one fill
packet. The three streams are independent: the engine may accept them in any
interleaving, and the encoder must never hold a beat of one stream until a
beat of another stream has been accepted. Results leave in block order.

Source rows
~~~~~~~~~~~

A source block is 16 beats, row 0 first, with ``src_last`` on row 15. The
engine counts rows and restarts the count after ``src_last``. A ``src_last``
on any other row is a protocol error, after which the source queue is
undefined until ``rst_n``. Up to eight blocks are queued; ``src_ready`` is low
while the queue is full.

Seed packets
~~~~~~~~~~~~

A seed packet is four 64-bit beats with ``seed_last`` on the fourth. Vectors
and origins are signed 16-bit two's complement, in samples.

==== ========= ===============================================================
beat bits      field
==== ========= ===============================================================
0    [12:0]    block x ``bx`` (bits [3:0] are zero)
0    [13]      codec mode: 0 HEVC SCC, 1 VVC
0    [14]      row tag of the block's CTU row
0    [15]      reserved, zero
0    [28:16]   block y ``by`` (bits [19:16] are zero)
0    [31:29]   reserved, zero
0    [47:32]   temporal window origin ``wx``
0    [63:48]   temporal window origin ``wy``
1    [31:0]    BV search centre x [15:0], y [31:16]
1    [63:32]   BV predictor x [47:32], y [63:48]
2    [31:0]    TV search centre x, y
2    [63:32]   TV predictor x, y
3    [31:0]    pair BV (fixed for every pair candidate) x, y
3    [63:32]   pair TV search centre x, y
==== ========= ===============================================================

The row tag toggles at each new CTU row, also from the last CTU row of one
picture to the first of the next. A packet that ends early or late is a
protocol error: the engine takes beats 0 to 3 by position, ignores any beat
after the fourth and starts a new packet after ``seed_last``.

Reconstruction writes
~~~~~~~~~~~~~~~~~~~~~

A beat writes 16 samples of the IBC region at row ``rec_addr[10:4]`` and word
column ``rec_addr[3:0]``. ``rec_ready`` is high in every cycle outside reset.
``rec_addr[11]`` must equal the row tag of the CTU row that the samples
belong to.

Four rules bind the encoder. Within a CTU row, the beats of one word column
arrive in increasing row order, starting at the top of the CTU, as z-order
and every split order give. A sample is written once per CTU row. Since
``rec_addr`` names no CTU, every write of a CTU is accepted at least seven
edges before the first seed beat of the next block whose CTU reuses its word
columns with the same row tag (two CTUs on in its row, or two CTU rows on).
A write of a new CTU row is accepted only from the ``res_issue`` pulse of
that row's first group on.

Fill packets
~~~~~~~~~~~~

A fill packet is one or more beats, each writing 32 samples of the temporal
window at row ``ref_addr[7:2]`` and word ``ref_addr[1:0]``, with ``ref_last``
on its last beat. Packet ``k`` writes what block ``k`` reads and earlier
packets did not bring. Beats are written in order, so of two beats to one
row and word the later one stays. The window is addressed by picture
position modulo (128, 64). ``ref_ready`` is low while the fill buffer is
full, which happens when a beat waits for an earlier block's reads (see
`Where requests meet`_).

Result beats
~~~~~~~~~~~~

Each block returns 15 beats, in list order BV, TV, pair, and in partition
order 0 to 4 within a list, with ``res_last`` on the fifteenth.

========= ===============================================================
bits      field
========= ===============================================================
[15:0]    vector x (the BV for BV and pair results, the TV for TV results)
[31:16]   vector y
[47:32]   TV x of a pair result, else zero
[63:48]   TV y of a pair result, else zero
[83:64]   cost
[84]      found: the list has a valid candidate
[85]      allowed: zero for pair results of a VVC block, else one
[87:86]   list: 0 BV, 1 TV, 2 pair
[90:88]   partition, 0 to 4
[95:91]   zero
[108:96]  block x
[111:109] zero
[124:112] block y
[127:125] zero
========= ===============================================================

Because ``res_ready`` is registered at its pin, the engine learns whether a
beat was taken one edge late. It therefore raises ``res_valid`` for one cycle
with a beat and, if the beat was not taken, offers it again two cycles later:
a beat can leave every third cycle, 45 cycles for a block, and the neighbour
must take a beat in the cycle in which ``res_valid`` is high.

When found is zero, bits [84:0] are zero. The allowed, list, partition and
block fields are always filled. A vector component is the low 16 bits of the
exact value.

Group issue
~~~~~~~~~~~

``res_issue`` is high for exactly one cycle for each group, the empty group
slot of a block without groups included. It is launched by edge ``i + 1``,
where ``i`` is the group's issue edge, so a testbench that samples at rising
edges sees it high at edge ``i + 2``. A reconstruction beat accepted at edge
``t`` counts as reconstructed for a group when ``i >= t + 7`` and never when
``i < t``; for ``t <= i <= t + 6`` either outcome is correct.

A block's snapshot is taken at or after the issue edge of the previous
block's last group and before the block's first issue edge; the clearing of
frontier columns at a new CTU or CTU row acts one edge after the snapshot. Groups issue in the order
given in the specification, so the testbench can tell the group of each
``res_issue`` pulse by counting.

Registers
---------

The register file is on ``reg_clk``. Addresses are byte addresses; an address
with bits [1:0] not zero is unmapped. Writes take ``axil_wstrb`` byte by byte.
An access to an unmapped address, or a write to a read-only register, returns
SLVERR (``2'b10``), reads zero and changes nothing. Every other access returns
OKAY. Fields not listed read zero.

====== ============= ==== ======== ==============================================
offset register      kind reset    fields
====== ============= ==== ======== ==============================================
0x000  CTRL          RW   0x7      [0] BV enable, [1] TV enable, [2] pair enable
0x004  LAMBDA        RW   0x10     [15:0] lambda
0x010  BV_OFFSET     RW   0x0      [11:0] ``ox``, [27:16] ``oy``, signed
0x014  BV_GROUPS     RW   0x101    [3:0] ``cols``, [11:8] ``rows``
0x018  TV_OFFSET     RW   0x0      as BV_OFFSET
0x01C  TV_GROUPS     RW   0x101    as BV_GROUPS
0x020  PAIR_OFFSET   RW   0x0      as BV_OFFSET
0x024  PAIR_GROUPS   RW   0x101    as BV_GROUPS
0x040  STATUS        RO            [3:0] source blocks queued, a block
                                   counting from the write of its ``src_last``
                                   row until its slot is freed, [5:4] result
                                   blocks held, [6] ``FILL_WAIT`` (release 1.4)
0x044  BLOCKS        RO            blocks whose last result beat has left
0x048  GROUPS        RO            groups issued, empty slots included
0x04C  STALLS        RO            cycles in which a write deadline stalled
                                   the search
0x050  INFO          RO            [7:0] LANES, [15:8] scan chains (16),
                                   [31:16] 0x4A4D
0x054  CLEAR         WO            [0] clear BLOCKS, [1] clear GROUPS, [2] clear
                                   STALLS (release 1.1), [3] clear
                                   ``FILL_WAIT`` (release 1.4)
====== ============= ==== ======== ==============================================

The counters BLOCKS, GROUPS and STALLS are 32 bits, wrap, count every event
exactly, also on consecutive cycles, and are cleared by ``rst_n`` and, from
release 1.1, by a write to CLEAR.

Counter clear (release 1.1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A write to CLEAR with ``axil_wstrb[0]`` high clears each counter whose bit in
``axil_wdata[2:0]`` is set. Other bits, and a write with ``axil_wstrb[0]`` low,
clear nothing. A write and a read of CLEAR both return OKAY, and a read
returns zero. The other registers and the search are not touched.

Each counter counts an event at one rising edge of ``clk``. GROUPS counts at
the edge that launches the group's ``res_issue`` pulse, so that a testbench
sampling at rising edges sees the pulse one edge later. BLOCKS counts at the
edge after the one at which the block's last result beat is taken. STALLS
counts at the edge that ends the stalled cycle, which no port shows, so its
clear is checked against the reference model. ``reg_clk`` is ``clk`` divided by
two and in phase with it, so each ``reg_clk`` cycle holds two ``clk`` cycles
and every ``reg_clk`` edge is also a ``clk`` edge.

Let ``h`` be the ``reg_clk`` edge at which the write's last half (AW or W) is
accepted. Every other write takes effect at edge ``h + 1`` and raises
``axil_bvalid`` from edge ``h + 1``. A write to CLEAR:

- sends its request to the core at edge ``h + 1``;
- clears at the ``clk`` edge ``t`` one ``clk`` period after edge ``h + 1``,
  that is at the end of the first ``clk`` cycle of ``reg_clk`` cycle
  ``h + 1``. A cleared counter then holds exactly the events counted at edge
  ``t`` and later: an event counted at ``t`` itself (in the first ``clk``
  cycle) is kept, and so is one counted at edge ``h + 2`` (in the second
  ``clk`` cycle); an event counted at edge ``h + 1`` or earlier is cleared;
- raises ``axil_bvalid`` at edge ``h + 2``, one ``reg_clk`` cycle later than
  any other write, once the core domain has acknowledged the clear. The
  response therefore leaves only after the clear has taken effect.

``axil_wready`` stays low from edge ``h + 1`` until the response has been
accepted, so a second write, to CLEAR or elsewhere, is accepted no earlier
than the edge after the first's B handshake. Two clears can therefore never
be requested in consecutive ``reg_clk`` cycles; back-to-back clears are two
writes each accepted at the first edge that the interface allows, and each
clears once, at its own edge ``t``.

A read returns a counter as it stands one ``clk`` period before the
``reg_clk`` edge that captures the read data, which is the edge after the
read address is accepted. ``axil_rvalid`` rises at that edge. A read whose
address is accepted at edge ``h`` or earlier therefore returns the count
before the clear. A read whose address is accepted at edge ``h + 1`` or
later, and so every read accepted after the clear's B response, returns
only the events counted at edge ``t`` and later.

Fill wait (release 1.4)
~~~~~~~~~~~~~~~~~~~~~~~

``STATUS[6]`` (``FILL_WAIT``) tells firmware that the search has waited for
the reference fill. It is set at each ``clk`` edge that ends a cycle in which
a temporal or pair group is held from issue because its block's fill packet
is not complete, or in which a block's snapshot is held because the fill lags
eight packets behind. A block-vector group and the empty slot of a block
without groups never set it. The specification gives the exact terms, in
section Fill wait (release 1.4). Once set, the bit stays set until a write to CLEAR with
``axil_wstrb[0]`` high and ``axil_wdata[3]`` set, or until ``rst_n``.
``reg_rst_n`` alone and a read of STATUS leave it as it is.

The clear of bit 3 acts exactly as the counter clears do (see `Counter clear
(release 1.1)`_): it takes effect at the same ``clk`` edge ``t``, the write
has the same handshake and its B response the same timing, and a set at edge
``t`` itself is kept, as a counter keeps an event counted at ``t``. Bits
[2:0] do not clear ``FILL_WAIT``, and bit 3 clears no counter. A read returns
the bit as it stands one ``clk`` period before the ``reg_clk`` edge that
captures the read data, as for the counters.

The set edges depend on SRAM cycles and group loads that no port shows, so a
testbench checks the bit by the rules below, and any case that they do not
decide may read either value. Edges are rising ``clk`` edges. For a group
``g``, ``p(g)`` is the edge at which a testbench sampling at rising edges sees
its ``res_issue`` pulse high, so ``g`` issues at edge ``p(g) - 2``; ``g'`` is
the group issued just before ``g``. For a fill packet, ``f`` is the edge at
which its last beat is accepted; with its window SRAM free the packet counts
as written two edges later.

======================================= =======================================
case                                    ``FILL_WAIT``
======================================= =======================================
after ``rst_n``, before any block       0
a TV or pair group ``g`` whose packet   set at an edge from ``p(g') - 1`` to
has ``f >= p(g') - 3``, when ``g`` is   ``p(g) - 3``
not its block's first group or the
block's seed packet was accepted by
edge ``p(g') - 4``
a TV or pair group ``g`` whose packet   not set by ``g``
has ``f <= p(g') - 4``, when the
previous block's first group was seen
issuing before ``f`` and no TV or pair
group of an earlier block after
``f - 26``
only BV groups and empty slots, with    not set
at every edge ``e`` at most seven more
seed packets accepted by ``e`` than
fill packets accepted by ``e - 8``
only BV groups and empty slots, with    set by the later of ``p`` and
eight more seed packets accepted by     ``e + 4``, where ``p`` is the edge of
edge ``e`` than fill packets ever       the last group before the eighth block
accepted                                and ``e`` that of the eighth seed; that
                                        block does not issue
======================================= =======================================

In a long wait, where ``f >= p(g') + 32`` for a TV or pair group ``g`` that
is not its block's first group, or whose block's seed packet was accepted by
edge ``p(g') - 4`` and whose snapshot the fill lag does not hold, and whose
block's source block has been accepted, with
``res_ready`` high and no reconstruction beat from ``p(g')`` on, the bit is
set at every edge from ``p(g') - 1`` to exactly ``p(g) - 3``, and ``g``
issues one edge after the last. A group whose block waits for its seed or for
the fill lag starts its wait later, and the table's rows decide it. A clear at edge ``t`` during or after such a wait, with no later wait,
therefore leaves ``FILL_WAIT`` at 1 when ``t <= p(g) - 3`` and at 0 when
``t >= p(g) - 2``. ``STALLS`` counts none of these cycles.

Where requests meet
-------------------

================================ ===============================================
case                             outcome
================================ ===============================================
reconstruction write and search  the write waits for a free cycle of its bank,
read on one bank                 at most until its deadline; the search then
                                 stalls for one cycle
reconstruction beat and a group  counts from 7 edges after acceptance (see
that references its samples      `Group issue`_)
fill beat and an earlier block   the beat waits until every earlier block has
that reads its row and word      its snapshot and none that still has temporal
                                 reads to issue reads that row and word
fill packet and its own block    the block's TV and pair groups wait for the
                                 whole packet
register write and block start   each block uses the registers as they stand
                                 at its snapshot; a register is taken whole,
                                 and the order of writes to several registers
                                 against a snapshot is free
AXI4-Lite write and read in one  the read returns the value before the write
cycle, one address
CLEAR and an event in the first  the event is counted after the clear, so the
``clk`` cycle of ``reg_clk``     counter holds that event (see `Counter clear
cycle ``h + 1``                  (release 1.1)`_)
CLEAR and an event in the second the event is counted after the clear too
``clk`` cycle of that cycle
CLEAR and an event counted at    the event is cleared
edge ``h + 1`` or earlier
CLEAR and a read of the same     a read accepted at edge ``h`` or earlier
counter                          returns the count before the clear; one
                                 accepted at ``h + 1`` or later, every read
                                 after the B response among them, returns only
                                 events counted from edge ``t``
CLEAR while ``rst_n`` is         the counters stay at zero; the write completes
asserted                         with OKAY at edge ``h + 2``, and nothing is
                                 cleared after the reset ends. The counters
                                 read zero from the second ``clk`` edge after
                                 the one at which the ready outputs fall
CLEAR while ``reg_rst_n`` is     no write is accepted while the register file
asserted                         is in reset
``reg_rst_n`` reaching the       a write accepted at edge ``h`` before the
register file during a clear     synchronized reset is asserted has sent its
                                 request at ``h + 1`` and still clears at ``t``;
                                 its B response is dropped with the rest of the
                                 transaction. A write accepted at the edge at
                                 which the reset is asserted clears nothing
                                 and gets no response
``rst_n`` reaching the core      the counters read zero from the second edge
during a clear                   after the ready outputs fall, whether or not
                                 the clear has acted; the write completes with
                                 OKAY
``CLEAR[3]`` and a fill wait in  the bit is set after the clear, so it
the first ``clk`` cycle of       reads 1 (see `Fill wait (release 1.4)`_)
``reg_clk`` cycle ``h + 1``
``CLEAR[3]`` and a fill wait     the bit is cleared
ending at edge ``h + 1`` or
earlier
``CLEAR[3]`` while ``rst_n`` is  ``FILL_WAIT`` stays 0; the write completes
asserted                         with OKAY at edge ``h + 2``
``rst_n`` and a fill wait        ``FILL_WAIT`` reads 0 from the second ``clk``
                                 edge after the one at which the ready outputs
                                 fall, as the counters do, and may still be
                                 set at the edge between
``reg_rst_n`` alone              ``FILL_WAIT`` keeps its value
CLEAR in the first cycle after   acts as at any other time
either reset ends
two clears back to back          the second is accepted after the first's B
                                 handshake; each clears once at its own edge
                                 ``t``
AW and W channels                either may come first; the write happens when
                                 both have been accepted
``res_ready`` low                results wait in a two-block buffer; group issue
                                 stops before it would overrun
source queue full                ``src_ready`` low
================================ ===============================================

Resets
------

``rst_n`` and ``reg_rst_n`` are asynchronous inputs, each synchronized in its
own domain, so both edges of each take effect two to four edges of its clock
after the pin changes. Each must stay low for at least eight cycles of its
clock.

From the first edge at which a domain's synchronized reset is asserted until
its ready outputs rise after release, every ready and valid output of that
domain is low and no transfer takes place. Transfers completed between the
pin falling and that edge are discarded by the reset, like all other state of
the domain; the neighbour is reset from the same source and discards its side.
``res_issue`` is not one of those outputs: a group that issues at the first
edge of ``rst_n``'s reset still launches its pulse at the next edge, so a
testbench that samples at rising edges sees it high at the second edge after
the one at which the ready outputs fall, and the neighbour discards it as it
discards the other transfers of that interval.
A register write completed in that interval can still reach its register one
``reg_clk`` cycle after its last handshake, and a block whose snapshot is
taken before the reset reaches the registers uses the written value.
``rec_ready``, ``src_ready``, ``ref_ready`` and ``seed_ready`` rise no later
than eight ``clk`` cycles after ``rst_n`` rises; ``axil_awready``,
``axil_wready`` and ``axil_arready`` rise no later than eight ``reg_clk``
cycles after ``reg_rst_n`` rises.

A reset of ``rst_n`` alone empties the engine: queued blocks, blocks in flight
and held results are lost, and the first seed packet after it starts block 0
again and a new CTU row. A reset of ``reg_rst_n`` alone returns the registers
to their reset values; an AXI4-Lite transaction under way is dropped, and
blocks that already have a snapshot are not disturbed.

Scan
----

With ``scan_en`` high, each rising edge of ``clk`` and ``reg_clk`` shifts
every chain by one flop. Chains 0 to 14 are clocked by ``clk`` and chain 15
by ``reg_clk``. With ``scan_en`` low, ``scan_out`` is don't-care and
``scan_in`` is ignored.

South-edge pin order
--------------------

The five wide buses lie on the south edge in the order that the encoder
pipe's neighbouring block uses, west to east:

1. ``ref_valid``, ``ref_ready``, ``ref_last``, ``ref_addr[0]`` to ``[7]``,
   ``ref_data[0]`` to ``[255]``
2. ``seed_valid``, ``seed_ready``, ``seed_last``, ``seed_data[0]`` to ``[63]``
3. ``src_valid``, ``src_ready``, ``src_last``, ``src_data[0]`` to ``[127]``
4. ``res_valid``, ``res_ready``, ``res_last``, ``res_issue``, ``res_data[0]``
   to ``[127]``
5. ``rec_valid``, ``rec_ready``, ``rec_addr[0]`` to ``[11]``, ``rec_data[0]``
   to ``[127]``

The clocks, resets, ``axil_*`` and ``scan_*`` ports lie on the west edge.

The pin table gives the edge, layer and position of every pin of the final
layout. It is generated from the final DEF, so that the neighbour can abut
without reading the LEF.
