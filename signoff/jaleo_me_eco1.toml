# jaleo_me release 1.1 ECO sign-off configuration
include = "signoff/jaleo_me.limits.toml"

# Read the patched copy that make eco-src writes
design = "build/eco1/design.json"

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

# Resynthesized patched netlist and the ECO layout
[files]
synth = "build/eco1/syn/jaleo_me.v"
def = "build/eco1/pnr/6_final.def"
gds = "build/eco1/pnr/6_final.gds"

# Layout kept from release 1.0
# The start is route18's final DEF as make rebuilds it. The logic changes by
# design, so it is left to equiv and rtl.
[frozen]
start = "build/pnr/6_final.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree", "ports"]
except = [
  # request flop of a CLEAR write, on reg_clk
  "u_regs.clr_wait_q*",
  # flop on clk that finds the request's first cycle and acknowledges it
  "u_candgen.clr_seen_q*",
  # gates of the old write response, read response and counter logic that
  # drive nothing once the patched cones are in, listed by the ECO's netlist
  # comparison (build/eco1/pnr/patch.json, "remove")
  "_087267_", "_087268_", "_087278_", "_087523_", "_087524_", "_095520_",
  "_095523_", "_098227_", "_098228_", "_098614_", "_098615_", "_098889_",
  "_098890_", "_098893_", "_098896_", "_098898_", "_098903_", "_098906_",
  "_098911_", "_098914_", "_098920_", "_098925_", "_098943_", "_098959_",
  "_107367_", "_107370_", "_107373_", "_107383_", "_107393_", "_107401_",
  "_116466_", "_116470_", "_118475_", "_118476_", "_118477_", "_118478_",
]
reason = "the ECO adds two flops, u_regs.clr_wait_q on reg_clk and u_candgen.clr_seen_q on clk, which join their clock trees as new sinks, and removes 36 gates of route18 that the patched cones leave without a load"

# Size of the ECO
# The netlist comparison of the patch gives 151 cells to add, 36 to remove
# and 380 nets whose pins change. The bounds leave room for the repair of the
# touched nets (buffers and the router's detours round them), and none for
# resizing or moving a cell of route18.
[[goal]]
figure = "cells_added"
max = 200

[[goal]]
figure = "cells_removed"
max = 36

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 500

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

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
# build folder when it is a link. The faults of the constraints and of the
# reduction testbench read only release files, which the release
# configuration keeps, so they are not repeated here.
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
