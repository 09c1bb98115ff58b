First clock tree and routing
============================

Run route12 took the placed design (place12b) through the clock tree, global
and detailed routing and fill. Timing is met at every step; the router leaves
violations on the power mesh only.

Clock tree
----------

The tree builder first left ``reg_clk`` 150 ps earlier than ``clk`` (224.6 ps
against 375.2 ps of insertion at SS). Crossings from the register file into
the core then failed hold by up to -31.2 ps at FF
(``u_regs.oy_q[11]`` to ``u_candgen.c_sum_y[18]``), and hold repair could not
mend them without breaking setup. The stage now adds buffers at the root of
``reg_clk`` until the mean insertion delays match.

The SRAM clock pins are taken off the tree before it is built and each is
driven by its own buffer from an ungated ``clk`` net, chosen by timing at both
corners. The SRAMs are clocked 36 to 55 ps before the mean of the ``clk``
registers at SS, and 11 to 27 ps before at FF.

=========================== ================== ==================
figure                      clk                reg_clk
=========================== ================== ==================
insertion at SS, min/max    370.5 / 384.0 ps   373.2 / 374.9 ps
insertion at FF, min/max    197.5 / 210.9 ps   193.0 / 196.8 ps
register spread, SS         13.5 ps            1.7 ps
=========================== ================== ==================

``report_clock_skew`` gives larger figures (202.9 ps for ``clk``) because it
counts the clock-gate enable checks, whose clock pins sit early in the tree.

After repair the setup WNS is +14.6 ps at SS and the hold WNS +10.0 ps at FF.
Hold repair added 2,714 buffers, 218.8 um2, 1.6% of the cell area.

Routing
-------

At global route, 594 gcell edges are over the adjusted capacity, by 621
tracks in all, and every one of them still has free physical tracks: 534 are
on M6, the only horizontal layer over the SRAM band, and the worst spot is the
channel between the window SRAM columns at 105%. Setup read -16.2 ps and hold
-6.8 ps before repair, +7.6 ps and +10.0 ps after; hold buffers then take
2.7% of the cell area.

Detailed routing clears every signal violation by its fifth round, and
``check_wiring`` finds no fault. It leaves 1,099 violations, all on the supply
nets: 572 V8 cut spacing and 527 M8 spacing, beside every M8 strap where it
crosses an M9 strap. Each M8 strap lies half a row from the nearest rails, and
the rails' via stacks then land 0.055 um from the strap's cuts (rule 0.057)
and 0.035 um from its metal (rule 0.04). The cause was the strap offset,
which names the strap's centre line: the grid script took half a strap width
off it, so every strap sat 40 nm from the midpoint between its rails.

Run route12b centred the straps, 0.135 um from both neighbouring rails
(0.095 um between cuts, 0.075 um between M8 shapes), and changed nothing else
in the grid. Detailed routing then ended with 0 violations, ``check_wiring``
and ``check_antennas`` found nothing, ``check_power_grid`` found both supply
nets connected, setup was +4.5 ps at SS and hold +6.7 ps at FF, and the hold
buffers took 2.53% of the cell area.

After routing, with parasitics from the routes, setup is +10.0 ps at SS
(``u_reduce.lane_key``) and hold +8.2 ps at FF (``ref_in_last``).

Not run: the whole sign-off, extraction by the sign-off tool, IR drop, DRC and
LVS of a GDS. The technology LEF has no antenna rules, so the antenna repair
found nothing to do.
