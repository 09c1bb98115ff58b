Runs signoff9 and eco1e-check: the first whole sign-off of the ECO
=================================================================

signoff9 is ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_THREADS=8`` from a
clean clone of f21ee6f, on the ECO layout eco1d, with the build folder of
route18 in place (its stages were up to date by content). The hand-off views
of the ECO were built first. The session ended before the run did; these are
the lines it had printed by then::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  size         2 of 2 items passed, 101 s
    PASS  structure    7 of 7 items passed, 133 s
    PASS  bench        16 of 16 items passed, 144 s
    PASS  coverage     3 of 3 items passed, 279 s
    PASS  crossings    4 of 4 items passed, 294 s
    PASS  design       14 of 14 items passed, 296 s
    PASS  grid         7 of 7 items passed, 316 s
    PASS  equiv        6 of 6 items passed, 454 s
    PASS  placement    4 of 4 items passed, 654 s
    PASS  frozen       7 of 7 items passed, 669 s
    PASS  lvs          7 of 7 items passed, 989 s
    FAIL  electrical   12 of 13 items passed, 1179 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: axil_bready
    PASS  parasitics   3 of 3 items passed, 1185 s
    PASS  slack        36 of 36 items passed, 1197 s
    PASS  corners      11 of 11 items passed, 1197 s
    PASS  macros       11 of 11 items passed, 1381 s
    PASS  power        4 of 4 items passed, 1461 s
    PASS  rtl          7 of 7 items passed, 1467 s

The faults, mutants, gate simulation, DRC, drop, clocks, constraints and
record checks had not reported. The failure is the ECO's: the copied cone of
``bvalid_q`` loaded the port net ``axil_bready`` instead of its input buffer
(``runs/eco1.rst``, eco1d). The fix (commit 8751ccb) gives layout eco1e.

eco1e-check: the checks rerun on eco1e
--------------------------------------

On eco1e, in a build folder of its own, the sign-off ran with
``--only bench,frozen,goals,placement,routing,electrical,slack,parasitics,corners``
(SIGNOFF PARTIAL, 9 passed, none failed)::

    PASS  frozen       7 of 7 items passed, 261 s
    PASS  electrical   13 of 13 items passed, 610 s
    PASS  slack        36 of 36 items passed, 621 s
    PASS  routing      6 of 6 items passed, 836 s
    PASS  goals        10 of 10 items passed, 0 s

================================= ============== ==============
figure                            route18        eco1e
================================= ============== ==============
setup, SS, sign-off extraction    +24.5 ps       +24.5 ps
hold, FF, sign-off extraction     +7.8 ps        +7.3 ps
shift setup, SS                   +3,483.3 ps    +3,482.4 ps
placed cells                      81,604         81,741
cells added / removed             .              173 / 36
cells resized / moved             .              0 / 0
nets rerouted                     .              452
================================= ============== ==============

The own checks passed on eco1e: the comparison after the stage, the
equivalence proof of the routed netlist with the patched RTL (EQUIVALENT),
the floorplan check, the layout check with its loop report, the scan shift
through all 16 chains, the reset simulation of the netlist and the patched
RTL, and the pin table, which equals the committed one. ``make
handoff-check`` built the hand-off views of eco1e and read them back: the LEF
and GDS pins match the DEF, the flat timing of both modes has no negative
slack, and the models' port timing lies within 0.82 ps of the flat timing
(rec_data[94], hold at SS), as on route18. The clock report and the checks of
the sign-off that this partial run left out were not run on eco1e, so
release 1.1 is not signed off.

The whole sign-off of eco1e followed as run signoff10 (``runs/signoff10.rst``):
SIGNOFF PASS, with every own check passing.
