# jaleo_me sign-off configuration
include = "signoff/jaleo_me.limits.toml"
design = "design.json"

# A whole run at about 80,000 placed cells with 13 macros needs more than the
# default time-outs.
patience = 2

# reg_clk is divided by two from the source of clk and phase-aligned with it
related_clocks = [["clk", "reg_clk"]]

# The scan inputs feed scan data pins that are timed in the functional mode
# too; their budget there is 100 ps.
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.1]

[files]
synth = "build/syn/jaleo_me.v"
def = "build/pnr/6_final.def"
gds = "build/pnr/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.v"]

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

# Planted faults of the design review, one or more a case, each caught by the
# bench run or own check that it names
[[fault]]
patch = "tests/faults/dr1_tile_frontier.patch"
fails = "bench:run/test=dr1_recon"

[[fault]]
patch = "tests/faults/dr2_tv_before_fill.patch"
fails = "bench:run/test=dr2_window"

[[fault]]
patch = "tests/faults/dr3_no_ctu_clear.patch"
fails = "bench:run/test=dr3_ctu"

[[fault]]
patch = "tests/faults/dr4_gate_off_in_reset.patch"
fails = "bench:run/test=dr4_resets"

[[fault]]
patch = "tests/faults/dr5_winners_kept.patch"
fails = "bench:run/test=dr5_lists"

[[fault]]
patch = "tests/faults/dr5_later_tie.patch"
fails = "bench:run/test=dr5_lists"

[[fault]]
patch = "tests/faults/dr5_no_result_credit.patch"
fails = "bench:run/test=backpressure"

[[fault]]
patch = "tests/faults/dr5_cost_wraps.patch"
command = "make reduce-sim"
says = "REDUCE FAIL"

[[fault]]
patch = "tests/faults/dr7_no_ocv_derate.patch"
command = "signoff run signoff/jaleo_me.toml -j 2 --early build/pnr/2_place.def --out build/signoff/fault_early"
says = "FAIL  sdc"
needs = ["build/pnr/2_place.def"]

[[fault]]
patch = "tests/faults/r2_1_frontier_ignores_tag.patch"
fails = "bench:run/test=dr3_ctu"

[[fault]]
patch = "tests/faults/r2_2_fill_ahead_of_snapshot.patch"
fails = "bench:run/test=dr2_window"

[[fault]]
patch = "tests/faults/r2_3_async_reset_assert.patch"
fails = "bench:run/test=dr4_resets"

[[fault]]
patch = "tests/faults/r2_4_empty_block_no_result.patch"
fails = "bench:run/test=dr5_lists"

[[fault]]
patch = "tests/faults/r2_5_no_pin_skew.patch"
command = "make check-constraints"
says = "check-constraints: FAIL inter-clock"

[[fault]]
patch = "tests/faults/r2_6_late_visibility.patch"
fails = "bench:run/test=dr1_recon"

[[fault]]
patch = "tests/faults/r2_6_deadline_write_late.patch"
fails = "bench:run/test=dr1_recon"
