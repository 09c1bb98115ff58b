# jaleo-me

jaleo-me is the motion search engine of one encoder pipe in a screen-content
video transcoder. For each 16x16 luma block it scores block vectors into the
reconstructed region of the current picture, temporal vectors into a
reference window, and block-plus-temporal pairs, and returns the best
candidate of five partitions for each list. It is a flat ASAP7 hard macro,
`jaleo_me`, at 1,350 MHz with 13 SRAM macros and 12 SAD lanes.

![placed jaleo_me](doc/layout.png)

The placed design (run place12): SRAM band along the south edge, lanes and
control above it, pins on the south and west edges.

**Status: not signed off.** The flow runs through clock tree, routing and
fill, with timing met on the flow's own extraction and no router violation.
The GDS, the hand-off views and a
whole sign-off run are open, and every check that needs them is listed in
`signoff/pending`.

## Targets and results

| target | limit | measured | run | commit |
|---|---|---|---|---|
| cycles a block (workload) | at most 690 | 688.0 | bench `+test=workload` | 6b0a8ae |
| cycles a group (workload) | at most 16.0 | 16.00 (one write-deadline stall in 2,107 groups in Verilator, none four-state) | bench `+test=workload` | 6b0a8ae |
| groups a block (workload) | at least 43 | 43.0 | bench `+test=workload` | 6b0a8ae |
| bench runs on the RTL | all pass | 10 of 10 in Verilator, 10 of 10 four-state | `make bench` | 6b0a8ae |
| mutants caught | 26 of 30 and 14 of 20 | 28 of 30 and 16 of 20 | `signoff --only mutants` | 5a178f1 |
| placed cells | about 78,000 | 76,375 and 13 SRAMs | place12b | 6b0a8ae |
| starting utilisation | 62% | 61.84% | place12b | 6b0a8ae |
| outline | 2:1, long edge south | die 326.70 x 163.35 um | place12b | 6b0a8ae |
| setup at SS, placed, ideal clocks | WNS within 37 ps | 0.0 ps (-89.1 ps before the last RTL fixes and repair, place14c) | place12b | 6b0a8ae |
| SLVT share of cells | at most 35% | 6.8% | place12b | 6b0a8ae |
| setup at SS, routed (flow extraction) | no negative slack | +4.5 ps | route12b | 4254e59 |
| hold at FF, routed (flow extraction) | no negative slack | +6.7 ps | route12b | 4254e59 |
| setup and hold, sign-off extraction | no negative slack | not run | | |
| clock insertion, clk and reg_clk at SS | one insertion delay | 375.7 and 374.0 ps mean | route12 | 6773503 |
| hold-buffer area | under 7% of cell area | 2.53% | route12b | 4254e59 |
| router violations | none | 0 (1,099 on the power mesh in route12) | route12b | 4254e59 |
| static IR drop | at most 3% | not run | | |
| DRC, LVS, antennas (sign-off) | clean | not run | | |

Run names refer to `runs/runs.csv`; the records in `runs/` give the paths
behind each figure.

## Known weaknesses

- Two mutants survive: an inverted test enable on one clock gate of the
  broadcast (visible only in scan), and an extra load of an empty entry of
  the reduction's metadata queue. Neither changes a port in the functional
  mode that the bench could reach.
- The workload's group figure includes one write-deadline stall in 2,107
  groups in Verilator (16.0005 cycles, printed as 16.00).
- CI runs the flow through placement. The clock-tree and routing stages run
  with `make route` but are not yet in CI, and no check holds their router
  violations or slack there.

## Building and testing

You need the installed tools that `tools/README.rst` lists (synthesis,
layout, simulation and equivalence), Verilator, OpenROAD, KLayout, the ASAP7
platform in `$FLOW_HOME`, and the sign-off command `signoff`, which is the
project's sign-off: only its `SIGNOFF PASS` is signed off.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off of the sources, the testbench, the workload goals and
the mutants, the flow at full size through detailed placement, the early sign-off on the
placed DEF, the floorplan and scan check (and its run on a bad floorplan),
and the equivalence of the synthesized netlist with the RTL.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`,
`make route`, `make picture`,
`make bench`, `make equiv`, and `make signoff` for a whole sign-off run.
`build/` may be a link to a cache folder; a stage is redone when the content
of its inputs changes.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification (`plan.rst`), interface, integration notes, design review |
| `rtl/` | SystemVerilog RTL, one module per file (`rtl/files.f`) |
| `macros/` | behavioural models of the SRAM macros, for simulation |
| `model/`, `tb/` | reference model and self-checking testbench |
| `constraints/` | SDC for the functional and scan-shift modes |
| `flow/` | layout scripts: setup, floorplan, power grid, scan, placement, picture |
| `tools/` | tool command lines, synthesis script, versions |
| `scripts/` | stage stamps and the floorplan and scan check |
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | run table and run records |
