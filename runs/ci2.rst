CI on a clean clone
===================

Run ci2 was ``.ci/run`` on a fresh clone of commit 2e9ab19, with an empty
HOME and an empty build folder, while the clean ``make signoff`` of the same
commit ran beside it on the same machine (load average 9 to 12 on 15 cores).
It passed in 1,007 s (16.8 minutes)::

  ci: flow done after 215 s
  ci: finished after 1003 s
  ci: every step passed

Route15's CI (bbc30a7) took 62 minutes, almost all of it the timing audit of
the sign-off's layout checks, which now runs only in ``make signoff``.

========================================================= ========== =================
step                                                      time (s)   runs beside
========================================================= ========== =================
sign-off of the sources: lock, design, bench, coverage,   417        the flow
mutants (-j 4)
flow, synthesis to fill, with the clock match             215        the sources
sign-off layout checks: bench, placement, goals, macros,  782        the steps below
grid, routing (-j 4)
early sign-off of the routed DEF (-j 3)                   698        the steps below
early sign-off of the placed DEF (-j 4)                   363        the layout checks
floorplan check, layout sessions and check, scan and      about 200  the layout checks
reset simulations, routed-netlist equivalence
constraints check, reduction testbench, bad inputs,       about 60   the layout checks
synthesized-netlist equivalence
========================================================= ========== =================

The layout checks are the longest step: macros and routing each finish
after 782 s, because both wait for the sign-off's own reading of the routed
DEF.
