Release 1.1 counter clear ECO
=============================

Release 1.1 adds the CLEAR register (offset 0x054), which lets firmware clear
the event counters BLOCKS, GROUPS and STALLS without a reset. Its behaviour is
given in the jaleo-me interface description, section Counter clear. The
change is made as an ECO on the released layout, so the release 1.0 RTL,
scripts and database stay as they are and the build still rebuilds it
exactly.

Logic change
------------

The register file decodes a write to 0x054 and raises a request flop on
``reg_clk`` (``u_regs.clr_wait_q``) at the edge after the write. The request
stays high for one ``reg_clk`` cycle. Its counter selects are the write data
bits [2:0] gated by byte strobe 0, read straight from the write data flops,
which hold their value because ``axil_wready`` stays low until the B response
has been accepted.

``reg_clk`` is ``clk`` divided by two and in phase with it, and the two are
timed together as related clocks. The request therefore crosses into the core
domain as an ordinary single-cycle path of half a ``reg_clk`` period. On
``clk``, one flop (``u_candgen.clr_seen_q``) samples the request each cycle.
The request high with that flop still low marks the first ``clk`` cycle of the
request, in which the selected counters load the cycle's event instead of
adding it. The same flop is the acknowledgement back to the register file,
which raises ``axil_bvalid`` when it sees the acknowledgement, one ``reg_clk``
cycle later than for any other write. The flop takes no reset, so that a clear
during a core reset still completes.

The write response, the read response of 0x054 and the counter inputs change.
Two flops are added. Nothing in the search changes.

Layout change
-------------

The layout has no spare cells, so the ECO places new cells and uses every
routing layer. The ECO stage works on route18's final database with the
sign-off's parasitics:

1. Synthesize the patched RTL with the release's synthesis script and
   settings.
2. Simulate the released routed netlist and the new netlist from the same
   random register states and inputs, and take every register, macro pin and
   output whose next value differs as changed. New registers are added.
3. Copy each changed cone from the new netlist into the database. A net of the
   new cone whose values equal those of an existing net of the database is
   taken from that net, so only the logic that is really new is added.
   Gates that no longer drive anything are removed.
4. Place the new cells next to their loads with every other cell locked.
5. Join each new flop to the clock net of the nearest flop of its own clock,
   and stitch it into the scan chain of that clock next to that flop.
6. Reroute only the nets whose pins changed, then refill.
7. Time the result on the extracted routes and repair slew, setup and hold
   misses on the touched nets alone, by sizing and buffering.

Equivalence of the routed ECO netlist with the patched RTL is proved, so a
wrong match in step 3 cannot pass unseen.

Release 1.4 metal-only fix
==========================

Release 1.4 adds the ``FILL_WAIT`` status bit (specification, section Fill
wait (release 1.4)) to release 1.3 in metal alone. Release 1.3's base layers
stay exactly as taped out, and the bit is built from the spare cells that
they carry. The RTL, model, testbench and design description change by
``eco/eco2.patch``, which applies after ``eco/eco1.patch``; it also deletes
``rtl/jme_sync.sv``, a data synchronizer that no module instantiates, with
its lines in ``rtl/files.f`` and the design description. The edit list
``eco/eco2_edits.tsv`` rewires the spares of release 1.3's final database,
and ``make eco2-layout`` runs it with ``flow/metal_eco.tcl``, which routes
only the touched nets on M1 to M7 and V1 to V6 and checks that every cell
keeps its master, place and orientation.

This plan was written from release 1.3's final netlist and DEF (layout
r13x4), timed on the flow's extraction.

Nets read
---------

The bit needs the issue's fill term, the snapshot's lag and seed terms, the
counter clear and the read of STATUS. Each net below was found by simulating
release 1.3's final netlist from random register states and comparing every
net with the function computed from the registers (``scripts/eco_diff.py``
does the simulation). No net carries ``fill_ok`` alone, the clear's first
cycle or bit 3 of the fill lag, so the fix builds them from the nets listed.

============== ============================================= ============================ ==============
net            function                                      driver                       place (um)
============== ============================================= ============================ ==============
``_035717_``   ``c_valid``                                   ``_089798_`` INVx1           76.1, 132.3
``_062896_``   NOT (``fill_ok`` OR list BV OR list empty),   ``_114169_`` AOI22x1         64.4, 131.8
               the issue's fill term inverted
``_036262_``   bit 3 of ``blk_next + 1`` XOR                 ``_090254_`` XOR2x2          50.5, 123.9
               ``fill_count[3]``
``_052947_``   the borrow into bit 3 of the fill lag         ``_105031_`` INVx1           55.2, 124.2
``_049988_``   ``new_block`` AND ``head_present`` AND NOT    ``_102407_`` OA211x2         57.1, 124.5
               ``pop_pending``
``net2838``    the candidate generator's reset               ``rebuffer2838`` INVx2       59.5, 132.8
``_037387_``   ``clr_wait_q``, the clear request             ``_091378_`` INVx2           5.1, 149.0
``_020005_``   NOT ``clr_seen_q``, the acknowledgement       ``u_candgen.clr_seen_q`` QN  13.8, 147.2
``_037090_``   ``w_strb_q[0]``                               ``_091081_`` INVx1           25.2, 151.7
``_038130_``   ``w_data_q[3]``                               ``_092137_`` INVx1           13.5, 152.3
``_037781_``   NOT (``ar_addr_q`` = STATUS)                  ``_091788_`` NAND2x2         8.8, 144.2
``_037712_``   ``ar_full_q``, the read data's enable         ``_091721_`` INVx2           9.5, 139.3
``net17072``   the data of ``rdata_q[6]``                    ``hold17639`` BUFx2          2.9, 141.2
============== ============================================= ============================ ==============

Bit 3 of the fill lag ``G`` is ``_036262_`` XOR ``_052947_``, which the
simulation matched on every sample. ``rdata_q[6]`` loads its data when
``ar_full_q`` is high and holds it otherwise, so the new data is the old
data OR (``FILL_WAIT`` AND STATUS selected AND ``ar_full_q``).

Logic and spares
----------------

==================================================== ===========================
term                                                 spares
==================================================== ===========================
temporal wait, inverted: NAND2 of ``c_valid`` and    ``spare_c05_bufx4_0``,
the buffered fill term                               ``spare_c05_nand2x1_0``
lag high: XOR2 of ``_036262_`` and the buffered      ``spare_c05_bufx4_1``,
``_052947_``                                         ``spare_c05_xor2x2_0``
snapshot hold, inverted: NAND2 of ``_049988_`` and   ``spare_c05_nand2x1_1``
lag high
set: NAND2 of the two                                ``spare_c05_nand2x1_2``
hold: NOR2 of the flop's ``QN`` and the clear        ``spare_c05_nor2x1_0``
next, inverted: NOR2 of set and hold                 ``spare_c05_nor2x1_1``
flop data: NOR2 with the reset                       ``spare_c05_nor2x1_2``
``FILL_WAIT``                                        ``spare_c05_sdfhx1_1``
                                                     (``clk``)
select, inverted: NAND2 of ``w_strb_q[0]`` and       ``spare_c02_nand2x1_0``
``w_data_q[3]``
first cycle, inverted: NAND2 of the request and NOT  ``spare_c02_nand2x1_1``
acknowledgement
clear: NOR2 of the two                               ``spare_c02_nor2x1_0``
read: NOR2 of the flop's ``QN`` and ``_037781_``     ``spare_c02_nor2x1_1``
read data: AOI21 of read, ``ar_full_q`` and the old  ``spare_c02_aoi21x1_0``,
data, then an inverter                               ``spare_c02_invx2_0``
==================================================== ===========================

The fix takes 16 spares of two clusters: nine gates and the ``clk`` flop of
c05 (62.2, 131.0 um), which lies 3 um from the fill term's driver and
within 23 um of every other core-side tap, and six gates of c02 (22.2,
140.9 um) over the register block. c02's taps lie 10 to 24 um west of it;
c01 lies closer to some of them (up to 17 um), but c02 is the register-block
cluster nearest to c05, which makes the clear and read wires to c05 about 25
um shorter. The flop is the nearest ``clk`` spare flop to the candidate
generator's issue logic. No ``reg_clk`` flop is needed, because the counter
clear's request and select flops already hold the write data and strobe
until the clear has acted. One design pin is cut, the data pin of
``rdata_q[6]``, which moves from ``net17072`` to the new read data. The spare
gates' inputs and the flop's data pin leave their clusters' tie nets. The
flop's clock, scan input and scan enable stay as they are, and its ``QN``
still drives the next flop's scan input.

Timing budgets
--------------

The arrivals below are release 1.3's, at SS for setup and at FF for hold, on
the flow's extraction with the clock trees propagated. The flop's clock
arrives at 299.1 ps at SS and 214.3 ps at FF. Its setup time at SS is about
38 ps and its hold time at FF about 5 ps. Wire lengths are measured along x
plus y between the places of the cells.

================================ ============ ======================== ======================
path                             uncertainty  setup at SS              hold at FF
================================ ============ ======================== ======================
set: issue and snapshot nets to  22 ps setup, arrival at the taps up   earliest tap 233.8 ps
``FILL_WAIT`` (``clk`` to        8 ps hold    to 573.8 ps, required    against a requirement
``clk``, 666.6 ps)                            about 906 ps at D, so    of 227.3 ps, so +6.5
                                              about 330 ps for five    ps before the fix's
                                              or six stages and up to  own four to six stages
                                              23 um of wire
clear: ``w_data_q[3]``,          42 ps setup, arrival at the taps up   earliest tap 237.8 ps
``w_strb_q[0]`` and the request  28 ps hold   to 505.6 ps, required    (``w_data_q[3]``)
to ``FILL_WAIT`` (``reg_clk`` to              about 886 ps at D, so    against a requirement
``clk``, 666.6 ps)                            about 380 ps for five    of 247.3 ps: the five
                                              gates and about 78 um    gates must add 9.5 ps,
                                              of wire                  and add about 40 ps
read: ``FILL_WAIT`` to           64 ps setup, ``QN`` at about 350 ps   ``QN`` at about 240 ps
``rdata_q[6]`` (``clk`` to       28 ps hold   before its wire,         against a requirement
``reg_clk``, one ``clk`` period               required about 870 ps,   of about 245 ps, so
at worst)                                     so about 500 ps for      the three gates and
                                              three gates and about    about 72 um of wire
                                              72 um of wire            must add 5 ps
================================ ============ ======================== ======================

The crossing's hold is no longer release 1.1's 78 ps problem, because
release 1.3's ``reg_clk`` tree follows the ``clk`` tree within 2 ps (run
signoff17), so the clear path needs no delay cells and no hold buffer is
counted. The spares hold no delay cell, and the two BUFx4 and two
inverters of c02 stay free for a hold repair.

The taps add load to existing paths. The fill term ``_062896_`` and the
lag's borrow ``_052947_`` lie on the snapshot path through issue into the
snapshot registers (``s_oy``), which has +20.5 ps through ``_062896_`` and
+45.7 ps through ``_052947_`` on the flow's extraction. Release 1.3's worst
path is +17.8 ps there (on a lane's ``half_sum``), and +22.7 ps on the
sign-off's extraction (run signoff17), so the taps may cost the snapshot
path up to about 6 ps before it becomes the worst. Their drivers are an AOI22x1 and an INVx1, so each tap goes
through a spare BUFx4, whose input takes 0.51 fF against 0.92 fF for a
NAND2x1, and the buffer stands in c05, beside the fill term's driver. The
other taps (``c_valid``, ``_036262_``, ``_049988_``, the reset and the
register block's nets) carry 64 ps or more of setup slack. No tap adds a
load to a clock net or to a loop register's path.

Scan
----

The flop stays in its chain (chain 6, position 248): its scan input, scan
enable and clock are release 1.3's, and the scan chain list of release 1.3
stands for release 1.4. In capture the flop takes the fix's data like any
other register, and ``rdata_q[6]`` takes the new read data, so release 1.3's
capture responses do not hold for release 1.4 in those two bits. The chip's
test patterns must be generated again for release 1.4, or those two bits
masked. The scan simulation shifts and captures through every chain of the
final netlist.

Limits
------

A fix of this kind may take the spares of at most four clusters and no
base-layer cell; otherwise it is no longer a metal-only release. This fix
takes two clusters, 16 spares, no delay buffer and no base-layer cell. Its
sign-off configuration (``signoff/jaleo_me_1500_eco2.toml``) holds it to no
cell added, removed, resized or moved and at most 100 nets rerouted.
