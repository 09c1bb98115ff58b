Clock match after routing
=========================

A chain of BUFx2 buffers at the ``reg_clk`` root brings the register tree,
which has 217 registers, to the insertion delay of the ``clk`` tree. Up to
route15 the chain was sized at the clock-tree stage on estimated wires, and
the difference between the trees moved between layouts: from -19.5 to
+4.7 ps on the flow's extraction in route13 to route15.

Extraction
----------

The flow's extraction gave every via zero resistance, because the technology
LEF has none, while the sign-off gives the cuts the platform's values. On
route15 the two disagreed on the sign of the difference:

====================================== ================ ================
route15, ``reg_clk`` minus ``clk``     SS               FF
====================================== ================ ================
flow, vias at 0 ohm                    -4.8 ps          not recorded
flow, platform via resistance          +4.8 ps          +1.2 ps
sign-off (run signoff4)                +8.3 ps          +1.4 ps
====================================== ================ ================

Every extraction of the flow now sets the cut resistance first.

Trim on the routed design
-------------------------

The new stage ``clock-match`` extracts the routed database and times both
corners. It steps the chain buffers one flavour at a time between SLVT, LVT
and RVT, which share one footprint and pin layout, and keeps a step only if
the worse of the SS and FF differences shrinks. The final stage applies the
chosen flavours to the routed database, so no wire changes. On route15 the
stage moved one buffer to SLVT and left +0.4 ps at SS and 0.0 ps at FF.

The new floorplan (route16, 3fc77d4) put the ``reg_clk`` registers nearer
their pins, so the natural tree came out at 124 ps against 387 ps for
``clk`` at SS, and the chain grew from 6 to 14 buffers. The estimates at the
clock-tree stage read the ``clk`` tree 28 ps slower at SS and 15 ps slower at
FF than the extraction after routing, and the chain about 10 and 5 ps
slower, so the chain came out long at SS:

=========== ==================================== ================ ================
run         chain                                SS               FF
=========== ==================================== ================ ================
route16     14 LVT, as built                     +22.6 ps         -9.5 ps
route16     3 SLVT and 11 LVT after the trim     +11.8 ps         -12.4 ps
route17     17 SLVT, as built; no trim left      +21.6 ps         +1.6 ps
route18     as route16 (c675e47)                 +11.8 ps         -12.4 ps
=========== ==================================== ================ ================

Route17 was rejected: an all-SLVT chain leaves the trim no faster flavour.

A chain of small buffers slows down by a factor of about 2.0 from FF to SS
(18.9 and 9.3 ps a stage in LVT, 15.9 and 8.4 ps in SLVT), the ``clk`` tree
with its long wires by 1.84, so no choice of flavours matches both corners
once the chain is this long. The trim leaves the two corners about equally
apart, within the 20 ps that the layout check allows.

Paths between the clocks
------------------------

On the flow's extraction, with the 20 ps pin skew in the uncertainty of every
path between the clocks (route18, ``build/pnr/5_clock.rpt``):

================== ================ ================
path               setup at SS      hold at FF
================== ================ ================
clk to reg_clk     +237.0 ps        +25.9 ps
reg_clk to clk     +30.5 ps         +25.8 ps
================== ================ ================

The sign-off's figures for the same layout stand in the README.
