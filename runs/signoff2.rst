Second sign-off and the last layout fixes
=========================================

Run signoff2 was the whole sign-off of route13 (commit 61e487c), with the
fixes of signoff1: the reset of ``res_last``, a buffer on every port, the
allowed unread write bits and no hold check from the reset pins while
shifting. It took 64 minutes at ``-j 8``. Every check passed but two items.

============== ====================================================================
item           result
============== ====================================================================
electrical     34 SE pins over the slew limit at SS, worst 362.6 ps against
               320 ps (``u_align.ibc_word[414]``), in both modes
constrained    ``rst_n`` and ``reg_rst_n`` timed against a clock in the shift
               mode with their hold cut
============== ====================================================================

Setup was +19.2 ps and hold +8.4 ps over both modes and all corners, and the
power of the workload at TT 170.0 mW.

Scan enable slew
----------------

The functional constraints hold ``scan_en`` at 0 by case analysis. The flow
read them in every stage, so ``repair_design`` saw a constant net and never
buffered the scan enable for slew. In signoff1 the worst SE pin happened to
be 306 ps, inside the limit; the port buffers of route13 moved the tree and
34 pins went over. The flow now lifts the case while it repairs the design
(``repair_design_all`` in the setup script). On route14 the worst SE slew on
the flow's extraction was 284 ps.

Reset pins while shifting
-------------------------

signoff1 had asked for no hold check from the reset pins in the shift mode,
and the fix cut only the hold check. The sign-off then found two ports timed
against a clock for setup with their hold cut. The shift constraints now
treat both reset pins as asynchronous, as the functional ones do: a maximum
delay of one shift period (5,000 ps) and no hold check.

A chain end on a loop register
------------------------------

Run signoff3 on route14 was stopped after 17 minutes, because the own layout
check failed on that layout. Chain 14 ended on ``u_best.best_key[2][2]``, so
the functional false path to ``scan_out`` covered a path that starts at a
best-candidate register, which the specification does not allow. The stitch
now gives such a chain end to the nearest flop that is neither a loop register
nor a synchronizer stage. On route15 chain 14 ends on ``u_best.best_vy[55]``.

The layout check also failed because it could not judge the new exceptions of
the shift constraints. It now reads a third session, the shift mode at SS,
and finds no exception there that touches a best-candidate register.

=========================== ============ ============ ============
figure (flow extraction)    route13      route14      route15
=========================== ============ ============ ============
setup at SS                 +14.0 ps     +6.0 ps      +19.5 ps
hold at FF                  +8.9 ps      +8.9 ps      +8.5 ps
hold buffers, cell area     2.17%        2.22%        2.63%
worst SE slew at SS         not measured 284 ps       281 ps
clk minus reg_clk, SS       -19.5 ps     +4.7 ps      -4.8 ps
placed cells                82,353       82,055       83,322
=========================== ============ ============ ============

The difference between the clock trees moves by up to 24 ps from one layout to
the next, because the ``reg_clk`` delay chain is matched to ``clk`` on
estimated wires before routing. It stayed inside the 20 ps that the layout
check allows in these runs.
