Run signoff10: the whole sign-off of release 1.1 (eco1e)
=======================================================

signoff10 is ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_THREADS=8`` from a
clean clone of 95b8dc4 with an empty build folder, on a machine whose build
cache was empty. make rebuilt route18 from the release files, ran the ECO on
it (layout eco1e), built the hand-off views of the ECO, ran the whole
sign-off of ``signoff/jaleo_me_eco1.toml`` and then every own check. It took
54 minutes in all (20:45 to 21:40 UTC), about 8 of them for the rebuild.

The rebuild gave route18 and eco1e again: the ECO stage printed the same
figures as run eco1e (setup +19.3 ps and hold +6.5 ps on the flow's
extraction, 151 cells added, 36 removed, 401 nets touched). The sign-off's
report names the final DEFs it read by their SHA-256: route18's
``d515643a...`` and the ECO's ``8d291746...``. The build of main's own build
folder and CI run ci5 (clean clone of 19102db) wrote byte-identical DEFs.

Sign-off lines (the full log is ``build/signoff/jaleo_me_eco1``)::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  bench        16 of 16 items passed, 114 s
    PASS  equiv        6 of 6 items passed, 222 s
    PASS  frozen       7 of 7 items passed, 342 s
            note: placement: frozen.except allows 36 changes
            note: clock_tree: frozen.except allows 2 changes
    PASS  lvs          7 of 7 items passed, 479 s
    PASS  electrical   13 of 13 items passed, 519 s
    PASS  slack        36 of 36 items passed, 522 s
    PASS  mutants      2 of 2 items passed, 536 s
            note: survivor 16 (all): ... jme_clock_gate.sv:9: u_bcast.g_region[0].u_gate.test_enable inverted at pin SE ...
            note: survivor 24 (all): ... jme_reduce.sv:81: 'write_position == COUNT_BITS'(entry)' stuck at 1 ...
            note: control: set aside by rule, without proof, and redrawn: 90. ...
    PASS  rtl          7 of 7 items passed, 710 s
    PASS  routing      6 of 6 items passed, 1014 s
    PASS  gatesim      24 of 24 items passed, 1100 s
    PASS  drc          3 of 3 items passed, 1492 s
            note: the deck ran on 113 of the die's 561 windows; --seed draws others
    PASS  clocks       16 of 16 items passed, 1973 s
    PASS  sdc          21 of 21 items passed, 1974 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  faults       22 of 22 items passed, 353 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS jaleo_me_eco1: 30 passed; not applicable: antenna, rebuilt, levels, record

The goals and the frozen check, from the report:

================================= ============== ============== ==============
figure                            bound          route18        eco1e
================================= ============== ============== ==============
cells added / removed             200 / 36       .              173 / 36
cells resized / moved             0 / 0          .              0 / 0
nets rerouted                     500            .              452
frozen pins, pin order, outline,  0 changes      .              0 changes
placement, clock tree, ports      but except
setup, func, SS, sign-off         no negative    +24.5 ps       +24.5 ps
hold, func, FF, sign-off          no negative    +7.8 ps        +7.3 ps
setup, shift, SS                  no negative    +3,483.3 ps    +3,482.4 ps
clock arrival mean, SS / FF, clk  .              337.6 / 215.3  337.8 / 215.4 ps
clock arrival mean, SS / FF,      .              342.2 / 194.7  342.6 / 194.9 ps
reg_clk
port skew, clk, FF                37.0 ps        7.7 ps         7.7 ps
clock slew, TT                    60 ps          .              33.6 ps
static IR drop                    3%             1.78%          1.78% (12.4 mV)
power of the workload, TT         .              170.1 mW       170.1 mW
placed cells                      about 78,000   81,604         81,741
mutants, all / control            85% / 70%      28/30, 20/20   28/30, 20/20
planted faults                    every one      16 of 16       22 of 22
lines / branches covered          90% / 90%      100.0 / 99.2%  100.0 / 99.2%
================================= ============== ============== ==============

The 22 faults are the 13 release faults that patch the RTL and the 9 faults
of the counter clear, each planted through ``make eco-fault``; among them
``eco1_clear_response_early`` sends B before the clear has acted. The
mutants check counts mutant 90 as set aside by its rule and redrawn, without
proof; in run eco-mutants it counted as a survivor whose verdict depended on
a proof time-out.

Own checks after the sign-off, all passed:

- ``clock-report``: on the sign-off's parasitics, ``clk`` 19,985 registers,
  insertion 355.3 / 364.1 / 372.6 ps at SS and 193.7 / 199.3 / 206.9 ps at
  FF (least, mean, most); ``reg_clk`` 218 registers, 367.0 / 368.0 / 369.3 ps
  at SS and 180.3 / 181.5 / 182.7 ps at FF. clk to reg_clk: setup +229.4 ps
  at SS, hold +32.4 ps at FF; reg_clk to clk: setup +39.8 ps at SS, hold
  +19.9 ps at FF.
- ``handoff-check``: LEF and GDS pins as the DEF (884 pins); flat timing of
  both modes without negative slack; models within 0.82 ps of the flat
  timing (rec_data[94], hold at SS).
- ``check-floorplan`` and ``check-layout``: pass; setup +19.35 ps at SS and
  hold +6.86 ps at FF on the flow's extraction; SLVT 6.62% of cells; hold
  buffers 2.34% of cell area; the fifteen best-candidate loops met, single
  cycle, no exception. ``make check-layout RELEASE=1.0`` on route18, run
  afterwards in another build folder, gives the same fifteen slacks; the two
  loop reports differ only in the columns relative to the mean ``clk``
  insertion, which the new flop moves by 0.11 ps at SS and 0.07 ps at FF.
- ``scan-sim``: all 16 chains shift (1,332 or 1,333 flops, chain 15 218),
  20,203 flops.
- ``reset-sim``: every control output known in every cycle, netlist and
  patched RTL.
- ``equiv-final``: EQUIVALENT (exit 0) in 20 s, with ``scan_en`` held at 0.
- ``eco-pin-table``: equal to ``doc/pin_table.rst``.

What this run did not cover: the DRC deck ran on 113 of the die's 561
windows, as the sign-off draws them; the SRAMs have typical-only views, so
paths through them are estimates; the antenna check does not apply, since
the kit has no antenna rules.
