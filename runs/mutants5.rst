Tests for the surviving mutants
===============================

Run mutants5 was ``signoff run signoff/jaleo_me.toml -j 4 --only mutants`` on
commit 8c2cc62, which adds the bench run ``claims``. Run bench5 was the same
command with ``--only bench,coverage``. The RTL and the mutant draw are those
of run signoff4.

::

  PASS  mutants      2 of 2 items passed, 400 s
    93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
    95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
  PASS  bench        15 of 15 items passed, 56 s
  PASS  coverage     3 of 3 items passed, 58 s

Why they survived
-----------------

Three of the five survivors of signoff4 change only what happens when a
reconstruction write has to claim its bank. ``dr9_banks`` raises such claims,
but its stalls fall in groups whose candidates read rows that are not yet
reconstructed, and an invalid lane takes the highest key, so a wrong lane sum
never reached a result. No run raced two beats of one bank against a group's
reads, and none compared STALLS with the number of claims that the
specification requires.

The claims run
--------------

The first part sends two beats for one bank of pair 1 (word columns 5 and 9,
one row), accepted 4 and 5 edges after the issue of a single BV group that
reads the pair on every row. The second beat waits until the first has left
the write register. In one of the two read phases it is still unwritten two
edges before its deadline, claims the bank and stalls row 9, so STALLS must
rise by exactly one over the two phases. The run repeats this with the second
beat in each of the four write-buffer entries, padding with beats into word
column 12. Lane 11 of the group copies the source exactly, so the stalled row
slot must leave its cost at 0.

The second part sends 120 beats, one a cycle, into word column 5 while ten
groups read pair 1. Every group boundary repeats the row parity, so the write
register falls behind until each beat needs its claim. Eight later blocks copy
the streamed rows, so a lost write changes a winner.

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - mutant (number in the draw)
     - Verilator
     - four-state simulator
   * - 93, ``write_bottom`` stuck at 1 in lane 5 of region 1
     - fails: cost 540 for partition 0, expected 0
     - fails, same messages
   * - 98, bit 2 of the age of buffer entry 0 stuck at 1
     - fails: STALLS rises by 0 and 0 at entry 0, and two copy blocks cost
       5,717 and 2,596, expected 0
     - fails, same messages
   * - 103, bit 2 of the age of pair 1's write register inverted
     - fails: STALLS rises by 0 and 0 at each of entries 0 to 3
     - fails, same messages

Each mutant was written by hand into a scratch copy of the RTL in the build
folder and run with the bench of commit 8c2cc62. The real RTL passes every run
in both simulators (``make bench``, 22 of 22). On a copy of the RTL that
prints the write path's events, the stream with mutant 98 gave one write 7
edges after its acceptance and lost four of its 120 writes.

Before and after
----------------

======================== ======================== ==========================
figure                   signoff4                 mutants5, bench5
======================== ======================== ==========================
general draw caught      28 of 30 (93.3%)         28 of 30 (93.3%)
control draw caught      17 of 20 (85%)           19 of 20 (95%)
set aside by rule        90                       none
survivors                16, 24, 93, 98, 103      16, 24, 90
bench runs               10                       11
bench time, all runs     2.0 s                    2.0 s
line coverage            100%                     100%
branch coverage          99.2% (370 of 373)       99.2% (370 of 373)
======================== ======================== ==========================

The survivors
-------------

Mutants 16, 24 and 90 remain, and the design review argues for each that no
port and no state that the specification defines shows it. Mutant 16 was
written by hand into a copy of route15's routed netlist, with an inverter on
the test enable of ``u_bcast.g_region[0].u_gate.icg``, and
``scripts/scan_sim.sh`` failed it::

    9   1333   FAIL  675 flops differ, first at position 639 (u_bcast.g_region[0].g_lane[0].u_lane.predictor[6]$_DFF_P_)
   10   1332   FAIL  1319 flops differ, first at position 12 (u_bcast.g_region[0].g_lane[4].u_lane.difference[39]$_DFF_P_)
   11   1332   FAIL  1287 flops differ, first at position 11 (u_bcast.g_region[0].g_lane[4].u_lane.sum_tl[8]$_DFFE_PP_)

For mutant 24, the copy that printed the reduction's queue events showed the
fourth group's metadata at least 12 edges after the first group's result in
every run without a core reset, so the queue never overflowed.

Mutant 90 was set aside by the sign-off's rule in signoff4, after a proof of
19.9 s. In mutants5 the same proof did not finish within its limit, so it
counts as a survivor; the RTL and the draw did not change. A hand-applied
copy passes all eleven runs, as the argument expects.

Not checked
-----------

The kill of mutant 103 rests on the count of stalls alone, since its writes
still land before their deadline. The expectation of the first part follows
the write path's timing (a beat reaches its write register two edges after
acceptance at the earliest), so a change there needs the run revisited. The
netlist check of mutant 16 was made once, on route15, and is not part of any
make target. The bench has 11 of the 12 runs that the sign-off allows.
