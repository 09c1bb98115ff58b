Run signoff17: release 1.3, layout r13x4
========================================

``make signoff-1.3 SIGNOFF_FLAGS=--record`` on a clean clone of 7b0c440 with
an empty build folder and HOME rebuilt route18, eco1e and release 1.3 (final
DEF ``2161f1cb...``, equal to main's build) and ran the whole sign-off of
``signoff/jaleo_me_1500_r3.toml`` and then the release's own checks. It took
82 minutes (16:29 to 17:51)::

    PASS  frozen       4 of 4 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  mutants      2 of 2 items passed
    PASS  faults       27 of 27 items passed, 1378 s
    N/A   antenna      the kit has no antenna rules
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: ... cell_area_um2=14008 power_mw=191.66 period_ns=0.6666 setup_slack_ns=0.022711 hold_slack_ns=0.008869 ...
    SIGNOFF PASS jaleo_me_1500_r3: 30 passed; not applicable: antenna, rebuilt, levels, record
    signoff: release 1.3, every own check passed; the verdict of the sign-off is its last line above

The other checks (lock, size, structure, bench, design, coverage, placement,
equiv, grid, crossings, parasitics, corners, macros, rtl, gatesim,
exceptions, clocks, constrained, sdc, goals) passed too. The faults check
caught all 27 planted faults, among them ``eco1_blocks_drops_event``, whose
testbench build had failed in run signoff16, and the three of release 1.3
(``r13_spare_input_open``, ``r13_spare_flop_data_open``,
``r13_g3_grid_changed``).

Figures from the report: setup +22.7 ps at SS and hold +8.9 ps at FF in both
modes; 688 cycles a block, 16.00 a group, 43 groups a block; 100.0% of
lines and 99.2% of branches; 28 of 30 mutants and 20 of 20 control mutants
(mutant 90 set aside by the sign-off's rule); 83,654 placed cells, 14,007.9
um2 of cells, 64.77% final utilisation; 191.7 mW at TT, 118.0 mW in the
SRAMs; static drop 5.91 mV (0.84%); clock slew 26.8 ps at TT; skew at the
port registers 6.8 ps; 0 router violations and 0 DRC violations.

Own checks, all passed:

- Clock report on the sign-off's extraction: ``clk`` and ``reg_clk`` mean
  insertion 351.1 and 349.3 ps at SS, 187.8 and 189.7 ps at FF; worst
  ``reg_clk`` to ``clk`` setup +24.9 ps at SS, ``clk`` to ``reg_clk`` hold
  +10.8 ps at FF.
- Hand-off read-back: flat setup +22.71 ps and hold +24.8 ps at SS, +8.87 ps
  hold at FF with the hand-off SDC; models within 0.82 ps of the flat timing
  (``ref_data[209]`` hold at SS).
- Floorplan and layout checks: starting utilisation 62.28%, SLVT 8.33% of
  cells, hold buffers 2.04% of cell area, the 15 best-candidate loops single
  cycle (worst +52.8 ps setup at SS and +26.7 ps hold at FF on the sign-off's
  extraction, ``doc/loop_report_1_3.rst``).
- Scan simulation: 16 chains, 20,283 flops, all pass. Reset simulation of
  the netlist and the RTL: pass.
- Routed netlist against the patched RTL: EQUIVALENT. Pin table equal.
  Supply pins: 77 M9 shapes equal to eco1e's.
- Drop within 90% of the chip grid's allowance at 273.8 mA: ``VDD`` 5.908
  against 10.179 mV, ``VSS`` 4.905 against 6.529 mV.
- Spare check: 40 clusters, 880 cells, every input tied, no output loaded,
  largest register distance 139.5 um, 205 over-capacity gcell edges and none
  on a cluster, start area 12,914.0 against 13,282.6 um2.

Release 1.3 is signed off at commit 7b0c440's layout. The commits after it
change records, documents, the picture and the loop report.
