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
