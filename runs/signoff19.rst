Sign-off run signoff19: release 1.4 (the FILL_WAIT fix on release 1.3)
=========================================================================

Run signoff19 was ``make signoff-1.4 SIGNOFF_FLAGS=--record`` on a clean
clone of commit 5660abf, with an empty build folder and an empty HOME. It
rebuilt route18, eco1e, release 1.3 and release 1.4 from the repository,
with the same final DEF digests as main's build: ``d515643a...`` (route18),
``8d291746...`` (eco1e), ``2161f1cb...`` (release 1.3, layout r13x4) and
``dfbb8234...`` (release 1.4, layout r14b). It took 8,762 s in all; a CI run
(ci15) ran beside it for the first hour. The sign-off gave::

    PASS  frozen       11 of 11 items passed, 685 s
    PASS  slack        36 of 36 items passed, 1303 s
    PASS  mutants      2 of 2 items passed, 4144 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  faults       36 of 36 items passed, 1932 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS jaleo_me_1500_eco2: 30 passed; not applicable: antenna, rebuilt, levels, record

and then every own check of the release passed::

    signoff: release 1.4, every own check passed; the verdict of the sign-off is its last line above

The fix
-------

The fix uses 16 spares of clusters c02 and c05, as the edit list
``eco/eco2_edits.tsv`` gives them (spare check of the run)::

    spares used: 16 in 2 of 40 clusters, 824 left (ties not counted)
      c02 (6): aoi21x1_0 invx2_0 nand2x1_0 nand2x1_1 nor2x1_0 nor2x1_1
      c05 (10): bufx4_0 bufx4_1 nand2x1_0 nand2x1_1 nand2x1_2 nor2x1_0 nor2x1_1 nor2x1_2 sdfhx1_1 xor2x2_0
      register u_candgen.fill_wait_q on spare_c05_sdfhx1_1

The frozen check held base layers, placement, pins, pin order, outline,
ports, clock tree and the layers V7, M8, V8 and M9 against release 1.3's
final DEF: 0 cells added, removed, resized or moved, and 31 nets rerouted
(the goal is at most 100). The 31 nets are the 15 new ones and the 16
existing nets that the fix taps or moves; their wires use M1 and M2 (31
nets), M3 (24), M4 (17), M5 (14), M6 (11) and M7 (5), and no V7 to M9. The
supply-shape check found all 463,881 ``VDD`` and ``VSS`` shapes on M1 to M9
equal to release 1.3's.

Timing
------

On the sign-off's extraction with 5% OCV, setup is +19.5 ps at SS and hold
+8.9 ps at FF, in both modes; release 1.3 read +22.7 and +8.9 ps (run
signoff17). The worst setup path is the snapshot path that the fix taps,
``u_fill.fill_count_q[0]`` to ``u_candgen.s_oy[18]``, 3.2 ps less than
release 1.3's worst. The clock report on the same extraction:

==================== =========== ============================ ========== ================================
paths                setup at SS endpoint                     hold at FF endpoint
==================== =========== ============================ ========== ================================
``clk`` to           +129.7 ps   ``u_regs.rdata_q[6]``        +11.9 ps   ``u_regs.wready_q``
``reg_clk``
``reg_clk`` to       +24.6 ps    ``u_candgen.new_block``      +28.2 ps   ``u_candgen.area_y[6]``
``clk``
==================== =========== ============================ ========== ================================

The read of ``FILL_WAIT`` into ``rdata_q[6]`` is now the worst ``clk`` to
``reg_clk`` setup path, at +129.7 ps (release 1.3: +165.4 ps elsewhere). The
fix's other paths are not among the worst; on the flow's extraction (run
r14b) they read +160.5 ps setup and +68.0 ps hold or more, the clear from
``reg_clk`` +160.5 and +69.6 ps. The mean insertion is 351.1 ps on ``clk``
and 349.4 ps on ``reg_clk`` at SS, 187.8 and 189.7 ps at FF, as in release
1.3. The loop report (``doc/loop_report_1_4.rst``) gives the fifteen
best-candidate registers single-cycle with no exception, worst +52.8 ps
setup at SS and +26.7 ps hold at FF, as release 1.3.

Other figures
-------------

============================================ ==============================
figure                                       value
============================================ ==============================
bench: cycles a block, a group; groups       688.0, 16.00; 43.0
mutants (all, control)                       28 of 30, 20 of 20; survivors
                                             16 and 24, mutant 90 set aside
                                             by the sign-off's rule
coverage                                     100.0% lines, 99.2% branches
faults                                       36 of 36: release 1.3's 27
                                             (one restated on the four clear
                                             selects) and 9 of the change
power of the workload, TT                    191.7 mW, 273.8 mA
drop (``make r14-drop``)                     VDD 5.908 mV against 10.179 mV,
                                             VSS 4.905 mV against 6.529 mV
hand-off read-back, every port               +0.87 ps worst (``scan_in[8]``
                                             hold at SS), bound 5 ps
fresh global route (``make r14-congestion``) 220 tracks on 216 edges,
                                             against release 1.3's 209 on
                                             205
SLVT share, hold-buffer area                 8.33% of 83,654 cells, 2.04% of
                                             the cell area (layout check)
============================================ ==============================

The fresh global route of the whole final layout reads 11 tracks more than
release 1.3's. Three of them lie on gcell edges that the fix's nets cross,
one track each, at y 132.2 to 132.8 um between x 65.5 and 74.7 um, along the
fill term's and ``c_valid``'s wires to c05. The first of them is the gcell
row just above c05's cells; none lies in a cluster's gcells, which the spare
check holds. The other eight are the timing-driven route's new solution
elsewhere (design review finding S-3), since the fix changed the timing of
the snapshot path. Detailed routing of the fix ended with 0 violations, and
the sign-off's routing check passed.

The figures were recorded in ``runs/signoff.csv`` under
``jaleo_me_1500_eco2``.
