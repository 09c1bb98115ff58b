Run signoff18: release 1.2 (g3) at release 1.3's final commit
============================================================

``make signoff-1.2 SIGNOFF_FLAGS=--record`` on a clean clone of cd36942 (the
last commit of release 1.3's work; the commit after it adds only this record
and the README's figures) with an empty build folder and an empty HOME, on a
new machine with no earlier build folder. make rebuilt route18 and the ECO
(release 1.1, layout eco1e), then the grade from synthesis through GDS
(layout g3), built the grade's hand-off views, ran the whole sign-off of
``signoff/jaleo_me_1500.toml`` and then every own check of the grade. It took
7,979 s, 133 minutes (18:47 to 21:02 UTC), with CI run ci11 beside it for
the first 59.

The purpose is the check that release 1.3's new grid and spare stages left
g3 alone. The final DEFs have the SHA-256 digests of releases 1.0 to 1.2:

- route18 ``d515643a9c08f43497212ca4c60b926436703f60aeb6a90ba8a69515f9523af8``
- eco1e (the frozen start) ``8d291746cf91c374d9d6e4a85e3d57d60d0c4432ee5f3f78ed6c1ec8a1ed9074``
- g3 ``10efc0b9575a08657bd603dad0bf9224e8247502d1314ef0726a81d0060b01a2``

The record wrote the same 16 figures to ``runs/signoff.csv`` as run
signoff12 did: the file in the clone was unchanged after the run (``git
status`` clean), so no row moved.

Sign-off lines (the full log is ``build/signoff/jaleo_me_1500``)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  size         2 of 2 items passed, 144 s
    N/A   antenna      the kit has no antenna rules
    PASS  design       14 of 14 items passed, 187 s
    PASS  structure    7 of 7 items passed, 188 s
    PASS  bench        16 of 16 items passed, 290 s
    PASS  coverage     3 of 3 items passed, 298 s
    PASS  equiv        6 of 6 items passed, 615 s
    PASS  frozen       4 of 4 items passed, 681 s
    PASS  crossings    4 of 4 items passed, 712 s
    PASS  placement    4 of 4 items passed, 764 s
    PASS  grid         7 of 7 items passed, 840 s
    PASS  lvs          7 of 7 items passed, 976 s
    PASS  electrical   13 of 13 items passed, 1144 s
    PASS  parasitics   3 of 3 items passed, 1152 s
    PASS  slack        36 of 36 items passed, 1159 s
    PASS  corners      11 of 11 items passed, 1159 s
    PASS  macros       11 of 11 items passed, 1206 s
    PASS  power        4 of 4 items passed, 1509 s
    PASS  rtl          7 of 7 items passed, 1559 s
    PASS  ir           2 of 2 items passed, 2128 s
    PASS  gatesim      24 of 24 items passed, 2659 s
    PASS  routing      6 of 6 items passed, 2994 s
    PASS  drc          3 of 3 items passed, 3824 s
            note: the deck ran on 113 of the die's 561 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 3870 s
            note: survivor 16 (all): ... jme_clock_gate.sv:9: ... test_enable inverted at pin SE ...
            note: survivor 24 (all): ... jme_reduce.sv:81: 'write_position == COUNT_BITS'(entry)' stuck at 1 ...
            note: survivor 90 (control): ... jme_fill.sv:394: 'fill_used_q == 3'(i)' stuck at 1 ...
    PASS  exceptions   3 of 3 items passed, 4044 s
    PASS  constrained  19 of 19 items passed, 4045 s
    PASS  clocks       16 of 16 items passed, 4045 s
    PASS  sdc          21 of 21 items passed, 4046 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       24 of 24 items passed, 1673 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: ... cell_area_um2=14079 power_mw=190.68 period_ns=0.6666 setup_slack_ns=0.006394 hold_slack_ns=0.009183 ...
    SIGNOFF PASS jaleo_me_1500: 30 passed; not applicable: antenna, rebuilt, levels, record

Figures equal to signoff12's: setup +6.4 ps at SS and hold +9.2 ps at FF;
14,078.9 um2 of cells; 190.7 mW at TT; 24 of 24 planted faults caught.

One difference from signoff12: the mutants check counted control mutant 90
as a survivor (19 of 20 control mutants caught, 95%), where signoff12 had set
it aside by the sign-off's rule. The check passed in both runs. The
report gives no reason for the difference; in the earlier eco-mutants run of
release 1.1, mutant 90 counted as a survivor when the rule's proof timed out,
and here the sign-off shared the machine with CI for its first hour, which
may have done the same, but this was not shown. It stays listed
with mutants 16 and 24 among the weaknesses.

Own checks, all passed:

- Clock report on the sign-off's extraction: ``clk`` and ``reg_clk`` mean
  insertion 302.0 and 297.7 ps at SS, 164.2 and 160.8 ps at FF; worst
  ``reg_clk`` to ``clk`` setup +21.1 ps at SS and hold +27.9 ps at FF.
- Hand-off read-back: flat setup +6.9 ps at SS and hold +9.18 ps at FF with
  the hand-off SDC; every port bus's model within 0.66 ps of the flat timing.
- Floorplan and layout checks: starting utilisation 62.07%, SLVT 8.60% of
  84,662 cells, hold buffers 3.66% of cell area, final utilisation 64.91%,
  the 15 best-candidate loops single cycle with no exception; clock insertion
  ``reg_clk`` against ``clk`` 1.48 ps apart at SS and 1.23 ps at FF.
- Scan simulation: 16 chains, 20,203 flops, all pass. Reset simulation of the
  netlist and of the patched RTL: pass.
- Routed netlist against the patched RTL: EQUIVALENT (exit 0). Pin table
  equal to the committed one. Supply pins: 77 M9 shapes equal to eco1e's.
- Drop against the chip grid's allowance at 272.4 mA: ``VDD`` 11.342 against
  11.360 mV, ``VSS`` 6.304 against 7.324 mV. Release 1.2's drop margin on
  ``VDD`` is still 0.018 mV; release 1.3 is the part that recovers it.
