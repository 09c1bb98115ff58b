# jaleo-me

jaleo-me is the motion search engine of one encoder pipe in a screen-content
video transcoder. For each 16x16 luma block it scores block vectors into the
reconstructed region of the current picture, temporal vectors into a
reference window, and block-plus-temporal pairs, and returns the best
candidate of five partitions for each list. It is a flat ASAP7 hard macro,
`jaleo_me`, at 1,350 MHz with 13 SRAM macros and 12 SAD lanes, and a
1,500 MHz grade of it in the same outline and pins (release 1.2; release
1.3, whose base layers carry spare cells for metal-only fixes; and release
1.4, which adds a fill-wait status bit to release 1.3 in metal alone).

![routed jaleo_me](doc/layout.png)

The layout of release 1.0 (run route18) with its clock nets: the SRAM band
along the south edge, with the window SRAMs in two columns of two around a
wide channel, lanes and control above it, pins on the south and west edges.

![release 1.1 ECO on route18](doc/layout_eco1.png)

Release 1.1 (layout eco1e, `make doc-eco-picture`): the 173 cells that the
counter clear ECO added (green) and the 417 nets whose pins or wires it
changed (yellow), in the north-west corner beside the register block and
the counters; every other cell is route18's, where it was.
`doc/layout_eco1_zoom.png` shows that corner.

![release 1.2 grade](doc/layout_1500.png)

Release 1.2 (layout g3, `make doc-picture RELEASE=1.2`): the 1,500 MHz grade,
a new layout of release 1.1's function in the same outline, macro band and
pins.

**Status: releases 1.0 to 1.4 are signed off; the current parts are releases 1.1 and 1.4.** Release 1.0
(route18) gave **SIGNOFF PASS** in runs signoff6 and signoff7. Release 1.1,
the counter clear ECO on route18 (layout eco1e), gave **SIGNOFF PASS
jaleo_me_eco1** in run signoff10: `make signoff` from a clean clone of
95b8dc4 with an empty build folder, which rebuilt route18 and the ECO, ran
the whole sign-off with its frozen check passing, and then passed every own
check on the ECO layout (`runs/signoff10.rst`). The release sign-off of
1.1 (run signoff11, `--release` on a clean clone of f112076) passed too, with
nothing open and every recorded figure equal to signoff10's
(`runs/signoff11.rst`). **Release 1.2, the 1,500 MHz grade, is signed off
too:** `make signoff-1.2` from a clean clone of 228d461 with an empty build
folder gave **SIGNOFF PASS jaleo_me_1500** in run signoff12, with its frozen
pins, pin order, outline and ports equal to eco1e's, and every own check of
the grade passed (`runs/signoff12.rst`). In the same clone, `make
signoff-1.1` then gave **SIGNOFF PASS jaleo_me_eco1** again (run signoff14,
31 checks passed, the record equal to signoff10's) with every own check
passing, so both parts of `make signoff` pass at 228d461. At release 1.3's
final commit cd36942, `make signoff-1.2` on a clean clone gave **SIGNOFF PASS
jaleo_me_1500** again (run signoff18) with g3's final DEF digest
`10efc0b9...` unchanged and the record's 16 figures equal to signoff12's
(`runs/signoff18.rst`), so release 1.3's stages left release 1.2 alone. **Release 1.3, the grade's production base layers with spare cells, is
signed off:** `make signoff-1.3` from a clean clone of 7b0c440 with an empty
build folder gave **SIGNOFF PASS jaleo_me_1500_r3** in run signoff17 (30
checks passed, 27 of 27 planted faults caught), and every own check of the
release passed, the hand-off read-back, the drop within 90% of the chip
grid's allowance and the spare check among them (`runs/signoff17.rst`). The
earlier run signoff16, at 8aaa31e, had failed on a testbench build error and
on the hand-off read-back (`runs/signoff16.rst`). **Release 1.4, the
fill-wait status bit as a metal-only fix on release 1.3, is signed off:**
`make signoff-1.4` from a clean clone of 5660abf with an empty build folder
gave **SIGNOFF PASS jaleo_me_1500_eco2** in run signoff19 (30 checks passed,
36 of 36 planted faults caught, frozen base layers with 0 cells added,
removed, resized or moved and 31 nets rerouted), and every own check of the
release passed (`runs/signoff19.rst`). At release 1.4's final build
content (f6d5494), `make signoff-1.3` gave **SIGNOFF PASS jaleo_me_1500_r3**
again (run signoff20, in main's build folder), with release 1.3's final DEF
`2161f1cb...` and its 16 recorded figures unchanged (`runs/signoff20.rst`).
**Both current parts pass `make signoff`:** from a clean clone of 7a333f1
with an empty build folder it gave **SIGNOFF PASS jaleo_me_eco1** and
**SIGNOFF PASS jaleo_me_1500_eco2** with every own check passing, release
1.1's hand-off views read back on every port among them (run signoff21,
`runs/signoff21.rst`). The weaknesses below are still listed.

The block is flat, so its own timing is the flat timing of the whole macro;
there is no hierarchy to time across.

## Releases

| release | commit | layout | sign-off run |
|---|---|---|---|
| 1.0 | f1d223b | route18 | signoff6 (commit 2e9ab19, `--record`) and signoff7 (commit f1d223b, `--release`): SIGNOFF PASS |
| 1.1 | 95b8dc4 | eco1e: route18 with the counter clear ECO | signoff10 (commit 95b8dc4, `--record`) and signoff11 (commit f112076, `--release`): SIGNOFF PASS, every own check passed; the earlier signoff9 (commit f21ee6f, layout eco1d) failed `electrical:port_buffers`, which eco1e fixes; again in signoff21 (commit 7a333f1, `make signoff`): SIGNOFF PASS, every own check passed, the read-back on every port |
| 1.2 | 228d461 | g3: a new layout of release 1.1's function at 1,500 MHz | signoff12 (commit 228d461, `make signoff-1.2 SIGNOFF_FLAGS=--record`): SIGNOFF PASS, every own check passed; release 1.1 again in signoff14 at the same commit: SIGNOFF PASS; at release 1.3's final commit cd36942 again in signoff18: SIGNOFF PASS, same DEF digest and figures |
| 1.3 | 7b0c440 | r13x4: the grade's base layers with 40 spare clusters, moved rail stacks, placement limits, input buffers beside their pins and a swap-only setup ECO | signoff17 (commit 7b0c440, `make signoff-1.3 SIGNOFF_FLAGS=--record`): SIGNOFF PASS, every own check passed; the earlier signoff16 (commit 8aaa31e, layout r13) failed; again at release 1.4's f6d5494 in signoff20: SIGNOFF PASS, same DEF digest and figures |
| 1.4 | 5660abf | r14b: release 1.3's base layers with the FILL_WAIT fix on 16 spares of clusters c02 and c05 | signoff19 (commit 5660abf, `make signoff-1.4 SIGNOFF_FLAGS=--record`): SIGNOFF PASS, every own check passed; again in signoff21 (commit 7a333f1, `make signoff`), with the patch that deletes `jme_sync`: SIGNOFF PASS, same DEF digest and figures |

A clone of main carries no release tags, so the releases are named by commit.
The layout of release 1.1 is the one that commit 8751ccb first built; the
commits up to 95b8dc4 changed records and documents only, and the commits
after it add the overflow measurement and the ECO pictures, which leave the
layout as it is.
Release 1.0 still rebuilds from the same files: `make final` builds route18,
`make signoff-1.0` signs it off, and the ECO starts from it. The commits
after 228d461 change documents, records and the targets that copy the
grade's loop report and picture into `doc/`, and leave every layout as it
is. The final DEFs rebuild with the same SHA-256 in main's build folder, in
run signoff12 and in CI run ci7: `d515643a...` (route18), `8d291746...`
(eco1e) and `10efc0b9...` (g3). On a new machine at release 1.3's final
commit cd36942, run signoff18 rebuilt all three from a clean clone with the
same digests.

## Release 1.4: the fill-wait status bit, metal-only on release 1.3

Release 1.4 adds `STATUS[6]`, `FILL_WAIT`, a sticky bit that tells firmware
that the search has waited for the reference fill, and its clear by
`CLEAR[3]` (specification, section Fill wait (release 1.4); interface
description, section Fill wait (release 1.4)). Everything else in the
search, its results and its cycle counts is unchanged (688 cycles a block,
16.00 a group, 43 groups). Release 1.4 is release 1.3's base layers with a
metal-only fix, a drop-in replacement for release 1.3.

The RTL, model, testbench and design description change by
`eco/eco2.patch`, which `make eco2-src` applies after `eco/eco1.patch` to a
copy in `build/r14/src`. The fix itself is the edit list
`eco/eco2_edits.tsv`: 16 spares of clusters c05 and c02 (the `clk` spare
flop of c05 holds `FILL_WAIT`), 15 new nets, 44 spare pins and one design
pin, the data pin of `rdata_q[6]`. `make eco2` rewires them on a copy of
release 1.3's final database (`flow/metal_eco.tcl`), routes the 31 touched
nets on M1 to M7 again, checks that every cell keeps its master, place and
orientation, and writes the GDS. The plan, with the nets read, the spares
and the timing budgets, is in the ECO description (`doc/eco.rst`, section
Release 1.4 metal-only fix); its reviews (E2-1 to E2-5, R5-1 to R5-11) are in
the design review, and the runs that chose the taps in `runs/r14.rst`.

The sign-off configuration is `signoff/jaleo_me_1500_eco2.toml`, with the
grade's locked limits, a frozen check that holds base layers, placement,
pins, pin order, outline, ports and clock tree and the layers V7 to M9
against release 1.3's final DEF, goals of no cell added, removed, resized or
moved and at most 100 nets rerouted, release 1.3's 27 faults and ten of the
change. The own checks add the supply-shape check of every `VDD` and `VSS`
shape on M1 to M9 against release 1.3 (`make supply-shapes`), the spare check
with the used spares held as used (`make check-spares-1.4`), and a fresh
global route against release 1.3's (`make r14-congestion`).

![release 1.4 fix](doc/layout_1_4.png)

Release 1.4 (`make doc-eco2-picture`): the 16 spares that the fix uses
(green) and the 31 nets whose wires changed (yellow), in the north-west
between the register block and the candidate generator;
`doc/layout_1_4_zoom.png` shows that corner.

## Release 1.3: production base layers of the grade

Release 1.3 is a new layout of the grade (release 1.1's function at `clk`
666.6 ps and `reg_clk` 1,333.2 ps) in release 1.1's outline, pins and M9
supply straps, a drop-in part like release 1.2. `make final RELEASE=1.3`
builds it in `build/r13` with the grade's scripts and constraints, the
settings of `flow/release_1_3.tcl`, and four stages of its own, so that every
stage of release 1.2 stays as it was (`make g3-stages` compares their digests
with `tests/g3_stages.txt`):

- The base stage (`flow/base.tcl`), between the floorplan and placement,
  places 40 clusters of spare cells (`flow/spares_plan.tcl`: 880 cells in
  110.2 um2, gates and scan flops in RVT, each cluster tied low by its own tie
  cell), moves rail stacks from where the window data cross to the IBC and
  queue channel rails, where release 1.2's drop peaked, and holds placement
  density limits around window column 2 with fixed decap cells.
- The port buffer stage (`flow/port_buffers.tcl`), after placement, puts
  back the port buffers that placement's setup repair removed, adds a buffer
  beside the pin of each input whose nearest load lies over 10 um away, and
  keeps every port net.
- After the timing ECO, the layout is extracted as the sign-off extracts it
  (`make eco-spef RELEASE=1.3`), and a setup ECO of threshold-voltage swaps
  alone (`flow/vt_eco.tcl`, `make vt-eco RELEASE=1.3`) repairs setup to 25 ps
  on those parasitics with the clock match's swaps in place, moving no cell
  and changing no wire.

The plan, its amounts and the review findings B-1 to B-5 and R4-1 to R4-8
are in the specification (section Release 1.3 base layers) and the design
review (section Release 1.3 base layers review). The runs that chose the
stack boxes, the limits and the spare sites are in `runs/r13.rst`. The
sign-off configuration is `signoff/jaleo_me_1500_r3.toml`, which includes
the grade's locked limits. `make check-spares` holds the spares of the final
layout to the plan, with no crowded gcell of the fresh global route on a
cluster (`make r13-congestion`), and `make r13-drop` holds the drop to 90% of
the chip grid's allowance. The trial metal-only fix that shows the spares
serving is `make trial-eco`, outside CI (`runs/trial1.rst`). The integration
notes have a section on release 1.3, with its spares and what a metal-only
fix may change.

![release 1.3 with its spare clusters](doc/layout_1_3.png)

Release 1.3 (`make doc-r13-picture`): the 40 spare clusters (green) above
the macro band, none in the port strip or the macro channels.

## Release 1.2: 1,500 MHz grade

Release 1.2 runs release 1.1's function, the release RTL with the counter
clear patch, at `clk` 666.6 ps and `reg_clk` 1,333.2 ps. It is a drop-in
part for release 1.1: the same outline, signal pins, pin order and M9
supply straps, the same testbench and model, and the same workload figures
(688 cycles a block, 16.00 a group, 43 groups). The RTL is unchanged, and no
skew, multicycle or false path was needed.

`make grade` builds it in `build/g1500` with the release's flow scripts and
its own constraints (`constraints/func_1500.sdc`, release 1.1's with the two
periods and the two reset bounds changed) and settings
(`flow/grade_1500.tcl`). Synthesis for the shorter period costs 44 um2, so
the grade starts at 62.07% in the fixed outline. The choices that differ
from release 1.1, each from the runs in `runs/grade1.rst`:

- The `reg_clk` delay is a copy of the `clk` trunk, the same buffers at the
  same places, in place of a chain of small buffers, so the two trees stay
  within 5.3 ps of each other at SS and FF (release 1.1: 20.5 ps apart at FF).
- Each rail has an M8 strap of its own net with single-cut stacks between the
  mesh's stacks, under unchanged M9 straps, so that the block's drop leaves
  the chip grid that served release 1.1 its share at the grade's 12% higher
  current (`make grade-drop`).
- A timing ECO stage on the routed database (`make timing-eco RELEASE=1.2`)
  repairs what misses a 5 ps setup or 4 ps hold margin on the extracted
  routes, reroutes the touched nets and hands the result to the clock match
  and the final stage. On g3 it repaired 304 cells.

The grade's budget and its review are in the specification (section Release
1.2 timing budget) and the design review (section Release 1.2 grade review),
its figures for the chip in the integration notes (section Release 1.2), and
its sign-off configuration is `signoff/jaleo_me_1500.toml`, which includes
the locked limits of the grade.

## Release 1.1: counter clear

Release 1.1 adds the CLEAR register at offset 0x054 (interface description,
section Counter clear), which lets firmware clear BLOCKS, GROUPS and STALLS
without a reset. The write's B response leaves one `reg_clk` cycle later than
for other writes, once the core domain has acknowledged the clear. The search
and its workload figures are unchanged (688 cycles a block, 16.00 a group,
43 groups a block).

It is made as an ECO on the released layout (`doc/eco.rst`). The release's
RTL, model, testbench and scripts stay as they are. The changes to the RTL,
model and testbench are one patch, `eco/eco1.patch`, which `make eco-src`
applies to a copy in `build/eco1/src`. The layout has no spare cells, so this
is an all-layer ECO: new cells are placed in the free sites of route18, and
every routing layer may carry the new wires.

`make eco` synthesizes the patched copy with the release's script, compares
its registers with route18's routed netlist (`scripts/eco_diff.py`: random
values, and every value for narrow cones), and runs the ECO stage
(`flow/eco.tcl`) on route18's final database with the sign-off's parasitics.
The stage copies the changed cones, keeping 76 of the 96 counter bits on
their old data nets behind one SLVT gate, removes the 36 gates that no longer
drive anything, places the 151 new cells with route18's cells locked, joins
the two new flops to the nearest ungated leaf of their clock and to the scan
chain of that flop, reroutes the touched nets, repairs them, and refills. It
then compares the routed netlist with the patched netlist again, and `make
equiv-final` proves them equal with the equivalence checker. The stage runs
in about 20 s on route18 (run eco1e, `runs/eco1.rst`); from a clean checkout
`make eco` reaches the GDS in about 12 minutes, route18 included.

The ECO has its own sign-off configuration, `signoff/jaleo_me_eco1.toml`. It
includes the same locked limits, reads the patched copy as the design and its
netlist as `files.synth`, and freezes pins, pin order, outline, placement,
clock tree and ports against route18's final DEF. Its goals bound the ECO's
size from the patch (135 cells to add, 36 to remove and 380 nets with new pins
before repair): at most 200 cells added, 36 removed, none resized or moved and
500 nets rerouted. It plants the 13 faults of the design review that concern
the RTL and nine faults of the counter clear, among them a B response sent
before the clear has acted (design review, section Release 1.1 ECO review).

| | |
|---|---|
| layout | eco1e: 81,741 placed cells and 13 SRAMs, die 326.70 x 163.35 um, pins and placement of route18 |
| ECO size (frozen check, run signoff10) | 173 cells added (151 of the patch and 22 of the repair), 36 removed, 0 resized, 0 moved, 452 nets rerouted |
| global-route overflow, fresh route of the whole layout (run eco-congestion) | 85 tracks on 69 gcell edges, against 73 on 55 for route18's final layout by the same script; 0 tracks on the edges that the 417 touched nets cross |
| hand-off | `make handoff` in `build/eco1/handoff`, read back by `make handoff-check`; the pin table of the ECO's DEF equals `doc/pin_table.rst` (`make eco-pin-table`) |
| scan | 16 chains, 20,203 flops: `clr_seen_q` in chain 6 (1,333), `clr_wait_q` in chain 15 (218) |

## Targets and results

Releases 1.1 to 1.4: every figure of release 1.1 comes from run signoff10,
`make signoff` on a clean clone of commit 95b8dc4 (layout eco1e), but for
its hand-off read-back on every port, from run signoff21 (`make signoff` on
a clean clone of commit 7a333f1, same layout), and every
figure of the grade from run signoff12, `make signoff-1.2` on a clean clone
of commit 228d461 (layout g3), and every figure of release 1.3 from run
signoff17, `make signoff-1.3` on a clean clone of commit 7b0c440 (layout
r13x4), and every figure of release 1.4 from run signoff19, `make
signoff-1.4` on a clean clone of commit 5660abf (layout r14b), each from the
sign-off's report and the own checks that the same command ran. The grade's limits are release 1.1's with
`clk` at 666.6 ps and `reg_clk` at 1,333.2 ps and the SRAM power scaled to
1,500 MHz.

| target | limit | release 1.1 (eco1e) | release 1.2 (g3) | release 1.3 (r13x4) | release 1.4 (r14b) |
|---|---|---|---| --- | --- |
| whole sign-off, both modes, SS, TT, FF | SIGNOFF PASS | SIGNOFF PASS, 30 checks passed; antenna, rebuilt, levels and record not applicable | SIGNOFF PASS, 30 checks passed; antenna, rebuilt, levels and record not applicable | SIGNOFF PASS, 30 checks passed; antenna, rebuilt, levels and record not applicable | SIGNOFF PASS, 30 checks passed; antenna, rebuilt, levels and record not applicable |
| frozen layout | unchanged but for the listed exceptions | pins, pin order, outline, placement, clock tree, ports against route18: 0 changes beyond the 2 added flops and 36 removed gates | pins, pin order, outline, ports against eco1e: 0 changes | pins, pin order, outline, ports against eco1e: 0 changes | base layers, placement, pins, pin order, outline, ports, clock tree and V7 to M9 against release 1.3: 0 changes |
| ECO size | at most 200 added, 36 removed, 0 resized, 0 moved, 500 rerouted | 173, 36, 0, 0, 452 | not an ECO | not an ECO | 0 added, 0 removed, 0 resized, 0 moved, 31 rerouted (limits of its own goals: 0, 0, 0, 0, 100) |
| setup at SS, sign-off extraction, 5% OCV | no negative slack | +24.5 ps (func), +3,482.4 ps (shift) | +6.4 ps (func), +3,533.7 ps (shift) | +22.7 ps (func), +3,554.9 ps (shift) | +19.5 ps (func), +3,554.1 ps (shift) |
| hold at FF, sign-off extraction | no negative slack | +7.3 ps (both modes) | +9.2 ps (both modes) | +8.9 ps (both modes) | +8.9 ps (both modes) |
| cycles a block, a group; groups a block (workload) | at most 690, at most 16.0; at least 43 | 688.0, 16.00; 43.0 | 688.0, 16.00; 43.0 | 688.0, 16.00; 43.0 | 688.0, 16.00; 43.0 |
| mutants caught | 85% of all, 70% of control | 28 of 30 and 20 of 20 (mutant 90 set aside by the sign-off's rule) | 28 of 30 and 20 of 20 (same RTL, same survivors) | 28 of 30 and 20 of 20 (same RTL, same survivors) | 28 of 30 and 20 of 20 (the same survivors, mutant 90 set aside) |
| planted faults | every one caught | 22 of 22: 13 of the release and 9 of the counter clear | 24 of 24: those 22 and 2 in the grade's constraints | 27 of 27: the grade's 24 and 3 of the base layers | 36 of 36: release 1.3's 27 and 9 of the fill-wait bit |
| coverage | 90% of lines and branches | 100.0% and 99.2% | 100.0% and 99.2% | 100.0% and 99.2% | 100.0% and 99.2% |
| placed cells | about 78,000 (planned about 81,600) | 81,741 and 13 SRAMs | 84,662 and 13 SRAMs | 83,654 and 13 SRAMs (82,774 without the 880 spares) | 83,654 and 13 SRAMs, as release 1.3 (16 spares used) |
| cell area; utilisation at start and final | 62% starting, ± 1 | 13,788 um2; 61.87%, 64.35% | 14,079 um2; 62.07%, 64.91% | 14,008 um2; 62.28%, 64.77% | 14,008 um2; 62.28%, 64.77% |
| outline (goal of the locked limits) | die 53,366 to 53,367 um2 | 53,366.4 um2, die 326.70 x 163.35 um | 53,366.4 um2, die 326.70 x 163.35 um | 53,366.4 um2, die 326.70 x 163.35 um | 53,366.4 um2, die 326.70 x 163.35 um |
| clock arrival at the registers, mean, SS / FF | one insertion delay | clk 337.8 / 215.4 ps, reg_clk 342.6 / 194.9 ps: reg_clk +4.8 / -20.5 ps | clk 278.8 / 178.4 ps, reg_clk 276.9 / 173.1 ps: reg_clk -2.0 / -5.3 ps | clk 351.1 / 187.8 ps, reg_clk 349.3 / 189.7 ps: reg_clk -1.8 / +1.9 ps | clk 351.1 / 187.8 ps, reg_clk 349.4 / 189.7 ps: reg_clk -1.7 / +1.9 ps |
| skew at the port registers, clk | 5% of the period | 7.7 ps | 9.8 ps | 6.8 ps | 6.85 ps |
| clock slew | at most 60 ps | 33.6 ps (TT) | 35.2 ps (TT) | 26.8 ps (TT) | 26.8 ps (TT) |
| static IR drop | at most 3% | 1.78% (12.4 mV), worse of VDD and VSS | 1.62% (11.3 mV), worse of VDD and VSS | 0.84% (5.9 mV), worse of VDD and VSS | 0.84% (5.9 mV), worse of VDD and VSS |
| static drop against the chip grid of release 1.1 (`make grade-drop`) | 21.0 mV less the chip's drop at the grade's current | | VDD 11.34 mV against 11.36 mV, VSS 6.30 mV against 7.32 mV at 272 mA | `make r13-drop`: VDD 5.91 mV against 10.18 mV, VSS 4.91 mV against 6.53 mV (90% of the allowance) at 274 mA | `make r14-drop`: VDD 5.91 mV against 10.18 mV, VSS 4.91 mV against 6.53 mV at 274 mA |
| supply pins against eco1e (`make grade-supply-pins`) | equal | | 77 M9 shapes equal | 77 M9 shapes equal | 77 M9 shapes equal; every VDD and VSS shape on M1 to M9 equal to release 1.3's (`make supply-shapes`, 463,881 shapes) |
| power of the workload, TT |  | 170.1 mW, 106.3 mW of it in the SRAMs | 190.7 mW, 117.9 mW of it in the SRAMs | 191.7 mW, 118.0 mW of it in the SRAMs | 191.7 mW, 118.0 mW of it in the SRAMs |
| energy of the sign-off's workload |  | 4,286 nJ in 25,196 ns | 4,324 nJ in 22,675 ns | 4,346 nJ in 22,675 ns | 4,346 nJ in 22,675 ns |
| DRC, LVS, router check | clean | clean, 0 router violations (DRC on 113 of 561 windows) | clean, 0 router violations (DRC on 113 of 561 windows) | clean, 0 router violations | clean, 0 router violations |
| global-route overflow, fresh route of the final layout (`make grade-congestion`) | none over the adjusted capacity | 85 tracks on 69 gcell edges | 550 tracks on 447 gcell edges (mostly M6 in the window channel) | 209 tracks on 205 gcell edges (`make r13-congestion`, bound 214, run r13x4), none on a spare cluster | 220 tracks on 216 gcell edges (`make r14-congestion`), against release 1.3's 209; 3 on edges that the fix's nets cross, none in a cluster's gcells |
| best-candidate loops, single cycle | no exception, slack reported | all 15 met, no exception, no edit of the ECO on them; slacks as route18's | all 15 met, no exception, no skew scheduled; worst +63.9 ps setup at SS and +27.5 ps hold at FF on the sign-off's extraction (`doc/loop_report_1500.rst`) | all 15 met, no exception, no skew scheduled; worst +52.8 ps setup at SS and +26.7 ps hold at FF on the sign-off's extraction (`doc/loop_report_1_3.rst`) | all 15 met, no exception; worst +52.8 ps setup at SS and +26.7 ps hold at FF (`doc/loop_report_1_4.rst`) |
| SLVT share of cells | at most 35% | 6.62% | 8.60% | 8.33% | 8.33% |
| hold-buffer area | under 7% of cell area | 2.34% | 3.66% | 2.04% | 2.04% |
| scan chains | full scan, every chain shifts | 16 chains, 20,203 flops, all pass (`make scan-sim`) | 16 chains, 20,203 flops, all pass | 16 chains, 20,283 flops (80 of them spares), all pass | 16 chains, 20,283 flops, all pass; the fix's flop stays in chain 6 |
| control outputs after reset | never unknown | known in every cycle, netlist and patched RTL (`make reset-sim`) | known in every cycle, netlist and patched RTL | known in every cycle, netlist and patched RTL | known in every cycle, netlist and patched RTL |
| hand-off views against the flat timing | read back by their consumers | LEF and GDS pins as the DEF; models within 4.27 ps on every port (`make handoff-check`, run signoff21) | LEF and GDS pins as the DEF; models within 0.66 ps | LEF and GDS pins as the DEF; models within 0.82 ps | LEF and GDS pins as the DEF; models within 0.87 ps on every port |
| pin table of the final DEF | equal to `doc/pin_table.rst` | equal (`make eco-pin-table`) | equal (`make grade-pin-table`) | equal (`make grade-pin-table RELEASE=1.3`) | equal (`make grade-pin-table RELEASE=1.4`) |
| routed netlist against the patched RTL | equivalent | EQUIVALENT (`make equiv-final`) | EQUIVALENT (`make equiv-final RELEASE=1.2`) | EQUIVALENT (`make equiv-final RELEASE=1.3`) | EQUIVALENT (`make equiv-final RELEASE=1.4`) |

Release 1.0:
Every figure below comes from run signoff6 on commit 2e9ab19 (route18,
release 1.0).

| target | limit | measured |
|---|---|---|
| whole sign-off, both modes, SS, TT, FF | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed |
| setup at SS, sign-off extraction, 5% OCV | no negative slack | +24.5 ps (func), +3,483.3 ps (shift) |
| hold at FF, sign-off extraction | no negative slack | +7.8 ps (both modes) |
| cycles a block (workload) | at most 690 | 688.0 |
| cycles a group (workload) | at most 16.0 | 16.00 |
| groups a block (workload) | at least 43 | 43.0 |
| mutants caught | 26 of 30 and 14 of 20 | 28 of 30 and 20 of 20 |
| planted faults of the design review | every one caught | 16 of 16 caught |
| coverage | 90% of lines and branches | 100.0% and 99.2% |
| placed cells | about 78,000 (planned about 81,600) | 81,604 and 13 SRAMs |
| outline (goal of the locked limits) | die 53,366 to 53,367 um2 | 53,366.4 um2, die 326.70 x 163.35 um |
| clock arrival at the registers, mean, SS / FF | one insertion delay | clk 337.6 / 215.3 ps, reg_clk 342.2 / 194.7 ps |
| skew at the port registers, clk | 37.0 ps (5% of the period) | 7.7 ps |
| static IR drop | at most 3% | 1.78% (12.4 mV), worse of VDD and VSS |
| power of the workload, TT |  | 170.1 mW, 106.3 mW of it in the SRAMs |
| DRC, LVS, router check | clean | clean, 0 router violations (DRC on 113 of 561 windows) |
| best-candidate loops, single cycle | no exception, slack reported | all 15 met, no exception, no scheduled skew; worst +49.4 ps setup at SS and +19.1 ps hold at FF on the sign-off's extraction (+45.4 and +19.0 on the flow's; `doc/loop_report.rst`) |
| SLVT share of cells | at most 35% | 6.52% |
| hold-buffer area | under 7% of cell area | 2.34% |
| starting utilisation | 62% | 61.87% (final 64.32%) |
| signal layers | M1 to M7, power on M8 and M9 | as required |
| scan chains | full scan, every chain shifts | 16 chains, 20,201 flops, all pass (`make scan-sim`) |
| control outputs after reset | never unknown | known in every cycle, netlist and RTL (`make reset-sim`) |
| hand-off views against the flat timing | read back by their consumers | LEF and GDS pins as the DEF; models within 0.82 ps (`make handoff-check`) |
| routed netlist against the RTL | equivalent | proved (`make equiv-final`, run ci2 on the same layout) |

Run names refer to `runs/runs.csv`; the records in `runs/` give the paths
behind each figure. The loop report lists the fifteen best-candidate
registers with their setup and hold slack at SS and FF on both the flow's and
the sign-off's extraction. No skew is scheduled on them.

## Layout closure

Global routing of route15 ended 794 tracks over the adjusted capacity, most
of it on M6 over the window SRAMs and in the port strip. Seven attempts, each
judged at global route, took it to 90 tracks on 75 gcell edges (route18),
none short of physical tracks: fill and source pins under their channels, a
density limit on the port strip, a gap between the stacked window SRAMs and a
wider window channel. Zero overflow at the adjusted capacity was not reached.
What is left lies at the west pin edge of window column 2, where 1,042
connected SRAM pins on 105 um are reached only on M4 at the edge and M6 over
the macro (`runs/congestion.rst`, with maps before and after).

The `reg_clk` delay chain is now trimmed on the routed design: the
`clock-match` stage extracts the routes and steps chain buffers between the
SLVT, LVT and RVT flavours, which share one footprint, and the final stage
applies them without new wires (`runs/clock-match.rst`). On the sign-off's
extraction (run signoff6, `make clock-report`):

| tree | registers | late arrival at SS (least, mean, most) | early arrival at FF (least, mean, most) |
|---|---|---|---|
| `clk` | 19,984 | 355.1, 363.9, 372.4 ps | 193.5, 199.1, 206.8 ps |
| `reg_clk` | 217 | 366.5, 367.6, 368.7 ps | 180.1, 181.3, 182.4 ps |

| path | setup at SS | hold at FF |
|---|---|---|
| clk to reg_clk | +229.0 ps | +30.5 ps |
| reg_clk to clk | +40.0 ps | +19.8 ps |

## RTL freeze

The RTL is frozen at commit 88f9deb (reset of `res_last`); later changes are
in the testbench, the constraints check and the flow only. The outline is
fixed at die 326.70 x 163.35 um (53,366 um2) and core 322.38 x 159.03 um
(51,268 um2). It is a goal of the locked limits, which the sign-off's `goals`
check holds, and the floorplan check holds it too.

## Known weaknesses

Release 1.4 adds these (design review, section Release 1.4 metal-only fix):

- A fresh global route of release 1.4's final layout reads 220 tracks over
  the adjusted capacity on 216 gcell edges (`make r14-congestion`), above
  release 1.3's 209 and above the bound of 214 that release 1.3 was held to.
  Three of the 11 tracks more lie on edges that the fix's nets cross, one in
  the gcell row just above cluster c05; none lies in a cluster's gcells.
  The other eight are the timing-driven route's new solution of the whole
  die (S-3). Detailed routing of the fix has no violation.
- The taps on the issue's fill term and the lag's borrow cost the snapshot
  path 3.2 ps: setup is +19.5 ps at SS on the sign-off's extraction against
  release 1.3's +22.7 ps, and that path is now the worst (R5-7). Spare
  buffers at the two taps won back 0.3 and 6.1 ps (runs r14a, r14b).
- Release 1.3's scan capture responses do not hold for release 1.4 in two
  bits (the fix's spare flop and `rdata_q[6]`), so the chip's patterns must
  be generated again or those bits masked (R5-9).
- The interface's port-level rules for `FILL_WAIT` decide only the cases
  in their table and the long wait; the testbench reads any other case as
  either value. Its own notes name the cases left open: a snapshot hold in
  traffic with temporal groups, the earliest set edge of the hold, the first
  group after `rst_n`, and reads in the first six edges after `rst_n` falls.
  Three planted faults (the wrap, the late clear and the lost set) are each
  caught at one point of the test only.
- CI time varies with the machine's load and speed: with the same steps,
  run ci18 took 1,384 s and the landing's CI of f80cbf1 2,558 s (run ci17),
  both alone, so the 30-minute aim is met in one of the two. A CI run beside
  a whole sign-off loses a step to the kernel's memory limit (runs ci15,
  ci16).
- The fix was laid out (runs r14a and r14b) while its plan was being written,
  rather than after it; the plan's budgets come from release 1.3's timing
  and the runs measure them.
- The release 1.1 netlist comparison (`scripts/eco_diff.py`) compiles each
  cell's function with the simulation's lane mask, so its exhaustive compare
  of a 16-leaf cone sees only half of the values (R5-11). Release 1.1's
  netlist was proved equivalent, so no wrong match passed; the script is an
  input of release 1.1's ECO stage and stays as it is.

Release 1.3 adds these (design review, section Release 1.3 base layers review,
findings R4-5 and S-1 to S-4):

- A fresh global route of release 1.3's final layout reads 209 tracks over
  the adjusted capacity (run r13x4), under the bound of 214 but far from
  eco1e's 85. The figure is timing-driven and moved between 187 and 219 tracks
  with timing changes alone (runs r13x1 to r13x4).
- The strip registers lie up to 139.5 um from a spare cluster, since clusters
  stay out of the port strip: a fix there that misses slew or timing needs an
  all-layer ECO (R4-5).
- Up to release 1.3's commit the hand-off read-back compared the timing
  models with the flat timing on six buses only (S-4). From release 1.4's
  work it compares every input and output port; release 1.3's views read
  +0.87 ps worst by it (`scan_in[8]` hold at SS). Release 1.1's read
  4.27 ps on the hold of `axil_wvalid` at SS (run signoff21), 0.73 ps inside
  the 5 ps bound, with the model the more pessimistic; its input buffer
  stands beside its pin, and the cause was not found.
- Release 1.3 places 83,654 cells, 82,774 without the spares, 6% above the
  78,000 of the statement of work.

The weaknesses of releases 1.0 and 1.1 below stand for the grade too, where
they concern its RTL, testbench, SRAM views and hand-off views. Release 1.2
adds these:

- The grade's static drop on `VDD` meets the chip's allowance by 0.018 mV
  (11.342 against 11.360 mV at 272 mA, run signoff12). The worst point is a
  clock buffer in the channel between IBC banks 0 and 4, on a rail segment
  that has one stack; the SRAM power behind the current is an estimate.
- The grade's grid costs routing resources: a fresh global route of g3's
  final layout reads 550 tracks over the adjusted capacity on 447 gcell edges
  (85 for eco1e), 466 of them on M6 at the mouth of the window channel, where
  the rail stacks take M6 crossings. Detailed routing ends with no violation,
  so the miss is against the adjusted capacity only.
- The grade closes with +6.4 ps of setup on the sign-off's extraction, less
  margin than release 1.1's +24.5 ps at its period.
- The grade has 84,662 placed cells, 8.5% above the 78,000 of the statement
  of work, and 3.66% of its cell area in hold buffers.
- The reviews' skew levers (R3-1, R3-2) were not needed and were not tried;
  their conditions stand in the specification for later use.

Releases 1.0 and 1.1:

The weaknesses of release 1.0 stand for release 1.1, whose layout is route18's
but for the ECO's cells and wires. The ECO adds these:

- The ECO's comparison finds changed registers on random values and, where a
  register reads a rare new net and its cone has at most 16 leaves, on every
  value. 718 registers that read a rare new net have wider cones and rest on
  random values; the equivalence proof of the routed netlist covers them, and
  run eco1a shows it failing on a wrong ECO.
- The ECO's own global route is incremental and measures no overflow in
  tracks. A fresh global route of the whole final layout, by the same script
  for both (run eco-congestion), reads 85 tracks over the adjusted capacity
  for eco1e against 73 for route18, none of them on an edge that a touched
  net crosses, and no edge short of physical tracks. The 12 tracks more are
  the router's new solution of the whole die, half of them at the west pin
  edge of window column 2 where route18's overflow lies; zero overflow at the
  adjusted capacity is not reached by either.
- Two clears can never be requested in consecutive `reg_clk` cycles, because
  a write is accepted only after the previous B handshake; the bench tests
  back-to-back clears at the closest spacing that the interface allows.
- BLOCKS and STALLS show their counting edges at no port, so the bench finds
  them by sweeping a clear across one repeatable block end and one stall.
- Mutants and coverage of the patched RTL leave the same survivors as
  release 1.0, with the same arguments below, and no new one: in run
  signoff10, 28 of 30 and 20 of 20 caught, with mutants 16 and 24 surviving
  and mutant 90 set aside by the sign-off's rule; in run eco-mutants, 19 of
  20, with mutant 90 counted as a survivor when that rule's proof timed out,
  and in run signoff18 (the grade at cd36942) 19 of 20 again, with mutant 90
  a survivor and no reason in the report.
- The `reg_clk` difference at FF stands on the ECO layout: on the
  sign-off's extraction of eco1e (run signoff10) the `reg_clk` registers are
  clocked 4.8 ps later at SS and 20.5 ps earlier at FF than `clk` (mean
  arrival).
- The placed ECO layout has 81,741 cells, 137 more than route18 and 4.8%
  above the 78,000 of the statement of work.

Release 1.0:

- Two mutants survive the bench in run signoff6, and a third survived in run
  mutants5. No port shows any of them in either mode; the design review gives
  the full argument for each.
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
    beat. The sign-off sets this mutant aside by its own rule when that
    rule's proof finishes within its time limit (run signoff4) and counts it
    as a survivor when it does not (run mutants5), so the control score can
    read 19 or 20 of 20.

  The `claims` run kills the other three survivors of signoff4: `write_bottom`
  stuck at 1 in lane 5 of region 1, bit 2 of the write-buffer age stuck at 1,
  and bit 2 of the write register age inverted. The last one changes only
  which cycles stall, so its test rests on the STALLS counter.
- A reconstruction write that claims its bank one cycle late, and so counts
  only eight edges after its beat when it waits until its deadline, is caught
  by no bench result, so it is not planted (design review, section Planted
  faults).
- The workload's group figure includes one write-deadline stall in 2,107
  groups in Verilator (16.0005 cycles, printed as 16.00).
- Global routing ends with 90 tracks over the adjusted capacity on 75 gcell
  edges (route18), none short of physical tracks, after seven attempts. The
  rule of no overflow before detailed routing holds only against the physical
  tracks; detailed routing ends with no violation.
- The `reg_clk` chain of small buffers slows down more from FF to SS than the
  `clk` tree, so the trim on the routed design cannot match both corners: on
  the sign-off's extraction the `reg_clk` registers are clocked 4.7 ps later at SS
  and 20.6 ps earlier at FF against `clk` (mean arrival). A chip tree that balanced
  the registers behind the two pins would skew the pins by about the FF
  figure, beyond the 20 ps that the block allows, so the integration notes ask
  the chip to balance the pins. The layout check holds the difference within
  20 ps on the flow's extraction (-11.8 and +12.4 ps), which reads 5 to 8 ps
  less at FF than the sign-off's.
- The SRAM models have typical timing views only, which the constraints
  derate by 10%, and no layout, so DRC and LVS see their LEF pins only, and
  power, drop and the paths through the SRAMs are estimates.
- The placed design has 81,604 cells, 4.6% above the 78,000 of the
  statement of work; the specification now plans about 81,600 (section
  Sizing).
- The sign-off's RTL check rests 133 of 63,216 compare points on
  random simulation. The project's own equivalence check proves the routed
  netlist against the RTL in full.
- CI times the routed design on the flow's own extraction, which read setup
  5 ps worse and hold 0.9 ps worse than the sign-off's on route18; the whole
  sign-off's timing audit runs only in `make signoff`.
- The hand-off extraction runs in OpenROAD, because the layout tool's own
  extraction of the same DEF gives other figures. The timing models need a
  finishing script, because the layout tool writes their clock-to-output arcs
  without the derates and leaves out leakage and the outline area, and the
  abstract needs it to cut its pins out of the obstructions (tools/README.rst).
  The models leave out the shift mode and the false path to `scan_out`, which
  the integration notes hand to the chip.
- The LEF was read back in KLayout only, and the timing views in OpenSTA
  only; no chip top has placed or routed the block.
- The scan simulation uses edge-triggered models of the scan flop and the
  clock gate, derived from the kit's functions, because the kit's models let
  a whole chain shift in one edge in Verilator. The reset simulation drives
  idle inputs only. The flat shift-mode timing in OpenSTA needs copies of the
  kit's sequential Liberty without the condition on the clock gates' falling
  arc, which otherwise blocks every gated clock.

## Building and testing

You need the installed tools that `tools/README.rst` lists (synthesis,
layout, simulation and equivalence), Verilator, OpenROAD, OpenSTA, KLayout,
the ASAP7 platform in `$FLOW_HOME`, and the sign-off command `signoff`, which
is the project's sign-off: only its `SIGNOFF PASS` is signed off.

The test command, which CI runs through `.ci/run`, is:

    make ci

It starts the sign-off's checks of the sources (lock, design, testbench,
mutants, coverage) of releases 1.0 and 1.1 beside the flow, which it runs at
full size through detailed routing, the clock match and fill, and then the
ECO stage on route18, release 1.3's own flow in `build/r13` and release
1.4's metal-only stage on it in `build/r14`. On route18 it then runs side by
side the sign-off's layout checks (placement, the goals with the locked
outline and the testbench figures, macros, power grid, routing and the
router's check), the early sign-off of the routed DEF, which fails on an
unconstrained endpoint or a constraint that matches nothing in either mode,
and the early sign-off of the placed DEF; on the ECO the same layout checks
with the frozen layout and the ECO's size goals, and its GDS. Release 1.3 is
held by its final DEF digest (`make r13-digest`) and its stage digests
(`make r13-stages`), with the early sign-off of its placed DEF and its own
checks in the background. On release 1.4 it runs the sign-off's source
checks (design, testbench, mutants, coverage of the RTL with both patches),
the lock, design and testbench checks at its period, the same layout checks
with its frozen base layers against release 1.3 and its goals, the early
sign-off of its routed DEF, and its GDS. For each release it runs the
floorplan and scan check, the layout check, which fails on negative slack on
the flow's own extraction at SS (setup), FF (hold) and in the shift mode, the
scan shift and reset simulations and the equivalence of the routed netlist
with its RTL; for the ECO, release 1.3 and release 1.4 the pin table; for
releases 1.3 and 1.4 the supply pins against eco1e's and the spare check;
for release 1.4 the supply shapes against release 1.3 and the equivalence
of its synthesized netlist. Release 1.2's flow does not run in CI: `make
g3-stages` compares the digests of its stages' committed inputs, settings
and commands with `tests/g3_stages.txt`, as `make r13-stages` does for
release 1.3, and the `-fails` targets show that a changed setting or DEF is
caught. The constraints check of both functional SDCs, the reduction
testbench, the own checks on bad inputs (the supply shapes' removed stack
and the used-spare layouts among them) and the equivalence of the releases'
synthesized netlists close it. A miss that `signoff/pending` does not list
fails it. The whole sign-off's timing audit, about an hour a release, runs
only in `make signoff`.

With release 1.4 in CI, on a clean clone of d1b562a with an empty HOME and
nothing else running, `.ci/run` passed in 23.1 minutes (run ci18, 1,384 s),
within the aim of 30. What limits it: release 1.4 is built after 698 s,
behind route18, the ECO and release 1.3, and the sign-off's layout checks
of release 1.4 then end last, in the background, their routing check taking
674 s; the own checks end before them. CI of main at f80cbf1, which has the
same steps, passed in 2,558 s (run ci17) on the same machine, also alone;
its output is not kept, so what made it slower was not read. Runs ci15
(5660abf) and ci16 (f6d5494) ran beside a whole sign-off each, with the CI
processes given the higher OOM score; in both the kernel ended the ECO's
layout sign-off of release 1.1 for lack of memory, and that step passed on
its own (run ci16-eco).

With release 1.3 in CI (route18, eco1e and release 1.3 built through
detailed routing), on a clean clone of beae4f7 with an empty HOME and nothing
else running, `.ci/run` passed in 35.2 minutes (run ci14, 2,113 s), on the
machine of runs signoff18 and later. That misses the aim of 30 minutes by
about five. What limits it: release 1.3's flow ends at about 990 s, after
route18's flow and the ECO stage, and the sign-off's routing check of its
layout then takes about 1,100 s in the background, the last 7 minutes alone
on one tile that the check routes again twice. The own checks end before it.
Two earlier orders of the same steps took longer: 39.4 minutes at 504d37f
(run ci13, 2,367 s), with the own checks of releases 1.0 and 1.1 in the
foreground after release 1.3's, and 44.0 minutes at cd36942 (run ci12,
2,641 s), with the early sign-offs of the placed designs in the foreground
too; with a whole sign-off beside it, cd36942 took 58.6 minutes (run ci11,
3,515 s).

Before release 1.3 joined CI: on a clean clone of 228d461 with an empty HOME, through `.ci/run`, it passed
in 25.5 minutes (run ci7, 1,531 s) with a whole sign-off of the grade running
beside it, and on a clean clone of 5efed10 in 34.6 minutes (run ci8,
2,075 s) with whole sign-offs of release 1.1 beside it. Before the grade, it passed in 16.8 minutes on a clean clone of
19102db with nothing else running (run ci5, 1,008 s).

`make signoff` signs off both current parts, one after the other (run
signoff21: 6,531 s on a clean clone with nothing beside it), because a
whole run takes about 36 GB of the machine's 48 (run signoff13, a whole run
of release 1.1 with a CI run beside it, was ended by the kernel for lack of
memory): release 1.1 (`make signoff-1.1`) and then release 1.4 (`make
signoff-1.4`). Each rebuilds its layout from the repository (route18 and the
ECO, then release 1.3 and release 1.4's metal-only stage on it) and its
hand-off views, runs the whole sign-off of its configuration
(`signoff/jaleo_me_eco1.toml`, `signoff/jaleo_me_1500_eco2.toml`) and then
the project's own checks on its layout: the clock report on the sign-off's
extraction, the read-back of the hand-off views, the floorplan check, the
layout targets and loop report, the scan shift and reset simulations, the
equivalence proof of the routed netlist with its RTL and the pin table
against the committed one. Release 1.4 adds its supply pins against eco1e's,
its supply shapes against release 1.3's, its static drop within 90% of the
chip's allowance (`make r14-drop`), the spare check with the spares that the
fix used, and its fresh global route against release 1.3's. `make
signoff-1.0`, `make signoff-1.2` and `make signoff-1.3` do the same for
route18, the grade (g3) and release 1.3. `SIGNOFF_FLAGS` passes `--release`
or `--record` to the sign-off, and `RELEASE=1.0` to `1.4` points every flow,
hand-off and own-check target at route18, the ECO, the grade, release 1.3 or
release 1.4. Only the sign-off's own `SIGNOFF PASS` line signs the design
off.

Other targets:

| target | result |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `route`, `clock-match`, `final` | the flow, stage by stage, in `build/syn` and `build/pnr` (route18) |
| `make eco-src`, `eco-synth`, `eco-equiv`, `eco-bench` | the patched copy of release 1.1, its synthesis, its proof and its testbench, in `build/eco1` |
| `make eco-diff`, `eco-layout`, `eco` | the ECO's comparison, the ECO stage with its compare, and the ECO through GDS, in `build/eco1/pnr` |
| `make eco-pin-table` | the pin table of the ECO's DEF against `doc/pin_table.rst` |
| `make eco-congestion` | fresh global route of route18's and the ECO's final layouts, compared edge by edge, in `build/pnr/congestion_final` and `build/eco1/pnr/congestion` |
| `make eco-picture`, `doc-eco-picture` | pictures of the ECO layout with the added cells and touched nets highlighted, and their copies in `doc/` |
| `make eco-patch ECO_TREE=...` | regenerates `eco/eco1.patch` from a checkout of the patched sources, outside CI |
| `make congestion` | global route of the clock-tree database and a map of its crowded gcells |
| `make gds`, `spef`, `views`, `handoff` | merged GDS, extraction, stand-alone SDC, abstract and timing models of release 1.1 in `build/eco1/handoff` and of release 1.4 in `build/r14/handoff`; with `RELEASE=...`, of that release alone (`handoff-release`) |
| `make handoff-check` | the hand-off views of both current parts read back in KLayout and the timer, and the models' timing on every port against the flat timing; with `RELEASE=...`, of that release alone (`handoff-check-release`) |
| `make bench`, `bench-verilator`, `bench-four-state` | the testbench runs on the RTL |
| `make reduce-sim` | the reduction's own testbench |
| `make equiv`, `equiv-final` | equivalence of the synthesized and the routed netlist |
| `make check-floorplan`, `check-layout`, `check-constraints`, `scan-sim`, `reset-sim` | the own checks |
| `make clock-report` | insertion of both trees and the paths between them on the sign-off's extraction |
| `make check-floorplan-fails`, `check-layout-fails`, `check-layout-exception-fails`, `scan-sim-fails`, `reset-sim-fails`, `handoff-check-fails` | each own check on its bad inputs, passing only when the check rejects them |
| `make doc-pin-table`, `doc-loop-report` | the generated pin table and loop report in `doc/` (`doc/loop_report_1500.rst` with `RELEASE=1.2`) |
| `make picture`, `doc-picture` | the layout picture, and its copy in `doc/` (`doc/layout_1500.png` with `RELEASE=1.2`) |
| `make grade`, `grade-design` | the grade from synthesis through GDS in `build/g1500`, and its design file at its periods |
| `make timing-eco RELEASE=1.2` | the grade's timing ECO on the routed database |
| `make grade-congestion` | fresh global route of eco1e's and the grade's final layouts by one script, compared |
| `make grade-supply-pins`, `grade-drop`, `grade-pin-table` | the grade's supply pins against eco1e's, its static drop against the chip's allowance, its pin table |
| `make grade-supply-pins-fails`, `grade-drop-fails`, `pin-table-fails` | those checks on their bad inputs |
| `make final RELEASE=1.3`, `base RELEASE=1.3`, `ports RELEASE=1.3`, `eco-spef RELEASE=1.3`, `vt-eco RELEASE=1.3` | release 1.3 through fill in `build/r13`, its base stage, its port buffer stage, the sign-off-style extraction of its first timing ECO and its swap-only setup ECO |
| `make r13-congestion`, `check-spares`, `check-spares-fails`, `r13-drop` | release 1.3's fresh global route against eco1e's, its spare check, that check on its bad inputs, its drop within 90% of the allowance |
| `make spares-placed` | the base stage and placement of release 1.3 in a folder of their own with the spare check, for its planted faults |
| `make g3-stages`, `g3-stages-fails` | release 1.2's stage digests against `tests/g3_stages.txt`, and a changed setting rejected |
| `make trial-eco`, `trial-eco-fails` | the trial metal-only fix on release 1.3's spares with its proof and sign-off checks, and a bad trial that the frozen check rejects (outside CI) |
| `make r13-picture`, `doc-r13-picture` | release 1.3's picture with the spare clusters highlighted, and its copy in `doc/` |
| `make eco2-src`, `eco2-design`, `eco2-synth`, `eco2-equiv`, `eco2-bench` | release 1.4's patched copy (both patches), its design file at the grade's periods, its synthesis with the proof hints, its proof and its testbench, in `build/r14` |
| `make eco2-layout`, `eco2-gds`, `eco2` | release 1.4's metal-only stage on release 1.3's final layout, and release 1.4 through GDS, in `build/r14/pnr` |
| `make eco2-patch ECO2_TREE=...` | regenerates `eco/eco2.patch` from a working copy of release 1.1's patched sources, outside CI |
| `make signoff-1.4`, `RELEASE=1.4` | release 1.4's whole sign-off and own checks; every flow, hand-off and own-check target on release 1.4 |
| `make supply-shapes`, `supply-shapes-fails` | every supply shape on M1 to M9 against release 1.3's final DEF, and a removed rail stack rejected |
| `make check-spares-1.4`, `check-spares-fails-1.4` | the spare check with the fix's spares held as used, and its bad layouts |
| `make r14-congestion`, `r14-drop` | release 1.4's fresh global route against release 1.3's, and its drop within 90% of the allowance |
| `make r13-digest`, `r13-stages`, and their `-fails` targets | release 1.3's final DEF against `tests/r13_final_def.txt` and its stage digests against `tests/r13_stages.txt`, and a changed DEF and setting rejected |
| `make eco2-picture`, `doc-eco2-picture` | release 1.4's picture with the used spares and the changed nets highlighted, and its copies in `doc/` |

`build/` may be a link to a cache folder; a stage is redone when the content
of its inputs changes.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification (`plan.rst`), interface and pin table, integration notes, ECO description of releases 1.1 and 1.4 (`eco.rst`), loop reports of releases 1.0, 1.2, 1.3 and 1.4, design review |
| `rtl/` | SystemVerilog RTL, one module per file (`rtl/files.f`); release 1.1's frozen RTL keeps `jme_sync.sv`, an uninstantiated data synchronizer, which `eco/eco2.patch` deletes from release 1.4 |
| `macros/` | behavioural models of the SRAM macros, for simulation |
| `model/`, `tb/` | reference model, self-checking testbench, reduction, scan and reset testbenches |
| `constraints/` | SDC for the functional and scan-shift modes, and for the grade's functional mode |
| `flow/` | layout scripts: setup, floorplan, power grid, scan, placement, clock tree, routing, the grade's timing ECO and settings, release 1.3's base stage, spare plan, port buffer stage, swap-only setup ECO, settings and the metal-only ECO stage of the trial fix and release 1.4, clock match, final layout, views, hand-off, layout figures, picture |
| `tools/` | tool command lines, synthesis script, versions |
| `scripts/` | stage stamps, GDS merge, congestion map, cell breakdown, the own checks, view finishing, pin table and loop report generators |
| `signoff/` | sign-off configurations of release 1.0, of the ECO, of the grade, of release 1.3 and of its trial fix, of release 1.4, locked limits and open items |
| `runs/` | run table, run records and the sign-off figures (`signoff.csv`) |
| `tests/` | bad inputs of the own checks and the trial fix's patch and edits (`cases/`), the planted faults (`faults/`, `eco1_*` for the ECO, `r13_*` for release 1.3, `eco2_*` for release 1.4), release 1.2's and release 1.3's stage digests and release 1.3's final DEF digest |
| `eco/` | the release 1.1 and release 1.4 patches of the RTL, model and testbench, and release 1.4's edit list of spare connections |
