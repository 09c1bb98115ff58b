ECO runs eco1a to eco1e: the counter clear on route18
=====================================================

The ECO stage (``make eco``) takes route18's final database, the sign-off's
parasitics of it and the edits of the netlist comparison between route18's
routed netlist and the resynthesized patched RTL. Five runs decided the
stage. Each started from the same route18 database; the slacks are the flow's
own extraction unless marked, and route18 itself reads +24.4 ps setup and
+7.3 ps hold on the sign-off's parasitics in the same session.

eco1a: the first patch
----------------------

The comparison found 100 changed registers (the 96 counter bits,
``bvalid_q``, ``wready_q``, ``rresp_q[1]`` and, from the exhaustive compare of
narrow cones, ``bresp_q[1]``) and the two new flops. 76 counter bits kept
their old data net behind one AND gate on a shared select; the rest were
copied from the new netlist::

    eco diff: 100 endpoints changed, 2 added, 0 removed
    eco diff: 76 of 100 changed registers keep their old data net behind a select
    eco diff: {"endpoints_changed": 100, "flops_added": 2, "cells_added": 135, "cells_removed": 32, "nets_reused": 100}

Placement, clock joining, scan stitching and routing ran clean (0 router
violations), and repair on the touched nets took setup from -45.4 to +18.8 ps
and hold from -25.3 to +6.5 ps. The sign-off's frozen check of this layout
(``--only frozen``) passed pins, pin order, outline, clock tree (the two new
flops excepted) and ports, and failed placement only on the 32 removed gates,
which were not yet excepted::

    fail placement: 32 changes: _087267_ (removed), _087268_ (removed), ... and 27 more
    figures: cells_added=162 cells_removed=32 cells_resized=0 cells_moved=0 nets_rerouted=422

The 162 cells are the patch's 135 and 27 buffers of the repair; the router
rerouted 422 nets, 46 more than the 376 whose pins changed. The routed netlist was wrong, though: its
equivalence proof ended undecided after 2 minutes, and a simulation of the
routed netlist against the patched netlist showed ``bresp_q[1]`` differing.
The copy of ``bresp_q[1]``'s cone had reused a net that agreed with the new
OKAY decode on every random value and differs from it only for a write to
0x054 (design review, E-5).

Fix: a change that only the exhaustive compare finds is now copied with every
reused net proved equal on all values of the cone's leaves, and the routed
netlist is compared with the patched netlist after the stage
(``eco-compare``), which fails on eco1a::

    eco diff: 1 endpoints changed, 0 added, 0 removed
       changed register u_regs.bresp_q[1]
    eco compare: FAIL, 1 endpoints differ, 0 only in the new netlist, 0 only in the layout

eco1b: strict reuse
-------------------

The patch grew to 151 cells added and 36 removed (``bresp_q[1]``'s cone is
now copied down to its flops). ``eco-compare`` passed and ``equiv-final``
proved the routed netlist equal to the patched RTL. Setup came out at
+11.2 ps after a second repair round: the worst path was the carry chain of
``cnt_stalls`` ending in the new RVT AND gate (40.2 ps)::

    _095535_/Y (AO33x2_ASAP7_75t_SL)     31.3  986.2
    eco1_cell212/Y (AND2x2_ASAP7_75t_R)  40.2 1026.4
    u_candgen.cnt_stalls[31]/D            0.6 1027.0

Fix: the rectifying gates, which sit at the end of the counters' carry
chains, are SLVT.

eco1c: SLVT rectifying gates
----------------------------

=========================== ============== ============== ==============
figure                      route18        eco1b          eco1c and d
=========================== ============== ============== ==============
cells added / removed       .              151 / 36       151 / 36
buffers of the repair       .              not kept       22 (5 for hold)
setup, flow extraction      +19.35 ps      +11.2 ps       +19.3 ps
hold, flow extraction       +6.5 ps        +6.5 ps        +6.5 ps
router violations           0              0              0
repair rounds               .              2              1
nets touched                .              407            402
stage time (8 threads)      .              32 s           21 s
=========================== ============== ============== ==============

One repair round on the global routes sufficed, and the first detailed route
already met timing::

    eco: after the edit, touched nets estimated: setup -27.0 ps, hold -23.6 ps
    eco: global routes, repaired: setup 24.4 ps, hold 7.3 ps
    eco: first route, detailed route done at 15 s, 0 router violations left
    eco: first route, extracted: setup 19.3 ps, hold 6.5 ps

``clr_seen_q`` joined ``clknet_leaf_105_clk`` beside ``cnt_groups[13]`` and
chain 6; ``clr_wait_q`` joined the ungated leaf ``clknet_leaf_5_reg_clk``
beside ``w_data_q[0]`` and chain 15. The incremental global route stored no
congestion markers (GRT-1279: the 68 markers in the database are route18's),
so the touched nets added no overflow marker; the 90 tracks over the
adjusted capacity of route18 stand as they were. The hold repair put delay
buffers on the new ``clr_wait_q`` to ``clr_seen_q`` path, which needs about
78 ps of minimum delay at FF.

The fifteen best-candidate registers keep their slacks: the loop report of
eco1c equals route18's but for the mean ``clk`` insertion, which the new flop
moves by 0.08 ps at SS and 0.05 ps at FF.

Checks on eco1c: ``eco-compare`` PASS (22,818 endpoints), ``equiv-final``
EQUIVALENT in 60 s, ``scan-sim`` all 16 chains pass (chain 15 at 218 flops),
``reset-sim`` PASS on the netlist and the patched RTL, ``check-layout`` PASS
(setup +19.35 ps SS, as route18, and hold +6.86 ps FF on the flow's
extraction, SLVT 6.62%),
``check-floorplan`` PASS on the final DEF, and the pin table of the ECO's DEF
equals the committed one. The first whole sign-off of eco1c (run signoff8, from a clean clone of
2a840ad) failed the frozen check, and was stopped there::

    FAIL  frozen       6 of 7 items passed, 660 s
            fail placement: 3 changes: _081214_ (was 19.71 138.51 MX, is 19.872 138.51 MX),
            _094905_ (was 19.386 138.51 MX, is 19.224 138.51 MX), _098888_ (was 30.348 138.51 MX, ...)

Three cells of route18 beside the counter flops had moved by 0.11 to 0.16 um.
The stage had set route18's cells FIRM only around its own legalization, and
the repair legalizes its buffers itself, where a cell that is not locked can
give way.

eco1d: route18's cells locked
-----------------------------

Fix: route18's cells stay LOCKED from the first legalization until the layout
is written, and the stage fails if any of them has moved after legalization,
after each repair and after routing. The stage's figures are those of eco1c
(setup +19.3 ps, hold +6.5 ps, 151 cells added and 36 removed, 22 buffers,
0 router violations, 402 nets touched), and no cell of route18 moved. Its
sign-off is run signoff9.

The whole sign-off of eco1d (run signoff9, from a clean clone of f21ee6f)
passed the frozen check, with its figures within the goals, and failed one
item of the electrical check::

    PASS  frozen       7 of 7 items passed, 669 s
    FAIL  electrical   12 of 13 items passed, 1179 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: axil_bready

The copied cone of ``bvalid_q`` took ``axil_bready`` from the port net itself,
whose value equals that of the port's input buffer, so the comparison could
reuse either and chose the port.

eco1e: the ECO after signoff9
-----------------------------

Fix: the comparison never reuses a port net, so new logic loads the port's
buffer. The patch is otherwise the same (151 cells added, 36 removed, 99 nets
reused), the stage gives the same timing (setup +19.3 ps, hold +6.5 ps on its
own extraction, 0 router violations, 401 nets touched), and no edit names
``axil_bready`` any more. Its checks are in ``runs/signoff9.rst``.

The whole sign-off of eco1e is run signoff10 (``runs/signoff10.rst``):
SIGNOFF PASS.

eco-congestion: the ECO's global-route overflow in tracks
---------------------------------------------------------

The ECO's own global route is incremental and stores no congestion marker
(GRT-1279), so it measures no overflow in tracks. ``make eco-congestion``
(commit 19a25fd) stands in: ``flow/congestion_final.tcl`` reads a final
database, drops every wire and the stored markers in its own session, and
routes every net globally at the routing stage's adjusted capacity, once for
route18 and once for eco1e; ``scripts/congestion_diff.py`` compares the two
reports edge by edge and takes the nets whose DEF entry differs as the
touched ones::

    [INFO GRT-9010] 55 gcell edges exceed the adjusted capacity by 73 tracks; all have free tracks.   (route18)
    [INFO GRT-9010] 69 gcell edges exceed the adjusted capacity by 85 tracks; all have free tracks.   (eco1e)
    congestion diff: 417 touched nets; 0 tracks on 0 gcell edges that a touched net crosses
    congestion diff: 44 gcell edges changed their overflow

================================= ============== ==============
figure, fresh global route        route18        eco1e
================================= ============== ==============
tracks over the adjusted capacity 73             85
gcell edges over                  55             69
edges short of physical tracks    0              0
overflow on edges of touched nets .              0 tracks
================================= ============== ==============

The 12 more tracks come from 44 changed edges spread over the die, half of them at the
west pin edge of window column 2 (x = 63.8 to 65.0 um), where route18's
overflow lies too; the ECO's cells sit in the north-west corner
(``doc/layout_eco1_zoom.png``). None of the overflowed edges carries a
touched net, so the difference is the global router's new solution of the
whole layout, not crowding by the ECO's nets; the ECO's wires themselves are
the routed ones, with 0 router violations and a clean DRC in signoff10. The
73 tracks of route18's final layout differ from the 90 of its routing stage
(``runs/congestion.rst``) because this route starts from the final,
repaired placement. Only eco1e was measured so; runs eco1a to eco1d, whose
layouts were replaced before this measurement existed, record only that
their incremental route stored no congestion marker. The check stops on a report entry that it cannot read:
given a report cut short, it ended with ``unreadable entry`` and exit 1.
