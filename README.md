# jaleo-me

jaleo-me is the motion search engine of one encoder pipe in a screen-content
video transcoder. For each 16x16 luma block it scores block vectors into the
reconstructed region of the current picture, temporal vectors into a
reference window, and block-plus-temporal pairs, and returns the best
candidate of five partitions for each list. It is a flat ASAP7 hard macro,
`jaleo_me`, at 1,350 MHz with 13 SRAM macros and 12 SAD lanes.

![routed jaleo_me](doc/layout.png)

The routed design (run route15) with its clock nets: the SRAM band along the
south edge, lanes and control above it, pins on the south and west edges.

**Status: signed off.** The whole sign-off of the routed layout gives
**SIGNOFF PASS** (run signoff4, route15, commit 385f144), and the project's
own checks pass on the same layout, built by CI from a clean clone. The two
were run as separate commands; `make signoff`, which runs both in one go,
has not yet been run from a clean checkout. The weaknesses below are still
listed.

The block is flat, so its own timing is the flat timing of the whole macro;
there is no hierarchy to time across.

## Targets and results

| target | limit | measured | run | commit |
|---|---|---|---|---|
| whole sign-off, both modes, SS, TT, FF | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed | signoff4 | 385f144 |
| setup at SS, sign-off extraction, 5% OCV | no negative slack | +23.1 ps (func), +3,535 ps (shift) | signoff4 | 385f144 |
| hold at FF, sign-off extraction | no negative slack | +8.4 ps (both modes) | signoff4 | 385f144 |
| best-candidate loops, single cycle | no exception, slack reported | all 15 met, worst +57.7 ps setup at SS, +19.5 ps hold at FF, no exception, no scheduled skew | route15 (`make check-layout`) | 385f144 |
| cycles a block (workload) | at most 690 | 688.0 | signoff4 | 385f144 |
| cycles a group (workload) | at most 16.0 | 16.00 (one write-deadline stall in 2,107 groups in Verilator) | signoff4 | 385f144 |
| groups a block (workload) | at least 43 | 43.0 | signoff4 | 385f144 |
| mutants caught | 26 of 30 and 14 of 20 | 28 of 30 and 19 of 20 | mutants5 | 8c2cc62 |
| coverage | 90% of lines and branches | 100% and 99.2% | bench5 | 8c2cc62 |
| placed cells | about 78,000 | 83,322 and 13 SRAMs | signoff4 | 385f144 |
| starting utilisation | 62% | 61.87% (final 64.80%) | route15 | 385f144 |
| outline | 2:1, long edge south | die 326.70 x 163.35 um | route15 | 385f144 |
| SLVT share of cells | at most 35% | 5.58% | route15 | 385f144 |
| hold-buffer area | under 7% of cell area | 2.63% | route15 | 385f144 |
| clock insertion, mean at SS | one insertion delay | clk 327.7 ps, reg_clk 336.0 ps | signoff4 | 385f144 |
| clock skew at the port registers, SS | 37.0 ps (clk) | 10.2 ps | signoff4 | 385f144 |
| static IR drop | at most 3% | 1.47% VDD, 1.76% VSS | signoff4 | 385f144 |
| power of the workload, TT | | 170.0 mW, 106.3 mW of it in the SRAMs | signoff4 | 385f144 |
| DRC, LVS, router check | clean | clean (DRC on 113 of 561 windows) | signoff4 | 385f144 |
| signal layers | M1 to M7, power on M8 and M9 | as required | signoff4 | 385f144 |
| scan chains | full scan, every chain shifts | 16 chains, 20,201 flops, all pass | route15 (`make scan-sim`) | 385f144 |
| control outputs after reset | never unknown | known in every cycle, netlist and RTL | route15 (`make reset-sim`) | 385f144 |
| routed netlist against the RTL | equivalent | proved (`make equiv-final`) | route15 | 385f144 |

Run names refer to `runs/runs.csv`; the records in `runs/` give the paths
behind each figure. The loop report (`doc/loop_report.rst`, from
`make doc-loop-report`) lists the fifteen best-candidate registers with their
setup and hold slack at SS and FF on the sign-off's extraction and on the
flow's. No skew is scheduled on them: their clock arrives within 4 ps of the
mean. The pin table (`doc/pin_table.rst`, from `make doc-pin-table`) gives
every pin of the final layout, and the integration notes
(`doc/integration.rst`) tell a chip team how to place, power, clock and time
the block.

## RTL freeze

The RTL is frozen at commit 88f9deb (reset of `res_last`). The outline was
sized from a starting utilisation of 61.84% (place12b) and is fixed at:

| | width | height | area |
|---|---|---|---|
| die | 326.70 um | 163.35 um | 53,366 um2 |
| core | 322.38 um | 159.03 um | 51,268 um2 |

The floorplan check holds the layout to these figures; the starting
utilisation of the frozen RTL is 61.87% (route14). A later RTL change needs a
reason from a report, a review or a failing test.

## Known weaknesses

- Three mutants survive the bench in run mutants5, and no port shows any of
  them in either mode. The design review gives the full argument for each.
  - `u_bcast.g_region[0].u_gate.test_enable inverted at pin SE of
    u_bcast.g_region[0].u_gate.icg`: the gate then passes every edge with
    `scan_en` low and gates as usual with it high, and the extra edges reload
    only registers that are read under a valid that keeps the gate open. Only
    a scan shift shows it, and the RTL has no chains. On a hand-edited copy
    of the route15 netlist the scan simulation fails chains 9 to 11.
  - `'write_position == COUNT_BITS'(entry)' stuck at 1, in the logic of
    u_reduce.queue_entry[2].load`: the extra loads write the metadata queue's
    tail only while it holds no group, or on an overflow that also breaks
    the real design. In every bench run without a core reset the fourth
    group's metadata arrived at least 12 edges after the first group's
    result.
  - `'fill_used_q == 3'(i)' stuck at 1, in the logic of u_fill.fill_in_stay`:
    the extra loads write entry 3 of the fill buffer only while it holds no
    beat. Run signoff4 set this mutant aside by the sign-off's rule. In run
    mutants5 that rule's proof did not finish in its time limit, so it
    survives.

  The `claims` run kills the other three survivors of signoff4: `write_bottom`
  stuck at 1 in lane 5 of region 1, bit 2 of the write-buffer age stuck at 1,
  and bit 2 of the write register age inverted. The last one changes only
  which cycles stall, so its test rests on the STALLS counter.
- The workload's group figure includes one write-deadline stall in 2,107
  groups in Verilator (16.0005 cycles, printed as 16.00).
- Global routing ends with 794 tracks over the adjusted capacity on 728
  gcell edges, none short of physical tracks (route15), so the rule of no
  overflow before detailed routing holds only against the physical tracks.
  Detailed routing ends with no violation.
- The `reg_clk` delay chain is matched to `clk` on estimated wires before
  routing, so the difference between the trees moves from layout to layout
  (from -19.5 to +4.7 ps on the flow's extraction in route13 to route15).
- The SRAM models have typical timing views only, which the constraints
  derate by 10%, and no layout, so DRC and LVS see their LEF pins only.
- The placed design has 83,322 cells, 7% above the planned 78,000.
- The sign-off's RTL check rests 109 of 63,216 compare points on random
  simulation. The project's own equivalence check proves the routed netlist
  against the RTL in full.
- CI takes about 62 minutes, far over its 30-minute aim, because the timing
  audit of the sign-off's layout checks takes about an hour.
- The scan simulation uses edge-triggered models of the scan flop and the
  clock gate, derived from the kit's functions, because the kit's models let
  a whole chain shift in one edge in Verilator. The reset simulation drives
  idle inputs only.
- The timing models leave out the shift mode and the false path to
  `scan_out`, which the integration notes hand to the chip. Their port timing
  agrees with the flat timing within 4.7 ps at SS and FF (run handoff1), and
  only after a finishing script derates their clock-to-output arcs, which the
  layout tool writes at nominal delay. The abstract needs the same script to
  cut its pins out of the obstructions.
- The flat shift-mode timing in OpenSTA needs copies of the kit's
  sequential Liberty without the condition on the clock gates' falling arc,
  which otherwise blocks every gated clock.
- A reconstruction write that claims its bank one cycle late, and so counts
  only eight edges after its beat when it waits until its deadline, is caught
  by no bench result (design review, section Planted faults).

## Building and testing

You need the installed tools that `tools/README.rst` lists (synthesis,
layout, simulation and equivalence), Verilator, OpenROAD, KLayout, the ASAP7
platform in `$FLOW_HOME`, and the sign-off command `signoff`, which is the
project's sign-off: only its `SIGNOFF PASS` is signed off.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the flow at full size through detailed routing and fill, then, side
by side, the sign-off's checks of the sources (lock, design, testbench,
workload goals, mutants, coverage) and its layout checks of the routed
design (constraints, SDC, macros, power grid, routing, slack). It also runs
the early sign-off on the placed DEF, the floorplan and scan check, the
layout targets and loop report, the scan shift and reset simulations, the
equivalence of the synthesized and of the routed netlist with the RTL, and
the floorplan and layout checks on bad inputs. A miss that `signoff/pending`
does not list fails it. It takes about an hour, most of it the timing
audit of the layout checks.

`make signoff` rebuilds the layout and the hand-off views and runs the whole
sign-off (about an hour) and the project's own checks: the floorplan check,
the layout targets and loop report, and the scan shift and reset
simulations. Only the sign-off's own `SIGNOFF PASS` line signs the design
off.

Other targets:

| target | result |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | the flow, stage by stage, in `build/syn` and `build/pnr` |
| `make gds`, `views`, `handoff` | merged GDS, the sign-off's extraction, stand-alone SDC, abstract, timing models and netlists; `build/handoff` |
| `make handoff-check`, `handoff-check-fails` | read-back of the hand-off views against the final DEF and the flat timing, and the same on bad views |
| `make doc-pin-table RUN=...`, `doc-loop-report RUN=...` | the pin table and the loop report in `doc/`, from the released layout |
| `make bench`, `bench-verilator`, `bench-four-state` | the testbench runs on the RTL |
| `make equiv`, `equiv-final` | equivalence of the synthesized and the routed netlist |
| `make check-floorplan`, `check-layout`, `scan-sim`, `reset-sim` | the own checks |
| `make check-floorplan-fails`, `check-layout-fails`, `check-layout-exception-fails`, `scan-sim-fails`, `reset-sim-fails` | each own check on its bad inputs, passing only when the check rejects them |
| `make picture`, `doc-picture` | the layout picture, and its copy in `doc/` |

`build/` may be a link to a cache folder; a stage is redone when the content
of its inputs changes.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification (`plan.rst`), interface, integration notes, design review |
| `rtl/` | SystemVerilog RTL, one module per file (`rtl/files.f`) |
| `macros/` | behavioural models of the SRAM macros, for simulation |
| `model/`, `tb/` | reference model, self-checking testbench, scan and reset testbenches |
| `constraints/` | SDC for the functional and scan-shift modes |
| `flow/` | layout scripts: setup, floorplan, power grid, scan, placement, clock tree, routing, final layout, views, layout figures, picture |
| `tools/` | tool command lines, synthesis script, versions |
| `scripts/` | stage stamps, GDS merge, the floorplan, layout and scan checks, netlist copies for the simulations |
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | run table, run records and the sign-off figures (`signoff.csv`) |
| `tests/cases/` | bad inputs of the own checks |
