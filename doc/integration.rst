Integration notes
=================

``jaleo_me`` is a flat ASAP7 hard macro of 326.70 x 163.35 um with 13 SRAM
macros inside. It runs on two clocks, ``clk`` at 740.7 ps and ``reg_clk`` at
1,481.4 ps, and has its signal pins on the south and west edges and its supply
pins on M9. These notes give what you need to place, power, clock and time it
in the chip. Figures name the run that made them: route18 is the released
layout, signoff5 its whole sign-off, and handoff2 the read-back of its
hand-off views (the run record "Hand-off views of route18"). The release run
of the same layout from a clean checkout is named in the README.

Hand-off views
--------------

``make handoff`` builds every view from the repository, of release 1.1 into
``build/eco1/handoff`` and of release 1.4 into ``build/r14/handoff``
(``RELEASE=1.3`` builds release 1.3's into ``build/r13/handoff``,
``RELEASE=1.2`` the grade's into ``build/g1500/handoff`` and ``RELEASE=1.0``
release 1.0's into ``build/handoff``), and
``make handoff-check`` reads each one back with the
tool that consumes it.

======================== ============================================================
file                     contents
======================== ============================================================
``jaleo_me.gds``         merged and filled layout, as DRC and LVS signed it off; the
                         SRAMs are empty cells, because the PDK has no layout of them
``jaleo_me.lef``         abstract: outline, signal pins on M4 and M5, ``VDD`` and
                         ``VSS`` as M9 straps, obstructions on M1 to M9
``jaleo_me_ss.lib``      timing model of the functional mode at SS (0.63 V, 100 C)
``jaleo_me_ff.lib``      timing model of the functional mode at FF (0.77 V, 0 C)
``jaleo_me.v``           routed netlist with every instance, taps and fillers included
``jaleo_me_sim.v``       routed netlist without taps and fillers, for simulation
``jaleo_me_ss.spef``     the sign-off's extraction of the final layout; the PDK has one
``jaleo_me_tt.spef``     set of RC rules, so the three files are one extraction under
``jaleo_me_ff.spef``     the name of each corner that the sign-off times
``jaleo_me_func.sdc``    functional constraints, stand-alone
``jaleo_me_shift.sdc``   scan shift constraints, stand-alone
``SHA256SUMS``           checksums of the files above
======================== ============================================================

The pin positions are listed in the pin table, and the slack of the
best-candidate registers in the loop report.

Placement
---------

Place the block unrotated (R0), so that the south-edge pin order is the order
that the neighbouring encoder pipe block expects (interface description,
section South-edge pin order). The neighbour abuts the south edge. The clocks,
resets, ``axil_*`` and ``scan_*`` ports lie on the west edge, and the north and
east edges have no pins.

The block keeps its own cells and rows 2.16 um inside its outline, and its rows
end in tap cells, so it needs no placement halo of its own. Chip rows may end
at the outline with their own end caps.

The abstract obstructs M1 to M9 over the whole outline, so no chip signal may
pass over the block on any metal layer. The obstruction is opened one routing
track around each pin, so that the chip's router reaches a pin from outside the
outline on its own layer (M5 on the south edge, M4 on the west edge). The
block routes its signals on M2 to M7 and its power mesh on M8 and M9.

Power
-----

The supply pins are the M9 straps of ``VDD`` (37 pin shapes) and ``VSS``
(40 pin shapes), 0.4 um wide and running north to south. The two nets
alternate every 4.32 um, so each has a pitch of 8.64 um; the pin table and the
LEF give every shape. Connect the chip's grid to every
strap, on M9 over the strap or from the pad layer through V9, and draw nothing
else on M9 over the block.

=============================================== ===================================
figure (signoff5, workload at TT, 0.70 V)       value
=============================================== ===================================
power                                           170.1 mW, 106.3 mW of it in the
                                                SRAMs, 1.75 mW leakage
current of each supply net                      243 mA
largest current through one strap               12.1 mA (``VDD``), 13.6 mA (``VSS``)
static drop inside the block, fed at its straps 12.4 mV (1.78%) on ``VDD``,
                                                8.8 mV (1.26%) on ``VSS``
=============================================== ===================================

The static drop of the chip's grid and the block's add up. With 3% of the
supply for the whole path from the chip's source to the block's cells, the
chip's grid may drop at most 1.22% (8.6 mV) on ``VDD`` and 1.74% (12.2 mV) on
``VSS`` at the block's straps. The SRAM power rests on their typical-only
views, so the current and the drop are estimates.

Clocks
------

``clk`` and ``reg_clk`` must come from one source, with ``reg_clk`` divided by
two and phase-aligned, so that every rising edge of ``reg_clk`` coincides with
a rising edge of ``clk``. Paths between the two clocks inside the block are
single-cycle paths timed on that assumption.

The skew between the ``clk`` and ``reg_clk`` pins, as built in the chip, must
stay within 20 ps at every corner. The block's constraints add these 20 ps to
the setup and hold uncertainty of every path between the two clocks, and the
block's hold was repaired against them. The timing models hold no
register-to-register path, so chip-level timing cannot show a larger skew:
check it when the chip's clock tree is built.

Each tree has its own insertion delay from its pin to the register clock
pins. The table gives the early and the late arrival, in ps, on the hand-off
netlist and extraction (handoff2). The mean of the two is the mean clock
arrival that the sign-off reports, and signoff5 gives the same figures to
0.1 ps.

====== =========== ========= ======================== ======================== ========
corner tree        registers early: least, mean, most late: least, mean, most    mean
====== =========== ========= ======================== ======================== ========
SS     ``clk``     19,984    305.5, 311.2, 318.6      355.1, 363.9, 372.3      337.6
SS     ``reg_clk`` 217       315.3, 316.9, 318.7      366.5, 367.6, 368.7      342.2
FF     ``clk``     19,984    193.5, 199.1, 206.7      221.6, 231.5, 240.6      215.3
FF     ``reg_clk`` 217       180.1, 181.3, 182.4      207.2, 208.2, 209.0      194.7
====== =========== ========= ======================== ======================== ========

The 13 SRAM clock pins are on ``clk`` and come earlier: 240.5 to 281.6 ps
early and 273.9 to 322.6 ps late at SS, 156.3 to 174.8 ps early and 177.4 to
199.1 ps late at FF.

The ``reg_clk`` tree ends in a chain of BUFx2 buffers, trimmed on the routed
design, whose delay grows more from FF to SS than that of the ``clk`` tree
with its long wires. Its mean arrival is 4.6 ps later than that of ``clk`` at
SS and 20.6 ps earlier at FF. Balance the two pins, not the registers behind
them: the chip's tree must bring ``clk`` and ``reg_clk`` to the pins within
20 ps of each other at every corner, and the block's own timing already holds
the difference inside, with the 20 ps on top. With the pins balanced, the
worst paths between the clocks have these slacks on the sign-off's extraction
(signoff5, ``make clock-report``):

================== ================ ================
path               setup at SS      hold at FF
================== ================ ================
clk to reg_clk     +229.0 ps        +30.5 ps
reg_clk to clk     +40.0 ps         +19.8 ps
================== ================ ================

The timing models carry minimum and maximum clock-tree arcs from each clock
pin as the layout tool writes them. Use the table for the insertion delay
that the chip's tree builder sees behind each pin.

Resets
------

Both resets are asynchronous and active low. Each enters a two-flop
synchronizer in its own clock domain, so both edges take effect two to four
edges of that clock after the pin changes. Drive each from any source: the pin
is timed only to the first synchronizer stage, which it must reach within one
period of its own clock (5,000 ps in the shift mode), and it has no hold check.
The clock must run while the reset is low.

============= =========== ===================== ===================================================
reset         clock       minimum low           a reset of this domain alone
============= =========== ===================== ===================================================
``rst_n``     ``clk``     8 ``clk`` cycles      empties the queues, the pipeline, the result buffer
                                                and the event counters; the first seed packet after
                                                it starts block 0
``reg_rst_n`` ``reg_clk`` 8 ``reg_clk`` cycles  returns the registers to their reset values; blocks
                                                that already have a snapshot finish with it
============= =========== ===================== ===================================================

While a domain is in reset, its ready and valid outputs are low and no
transfer takes place. The ready outputs rise no later than eight cycles of the
domain's clock after the pin rises. Transfers completed between the pin
falling and the reset taking effect are discarded, so reset the neighbour
from the same source. The interface description gives the cycles around each
reset.

Timing
------

Time the block in the chip with the timing model of each corner. A model
holds the functional mode: the setup and hold of every input against its
clock pin, the clock-to-output delay of every output, the pin capacitances,
the minimum period and pulse width of each clock, the outline area
(53,366.4 um2) and the leakage (2.23 mW at SS and 1.72 mW at FF, 1.68 mW of
each in the SRAMs' typical views). The models come from the routed design with
the sign-off's extraction and carry the block's on-chip variation (5% on cells
and nets, 10% on the SRAMs). Leave the block out of any derate that the chip
sets on every cell, or the variation is counted twice.

Release 1.1's models were read back and compared with the flat timing of
the routed netlist at SS and FF (run signoff21, ``make handoff-check``): the
setup and hold of every input against its clock pin and the latest and
earliest clock-to-output of every output, 859 of the 882 ports on 1,716
checks at each corner, ``rst_n`` and ``reg_rst_n`` as a setup to their
synchronizers. The two agree within 4.27 ps, on the hold of ``axil_wvalid``
at SS, where the model reads 4.27 ps less slack than the flat timing; every
other port agrees within 0.82 ps (hold of ``rec_data[94]`` at SS). Not
compared are the clock pins ``clk`` and ``reg_clk``, from which every port is
timed, the hold of the two resets (a false path), ``scan_en`` (held at 0),
``axil_wdata[31:28]``, which the netlist connects to nothing, and
``scan_out[15:0]`` (a false path).

The models leave out the following, which you must cover yourself:

- The shift mode. See `Scan`_.
- The false path to ``scan_out``. A model has clock-to-output arcs on
  ``scan_out[15:0]``, but with ``scan_en`` low these outputs carry no data.
  Set a false path through those pins in the chip's functional mode.
- ``scan_en``, which has no arc. Hold it at 0 by case analysis in the
  functional mode.
- The paths inside the block, register to register and through the SRAMs.
  The block's sign-off timed them flat: +24.5 ps setup at SS and +7.8 ps hold
  at FF (signoff5), with the 20 ps of pin skew above.

The block was closed against budgets outside it, counted from the mean clock
arrival at its port registers: 300 ps for the source, reconstruction and
result ports, 370 ps for the reference fill, 330 ps for the predictor seeds,
740 ps each way for AXI4-Lite, and 100 ps for ``scan_in`` in the functional
mode. The models give the real port timing, so the chip is timed against them
and not against these budgets.

To time the block flat, read ``jaleo_me.v`` with the SPEF of the corner and the
SDC of the mode. The SDC files stand alone. Their port delays count from a
reference register of each clock, named in the file, whose clock arrival is
the nearest to the mean of its clock at both corners. Read back in OpenSTA,
these files give the sign-off's worst slack of each mode and corner within
1.6 ps (handoff2 against signoff5).

Paths through the SRAMs rest on typical-only timing views, derated by 10%, so
every figure through them is an estimate. The ports are registered, so the
models' port timing does not pass through an SRAM.

Scan
----

There are 16 chains, each from ``scan_in[i]`` to ``scan_out[i]``. They shift on
the rising edges of their clock while ``scan_en`` is high, at 200 MHz
(5,000 ps) on both clocks, which stay phase-aligned.

============= =========== ======================= =================================
chains        clock       flops in each (eco1)     ports
============= =========== ======================= =================================
0 to 14       ``clk``     1,332 (chains 1, 5, 6,   ``scan_in[0]`` to ``[14]``,
                          9 and 13: 1,333)         ``scan_out[0]`` to ``[14]``
15            ``reg_clk`` 218                      ``scan_in[15]``, ``scan_out[15]``
============= =========== ======================= =================================

The chains hold 20,203 flops in release 1.1. The ECO added
``u_candgen.clr_seen_q`` to chain 6 and ``u_regs.clr_wait_q`` to chain 15, so
patterns written for release 1.0 (route18: chain 6 at 1,332 and chain 15 at
217 flops, 20,201 in all) are one bit short on those two chains. The scan ports lie on the west edge, from
``scan_out[15]`` at y = 126.108 um up to ``scan_out[0]``, then ``scan_in[15]``
up to ``scan_in[0]`` at y = 133.548 um, with ``scan_en`` just above them
(pin table).

The timing models do not hold the shift mode. Time it flat with
``jaleo_me_shift.sdc``, the routed netlist and its SPEF, or give each scan
port of the chip the block's shift budget: 1,000 ps outside the block for each
``scan_in`` and each ``scan_out``, with no hold margin, counted from the mean
clock arrival of the chain's clock in the table of `Clocks`_. ``scan_en`` is a
constant in both modes, so neither times its changes: change it only while
both clocks are stopped.

The PDK's clock-gate cells state their falling clock arc under the condition
``(ENA) + (!ENA * SE)``. Under the shift mode's case analysis OpenSTA then
blocks the clock at every gate, and the registers behind it lose their clock.
For flat timing of the shift mode in OpenSTA, read copies of the sequential
Liberty without that condition, as the hand-off read-back does. The arc holds
whenever the gate is open, so the copies change no delay.

Release 1.2: the 1,500 MHz grade
--------------------------------

The grade is a new implementation of release 1.1's function for ``clk`` at
666.6 ps and ``reg_clk`` at 1,333.2 ps, in release 1.1's outline, with the
same signal pins, pin order and supply pins. It drops into the same place in
the chip: the frozen check of its sign-off found its pins, pin order, outline
and ports equal to eco1e's, and its M9 supply straps are eco1e's shape for
shape. Figures in this section come from its whole sign-off, run signoff12,
on layout g3, and its views are built by ``make handoff`` (or ``make handoff RELEASE=1.2`` alone) into
``build/g1500/handoff``, with the same file names as above.

Everything in the sections above holds for the grade, except for these
figures:

============================================== =================================
figure (signoff12)                             grade
============================================== =================================
``clk`` and ``reg_clk`` periods                666.6 and 1,333.2 ps
power of the workload at TT, 0.70 V            190.7 mW, 117.9 mW of it in the
                                               SRAMs, 1.78 mW leakage
current of each supply net                     272 mA
static drop inside the block, fed at its       11.3 mV (1.62%) on ``VDD``,
straps                                         6.3 mV (0.90%) on ``VSS``
leakage in the SS timing model                 2.37 mW
============================================== =================================

The grade draws 12% more current than release 1.1. With 3% of the supply
(21.0 mV) for the path from the chip's source to the block's cells, the
chip's grid may drop at most 9.66 mV (1.38%) on ``VDD`` and 14.70 mV (2.10%)
on ``VSS`` at the grade's straps. A chip grid that served release 1.1 with
the drops given under `Power`_ (35.4 and 50.2 milliohms) drops 9.64 and
13.68 mV at 272 mA, so it serves the grade too, with 0.02 mV to spare on
``VDD``. The block keeps its drop this low with an M8 strap over every rail,
under the unchanged M9 straps. The SRAM power rests on their typical-only
views and is scaled to 1,500 MHz, so the current and the drop are estimates.

Both clock trees were built anew. The ``reg_clk`` delay is a copy of the
``clk`` trunk, so the two trees keep their difference across the corners.
Mean insertion on the sign-off's extraction (``make clock-report``):

====== ============ ============ ===========================
corner ``clk``      ``reg_clk``  ``reg_clk`` minus ``clk``
====== ============ ============ ===========================
SS     302.0 ps     297.7 ps     -4.3 ps
FF     164.2 ps     160.8 ps     -3.4 ps
====== ============ ============ ===========================

Release 1.1's ``reg_clk`` registers were clocked 4.8 ps later at SS and
20.5 ps earlier at FF than its ``clk`` registers, so a chip that balanced the
pins of release 1.1 needs no change for the grade. Balance the pins, as
`Clocks`_ asks. The worst paths between the clocks, with the pins balanced,
have +164.9 ps (``clk`` to ``reg_clk``) and +21.1 ps (``reg_clk`` to ``clk``)
setup at SS and +30.3 and +27.9 ps hold at FF.

The timing models of the grade were read back against its flat timing at SS
and FF, and agree within 0.66 ps on the hold of ``rec_data[96]`` at SS (the
other ports closer). Time the grade in the chip at its own periods with its
own views: the port budgets outside the block are the same in ps as release
1.1's, so a neighbour timed against release 1.1's budgets is timed against
the grade's.

The grade's scan chains are stitched anew: chains 0 to 14 on ``clk`` hold
1,332 or 1,333 flops each and chain 15 on ``reg_clk`` 218, 20,203 flops in
all, so patterns of release 1.1 do not apply to the grade.

Release 1.3: the grade's production base layers
-----------------------------------------------

Release 1.3 is a new layout of the grade, release 1.1's function at ``clk``
666.6 ps and ``reg_clk`` 1,333.2 ps, whose base layers carry spare cells for
metal-only fixes. It drops into the same place in the chip as releases 1.1
and 1.2: the frozen check of its sign-off found its pins, pin order, outline
and ports equal to eco1e's, and its M9 supply straps are eco1e's shape for
shape (``make grade-supply-pins RELEASE=1.3``). Its constraints are the
grade's, so the port budgets outside the block are those of release 1.2.
Figures in this section come from its whole sign-off, run signoff17 on
layout r13x4 (commit 7b0c440's layout), and its views are built by ``make
handoff`` into ``build/r13/handoff`` with the same file names as above.

============================================== =================================
figure (signoff17)                             release 1.3
============================================== =================================
``clk`` and ``reg_clk`` periods                666.6 and 1,333.2 ps
power of the workload at TT, 0.70 V            191.7 mW, 118.0 mW of it in the
                                               SRAMs, 1.77 mW leakage
current of each supply net                     273.8 mA
static drop inside the block, fed at its       5.91 mV (0.84%) on ``VDD``,
straps                                         4.91 mV (0.70%) on ``VSS``
leakage in the SS timing model                 2.35 mW
============================================== =================================

With 3% of the supply (21.0 mV) for the whole path from the chip's source to
the block's cells, the chip's grid may drop up to 15.09 mV on ``VDD`` and
16.09 mV on ``VSS`` at the block's straps at 273.8 mA. A chip grid that
served release 1.1 (35.4 and 50.2 milliohms, see `Power`_) drops 9.69 and
13.75 mV there, so the block's drop uses 52% of what is left to it on
``VDD`` (5.91 of 11.31 mV) and 68% on ``VSS`` (4.91 of 7.25 mV), within the
90% that its build holds (``make r13-drop``). The SRAM power rests on their
typical-only views, scaled to 1,500 MHz, so the current and the drop are
estimates.

Mean insertion on the sign-off's extraction (``make clock-report``):

====== ============ ============ ===========================
corner ``clk``      ``reg_clk``  ``reg_clk`` minus ``clk``
====== ============ ============ ===========================
SS     351.1 ps     349.3 ps     -1.8 ps
FF     187.8 ps     189.7 ps     +1.9 ps
====== ============ ============ ===========================

The trees are 49 ps (SS) and 24 ps (FF) longer than release 1.2's, and a
chip that balances its clock pins as `Clocks`_ asks takes that from the
timing models. With the pins balanced, the worst paths between the clocks
have +165.4 ps (``clk`` to ``reg_clk``) and +24.9 ps (``reg_clk`` to
``clk``) setup at SS and +10.8 and +28.1 ps hold at FF. The block's worst
slack on the sign-off's extraction is +22.7 ps setup at SS and +8.9 ps hold
at FF, in both modes. The timing models were read back against the flat
timing at SS and FF and agree within 0.82 ps, on the hold of
``ref_data[209]`` at SS.

What differs from release 1.2:

* 40 clusters of spare cells (below), whose 80 spare flops sit in the scan
  chains: chains 0 to 14 on ``clk`` hold 1,337 or 1,338 flops and chain 15 on
  ``reg_clk`` 225, 20,283 flops in all, so patterns of releases 1.1 and 1.2
  do not apply.
* Every input port's first buffer stands beside its pin, so the chip's
  driver sees the pin and a short wire (release 1.2's layout had one input,
  ``rec_valid``, 39 um from its buffer; release 1.3's first placement had
  79).
* The rail stacks moved from where the window data cross to the IBC and
  queue channel rails; the M8 and M9 grid is release 1.2's.
* 83,654 placed cells (82,774 without the spares) against release 1.2's
  84,662, and 14,008 um2 of cell area against 14,079 um2.

Spares and metal-only fixes
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each of the 40 clusters holds the same 22 cells, named
``spare_cNN_KIND_I``, with its inputs tied low by its own tie cell
``spare_cNN_tie`` on net ``spare_cNN_low``:

============ ===== ======= =================================================
cell         each  in all  where
============ ===== ======= =================================================
SDFHx1       2     80      clusters c00 to c02 (over the register block and
                           the candidate generator's counters): one on
                           ``clk``, one on ``reg_clk``; c03 and c04: two on
                           ``reg_clk``; every other cluster: two on ``clk``;
                           all in scan chains, data input tied
NAND2x1      3     120     every cluster
NOR2x1       3     120     every cluster
INVx2        3     120     every cluster
BUFx4        2     80      every cluster
AOI21x1      2     80      every cluster
OAI21x1      2     80      every cluster
AOI22x1      1     40      every cluster
OAI22x1      1     40      every cluster
XOR2x2       2     80      every cluster
TIELOx1      1     40      every cluster
============ ===== ======= =================================================

The clusters stand on a grid of about 24 by 20 um over the rows above the
macro band, five of them over the register block, none in the port strip,
the macro channels or the window gap. Every register above the band lies
within about 25 um of a cluster (14,752 of 20,203), and the registers of the
port strip within 139.5 um (specification, section Release 1.3 base layers).

A metal-only fix on release 1.3 keeps every cell, tap and filler in its
place with its master, and the pins, pin order and outline. It may rewire
M1 to M7 and the vias V1 to V6; V7, M8, V8 and M9 carry the power grid and
stay as they are. Its sign-off holds ``base_layers``, ``placement``,
``pins``, ``pin_order``, ``outline`` and those four layers against release
1.3's final DEF, as the trial fix's configuration does
(``signoff/jaleo_me_1500_r3_trial.toml``, run record trial1). A fix cannot
resize a cell or add a hold buffer, so timing repair uses spare buffers and
wiring alone.

Release 1.4: the fill-wait status bit
-------------------------------------

Release 1.4 is release 1.3 with a metal-only fix that adds ``STATUS[6]``,
``FILL_WAIT``, and its clear by ``CLEAR[3]`` (interface description, section
Fill wait (release 1.4)). It drops into release 1.3's place unchanged: its
sign-off held every cell, tap and filler, the clock trees, the ports, pins,
pin order and outline, and the layers V7 to M9 against release 1.3's final
DEF, and its ``VDD`` and ``VSS`` shapes on M1 to M9 are release 1.3's shape
for shape (``make supply-shapes``). Only signal wiring on M1 to M7 changed,
on 31 nets. Its views are built by ``make handoff`` into
``build/r14/handoff`` with the same file names as above, and ``make
handoff`` now builds releases 1.1 and 1.4. Figures in this section come from
its whole sign-off, run signoff19 (commit 5660abf, layout r14b).

Register map
~~~~~~~~~~~~

========== =========================================================
register   change
========== =========================================================
STATUS     bit 6, ``FILL_WAIT``: set while the search waits for the
           reference fill, sticky; bits [5:0] as before
CLEAR      bit 3 clears ``FILL_WAIT`` at the same edge as the
           counter clears, with strobe 0; bits [2:0] as before
========== =========================================================

Firmware that writes CLEAR with data bits it did not mean to set must note
that bit 3 now acts. ``rst_n`` clears the bit and ``reg_rst_n`` does not.

Figures
~~~~~~~

============================================== =================================
figure (signoff19)                             release 1.4
============================================== =================================
power of the workload at TT, 0.70 V            191.7 mW, as release 1.3
current of each supply net                     273.8 mA
static drop inside the block                   5.91 mV on ``VDD``, 4.91 mV on
                                               ``VSS``, within 90% of what the
                                               chip grid of release 1.1 leaves
                                               (10.18 and 6.53 mV)
worst slack, sign-off extraction               +19.5 ps setup at SS, +8.9 ps
                                               hold at FF, both modes
mean insertion, SS and FF                      ``clk`` 351.1 and 187.8 ps,
                                               ``reg_clk`` 349.4 and 189.7 ps
between the clocks, setup at SS                ``clk`` to ``reg_clk`` +129.7 ps
                                               (the new read of ``FILL_WAIT``),
                                               ``reg_clk`` to ``clk`` +24.6 ps
between the clocks, hold at FF                 +11.9 and +28.2 ps
============================================== =================================

Port timing moved by at most 5.6 ps against release 1.3's, on
``axil_rdata[5]``, which runs beside the rerouted read data of bit 6: its
setup slack at SS went from +750.9 to +745.3 ps and its hold slack from
+453.8 to +458.5 ps. ``scan_in[11]`` moved by 1.5 ps and five other ports by
less than 1 ps; every other port is unchanged to 0.5 ps. The timing models
were read back against the flat timing on every input and output port at SS
and FF, and agree within 0.87 ps (hold of ``scan_in[8]`` at SS).

The spare flop that holds ``FILL_WAIT`` (``spare_c05_sdfhx1_1``) stays in
chain 6, and ``rdata_q[6]`` takes new data. Release 1.3's scan capture
responses therefore do not hold for release 1.4 in those two bits: the
chip's test patterns must be generated again for release 1.4, or those two
bits masked. Shift is unchanged.

Spares used and left
~~~~~~~~~~~~~~~~~~~~

The fix uses 16 spares in two clusters (``make check-spares-1.4``). Each
entry is used and left:

=========== ====== ====== ====== ===== ===== ====== ====== ====== ====== ====== ==== ====
cluster     SDFHx1 NAND2  NOR2   INVx2 BUFx4 AOI21  OAI21  AOI22  OAI22  XOR2x2 used left
=========== ====== ====== ====== ===== ===== ====== ====== ====== ====== ====== ==== ====
c02         0/2    2/1    2/1    1/2   0/2   1/1    0/2    0/1    0/1    0/2    6    15
c05         1/1    3/0    3/0    0/3   2/0   0/2    0/2    0/1    0/1    1/1    10   11
38 others,  0/2    0/3    0/3    0/3   0/2   0/2    0/2    0/1    0/1    0/2    0    21
each
all         1/79   5/115  5/115  1/119 2/78  1/79   0/80   0/40   0/40   1/79   16   824
=========== ====== ====== ====== ===== ===== ====== ====== ====== ====== ====== ==== ====

A further metal fix can still use 38 full clusters and what c02 and c05
have left. c05, beside the candidate generator's issue logic, keeps one
``clk`` flop but no NAND2 or NOR2, so a fix there takes its gates from c03,
c06 or c07, one grid step away. The register block keeps c00, c01, c03 and
c04 full (six ``reg_clk`` and two ``clk`` flops) and c02's two flops. The
fix took no delay cell and left every BUFx4 but c05's for hold repair. Its
own nets cross three gcell edges just above c05 that a fresh global route
finds one track over the adjusted capacity (``make r14-congestion``, 220
tracks on 216 edges against release 1.3's 209 on 205), so a further fix
that routes through that row should be checked there first.
