Run signoff11: the release sign-off of 1.1
==========================================

signoff11 is ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_THREADS=8`` on a
clean clone of f112076, with an empty build folder and an empty HOME, on the
machine with nothing else running. make rebuilt route18 and
the ECO (layout eco1e, the same final DEFs as in signoff10 by their SHA-256,
``d515643a...`` and ``8d291746...``), built the hand-off views and ran the
ECO's configuration with the release bars, under which nothing may be open
and the main figures are compared with ``runs/signoff.csv`` from signoff10.
It took 67 minutes (22:08 to 23:15 UTC)::

    PASS  frozen       7 of 7 items passed, 406 s
    PASS  slack        36 of 36 items passed, 669 s
    PASS  mutants      2 of 2 items passed, 1609 s
    PASS  drc          3 of 3 items passed, 1821 s
    PASS  sdc          21 of 21 items passed, 2576 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  faults       22 of 22 items passed, 351 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS jaleo_me_eco1: 31 passed; not applicable: antenna, rebuilt, levels
    signoff: every own check passed; the verdict of the sign-off is its last line above

Every recorded figure equals signoff10's: setup +24.5 ps at SS, hold +7.3 ps
at FF, 70,357 synthesized cells, 13,788 um2 of cell area, 170.1 mW, 86,048
timed endpoints. The mutants check gave the same survivors (16 and 24) with
mutant 90 set aside by its rule. The own checks that followed passed as in
signoff10: the hand-off pin and port timing checks, the floorplan and layout
checks, the scan shift of all 16 chains, the reset simulation of the netlist
and the patched RTL, the equivalence proof of the routed ECO netlist
(EQUIVALENT, 19 s) and the pin table.
