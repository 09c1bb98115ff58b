jaleo-me specification
======================

jaleo-me is the motion search engine of one encoder pipe in a screen-content
video transcoder. For each 16x16 luma block it scores block vectors (BV) into
the reconstructed region of the current picture, temporal vectors (TV) into a
reference window, and BV+TV pairs, and returns the best candidate of each of
five partitions for each of the three lists. It is one flat ASAP7 hard macro,
``jaleo_me``, clocked at 1,350 MHz (740.7 ps) at SS, 0.63 V, 100 C, with 13
SRAM macros. The ports, beat formats and registers are given in the jaleo-me
interface description. This document gives the function, the units,
the memories, the clocks and resets, and the floorplan.

Function
--------

Samples are 8-bit luma. A block is 16x16 samples at picture position
(``bx``, ``by``), a multiple of 16. CTUs are 128x128. The CTU of a block starts
at ``cx = bx & ~127``, ``cy = by & ~127``.

Candidates
~~~~~~~~~~

Each list L (BV, TV, pair) has a search centre and a predictor from the
block's seed packet, and an offset (``ox``, ``oy``) and a group array of
``cols`` x ``rows`` from the registers. A group is ``LANES`` horizontally
adjacent vectors. Group ``g = r * cols + c`` (``0 <= r < rows``,
``0 <= c < cols``) holds, in lane ``i``, the vector

    ``v = centre + (ox + c * LANES + i, oy + r)``

For a pair group, ``v`` is the temporal vector, and the block vector is the
seed's fixed pair BV, the same for every lane. Vector arithmetic is exact
signed integer arithmetic; only the result beat truncates a component to 16
bits.

Within a block the BV groups are scored first, in increasing ``g``, then the
TV groups, then the pair groups. The candidate order of a list is group order,
then lane order. A list whose enable bit is clear, or whose ``cols`` or
``rows`` is zero, has no groups.

Validity
~~~~~~~~

A BV ``(vx, vy)`` addresses the reference block at ``rx = bx + vx``,
``ry = by + vy``. It is valid when all four terms hold:

1. current CTU row: ``cy <= ry`` and ``ry + 15 <= cy + 127``;
2. virtual buffer: ``rx >= 0``, ``rx >= cx - 128`` and ``rx + 15 <= cx + 127``;
3. no overlap with the current block: ``rx + 15 < bx`` or ``rx > bx + 15`` or
   ``ry + 15 < by`` or ``ry > by + 15``;
4. reconstructed: every word column that the reference block touches has at
   least ``(ry mod 128) + 16`` rows in the reconstruction frontier when the
   group issues.

A TV addresses ``rx = bx + vx``, ``ry = by + vy`` in the reference picture.
It is valid when the reference block lies inside the block's temporal window,
``wx <= rx``, ``rx + 15 <= wx + 127``, ``wy <= ry`` and ``ry + 15 <= wy + 63``,
with (``wx``, ``wy``) the window origin from the seed packet.

A pair is valid when its BV and its TV are both valid. Terms 1 to 3 and the
window test are fixed by the block's seed and snapshot; term 4 depends on when
the group issues (see `Reconstruction frontier`_).

Cost
~~~~

The predictor ``P(x, y)`` for ``0 <= x, y < 16`` is the reconstructed sample at
(``rx + x``, ``ry + y``) for a BV, the window sample at (``rx + x``,
``ry + y``) for a TV, and ``(a + b + 1) >> 1`` of the two for a pair. The SAD
of a partition is the sum of ``|S(x, y) - P(x, y)|`` over its samples, with S
the source block. The partitions are numbered:

======= =================== =============
number  partition           samples
======= =================== =============
0       16x16               all
1       top-left 8x8        x < 8, y < 8
2       top-right 8x8       x >= 8, y < 8
3       bottom-left 8x8     x < 8, y >= 8
4       bottom-right 8x8    x >= 8, y >= 8
======= =================== =============

The exp-Golomb length of a signed component ``d`` is ``2 * floor(log2(k + 1)) + 1``
with ``k = 2d - 1`` for ``d > 0`` and ``k = -2d`` otherwise. The vector
length of a BV or TV is the sum of the lengths of both components of
``v - predictor``. A pair's length is its BV length plus its TV length, each
against its own list's predictor. The vector cost is
``(lambda * length) >> 4``, and the cost of a partition is
``min(SAD + vector cost, 2^20 - 1)``. With a 16-bit lambda and the vector
ranges that the seed and offset fields allow, a vector length stays under
150 and the cost under 700,000, so the saturation guards the sum but is never
reached at the ports.

Selection
~~~~~~~~~

Each candidate has the 21-bit key ``{invalid, cost}``, and an invalid
candidate's key is ``{1, 2^20 - 1}`` whatever its cost. For every list and
partition the engine keeps the candidate with the lowest key; on equal keys
the earlier candidate in list order wins. A list with no valid candidate
reports no candidate, and so does a list with no groups. Pair results of a
block whose codec mode is VVC are reported with the allowed bit clear; they
are scored as in HEVC SCC.

Every block returns exactly fifteen result beats, also when no list has a
group: such a block takes one empty group slot in which every lane is
invalid.

Units
-----

Groups issue back to back, one every 16 cycles, across block boundaries. A
group is scored one block row a cycle.

================ ===========================================================
unit             function
================ ===========================================================
``jme_candgen``  takes the block snapshot, expands the centres into groups,
                 computes each lane's geometric terms and vector cost during
                 the previous group (two lanes a cycle), takes the
                 reconstructed term at issue and issues 16 row reads a group
``jme_align``    registers the SRAM reads, selects and rotates the words, and
                 shifts by the vector offset into one span of LANES+15
                 samples, and cuts the pair's 16-sample BV row
``jme_bcast``    re-registers the source row, span and pair row at a root
                 stage and at regional stages of about six lanes each
``jme_sad_lane`` forms the predictor, the absolute differences, the half-row
                 sums and the four 14-bit quadrant sums of one lane
``jme_reduce``   adds the vector cost, saturates, and finds the lowest key of
                 each partition across the lanes, one tree level a stage
``jme_best``     keeps the fifteen best-candidate registers, copies them into
                 the two-block result buffer and sends the result beats
``jme_fill``     writes the source queue, the IBC banks and the temporal
                 window, keeps the frontier and the window scoreboard, and
                 arbitrates every SRAM between writes and search reads
``jme_regs``     AXI4-Lite register file on ``reg_clk``
================ ===========================================================

A row read stalls for one cycle when a reconstruction write reaches its
deadline on a bank that the read needs; the stall travels down the pipeline
as an empty row slot, and the lanes accumulate only valid row slots.

The fifteen best-candidate registers each close a loop through a 21-bit
compare and a select in one cycle, directly after the registered reduction
result. They have no multicycle or false path.

The block snapshot (lambda, enables, offsets and group arrays of every list,
and the block's seed) is taken when the candidate generator starts preparing
the block's first group, and is used for the whole block.

Memories
--------

========================= ================= ===== ==================================================
use                       macro             count organisation
========================= ================= ===== ==================================================
IBC region, 256x128       fakeram_256x128   8     bank ``(w mod 4) + 4 * (y mod 2)``, address
                                                  ``{(y mod 128) >> 1, w >> 2}``, with
                                                  ``w = (x mod 256) >> 4``
temporal window, 128x64   fakeram7_64x256   4     SRAM ``((x mod 128) >> 5 + y) mod 4``, address
                                                  ``y mod 64``
source queue, 8 blocks    fakeram7_64x256   1     address ``{slot, row >> 1}``, two rows a word
========================= ================= ===== ==================================================

An IBC span of up to 47 samples touches at most four consecutive words, in
four banks of one row parity. A temporal span touches at most three of the
four window SRAMs, and the rotation by row leaves each SRAM free at least one
cycle in four while temporal groups read.

Reconstruction writes
~~~~~~~~~~~~~~~~~~~~~

``rec_ready`` is high in every cycle outside reset. A beat enters a write
buffer of four entries one edge after it is accepted, then a write register
beside its pair of banks (b and b + 4, which share a pin channel), and takes
its bank in the first cycle in which no search read uses it. Its deadline is
the sixth edge after the edge at which it was accepted: two edges before, the
bank is claimed, the search leaves it free for one cycle, and the stall counts
in STALLS. Within a group the row parity alternates every cycle, so a bank is
busy for at most two cycles running, where a group boundary repeats a parity,
and a claim is rare.

Reconstruction frontier
~~~~~~~~~~~~~~~~~~~~~~~

The frontier holds, for each of the 16 word columns, the number of rows
written from the top of the CTU row (0 to 128), and the current row tag. When
a write lands in its bank with the current tag, the count of its column
becomes ``row + 1``. A write with the other tag lands in the bank but leaves
the frontier alone, because it belongs to the previous CTU row.

When the snapshot of a block is taken whose CTU differs from the previous
block's, the counts of that CTU's eight columns are cleared. When the block's
row tag differs from the current tag, or the block is the first after reset,
all sixteen counts are cleared and the current tag takes the block's tag.

Term 4 of a group is taken from the frontier at the group's issue edge. A
beat accepted at edge ``t`` counts for a group with issue edge ``i`` when
``i >= t + 7``; it never counts when ``i < t``; between the two either
outcome is correct. The interface description says how the issue edge is
seen at the ports.

Temporal window fill
~~~~~~~~~~~~~~~~~~~~

Fill beats enter a buffer of four entries and take their SRAM in a cycle in
which no search read uses it. Fill packets are numbered in block order, one
per block. A beat of packet ``k`` is written only when every block before
``k`` has its snapshot, and when no such block that still has temporal reads
to issue reads that row and word; the rows and words that a block reads come
from its snapshot. A block's TV and pair groups issue only after its own fill
packet has been written. The BV groups at the start of each block cover the
fill time.

Fill wait (release 1.4)
~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4 adds a sticky status bit, ``FILL_WAIT`` (``STATUS[6]``), which is
set whenever the search waits for the temporal window fill. Blocks and fill
packets are numbered modulo 16 in snapshot order. Let ``F`` be the number of
packets written, ``b`` the block of the group that the generator holds for
issue, and ``n`` the block that takes the next snapshot. The generator
compares two differences, each modulo 16:

* The fill-ahead ``A = (F - b) mod 16``. Block ``b``'s packet is written when
  ``1 <= A <= 8``, and missing when ``A = 0`` or ``A >= 9``. A block without
  temporal groups takes its snapshot without its packet, so ``F`` can fall up
  to seven packets behind ``b``, and ``A`` then reads 9 to 15. For example,
  after five block-vector-only blocks with one packet written, block 5 reads
  ``A = (1 - 5) mod 16 = 12``. A test of ``A = 0`` alone misses these cases.
* The fill-lag ``G = (n + 1 - F) mod 16``. A packet is written only after
  every earlier block's snapshot, so the fill runs at most one packet ahead
  (``G = 0``). The snapshot of block ``n`` is held while ``G >= 8``: after
  seven blocks that took their snapshots without their packets, the eighth
  waits. ``G`` never exceeds 8, so its bit 3 decides the hold.

``FILL_WAIT`` is set at the ``clk`` edge that ends a cycle in which either
term is true:

1. Temporal wait: the generator holds a TV or pair group and ``A = 0`` or
   ``A >= 9``, whatever the group's other issue conditions (prepared, free
   row reads, a queued source block, a free result buffer).
2. Snapshot hold: the held group is its block's last, or no group is held;
   the seed of block ``n`` stands at the head of the seed queue, which
   excludes the one cycle in which the seed of the block whose last group was
   just loaded is still there; and ``G >= 8``. This holds whatever the lists
   of block ``n`` and whether the held group issues in the cycle.

A block-vector group and the empty slot of a block without groups are not
term 1, because their list codes are BV and empty. Term 2 depends on neither.

A write to CLEAR with byte strobe 0 high and data bit 3 set clears the bit
at the same ``clk`` edge ``t`` as the counter clears: the bit takes the value
of the cycle's terms at ``t`` instead of adding them, so a set at ``t`` is
kept.
``rst_n`` clears it, because it lives in the core domain with the counters,
and ``reg_rst_n`` does not. Nothing else in the search, its results or its
cycle counts changes.

Source queue
~~~~~~~~~~~~

The source queue holds eight blocks. A block's slot is freed when its last
group has read its last row. The SRAM is read in at most every second cycle
and written in the others; each write is one 256-bit word of two rows.

Result buffer
~~~~~~~~~~~~~

When the result of the last group of a block is registered, the fifteen
best-candidate registers are copied into a result buffer of two blocks and
marked invalid. The first group of block ``n + 2`` issues only when the last
result beat of block ``n`` has left, so a ``res_ready`` held low stalls issue
and never overruns the buffer.

Clocks and resets
-----------------

``clk`` (740.7 ps) clocks everything except the register file. ``reg_clk``
(1,481.4 ps) is divided by two from the source of ``clk`` outside the block
and phase-aligned with it, and clocks ``jme_regs`` and its AXI4-Lite port.
Paths between the two clocks are ordinary timed paths: register values reach
the snapshot in one ``clk`` cycle, and the event counters, which are kept in
the core domain, are read in one ``clk`` cycle into the AXI4-Lite read data
register, which holds them for a ``reg_clk`` cycle. The integration notes
give the skew allowed between the two clock pins.

Each reset is active low and enters a two-flop synchronizer in its own domain.
Assertion and release are both synchronous, so every flop, clock-gate enable
and ready output is driven from the synchronizer as a timed path. While a
domain is in reset its clock gates are forced on, so gated registers are
reset too.

============= ============ ====================================================
reset         minimum low  what a reset of this domain alone does
============= ============ ====================================================
``rst_n``     8 ``clk``    clears the queues, the pipeline, the best-candidate
              cycles       registers, the result buffer, the frontier, the
                           scoreboard and the event counters; the registers
                           keep their values
``reg_rst_n`` 8            returns the registers to their defaults; blocks
              ``reg_clk``  that already have a snapshot finish with it
              cycles
============= ============ ====================================================

The ports of a domain accept no transfer while the domain is in reset. The
interface description gives the cycles around each reset.

Test
----

Every flop is a scan flop. There are 16 scan chains, ``scan_in[15:0]`` to
``scan_out[15:0]``, shifted with ``scan_en`` high at 200 MHz on both clocks.
Chains 0 to 14 hold the ``clk`` flops and chain 15 the ``reg_clk`` flops.
The chains are stitched by location within clock clusters after the first
global placement, and no chain ends on a synchronizer's first stage. Clock
gates are ICG cells whose test enable is ``scan_en``. The lanes, the
reduction, the alignment registers and the register file are gated when idle.

Sizing
------

The lane count was set from the cell count of the first syntheses, so that
the placed design comes nearest the planned 78,000 cells. The throughput
targets count groups, not candidates, and hold up to 22 lanes. The candidate
generator prepares a group's lane terms two lanes a cycle during the
previous group, and the next group can issue ``(LANES + 1) / 2 + 5`` cycles
(integer division) after the load, so a group takes 16 cycles up to 22 lanes
and that many above: 17 at 24 lanes, 21 at 32. Up to 22 lanes the candidate
rate is ``LANES / 16`` a cycle (0.75 at 12 lanes).

====== ================= ========= ================== ================
LANES  synthesized cells registers standard-cell area placed cells
====== ================= ========= ================== ================
24     97,759            27,433    15,822 um2         not placed
16     77,632            22,384    12,551 um2         not placed
14     75,422            21,688    12,143 um2         82,799
12     70,159            20,200    11,271 um2         76,863
====== ================= ========= ================== ================

Synthesized areas are before the scan flops are swapped in; placed cells
exclude tap cells and macros. ``LANES`` is 12. The runs are recorded in the run
record "Sizing of the lane count".

The 76,863 placed cells of the sizing run were counted before port buffers,
clock trees and hold repair. The complete flow places about 81,600 cells at
12 lanes, which is the planned size (4.6% over the 78,000 of the statement of
work, and 12 is the lowest lane count that the plan accepts). The cells come
from these steps (run route18, counted by ``scripts/cell_breakdown.py`` in
each stage's DEF):

=================================================== ============
step                                                cells
=================================================== ============
synthesis, 20,201 of them flops                     69,984
scan swap (each flop replaced by its scan twin)     0
synthesized cells removed or merged by the repairs  -949
repair of slew, load and setup at placement and     7,108
global route
port buffers                                        869
clock trees, SRAM clock taps and the reg_clk chain  844
hold buffers                                        3,748
placed, without taps, fillers and macros            81,604
=================================================== ============

Floorplan
---------

The outline is a 2:1 rectangle with the long edge south, sized so that the
standard cells after scan insertion (12,744 um2) and the macros (19,016 um2)
fill 62% of the core. With rows of 0.27 um and sites of 0.054 um, 589 rows
of 5,970 sites give a core of 322.38 x 159.03 um (51,268 um2) and a starting
utilisation of 61.95% (61.84% with the netlist of run place12b). A margin of 2.16 um on each side gives a die of
326.70 x 163.35 um.

The macros lie in a band along the south edge, above a strip of rows 10.8 um
high that holds the port registers. From west to east the band holds the
four window SRAMs in two columns of two, the source queue SRAM, and the eight
IBC banks as four mirrored pairs (banks b and b + 4). Each pair faces its pins
into a shared channel, which is sized by the pins that face it:

============================ ======== ===================================================
channel                      width    faced by
============================ ======== ===================================================
window (columns 0/1 and 2/3) 28.5 um  2,048 pins of four SRAMs, 1,042 of each column used
queue                        16.0 um  the queue SRAM's 512 data pins
IBC pair                     8.6 um   two banks' 512 data pins on an 84 um edge
============================ ======== ===================================================

The stacked window SRAMs stand five rows (10.8 um) apart. Over a macro M6 is
the only horizontal signal layer, so the gap lets window data cross the
columns on M2 and M4 as well. During global placement the strip may be
filled to 40% at most, which keeps the logic that joins the SRAM channels out
of it. The lanes fill the north half of the die, with the reduction at the
centre of the lane row.

The five wide buses lie on the south edge in the order of the interface
description. The fill pins (``ref_``) and the seed pins follow each other at
0.192 um, centred under the window channel, and the source pins at 0.192 um
under the queue channel, so that their data rise straight into the channels
that they feed. The result and reconstruction pins share the rest of the edge
evenly (0.720 um). The clocks, resets, ``axil_`` and ``scan_`` ports are on
the west edge.

The power grid has M1 and M2 rails and an M8 (horizontal) and M9 (vertical)
mesh joined to the rails and to the SRAMs' M4 supply pins by via stacks. M3
to M7 carry signals and the via stacks' landing shapes only. The M9 straps
are the block's supply pins.

Timing budget
-------------

At 740.7 ps with 22 ps of setup uncertainty, 5% OCV and the scan flop's
clock-to-output and setup, about 560 ps remain for logic and wire in a stage.
The SRAM views are typical-only and are derated by 10%, which takes their
218 ps access to 240 ps. Paths between ``clk`` and ``reg_clk`` carry 20 ps more
uncertainty for the skew allowed between the two clock pins.

Release 1.2 timing budget
-------------------------

Release 1.2 runs release 1.1's function at 1,500 MHz in release 1.1's outline
and pins. ``clk`` is 666.6 ps and ``reg_clk`` 1,333.2 ps, and the
uncertainties, port budgets in ps, OCV and SRAM derate are those of release
1.1. The grade is a new implementation from synthesis on, and its budget is
taken from the worst paths of release 1.1's layout (eco1e).

The shorter period takes 74.1 ps from each path that is timed on one ``clk``
period, which includes both crossings between the clocks and the south-edge
ports. Paths that are timed on one ``reg_clk`` period lose 148.2 ps. These are
the paths inside the ``reg_clk`` domain, the AXI4-Lite ports, ``reg_rst_n``
and the scan input of chain 15. Hold does not depend on the period. About
486 ps remain for logic and wire in a ``clk`` stage, against 560 ps at
740.7 ps.

Synthesis and area ceiling
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1's RTL (the release RTL with the counter clear patch) was
synthesized at 666.6 ps with the grade's constraints before the first layout
run. The table compares this trial synthesis with release 1.1's synthesis of
the same RTL at 740.7 ps (``make eco``). The total includes the 13 SRAMs at
their Liberty area of 18,594.6 um2.

=========== ====== ====== ============== ============ ============
synthesis   cells  flops  standard cells total        SLVT cells
=========== ====== ====== ============== ============ ============
release 1.1 70,370 20,203 11,286.9 um2   29,881.4 um2 5,011 (7.1%)
grade trial 71,060 20,203 11,330.9 um2   29,925.5 um2 6,084 (8.6%)
=========== ====== ====== ============== ============ ============

The new clock costs about 44 um2 (0.4%). The floorplan replaces each flop by
its scan twin, which is 0.0729 um2 larger, so the grade's floorplan will
start with about 12,803.7 um2 of standard cells. With the 19,016.3 um2 of
SRAMs in the 51,268.1 um2 core that is a starting utilisation of 62.07%. The
floorplan check allows 62% ± 1, which sets the ceiling at 13,282.6 um2 of
standard cells (63.0%). The ceiling is 539 um2 above the 12,744 um2 for which
the outline was sized, and 478.8 um2 above the trial. Release 1.1 started at
12,702.8 um2 (61.87%, layout report of eco1e, whose floorplan is route18's).

The ceiling binds what synthesis adds. Repair buffers, sizing and hold buffers
come after the floorplan and do not count against it, but they need sites and
tracks in a die whose global route ended 85 tracks over the adjusted capacity
in release 1.1 (run eco-congestion). The layout therefore gains time with Vt
swaps first, because a swap keeps the footprint and the wires, then with the
repair's sizing and buffering, then with scheduled skew. An offset is
scheduled only under the conditions given below for the best-candidate
registers and in `Hold at FF`_. The RTL changes only for a class that these
cannot close.

Setup
~~~~~

The table gives the worst setup slack of each path class at SS. The 740.7 ps
column is release 1.1's sign-off timing on the sign-off's extraction (run
signoff10), and the 666.6 ps column is the same path with the shorter period
and nothing else changed. The failing endpoints come from a measurement of
eco1e with the grade's constraints on the flow's extraction, without
re-optimisation, which finds 580 of them and a worst slack of -54.8 ps. The
same measurement with release 1.1's constraints gives each endpoint captured
by ``clk`` exactly 74.1 ps more slack, and every hold slack is the same. The
flow's timing reads up to 10 ps less slack than the sign-off's inside the core
(5.2 ps on the worst path), and 27 to 42 ps less on the output ports. The SRAM paths rest on typical-only
views and are estimates.

=============================================== ======== ======== ======= ==============================
path class                                      740.7 ps 666.6 ps failing lever
=============================================== ======== ======== ======= ==============================
SRAM reads into the alignment read registers    +451.0   +376.9   0       none
alignment network (word select, rotate, shift)  +93.2    +19.1    0       none
broadcast root and regional stages              +155.9   +81.8    0       none
lane predictor and absolute differences         +41.7    -32.4    139     Vt swap
lane half-row sums                              +33.1    -41.0    68      Vt swap, sizing
lane quadrant sums                              +56.7    -17.4    87      Vt swap
quadrant sums into the partition SADs           +24.5    -49.6    56      Vt swap, buffering, placement
vector cost and saturation                      +37.3    -36.8    54      Vt swap, sizing
reduction tree levels                           +76.2    +2.1     1       Vt swap
reduction into best-candidate registers (TV P1) +49.4    -24.7    16      Vt swap, placement, skew
reduction into the result buffer                +79.7    +5.6     2       as the row above
best-candidate loops, loop alone                +91.2    +17.1    0       none
result buffer and result beats                  +85.8    +11.7    0       none
candidate generator, lane terms                 +31.7    -42.4    55      Vt swap, sizing
candidate generator, group terms                +34.3    -39.8    42      Vt swap, sizing, RTL stage
event counters                                  +33.1    -41.0    11      Vt swap, sizing
fill and SRAM arbitration                       +52.4    -21.7    1       Vt swap
``reg_clk`` to ``clk``                          +39.8    -34.3    46      Vt swap, placement, skew
``clk`` to ``reg_clk``                          +229.4   +155.3   0       none
inside the ``reg_clk`` domain                   +680.7   +532.5   0       none
SRAM inputs                                     +99.4    +25.3    0       none, SRAM clock tap kept
south-edge inputs (``ref_``)                    +81.5    +7.4     0       none
south-edge outputs (``res_data``)               +100.6   +26.5    2       Vt swap
AXI4-Lite ports                                 +371.9   +223.7   0       none
resets and scan inputs into ``clk`` flops       +214.5   +140.4   0       none
register reset and scan input of chain 15       +1,104.5 +956.3   0       none
=============================================== ======== ======== ======= ==============================

The rows for the ``reg_clk`` domain, the AXI4-Lite ports and the register
reset with chain 15 are timed on the ``reg_clk`` period, so their two columns
stand for 1,481.4 and 1,333.2 ps. The worst of the last row is
``scan_in[15]``, and ``reg_rst_n`` keeps +1,265.4 ps at 1,333.2 ps. The loop
alone is the loop report's figure on the flow's extraction, which the layout
check of run signoff10 gives unchanged for eco1e. The crossings
are the clock report's figures of run signoff10. The other two short
best-candidate registers are BV P1 (+62.6 ps, -11.5 ps at 666.6 ps) and BV P2
(+72.3 ps, -1.8 ps), as the register columns of the loop report give them.

Release 1.1 has 5,407 SLVT cells of 81,741 (6.6%, run signoff10), so about
23,000 more may be swapped within the 35%. On eco1e, in the same measurement,
each LVT and RVT cell of a failing path was swapped to SLVT in four rounds,
without re-placement. The 3,552 swaps (11.0% SLVT) leave 19 failing endpoints
and a worst slack of -24.2 ps. The lanes, the reduction into the
best-candidate registers (+1.9 ps), the crossings (+4.7 ps), fill and the
ports then pass. What remains is the generator's group terms (-24.2 ps) and
lane terms (-14.7 ps), the stall counter (-8.1 ps) and the partition SADs
(-8.4 ps). About 15 ps of the gain on the worst path comes from swapping the
launching flops. These cost hold on scan paths, and one of them fails by
1.5 ps at FF until the hold repair has run.

The partition SADs take the four quadrant sums of each lane along the lane
row to the reduction at its centre, mask them and add them
(``u_reduce.lane_sad``). Besides the Vt swaps they get buffering of those
wires, and placement that shares the wire between this stage and the vector
cost stage after it. A register stage ahead of the partition sums is the
fallback, and it must leave the workload figures unchanged.

The paths into the best-candidate registers start at the registered reduction
result (``u_reduce.red_key``), which drives the compares of all three lists
and the result buffer. For TV P1 they are about 46 ps longer than the loop
alone (flow extraction). The loop must stay directly after the reduction, so
no stage can go between. After the Vt swaps, the ``red_key`` registers are
placed beside ``u_best``, which their own inputs allow with +323.1 ps at
666.6 ps. If more is needed, ``red_key`` gets an earlier clock, bounded by the
hold into the best-candidate registers, +19.1 ps at FF (loop report). A later
clock on the best-candidate registers is the last lever. The copy into the
result buffer bounds it at +13.4 ps at 666.6 ps, and the same hold bounds it
at FF.

The compare of a best-candidate register loads 53 flops: the 21 key bits and
the 16-bit ``vx`` and ``vy`` of the winner (``u_best.best_vx`` and
``u_best.best_vy``). A later clock must therefore move all 53 flops of a
register by the same offset. On the key flops alone it would gain nothing on
the paths from ``red_key`` into ``vx`` and ``vy``, whose worst has +11.4 ps at
666.6 ps (run signoff10), and the paths from the key flops through the compare
into ``vx`` and ``vy`` would lose the whole offset. An offset common to the 53
flops leaves the loop and these paths as they are, and it is bounded by the
paths from ``vx`` and ``vy`` into the result buffer as well as by those from
the key. The loop report must then list the ``vx`` and ``vy`` flops as
endpoints and give each offset with its setup and hold slack at SS and FF. No
multicycle or false path touches these registers.

The generator's group terms compute the part of the vector length that every
lane of a group shares (``group_length``). This is the exp-Golomb length of
the y difference and, in a pair group, the length of the fixed pair BV. Lane
``i`` has the x component ``centre + ox + c * LANES + i``, so the x difference
and its length differ from lane to lane (1, 3 and 5 bits for differences of 0,
1 and 2). The x length is therefore a lane term, which each lane's cost stage
adds to ``group_length``, and it is on none of the group-term paths, the -24.2
ps path above included. The worst group-term path of run signoff10 ends at the
magnitude of the y difference (``dy_size``). If sizing does not close the
group terms, the RTL change is one more register edge in them. That fits only
if a group is still prepared within its 16 cycles, so that a block still takes
688 cycles.

The failing ``reg_clk`` to ``clk`` paths run from the register file's offsets
into the generator's centre-plus-offset sums, and from the write strobes
through the counter clear into the group counter. They keep one ``clk``
period, as at 1,350 MHz. If Vt swaps and placement leave them short, the
``reg_clk`` tree can arrive earlier than the ``clk`` tree, since ``clk`` to
``reg_clk`` keeps +155.3 ps. The offset is bounded by the crossing's hold at
FF (+19.9 ps) less what the Vt swaps take from it (see `Hold at FF`_).

The SRAM clock pins stay tapped about 45 ps early. The reads keep +376.9 ps,
but the IBC write-enable pins have +25.3 ps of setup and the SRAM inputs
+19.4 ps of hold at FF, so neither direction gains from a move.

The south-edge ports keep their registers in the strip at the pins. On the
flow's timing ``res_data[121]`` and ``ref_ready`` fail by 0.3 and 2.0 ps at
666.6 ps, and the flow's timing must not show negative slack. The output
registers, the reset gates of the ready outputs and the port buffers therefore
get Vt swaps, which in the measurement above take every output to +4.9 ps or
more.

Hold at FF
~~~~~~~~~~

Hold at FF does not change with the period. These are release 1.1's margins
at FF on the sign-off's extraction (run signoff10):

=========================================== ==========
path class                                  hold at FF
=========================================== ==========
AXI4-Lite inputs into the register file     +7.3 ps
scan inputs of flops, functional mode       +9.1 ps
south-edge inputs into the port registers   +10.3 ps
flop to flop, data inputs                   +17.9 ps
best-candidate registers (loop report)      +19.1 ps
SRAM inputs (data, address, write enable)   +19.4 ps
``reg_clk`` to ``clk`` (clock report)       +19.9 ps
``clk`` to ``reg_clk`` (clock report)       +32.4 ps
south-edge outputs                          +55.6 ps
AXI4-Lite outputs                           +55.6 ps
=========================================== ==========

The worst outputs are ``res_data[125]`` and ``axil_rresp[0]``. The Vt swaps of
the output registers, the reset gates of the ready outputs and the port
buffers shorten the output hold paths, and a swap of an input port register
would shorten its input's path. The grade's port hold at FF after its repairs
is within the sign-off's +9.2 ps worst hold of run signoff12.

The grade's clock trees are new, so hold is repaired again after the trees
and after routing. The margins above were taken before any Vt swap. A swap of
a launching flop spends hold on its short outgoing paths. In the swap
measurement a scan path that had at least +9.1 ps failed by 1.5 ps, so such a
swap costs at least 10.6 ps. That would leave about 8.5 ps of the +19.1 ps
into the best-candidate registers, shared by an earlier ``red_key`` clock and
a later best-candidate clock, and about 9.3 ps of the +19.9 ps for an earlier
``reg_clk`` tree. An earlier ``red_key`` clock also takes hold from the paths
into the result buffer and from the scan paths out of ``red_key``. Before any
offset is scheduled, hold at FF must therefore be measured after the swaps
and budgeted once for each group of endpoints. The swaps and every offset
draw on that one margin, and the scan inputs and the paths from ``red_key``
into the result buffer are part of it. Hold buffers that restore margin count
against the 7% of cell area, of which release 1.1 uses 2.34% (322.1 um2). The
scan shift mode keeps its 200 MHz and its +3,482.4 ps of setup.

Outcome
~~~~~~~

The grade closed without a change of RTL, without scheduled skew, and without
a multicycle or false path, so none of the conditions on offsets above came
into use. Synthesis for 666.6 ps added 44 um2. Timing-driven placement and the
layout tool's repair after placement, after the clock trees and at global
route closed every class of the setup table in runs g1 and g2. A timing ECO
stage on the routed database then repairs every path that misses a margin of
5 ps of setup or 4 ps of hold on the extracted routes. It found nothing to
repair in run g2 and repaired 304 cells in run g3.

The ``reg_clk`` delay is built from a copy of the ``clk`` trunk, with the same
buffer masters at the same places as the ``clk`` path to the registers nearest
the ``reg_clk`` registers, so the two trees track each other across the
corners. In run g2 the ``reg_clk`` registers are clocked 1.6 ps later than
``clk`` at SS and 0.9 ps later at FF, against 4.8 ps later and 20.5 ps earlier
in release 1.1 (run signoff10). The loop report of run g2 gives every
best-candidate register at least +40.2 ps of setup at SS and +25.7 ps of hold
at FF. Their clocks lie 2.3 to 3.0 ps before the mean ``clk`` insertion at SS
and 5.6 to 6.0 ps before it at FF, which is the spread of the tree and not a
scheduled offset.

=================== ============ ============ ============
run                 extraction   setup at SS  hold at FF
=================== ============ ============ ============
g2                  flow         +14.8 ps     +9.1 ps
g2-timing (g2)      sign-off     +18.6 ps     +9.0 ps
g3                  flow         +5.3 ps      +9.7 ps
signoff12 (g3)      sign-off     +6.4 ps      +9.2 ps  
=================== ============ ============ ============

Run g2 has 8.82% SLVT cells and 3.44% of its cell area in hold buffers. Run
g3 adds the strengthened power grid below. It has 8.60% SLVT cells and 3.66%
of its cell area in hold buffers, and its whole sign-off (run signoff12)
passed. The bench run
``workload`` at 666.6 ps gives 688 cycles a block, 16.00 a group and 43 groups
a block, as in release 1.1.

The budget above leaves out static IR drop, which rises with the grade's
current of about 270 mA against 243 mA. The block's drop must stay within
21.0 mV less the chip grid's 35.4 milliohms on ``VDD`` and 50.2 milliohms on
``VSS`` times the grade's current, which is about 11.4 and 7.4 mV at 270 mA.
The M9 straps, which are the supply pins, stay as in release 1.1. An M8 strap
now runs over every rail, joined to it by single-cut via stacks at 4.32 um
between the stacks of the mesh. On eco1e's placement with its power scaled by
270/243, the drop at 270 mA is estimated at 7.9 mV on ``VDD`` and 5.9 mV on
``VSS``, against 13.8 and 9.8 mV with release 1.1's grid. On the grade's own
layout the sign-off (run signoff12) measured 11.3 mV on ``VDD`` and 6.3 mV on
``VSS`` at 272 mA, within the 11.36 and 7.32 mV that the chip's grid leaves.
The ``VDD`` worst point lies on a short rail in the channel between two IBC
banks whose segment got no rail stack, which the estimate on eco1e's
placement could not show.

Release 1.3 base layers
-----------------------

Release 1.3 is a new layout of the grade (release 1.1's function at
666.6 ps on ``clk`` and 1,333.2 ps on ``reg_clk``) in release 1.1's outline
and pins. Its base layers are meant to be the ones that the chip tapes out,
so they carry spare cells for metal-only fixes, and the drop and routing
margins that release 1.2 gave up are recovered. The layout runs the grade's
flow in ``build/r13`` with the settings of ``flow/release_1_3.tcl``. A base
stage (``flow/base.tcl``) between the floorplan and placement moves rail
stacks, places the spares and sets the placement limits, so every stage of
release 1.2 stays as it is.

Spare cells
~~~~~~~~~~~

The spares are taken from the gates that the control logic uses (register
block, counters, candidate generator, fill and result control), in RVT like
most of the design's logic. Every kind is in the kit and outside the flow's
dont_use list, which bars the ``xp`` and ``x1p`` sizes. Each cluster holds
the cells below and one tie cell, ``TIELOx1``, 10.2 um of row in all.

============ ===== ============== =============================================
cell         count area (um2)     use
============ ===== ============== =============================================
SDFHx1       2     0.365 each     a register bit, in a scan chain of its domain
NAND2x1      3     0.087 each     decodes, AND with an inverter
NOR2x1       3     0.087 each     decodes, OR with an inverter
INVx2        3     0.058 each     true output of a flop, polarity
BUFx4        2     0.102 each     long wires to a far register
AOI21x1      2     0.117 each     enable and clear terms
OAI21x1      2     0.117 each     set terms
AOI22x1      1     0.146          2:1 multiplexer with two inverters
OAI22x1      1     0.146          2:1 multiplexer, other polarity
XOR2x2       2     0.160 each     counter bits, compare
TIELOx1      1     0.044          holds every input of the cluster low
============ ===== ============== =============================================

The kit has no plain 2:1 multiplexer outside the barred sizes and no scan
flop with a reset or a true output, so these are built from spares. A 2:1
multiplexer is an AOI22 with the select and its inverse, followed by an
inverter (three cells). The design's synchronous resets are active high in
the netlist, so a flop with a reset takes its data through an inverter and a
NOR2 with the reset (``d`` AND NOT ``rst``), and its true output through an
inverter, because ``SDFHx1`` has only ``QN``. Three fixes of the size that a
late change brings show what a cluster serves:

============================================= ===================================
fix                                           spares
============================================= ===================================
decode of a field value in the register block NAND2 of the write strobe and one
(write strobe and two address bits)           address bit, NOR2 of that and the
                                              other bit
one more counter bit with reset and carry out SDFHx1, XOR2 of ``QN`` and the
                                              carry, NOR2 with the reset, NOR2
                                              and INVx2 for the carry out
reset value of a control bit from 0 to 1      NOR2 of the data and the reset and
                                              an INVx2 (``d`` OR ``rst``)
============================================= ===================================

A fix that needs a flop takes the flop of the nearest cluster on the flop's
own clock. The three clusters over the register block and the counters of
the candidate generator (c00 to c02) hold one ``reg_clk`` and one ``clk``
flop each, the two beside them (c03 and c04) two ``reg_clk`` flops, and all
others two ``clk`` flops.

Amount and area
~~~~~~~~~~~~~~~

There are 40 clusters of 21 gates and a tie cell, 880 cells, about 1% of the
placed cells, in 110.2 um2. The floorplan check's ceiling of 63.0% of the core
allows 13,282.6 um2 of standard cells (specification, section Synthesis and
area ceiling). The grade starts at 12,803.7 um2, so the spares and ties take
110.2 of the 478.8 um2 left, and the layout starts at 12,914.0 um2 (62.28%).
The spares are placed by the base stage, after the floorplan check's
floorplan, so the spare check holds the starting area with the spares against
the ceiling.

Placement
~~~~~~~~~

The clusters stand at fixed sites on a grid of 24 um by about 20 um over the
rows above the macro band, with five over the register block (x 2 to 33 um,
y 124 to 159 um) and the counters beside it, where most late fixes land, and
with the candidate generator and the result control within one grid step.
There are none in the port strip, the macro channels (window, queue and IBC)
or the window gap between the stacked window SRAMs, where routing is crowded
and a metal-only fix could not reach a spare. Above the IBC banks the lowest
sites keep 23 um clear of the banks' top, where the channels' wires fan out.
Distances are measured along x plus y, as the router draws the wire. A
register above the band lies within about 25 um of a cluster. The registers of
the port strip and the channels lie furthest, about 140 um in runs r13a to
r13c, and the spare check holds every register within 150 um. A fix at such a
register that misses the slew limit or its timing cannot be made in metal
alone (review finding R4-5).

Each cluster's cells fill two or three rows from its site, since a tap in the
way pushes cells up a row, and are fixed (FIRM) before global placement, so
the placer and every repair leave them where they are.

Connection
~~~~~~~~~~

The tie cell of a cluster drives every gate input and every flop's data input
of its cluster. Gate outputs are left open. Every spare is named
``spare_cNN_KIND_I`` after its cluster NN, its tie cell ``spare_cNN_tie`` and
the tie net ``spare_cNN_low``.
The gates, the tie cells and the tie nets are dont_touch, so no repair sizes,
buffers or removes them.

The spare flops are not dont_touch, because the tree builder skips a
dont_touch sink, and the scan check passes only a scan flop that is in a
chain of its own clock's domain. Their clock pin joins the root net of their
clock before placement, so the tree builder clocks them as leaves, and scan
stitching takes them into the chains of their domain by location like any
other flop. The ``clk`` flops join the chains among 0 to 14 whose path passes
their sites, and the stitch still cuts those chains to equal lengths (1,337
flops each in run r13a). The ``reg_clk`` flops join chain 15.

Metal-only changes
~~~~~~~~~~~~~~~~~~

A metal-only fix keeps the base layers: every cell, tap and filler in its
place with its master, which the sign-off's frozen check holds as
``base_layers`` and ``placement`` against the released DEF, with ``pins``,
``pin_order`` and ``outline``. It may change the signal wiring on M1 (the
router's pin access) to M7 and the vias V1 to V6. The power grid on V7, M8, V8
and M9 carries no signal wire, so the frozen check also holds those layers
unchanged. The router moves neighbouring wires and clock wires on M1 to M7,
so those layers are not held.

Grid
~~~~

The M9 straps stay exactly as release 1.1 has them, and every rail keeps its
M8 strap. The base stage changes the rail stacks in two places:

* Where the window data cross, the ``VDD`` rail stacks are removed: at the
  mouth of the window channel, in column 2's window gap and along its pin edge
  (x 35.4 to 97.2 um up to y 71.3 um, and x 35.4 to 66.1 um up to y 90 um).
  ``VSS`` loses its rail stacks only in column 2's gap and along the pin edge
  above y 60 um, and keeps them at the mouth, because its allowance is the
  tighter one (6.6 against 10.2 mV) and release 1.2 already read 5.3 mV on
  ``VSS`` there. The mesh's own stacks stay everywhere.
* On the rail segments of the four IBC channels and the queue channel, which
  have one mesh stack each and carry release 1.2's worst drop, stacks are
  added until no point of a segment lies further than 1.1 um from one
  (about 3,000 on each net). The boxes take in the rows that the macro halos
  add at both ends of a channel. Each added stack is a copy of a rail stack of
  the same rail, or of one 32 rows away, which has the same track offsets,
  moved by a multiple of 0.576 um, so every landing stays on its track. The
  rail at the foot of each channel that has no M8 strap of its own (one a net)
  keeps its one stack.

Placement limits
~~~~~~~~~~~~~~~~

The base stage also caps the placement density where the grade's global
route crowds, around window column 2. Fixed DECAPx10 cells fill part of each
box's rows in runs of 8.64 um, so that the placer keeps at most the density
below and finds one gap in each run wide enough for any cell. A placement
blockage with a density would serve global placement too, but one that stays
for the later stages must be soft, and the sign-off cannot read a DEF with a
blockage that is soft and partial.

=============================================== =======
box (um)                                        density
=============================================== =======
window gap of column 1, x 2.2 to 35.4, y 59.8   0.3
to 71.3
window gap of column 2, x 63.9 to 97.2, y 59.8  0.3
to 71.3
lower window channel, x 35.4 to 63.9, y 13.0    0.5
to 50.0
beside column 2's pin edge, x 61.8 to 63.9,     0.25
y 13.0 to 118.1
beside column 2's pin edge at the gap's height, 0.2
x 58.3 to 63.9, y 45.0 to 95.0
=============================================== =======

The boxes and values come from runs r13a to r13s (run record r13), in which
the overflow moved by 100 to 300 tracks between runs whose settings differed
little. The decaps take 2,376 cells and about 760 um2, which the floorplan and
spare checks count as fill, not as logic.

Ports and the setup ECO
~~~~~~~~~~~~~~~~~~~~~~~

Every input port's first buffer stands beside its pin. Placement put the
buffers of 82 inputs (``seed_data`` and the upper ``ref_data`` bits, whose
pins lie under column 2's lower SRAM, and a few ``rec_addr`` and ``ref_addr``
bits) 10 to 73 um from their pins, which makes the chip's driver see up to
13 fF of wire and the timing model's lumped pin capacitance miss the flat
hold timing by 5.8 ps (run signoff16). The port stage therefore adds a
buffer beside the pin of each input whose nearest load lies over 10 um away;
the far buffer stays as a repeater, and every port net is kept from later
repair.

The flow's own extraction reads those long input wires up to 15 ps faster
than the sign-off does. After the timing ECO, a second ECO times the layout
on parasitics extracted as the sign-off extracts them, with the clock
match's ``reg_clk`` chain in place, and repairs setup to 25 ps by
threshold-voltage swaps alone. A flavour swap keeps a cell's outline and pin
shapes, so no cell moves and no wire changes, and the placement that the
routing margin was measured on stays as it is (run record r13, runs r13x1 to
r13x4).
