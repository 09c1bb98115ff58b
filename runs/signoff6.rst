Clean sign-off of route18
=========================

Run signoff6 was ``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of
commit 2e9ab19 with an empty build folder and an empty HOME. It rebuilt the
flow from synthesis (route18 again, the same DEF as the main build), the GDS
and the hand-off views, and ran the whole sign-off at six threads, then the
project's own checks. It took 94 minutes, of which 57 the sign-off before
its faults check (20 minutes); ci2 ran beside it for 17 of them.

The sign-off's verdict and the own checks::

  PASS  faults       16 of 16 items passed, 1194 s
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS jaleo_me: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
  worst difference: +0.82 ps at rec_data[94] hold at SS (model slack -230.16 ps against flat -230.98 ps)
  port timing check passed
  floorplan check passed
  layout check passed
  scan sim: PASS
  reset sim: PASS
  signoff: every own check passed; the verdict of the sign-off is its last line above

The figures that it wrote to ``runs/signoff.csv`` replace those of signoff4
(route15). Against them, signoff5 had failed only its record check, on a
wire length 4.9% below route15's:

==================== ============== ==============
figure               signoff4       signoff6
==================== ============== ==============
setup slack          +23.1 ps       +24.5 ps
hold slack           +8.4 ps        +7.8 ps
wire length          886,476 um     843,450 um
cell area            14,006 um2     13,775 um2
power                170.0 mW       170.1 mW
placed cells         83,322         81,604
==================== ============== ==============

Notes of the run: the DRC deck ran on 113 of the die's 561 windows, with
59,199 markers in 17 rules that stock blocks break too; the RTL check rests
133 of 63,216 compare points on random simulation; mutant 90 was set aside
by the sign-off's rule this time, so the control score is 20 of 20, and
mutants 16 and 24 survive.
