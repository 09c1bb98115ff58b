# jaleo_me release 1.3, the 1,500 MHz grade's production base layers
include = "signoff/jaleo_me_1500.limits.toml"

# Read the patched copy at the grade's periods, as make grade-design writes it
design = "build/g1500/design.json"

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

# Netlist and layout of release 1.3
[files]
synth = "build/r13/syn/jaleo_me.v"
def = "build/r13/pnr/6_final.def"
gds = "build/r13/pnr/6_final.gds"

# Boundary of release 1.1
# The start is eco1e's final DEF as make rebuilds it.
[frozen]
start = "build/eco1/pnr/6_final.def"
keep = ["pins", "pin_order", "outline", "ports"]
reason = "release 1.3 replaces release 1.1 in the same place of the chip, so its outline, ports, pin shapes and pin order must equal eco1e's, while placement, clock trees and logic are built anew"

[[mode]]
name = "func"
sdc = ["constraints/func_1500.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["build/eco1/src/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["build/eco1/src/macros/fakeram7_64x256.v"]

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
# Each is planted by make eco-fault, because patch refuses a path through the
# build folder when it is a link. The reduction testbench reads only release
# files, so its fault stays with the release configuration.
[[fault]]
name = "dr1_tile_frontier"
build = "make eco-fault FAULT=tests/faults/dr1_tile_frontier.patch"
fails = "bench:run/test=dr1_recon"

[[fault]]
name = "dr2_tv_before_fill"
build = "make eco-fault FAULT=tests/faults/dr2_tv_before_fill.patch"
fails = "bench:run/test=dr2_window"

[[fault]]
name = "dr3_no_ctu_clear"
build = "make eco-fault FAULT=tests/faults/dr3_no_ctu_clear.patch"
fails = "bench:run/test=dr3_ctu"

[[fault]]
name = "dr4_gate_off_in_reset"
build = "make eco-fault FAULT=tests/faults/dr4_gate_off_in_reset.patch"
fails = "bench:run/test=dr4_resets"

[[fault]]
name = "dr5_winners_kept"
build = "make eco-fault FAULT=tests/faults/dr5_winners_kept.patch"
fails = "bench:run/test=dr5_lists"

[[fault]]
name = "dr5_later_tie"
build = "make eco-fault FAULT=tests/faults/dr5_later_tie.patch"
fails = "bench:run/test=dr5_lists"

[[fault]]
name = "dr5_no_result_credit"
build = "make eco-fault FAULT=tests/faults/dr5_no_result_credit.patch"
fails = "bench:run/test=backpressure"

[[fault]]
name = "r2_1_frontier_ignores_tag"
build = "make eco-fault FAULT=tests/faults/r2_1_frontier_ignores_tag.patch"
fails = "bench:run/test=dr3_ctu"

[[fault]]
name = "r2_2_fill_ahead_of_snapshot"
build = "make eco-fault FAULT=tests/faults/r2_2_fill_ahead_of_snapshot.patch"
fails = "bench:run/test=dr2_window"

[[fault]]
name = "r2_3_async_reset_assert"
build = "make eco-fault FAULT=tests/faults/r2_3_async_reset_assert.patch"
fails = "bench:run/test=dr4_resets"

[[fault]]
name = "r2_4_empty_block_no_result"
build = "make eco-fault FAULT=tests/faults/r2_4_empty_block_no_result.patch"
fails = "bench:run/test=dr5_lists"

[[fault]]
name = "r2_6_late_visibility"
build = "make eco-fault FAULT=tests/faults/r2_6_late_visibility.patch"
fails = "bench:run/test=dr1_recon"

[[fault]]
name = "r2_6_deadline_write_late"
build = "make eco-fault FAULT=tests/faults/r2_6_deadline_write_late.patch"
fails = "bench:run/test=dr1_recon"

# Planted faults of the ECO, each caught by the bench run test=clear
[[fault]]
# B response of a CLEAR write before the clear has taken effect
name = "eco1_clear_response_early"
build = "make eco-fault FAULT=tests/faults/eco1_clear_response_early.patch"
fails = "bench:run/test=clear"

[[fault]]
# the event that meets the clear is lost
name = "eco1_clear_drops_event"
build = "make eco-fault FAULT=tests/faults/eco1_clear_drops_event.patch"
fails = "bench:run/test=clear"

[[fault]]
# the clear acts one clk cycle late
name = "eco1_clear_late"
build = "make eco-fault FAULT=tests/faults/eco1_clear_late.patch"
fails = "bench:run/test=clear"

[[fault]]
# the clear ignores byte strobe 0
name = "eco1_clear_ignores_strobe"
build = "make eco-fault FAULT=tests/faults/eco1_clear_ignores_strobe.patch"
fails = "bench:run/test=clear"

[[fault]]
# the clear acts in both clk cycles of its reg_clk cycle
name = "eco1_clear_twice"
build = "make eco-fault FAULT=tests/faults/eco1_clear_twice.patch"
fails = "bench:run/test=clear"

[[fault]]
# the acknowledgement flop takes the core reset
name = "eco1_clear_ack_reset"
build = "make eco-fault FAULT=tests/faults/eco1_clear_ack_reset.patch"
fails = "bench:run/test=clear"

[[fault]]
# BLOCKS alone loses the event that meets the clear
name = "eco1_blocks_drops_event"
build = "make eco-fault FAULT=tests/faults/eco1_blocks_drops_event.patch"
fails = "bench:run/test=clear"

[[fault]]
# STALLS alone loses the event that meets the clear
name = "eco1_stalls_drops_event"
build = "make eco-fault FAULT=tests/faults/eco1_stalls_drops_event.patch"
fails = "bench:run/test=clear"

[[fault]]
# axil_wready is not held low while a clear waits
name = "eco1_wready_open"
build = "make eco-fault FAULT=tests/faults/eco1_wready_open.patch"
fails = "bench:run/test=clear"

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
command = "signoff run signoff/jaleo_me_1500_r3.toml -j 2 --early build/r13/pnr/2_place.def --out build/signoff/fault_early_r3"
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
