# release 1.2: release 1.1's function with clock gates and spare cells, a new
# layout in release 1.1's outline with its pins and supply straps, at the
# specification's period
include = ["signoff/oqb.limits.toml", "signoff/lp_faults.toml"]
name = "oqb-lp"
design = "lp/design.json"

# a layout to judge is named by its folder, so that release 1.1's layout can
# be judged against release 1.2's bars
[vars]
layout = "build/lp/layout"

[files]
synth = "build/lp/synth/oqb.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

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
lef = ["build/lp/platform/lef/asap7_tech_1x_201209.lef", "build/lp/platform/lef/asap7sc7p5t_28_R_1x_220121a.lef", "build/lp/platform/lef/asap7sc7p5t_28_L_1x_220121a.lef"]
gds = ["build/lp/platform/gds/asap7sc7p5t_28_R_220121a.gds", "build/lp/platform/gds/asap7sc7p5t_28_L_220121a.gds"]

[[corner]]
name = "SS"
lib = ["build/lp/platform/lib/SS/*.lib"]

[[corner]]
name = "TT"
lib = ["build/lp/platform/lib/TT/*.lib"]

[[corner]]
name = "FF"
lib = ["build/lp/platform/lib/FF/*.lib"]

# counters carried past two bytes and read back by control cells
[[extra_bench]]
top = "oqb_counters_tb"
files = ["tb/oqb_counters_tb.sv"]
plusargs = ["+drops=65600"]

# power over the whole workload run at TT, 25% below release 1.1's 73.90 mW
# (Design plan, section on release 1.2)
[[goal]]
figure = "power_mw"
max = 55.4

# release 1.2's views, from its final database, committed in lp/views; its
# LEF and pin order are compared with release 1.1's committed ones, since
# release 1.2 keeps release 1.1's ports, pins, straps and outline
[[rebuilt]]
committed = "eco/views/oqb.lef"
built = "build/lp/handoff/oqb.lef"

[[rebuilt]]
committed = "eco/views/oqb_pins.txt"
built = "build/lp/handoff/oqb_pins.txt"

[[rebuilt]]
committed = "lp/views/oqb_*.lib"
built = "build/lp/handoff/oqb_*.lib"
