# release 1.1: opcode 3 added by a functional ECO on release 1.0's routed database
include = ["signoff/oqb.limits.toml", "signoff/eco_faults.toml", "signoff/eco_handoff.toml"]
name = "oqb-eco"
design = "eco/design.json"

[files]
synth = "build/eco/synth/oqb.v"
def = "build/eco/layout/final.def"
gds = "build/eco/layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.v"]

# rst_n is sampled by a two-flop synchronizer
[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous reset pin, synchronized before use"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

# variant platform without slvt, built by make platform
[platform]
lef = ["build/platform/lef/asap7_tech_1x_201209.lef", "build/platform/lef/asap7sc7p5t_28_R_1x_220121a.lef", "build/platform/lef/asap7sc7p5t_28_L_1x_220121a.lef"]
gds = ["build/platform/gds/asap7sc7p5t_28_R_220121a.gds", "build/platform/gds/asap7sc7p5t_28_L_220121a.gds"]

[[corner]]
name = "SS"
lib = ["build/platform/lib/SS/*.lib"]

[[corner]]
name = "TT"
lib = ["build/platform/lib/TT/*.lib"]

[[corner]]
name = "FF"
lib = ["build/platform/lib/FF/*.lib"]

# counters carried past two bytes and read back by control cells (make counters)
[[extra_bench]]
top = "oqb_counters_tb"
files = ["tb/oqb_counters_tb.sv"]
plusargs = ["+drops=65600"]

# release 1.0's final database as make rebuilds it
[frozen]
start = "build/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "release 1.1 changes only the D-pin logic of the cap, reply cap and egress FIFO status registers"
