# jaleo_me release 1.3, trial metal-only ECO on the spare cells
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

# The trial's layout folder; make trial-eco-fails points it at the bad trial
[vars]
trial = "r13_trial"

# Netlist and layout of the trial
# The trial's RTL is synthesized only for the hints of its proof; the layout
# is release 1.3's with spares rewired.
[files]
synth = "build/r13_trial/syn/jaleo_me.v"
def = "build/$trial/pnr/6_final.def"
gds = "build/$trial/pnr/6_final.gds"

# Base layers of release 1.3
[frozen]
start = "build/r13/pnr/6_final.def"
keep = ["base_layers", "placement", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]
reason = "a metal-only fix must reuse release 1.3's base layers as taped out, every cell, tap and filler in its place with its master, and may change signal wiring on M1 to M7 and V1 to V6 only; V7 to M9 carry the power grid alone, which the fix leaves as it is"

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
