Release 1.3 runs r13a to r13s
=============================

Release 1.3 runs the grade's flow in ``build/r13`` with the settings of
``flow/release_1_3.tcl`` and the base stage, which moves rail stacks, places
the 40 spare clusters and sets placement limits (specification, section
Release 1.3 base layers). Each run was judged by the fresh global route of its
final layout (``make r13-congestion``, the script that measured eco1e at 85
tracks, run g2 at 214 and g3 at 550) and by setup and hold on the flow's
extraction after the timing ECO stage. Every run routed with no router
violation. Runs that differ only in settings ran side by side in folders of
their own (``R13_DIR``, ``FLOW_SETTINGS``).

Grid and spares alone
---------------------

Run r13a removed both nets' rail stacks at the window channel's mouth and
filled the IBC and queue channel rails with stacks, with no placement limit.
It read 770 tracks over, 641 on M6. The crowding had moved from the mouth to
the window gap of column 2 (x 64 to 97 um, y 60 to 71 um), which the placer
had filled with 951 cells of the alignment logic against 439 in g3, and to
column 2's pin edge at the gap's height. The nets there run from the
``tw_half`` and ``rotate_span`` registers and their multiplexers beside the
upper window SRAM's pins to the logic above the queue SRAM, across the
column.

Placement limits
----------------

The limits cap the density that global placement may reach in a box. They
were first placement blockages with a maximum density. One that stays for
the later stages must be soft for the legalizer to accept the taps under it,
and the sign-off's DEF reader rejects a blockage that is soft and partial at
once (DEFPARS-6543, seen in a power run of r13h), so from run r13j on fixed
DECAPx10 cells hold the limits, in runs of 8.64 um that leave one gap for
the placer. The runs marked with a star were built before the review
findings R4-1 to R4-6 moved sites and stack boxes.

====== ======================================================== ======== ==========
run    change                                                   overflow setup (ps)
====== ======================================================== ======== ==========
r13a*  grid and spares, no limit                                770      +8.1
r13b*  density 0.3 on both window gaps                          428      +7.5
r13c*  r13b, 0.5 at the window channel's mouth (y to 36 um),    213      +5.5
       0.25 beside column 2's pin edge
r13d*  r13c with the edge strip wider at 0.2 and 0.5 on the     427      +6.3
       upper window channel
r13e   r13c after the review fixes, ``VSS`` stacks kept at the  413      +5.3
       mouth
r13f   r13e with the ``VSS`` stacks removed too                 622      +5.6
r13g   r13e and 0.5 on the upper window channel                 527      +7.3
r13h   r13e, ``VDD`` stacks also out of column 2's gap and pin  399
       edge up to y 90 um
r13i   r13h, ``VSS`` stacks also out of column 2's gap and pin  369      +5.6
       edge
r13j   r13h and 0.2 on x 58.3 to 63.9 um, y 45 to 95 um         248      +5.0
r13k   r13j without the limit on column 2's gap                 355      -2.8
r13l   r13j with r13i's stacks (same as r13m)                   222      +2.5
r13n   r13l with 0.15 at the edge and 0.4 at the mouth          363
r13o   r13l with the edge strip down to y 13 um                 273
r13p   r13l with the mouth box up to y 50 um                    193      +5.1
r13r   r13l and 0.6 on x 35.4 to 58.3 um, y 36 to 50 um         471      +9.7
r13s   r13l with the mouth box up to y 50 um at 0.6             395      +9.7
====== ======================================================== ======== ==========

The figure moves by 100 to 300 tracks between runs whose settings differ
little, because the crowded gcells lie where the placer happens to put the
alignment multiplexers around column 2's pin edge. The limits that pay in
every run are those on column 2's gap and beside its pin edge.

Spare sites
-----------

Run r13p met the bound, but its spare check failed: two over-capacity edges
of one track each lay in the gcells of clusters c25 and c33 above the IBC
banks, where single crowded gcells are scattered. Moving the sites, with
r13p's settings otherwise:

====== ======================================================== ======== ============= ==========
run    sites above the IBC banks                                overflow edges on      setup (ps)
                                                                         clusters
====== ======================================================== ======== ============= ==========
r13p   rows at y 116, 134, 152 um                               193      2             +5.1
r13v1  c25 and c33 moved by 6 and 4 um in y                     211      2             +4.1
r13v2  c25 and c33 moved by 4 um in x                           190      2             +6.4
r13v3  c25 and c33 moved in x and y                             339
r13w1  rows at y 122, 138, 154 um                               124      1             +8.5
r13w2  rows at y 120, 137, 154 um, columns 6 um east            183      0             +6.8
r13w3  rows at y 122, 140, 156 um, columns 4 um west            386
====== ======================================================== ======== ============= ==========

Run r13w2 is the release's layout: 183 tracks over, under run g2's 214, with
no crowded gcell on a cluster, 0 router violations, setup +6.8 ps and hold
+10.2 ps on the flow's extraction. It does not reach eco1e's 85.

Drop
----

The sign-off's power and drop checks on run r13p (``--only power,ir``, its
own output folder) read 189.9 mW and 6.01 mV on ``VDD`` and 5.23 mV on
``VSS``, within 90% of the chip grid's allowance (10.26 and 6.64 mV at
271 mA), against 11.34 and 6.30 mV for g3. The worst points moved off the
channel rails, to the window channel's mouth (``VDD``, where its stacks were
removed) and to an IBC channel (``VSS``). On run r13h, with ``VSS`` stacks
kept everywhere, three SRAM clock taps stood together at the end of one rail
of the upper window channel and read 9.09 mV on ``VSS``, so the drop there
depends on where the clock tree puts those taps; the release's figure is its
own sign-off's.

Setup margin at sign-off
------------------------

Run signoff16 read layout r13 (8aaa31e) at +0.1 ps on ``ref_in_data[90]`` at
SS, and the hand-off read-back failed: flat setup -0.12 ps, and the model's
hold on ``ref_data[253]`` 5.77 ps off the flat timing. Two causes were read
from the paths:

- The flow's extraction reads the long input wires of the south edge faster
  than the sign-off's: on ``ref_data[66]`` the input buffer's load is 8.9 fF
  against 10.4 fF, and the data path 171 ps against 186 ps. The flow's
  session with both corners also takes a port reference register whose clock
  arrives 5 ps earlier at SS than the one that the sign-off, one corner at a
  time, takes. The flow read that path at +25.1 ps, the sign-off at +4.2 ps.
- Placement left the buffers of 79 inputs (``seed_data`` and upper
  ``ref_data`` bits, whose pins lie under column 2's lower SRAM) 25 to 73 um
  from their pins. The chip's driver then sees up to 13 fF of wire, which the
  timing model holds as a lumped pin capacitance; that is the 5.77 ps.

The fresh global route is timing-driven (each net counts by its slack), so a
timing change alone moves the overflow figure, with the placement unchanged.

====== ============================================================ ========= ============== ===================
run    change                                                       overflow  setup, hold    sign-off setup,
                                                                              flow (ps)      hold (ps)
====== ============================================================ ========= ============== ===================
r13x1  second timing ECO at a 25 ps setup margin, all repair moves  215       +19.7, +5.9
       (224 flavour swaps, 35 resizes, 6 hold buffers)
r13x2  setup ECO by flavour swaps alone, 25 ps, flow's extraction   187       +5.4, +6.0     +4.2, +7.1
       (239 swaps; the clock match then costs ``reg_clk`` to
       ``clk`` paths 7 ps)
r13x3  r13x2 with a buffer beside the pin of each input whose       219       +18.5, +9.2
       nearest load lay over 10 um away (82 ports)
r13x4  r13x3 with the swap ECO on the sign-off's kind of            209       +17.8, +9.2    +22.7, +8.9
       extraction and the clock match's swaps in place (149 swaps)
====== ============================================================ ========= ============== ===================

Run r13x1 added and moved cells and went over the bound, so the ECO was made
one of flavour swaps alone, which moves no cell and changes no wire (the
flavours of a cell differ only in their threshold-voltage layers). Run r13x2
left the input paths as the flow's extraction reads them: its sign-off slack
(``--only slack``) was +4.2 ps, and the hand-off read-back still failed on
``ref_data[253]``. Run r13x4, at 7b0c440, is the release's layout: 209 tracks
over on 205 gcell edges (bound 214), no crowded gcell on a spare cluster,
0 router violations, sign-off slack (``--only slack``) +22.7 ps setup and
+8.9 ps hold, and the hand-off read-back passes with the models within
0.82 ps of the flat timing (``ref_data[209]`` hold at SS). It places 83,654
cells, 82,774 without the spares.
