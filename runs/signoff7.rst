Release sign-off of 1.0
=======================

Run signoff7 was ``make signoff SIGNOFF_FLAGS=--release`` on a fresh clone of
commit f1d223b (release 1.0; its tag is not carried by a clone of main),
where ``make signoff`` signed off route18 as ``make signoff-1.0`` does now, with an empty build folder and an empty HOME,
on the machine alone. It rebuilt route18 and the hand-off views and took 102
minutes. The release bars allow nothing open and compare the main figures with
``runs/signoff.csv`` from signoff6::

  PASS  faults       16 of 16 items passed, 1300 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS jaleo_me: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  signoff: every own check passed; the verdict of the sign-off is its last line above

Setup +24.5 ps at SS and hold +7.8 ps at FF, as in signoff6; mutants
93.3% and 95.0% (control).
