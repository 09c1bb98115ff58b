# jaleo_me release 1.4, the FILL_WAIT status bit as a metal-only fix on release 1.3
include = "signoff/jaleo_me_1500.limits.toml"

# Read the copy with both patches at the grade's periods, as make eco2-design writes it
design = "build/r14/grade/design.json"

# A whole run at about 80,000 placed cells with 13 macros needs more than the
# default time-outs.
patience = 2

# reg_clk is divided by two from the source of clk and phase-aligned with it
related_clocks = [["clk", "reg_clk"]]

# The scan inputs feed scan data pins that are timed in the functional mode
# too, with a budget of 100 ps there.
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.1]

# Netlists and layout of release 1.4
# The patched RTL is synthesized afresh for the comparison with the routed
# netlist, which is release 1.3's with spares rewired.
[files]
synth = "build/r14/syn/jaleo_me.v"
def = "build/r14/pnr/6_final.def"
gds = "build/r14/pnr/6_final.gds"

# Base layers of release 1.3
# The start is release 1.3's final DEF as make final RELEASE=1.3 rebuilds it.
[frozen]
start = "build/r13/pnr/6_final.def"
keep = ["base_layers", "placement", "pins", "pin_order", "outline", "ports", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
reason = "release 1.4 is release 1.3's production base layers with a metal-only fix, so every cell, tap, filler and clock tree stays as taped out with its ports and pins, and only signal wiring on M1 to M7 and V1 to V6 may change; V7 to M9 carry the power grid alone, which the fix leaves as it is"

# Size of the fix: spares rewired in metal, no cell added, removed, resized or moved
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 100

[[mode]]
name = "func"
sdc = ["constraints/func_1500.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["build/r14/src/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["build/r14/src/macros/fakeram7_64x256.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and the chains are stitched after the first global placement"

[[allow]]
what = "unread_input"
names = ["axil_wdata[28]", "axil_wdata[29]", "axil_wdata[30]", "axil_wdata[31]"]
reason = "bits 31 to 28 of every register in the map are reserved, so writes drop them"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous core reset pin, sampled by the two-flop reset synchronizer on clk"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
modes = ["func"]
reason = "asynchronous register reset pin, sampled by the two-flop reset synchronizer on reg_clk"

# Planted faults of the design reviews, in the patched copy
# Each is planted by make eco2-fault, because patch refuses a path through the
# build folder when it is a link. The reduction testbench reads only release
# files, so its fault stays with the release configuration.
[[fault]]
name = "dr1_tile_frontier"
build = "make eco2-fault FAULT=tests/faults/dr1_tile_frontier.patch"
fails = "bench:run/test=dr1_recon"

[[fault]]
name = "dr2_tv_before_fill"
build = "make eco2-fault FAULT=tests/faults/dr2_tv_before_fill.patch"
fails = "bench:run/test=dr2_window"

[[fault]]
name = "dr3_no_ctu_clear"
build = "make eco2-fault FAULT=tests/faults/dr3_no_ctu_clear.patch"
fails = "bench:run/test=dr3_ctu"

[[fault]]
name = "dr4_gate_off_in_reset"
build = "make eco2-fault FAULT=tests/faults/dr4_gate_off_in_reset.patch"
fails = "bench:run/test=dr4_resets"

[[fault]]
name = "dr5_winners_kept"
build = "make eco2-fault FAULT=tests/faults/dr5_winners_kept.patch"
fails = "bench:run/test=dr5_lists"

[[fault]]
name = "dr5_later_tie"
build = "make eco2-fault FAULT=tests/faults/dr5_later_tie.patch"
fails = "bench:run/test=dr5_lists"

[[fault]]
name = "dr5_no_result_credit"
build = "make eco2-fault FAULT=tests/faults/dr5_no_result_credit.patch"
fails = "bench:run/test=backpressure"

[[fault]]
name = "r2_1_frontier_ignores_tag"
build = "make eco2-fault FAULT=tests/faults/r2_1_frontier_ignores_tag.patch"
fails = "bench:run/test=dr3_ctu"

[[fault]]
name = "r2_2_fill_ahead_of_snapshot"
build = "make eco2-fault FAULT=tests/faults/r2_2_fill_ahead_of_snapshot.patch"
fails = "bench:run/test=dr2_window"

[[fault]]
name = "r2_3_async_reset_assert"
build = "make eco2-fault FAULT=tests/faults/r2_3_async_reset_assert.patch"
fails = "bench:run/test=dr4_resets"

[[fault]]
name = "r2_4_empty_block_no_result"
build = "make eco2-fault FAULT=tests/faults/r2_4_empty_block_no_result.patch"
fails = "bench:run/test=dr5_lists"

[[fault]]
name = "r2_6_late_visibility"
build = "make eco2-fault FAULT=tests/faults/r2_6_late_visibility.patch"
fails = "bench:run/test=dr1_recon"

[[fault]]
name = "r2_6_deadline_write_late"
build = "make eco2-fault FAULT=tests/faults/r2_6_deadline_write_late.patch"
fails = "bench:run/test=dr1_recon"

# Planted faults of the ECO, each caught by the bench run test=clear, which
# goes on to the fill-wait test
[[fault]]
# B response of a CLEAR write before the clear has taken effect
name = "eco1_clear_response_early"
build = "make eco2-fault FAULT=tests/faults/eco1_clear_response_early.patch"
fails = "bench:run/test=clear,fill_wait"

[[fault]]
# the event that meets the clear is lost
name = "eco1_clear_drops_event"
build = "make eco2-fault FAULT=tests/faults/eco1_clear_drops_event.patch"
fails = "bench:run/test=clear,fill_wait"

[[fault]]
# the clear acts one clk cycle late
name = "eco1_clear_late"
build = "make eco2-fault FAULT=tests/faults/eco1_clear_late.patch"
fails = "bench:run/test=clear,fill_wait"

[[fault]]
# the clear ignores byte strobe 0
# (release 1.1's fault on release 1.4's four selects)
name = "eco1_clear_ignores_strobe"
build = "make eco2-fault FAULT=tests/faults/eco2_clear_ignores_strobe.patch"
fails = "bench:run/test=clear,fill_wait"

[[fault]]
# the clear acts in both clk cycles of its reg_clk cycle
name = "eco1_clear_twice"
build = "make eco2-fault FAULT=tests/faults/eco1_clear_twice.patch"
fails = "bench:run/test=clear,fill_wait"

[[fault]]
# the acknowledgement flop takes the core reset
name = "eco1_clear_ack_reset"
build = "make eco2-fault FAULT=tests/faults/eco1_clear_ack_reset.patch"
fails = "bench:run/test=clear,fill_wait"

[[fault]]
# BLOCKS alone loses the event that meets the clear
name = "eco1_blocks_drops_event"
build = "make eco2-fault FAULT=tests/faults/eco1_blocks_drops_event.patch"
fails = "bench:run/test=clear,fill_wait"

[[fault]]
# STALLS alone loses the event that meets the clear
name = "eco1_stalls_drops_event"
build = "make eco2-fault FAULT=tests/faults/eco1_stalls_drops_event.patch"
fails = "bench:run/test=clear,fill_wait"

[[fault]]
# axil_wready is not held low while a clear waits
name = "eco1_wready_open"
build = "make eco2-fault FAULT=tests/faults/eco1_wready_open.patch"
fails = "bench:run/test=clear,fill_wait"

# Planted faults of the grade's own constraints
[[fault]]
# paths between clk and reg_clk lose the pin skew
name = "g1500_r2_5_no_pin_skew"
patch = "tests/faults/g1500_r2_5_no_pin_skew.patch"
command = "make check-constraints"
says = "check-constraints: FAIL inter-clock"

[[fault]]
# no 5% OCV derate on cells and nets
name = "g1500_dr7_no_ocv_derate"
patch = "tests/faults/g1500_dr7_no_ocv_derate.patch"
command = "signoff run signoff/jaleo_me_1500_eco2.toml -j 2 --early build/r13/pnr/2_place.def --out build/signoff/fault_early_r14"
says = "FAIL  sdc"
needs = ["build/r13/pnr/2_place.def"]

# Planted faults of release 1.3's base stage and of the stages it must leave alone
# The spare faults rebuild the base stage and placement in a folder of their
# own, so that release 1.3's layout stays as it is.
[[fault]]
# the spare NAND2 gates' inputs are left open
name = "r13_spare_input_open"
patch = "tests/faults/r13_spare_input_open.patch"
command = "make spares-placed"
says = "FAIL  gate inputs"

[[fault]]
# the spare flops' data inputs are left open
name = "r13_spare_flop_data_open"
patch = "tests/faults/r13_spare_flop_data_open.patch"
command = "make spares-placed"
says = "FAIL  flop data"

[[fault]]
# a grid script that release 1.2 shares is changed
name = "r13_g3_grid_changed"
patch = "tests/faults/r13_g3_grid_changed.patch"
command = "make g3-stages"
says = "g3-stages: FAILED"

# Planted faults of release 1.4's fill-wait bit, each caught by the bench run
# that checks it
[[fault]]
# the fill-wait bit is never set
name = "eco2_never_set"
build = "make eco2-fault FAULT=tests/faults/eco2_never_set.patch"
fails = "bench:run/test=clear,fill_wait"

[[fault]]
# a block-vector group sets the bit
name = "eco2_set_by_bv"
build = "make eco2-fault FAULT=tests/faults/eco2_set_by_bv.patch"
fails = "bench:run/test=clear,fill_wait"

[[fault]]
# the empty slot sets the bit
name = "eco2_set_by_empty"
build = "make eco2-fault FAULT=tests/faults/eco2_set_by_empty.patch"
fails = "bench:run/test=clear,fill_wait"

[[fault]]
# the fill-ahead compare misses its wrap
name = "eco2_ahead_no_wrap"
build = "make eco2-fault FAULT=tests/faults/eco2_ahead_no_wrap.patch"
fails = "bench:run/test=clear,fill_wait"

[[fault]]
# the snapshot hold sets nothing
name = "eco2_snapshot_ignored"
build = "make eco2-fault FAULT=tests/faults/eco2_snapshot_ignored.patch"
fails = "bench:run/test=clear,fill_wait"

[[fault]]
# the clear acts one clk edge late
name = "eco2_clear_late"
build = "make eco2-fault FAULT=tests/faults/eco2_clear_late.patch"
fails = "bench:run/test=clear,fill_wait"

[[fault]]
# a set at the clear's edge is lost
name = "eco2_set_lost_at_clear"
build = "make eco2-fault FAULT=tests/faults/eco2_set_lost_at_clear.patch"
fails = "bench:run/test=clear,fill_wait"

[[fault]]
# CLEAR bit 3 also clears a counter
name = "eco2_bit3_clears_counter"
build = "make eco2-fault FAULT=tests/faults/eco2_bit3_clears_counter.patch"
fails = "bench:run/test=clear,fill_wait"

[[fault]]
# the bit is read on another bit of STATUS
name = "eco2_read_other_bit"
build = "make eco2-fault FAULT=tests/faults/eco2_read_other_bit.patch"
fails = "bench:run/test=clear,fill_wait"
