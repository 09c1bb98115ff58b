Planted faults of the design review
===================================

Run faults1 was ``signoff run signoff/jaleo_me.toml -j 4 --only faults`` on
commit 14b1d31. It applied each of the sixteen patches in ``tests/faults`` to
a copy of the project, ran the bench run or own check that its ``[[fault]]``
entry names, and first ran the same on a clean copy. It took 428 s and
ended::

  PASS  faults       16 of 16 items passed, 428 s
  SIGNOFF PARTIAL jaleo_me (not signed off): 1 passed; not run: ...

======================================= ======== ============================= =============================================
fault                                   case     caught by                     first failure
======================================= ======== ============================= =============================================
``dr1_tile_frontier``                   DR-1     ``dr1_recon``                 block 1 (240,112) beat 0, the raced column
                                                                               at exactly 7 edges
``dr2_tv_before_fill``                  DR-2     ``dr2_window``                block 0 group 0 (temporal) issued before its
                                                                               fill packet
``dr3_no_ctu_clear``                    DR-3     ``dr3_ctu``                   block 51 (256,384) beat 0, in ``stale_ctu``
``dr4_gate_off_in_reset``               DR-4     ``dr4_resets``                BV_OFFSET reads 0x0ffd0fe2 after a register
                                                                               reset, expected 0
``dr5_winners_kept``                    DR-5     ``dr5_lists``                 block 1 (16,0) beat 5
``dr5_later_tie``                       DR-5     ``dr5_lists``                 block 31 (112,48) beat 5, ties on flat
                                                                               pictures
``dr5_no_result_credit``                DR-5     ``backpressure``              block 14 issued before the results of block
                                                                               12 left
``dr5_cost_wraps``                      DR-5     ``make reduce-sim``           REDUCE FAIL
``dr7_no_ocv_derate``                   DR-7     ``make check-constraints``    FAIL late cell derate (see below)
``r2_1_frontier_ignores_tag``           R2-1     ``dr3_ctu``                   block 48 (0,256) beat 0, in
                                                                               ``late_rec_old_row``
``r2_2_fill_ahead_of_snapshot``         R2-2     ``dr2_window``                block 35 (336,96) beat 5, in ``fill_ahead``
``r2_3_async_reset_assert``             R2-3     ``dr4_resets``                ``rec_ready`` low at the first edge after
                                                                               ``rst_n`` fell
``r2_4_empty_block_no_result``          R2-4     ``dr5_lists``                 watchdog, no result for block 6 after
                                                                               CTRL 0 (``empty_block``)
``r2_5_no_pin_skew``                    R2-5     ``make check-constraints``    FAIL inter-clock uncertainty
``r2_6_late_visibility``                R2-6     ``dr1_recon``                 block 1 (240,112) beat 0, the raced column
                                                                               at exactly 7 edges
``r2_6_deadline_write_late``            R2-6     ``dr1_recon``                 block 6 (240,112) beat 0, in
                                                                               ``deadline_race``
======================================= ======== ============================= =============================================

Before the bench was sharpened, three of the faults passed every run that
names them, as tried in scratch copies with the bench in Verilator:

============================== ================================== ==================================
fault                          before                             after
============================== ================================== ==================================
``dr3_no_ctu_clear``           ``dr3_ctu`` and ``workload`` pass  ``dr3_ctu`` fails in ``stale_ctu``
``r2_3_async_reset_assert``    ``dr4_resets`` fails only on the   ``dr4_resets`` fails on
                               bench's own check that the reset   ``rec_ready`` at the first edge
                               reached a snapshot                 after ``rst_n`` fell
``r2_6_deadline_write_late``   ``dr1_recon``, ``dr9_banks`` and   ``dr1_recon`` fails in
                               ``workload`` pass                  ``deadline_race``
============================== ================================== ==================================

In ``dr3_ctu`` the block at (256,0) searched CTU 1 only, so no vector reached
the columns that CTU 0 had written. The new case ``stale_ctu`` writes CTU 0 of
a fresh CTU row in full, starts CTU 1 and then CTU 2, and points the first
block of CTU 2 at the words beside it that still hold CTU 0's samples. No
check looked at the edges right after ``rst_n`` falls, where assertion must
not yet have taken effect. The new check in ``tb/jme_tb_faults.svh`` requires
``rec_ready`` to be high there. No run had raced a beat that waits until its
write deadline. The new case ``deadline_race`` sends a burst of three to five
pairs of beats into the bank pair of the raced beat first, and in 9 of its 12
trials the group issues exactly 7 edges after the raced beat (STALLS rises by
45 over the case).

Two faults were first written in other forms, which were set aside. A fill
check that ignores every block without a snapshot lets the fill run further
ahead than the snapshot's guard on the packet count allows, so the search
stopped and ``dr2_window``, ``workload`` and ``backpressure`` hung at the
watchdog. ``r2_2_fill_ahead_of_snapshot`` skips only the block just
before the packet and lets the snapshot guard allow that one packet more, so
that the hazard itself shows as wrong results. A claim raised at age 3
instead of 2 was the first form of the R2-6 fault. With it every result of
every run is still right, and ``dr1_recon`` fails only on the check of
``deadline_race`` that some trial fell at exactly 7 edges (at 7 edges: 0,
stalls: 29), which is no catch. It stays listed in the design review and the
README.

``dr5_cost_wraps`` cannot be seen at the ports, because the costs that the
ports allow stay under 700,000. The reduction testbench (``make reduce-sim``,
403 groups, 357 of them with a saturated winner) catches it, and also a
fault tried by hand that drops the invalid bit from the lane key.

With the sharpened bench, ``signoff run signoff/jaleo_me.toml -j 4 --only
design,bench`` passes (14 of 14 items each, 36 s for the bench), and the
changed runs ``dr1_recon``, ``dr3_ctu`` and ``dr4_resets`` also pass in the
four-state simulator. The mutants, coverage and gate-level checks were not
run with the new bench.

After this run the constraints check was cut down to the inter-clock rule,
because the clock periods, each clock's own uncertainty and the derates are
judged by the sign-off's own sdc check. ``dr7_no_ocv_derate`` now names the
early sign-off of the placed design, whose sdc check fails on the missing
derates; the whole sign-off's faults check judges it again.
