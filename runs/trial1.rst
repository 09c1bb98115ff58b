Trial metal-only ECO trial1: CTRL[3] on release 1.3's spares
=============================================================

Run trial1 shows that the spare clusters of release 1.3 can take a late
functional fix in metal alone. It is a trial and is not released. The
change lives in ``tests/cases/trial_eco.patch`` and the layout in
``build/r13_trial``, and the interface document is unchanged.

The change
----------

CTRL bit 3 becomes a read-write scratch bit with reset value 0. It is
written with byte strobe 0, like the other CTRL bits, and reads back at
``axil_rdata[3]`` on a read of CTRL, so the proof covers it up to a port.
The patch adds the register ``u_regs.scratch_q`` to ``rtl/jme_regs.sv`` and
widens the model's CTRL field mask from 0x7 to 0xF. ``make trial-src``
applies it inside a copy of release 1.1's patched sources. The register runs
on ``reg_clk`` rather than on the register file's gated clock, because the
spare flop's clock pin stays on the root of ``reg_clk``.

The fix takes one flop and nine gates, all from cluster 01 over the register
block:

======================== ============ ===================================================
spare                    cell         function
======================== ============ ===================================================
``spare_c01_nor2x1_0``   NOR2x1       ``write_go`` and byte strobe 0
``spare_c01_nand2x1_0``  NAND2x1      with the CTRL write decode, inverted write enable
``spare_c01_invx2_0``    INVx2        write enable
``spare_c01_nand2x1_1``  NAND2x1      load select, high in reset
``spare_c01_nand2x1_2``  NAND2x1      hold select, high in reset
``spare_c01_oai22x1_0``  OAI22x1      flop data: written bit, held bit or 0
``spare_c01_sdfhx1_0``   SDFHx1       ``u_regs.scratch_q``
``spare_c01_nor2x1_1``   NOR2x1       read pending and the scratch bit
``spare_c01_aoi21x1_0``  AOI21x1      with the CTRL read decode, ORed into the old data
``spare_c01_invx2_1``    INVx2        new data of ``u_regs.rdata_q[3]``
======================== ============ ===================================================

The gates read seven design nets: the QN nets of ``w_strb_q[0]``,
``w_data_q[3]``, ``ar_full_q`` and the register reset flop
``u_reg_reset.rst``, and three nets that synthesis named, ``_037750_`` (the
inverse of ``write_go``), ``_054469_`` (``aw_addr_q == 0``) and ``_037789_``
(``ar_addr_q == 0``). One design pin moves: the D pin of ``u_regs.rdata_q[3]``
goes from its old data net to the new inverter, and the old net feeds the
AOI21. The spare flop's D pin leaves the tie net. Its QN net still drives the
next scan input, and its SE, SI and CLK pins are unchanged. The edit list is
``tests/cases/trial_eco_edits.tsv``.

Layout
------

``make trial-eco`` ran on release 1.3's final layout as ``make final
RELEASE=1.3`` leaves it after commit 7b0c440 (run r13x4, 634,478 cells with
the fill). The stage (``flow/metal_eco.tcl``) took 10 s. It rewired the
spares, ripped up and routed again 19 nets with 0 router violations and 0
antenna violations, and found every cell with its master, place and
orientation::

    metal eco: 9 nets added, 29 spare pins and 1 design pins connected, 10 spares used
    metal eco: spare_c01_sdfhx1_0 holds u_regs.scratch_q
    metal eco: detailed route done at 4 s, 0 router violations left
    metal eco: every cell kept its master, place and orientation

The 19 nets are the nine new ones, the seven design nets above, the old data
net of ``rdata_q[3]`` (``_072913_``), the cluster's tie net
(``spare_c01_low``) and the flop's scan net. They use M1 to M6 and the vias
V1 to V5. No wire of the trial reaches M7 or the power grid's layers.

Timing
------

Setup is at SS and hold at FF, on the sign-off's extraction of the trial
layout (the slack check of the run below, and the same parasitics read in
OpenSTA for the two endpoints):

================================= =============== ==============
endpoint                          setup (ps)      hold (ps)
================================= =============== ==============
``u_regs.rdata_q[3]/D``           +124.1          +46.4
``spare_c01_sdfhx1_0/D``          +795.0          +40.6
whole design                      +22.7           +8.9
================================= =============== ==============

The whole design's worst setup and hold are the base layout's own (run
r13x4: +22.7 ps and +8.9 ps with ``--only slack``), which the trial leaves
unchanged. On the flow's extraction in the stage, the new nets have at least
+113.1 ps of setup and +42.5 ps of hold.

Sign-off
--------

The sign-off ran as ``signoff run signoff/jaleo_me_1500_r3_trial.toml -j 4
--only frozen,routing,lvs,slack --out build/signoff/trial``. Its frozen start
is release 1.3's final DEF, and it holds the base layers, placement, pins,
pin order, outline and the layers V7 to M9::

    PASS  frozen       9 of 9 items passed, 195 s
    PASS  lvs          7 of 7 items passed, 273 s
    PASS  slack        36 of 36 items passed, 441 s
    PASS  routing      6 of 6 items passed, 736 s
    figures: wire_length_um=8.7189e+05 period_ns=0.6666 setup_slack_ns=0.022711 hold_slack_ns=0.008869
    SIGNOFF PARTIAL jaleo_me_1500_r3_trial (not signed off): 4 passed

The frozen check counted 0 cells added, removed, resized or moved and 19
nets rerouted, with 0 changes on V7, M8, V8 and M9. Routing found 0 opens in
90,891 signal nets, 0 shorts and 0 violations. The verdict is partial
because only the four checks ran.

Equivalence
-----------

``tools/equiv.sh`` proved the trial's routed netlist against the trial's RTL:
**EQUIVALENT** (exit 0), in 16 s, with the certificate of mode replace
accepted by the Lean checker.

The first proofs used release 1.3's synthesis stages as hints, as
``equiv-final`` does, and ended INCONCLUSIVE (exit 2) after 166 s, because
no register of the netlist was paired with the new one (``_10048_`` is
``u_regs.scratch_q`` in the reference)::

    diagnosis: registers without partner (none found): golden _10048_[0], ...
    ladder: budget-exhausted: 2 compare points are not decided: _10048_[0]@1, _10044_[3]@1

The spare flop keeps its name, which pairs with nothing. ``make
trial-synth`` therefore synthesizes the trial's RTL and copies its stages as
the hints, with the register table's row for ``u_regs.scratch_q`` pointing
at ``spare_c01_sdfhx1_0``, as the edit list's ``register`` line says. The
checker takes hints as guidance only. A random simulation of the trial's
routed netlist against the trial's synthesized netlist, run by hand, gave
the same values on all 22,819 common endpoints over 4,096 vectors.

Bad trial
---------

``make trial-eco-fails`` runs the same stage with ``spare_c01_invx2_2``
moved by 0.216 um into ``build/r13_trial_bad`` and a frozen check alone on
it, which must fail::

    FAIL  frozen       7 of 9 items passed, 184 s
            fail base_layers: 2 changes: spare_c01_invx2_2 (INVx2_ASAP7_75t_R gone from 8.262 152.28 R0), spare_c01_invx2_2 (INVx2_ASAP7_75t_R new at 8.478 152.28 R0)
            fail placement: 1 changes: spare_c01_invx2_2 (was 8.262 152.28 R0, is 8.478 152.28 R0)
    trial-eco-fails: rejected as expected

Earlier bases
-------------

Release 1.3's layout was rebuilt several times while the trial ran, and the
stage was run again on each new base. On the first base the sign-off could
not read the DEF, whose placement limits were soft and partial blockages at
once (DEFPARS-6543), so all four checks failed. The base stage now holds the
limits with decap cells. On run r13p every check but slack passed, and slack
missed by 0.6 ps on ``ref_data[87]`` to ``ref_in_data[87]``, an input path
that the trial leaves alone. On run r13w2 all four checks passed at +0.7 ps
setup, and on layout r13 (8aaa31e) at +0.1 ps setup and +9.0 ps hold, with
``u_regs.rdata_q[3]/D`` at +142.7 ps and +45.5 ps. The figures above are
from the current base, r13x4, where the four checks and the proof passed
again and the bad trial failed frozen as before.

Not checked
-----------

The testbench, the scan shift and reset simulations, and the sign-off's
other checks (electrical, antenna, DRC among them) were not run on the
trial. The patched model was not exercised.
