Release 1.4 runs r14a and r14b: FILL_WAIT on release 1.3's spares
====================================================================

Two runs of the metal-only stage (``flow/metal_eco.tcl``) on release 1.3's
final database as ``make final RELEASE=1.3`` rebuilds it (DEF
``2161f1cb...``) decided the fix. Both ran while the plan (ECO description,
section Release 1.4 metal-only fix) was being written, so the plan's
budgets come from release 1.3's timing and these runs measure them.

Run r14a
--------

The first edit list tapped every net directly: 14 spares of clusters c05 and
c02, 13 new nets, 40 spare pins and one design pin (the data pin of
``u_regs.rdata_q[6]``). The stage took 23 s with 4 threads::

    metal eco: 13 nets added, 40 spare pins and 1 design pins connected, 14 spares used
    metal eco: spare_c05_sdfhx1_1 holds u_candgen.fill_wait_q
    metal eco: detailed route done at 8 s, 0 router violations left
    metal eco: every cell kept its master, place and orientation

29 nets were routed again, with no antenna violation. The new paths had wide
margins on the flow's extraction: setup +123.2 ps or more at SS and hold
+49.0 ps or more at FF. The routed netlist was proved EQUIVALENT to the RTL
with both patches (``tools/equiv.sh`` with the hints of the patched
synthesis, in which ``spare_c05_sdfhx1_1`` stands for
``u_candgen.fill_wait_q``), and the sign-off's ``equiv`` (6 of 6 items, 126
s) and ``rtl`` (7 of 7 items, 587 s; 192 of 63,269 compare points on random
cycles) passed on it with their own ``--out``, so the checker pairs the
register on a spare's name.

The taps cost the snapshot path. Through the worst path of each tapped net,
on the flow's extraction at SS:

======================================= ========== ========== ==========
tapped net (driver)                     release    r14a       r14b
                                        1.3
======================================= ========== ========== ==========
``_062896_`` fill term (AOI22x1)        +20.5 ps   +14.3 ps   +14.6 ps
``_052947_`` lag borrow (INVx1)         +45.7 ps   +23.8 ps   +29.9 ps
``_036262_`` lag bit 3 sum (XOR2x2)     +64.9 ps   +55.4 ps   +55.5 ps
``_049988_`` snapshot seed terms        +91.6 ps   +77.7 ps   +78.7 ps
``_035717_`` ``c_valid``                +118.5 ps  +85.3 ps   +85.2 ps
whole design                            +17.8 ps   +14.3 ps   +14.6 ps
======================================= ========== ========== ==========

The first two end at the snapshot registers ``s_oy`` through issue. The
XOR2x2 input (0.90 fF) and 14 um of wire on an INVx1 took 22 ps from the
borrow's path.

Run r14b
--------

r14b puts a spare BUFx4 of c05 (input 0.51 fF) at the taps of the fill term
and the borrow, which is the committed list ``eco/eco2_edits.tsv``: 16
spares, 15 new nets, 44 spare pins and one design pin, 31 nets routed again,
0 router violations, 21 s. The borrow's path gained 6.1 ps and the fill
term's 0.3 ps, since the wire to the cluster stays. The fix's own paths,
on the flow's extraction:

============================ ============= ============
new net                      setup at SS   hold at FF
============================ ============= ============
``fill_wait_fill_term_n``    +231.8 ps     +84.1 ps
``fill_wait_borrow_n``       +200.5 ps     +114.0 ps
``fill_wait_set``            +200.5 ps     +68.0 ps
``fill_wait_clear``          +160.5 ps     +69.6 ps
``fill_wait_next``           +160.5 ps     +68.0 ps
``fill_wait_read``           +247.1 ps     +49.4 ps
``read_data_6``              +122.6 ps     +49.4 ps
============================ ============= ============

The clear (``reg_clk`` to ``clk``) needs no delay: its hold is +69.6 ps at
FF. The design's worst setup on the flow's extraction is +14.6 ps, 3.2 ps
less than release 1.3's, on the snapshot path through the fill term. The
sign-off's frozen check of r14b (``--only frozen``, 335 s) passed 11 of 11
items with 0 cells added, removed, resized or moved and 31 nets rerouted, the
same 31 nets whose DEF entries differ from release 1.3's (``make
eco2-picture``). ``make eco2-layout`` rebuilds the DEF with SHA-256
``dfbb8234...``.

Not checked in these runs: the timing on the sign-off's extraction, which the
whole sign-off measures (run signoff19).
