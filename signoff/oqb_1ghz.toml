# release 2.0: release 1.1's function closed again as the 1 GHz grade, a new
# layout in release 1.1's outline with its pins and supply straps
include = ["signoff/oqb.limits.toml"]
name = "oqb-1ghz"
design = "grade/design.json"

# the grade's period (ps) and its build folder; a layout to judge is named by
# its folder, so that another layout can be timed against the grade's bars
[vars]
period_ps = "1000"
layout = "build/1ghz/layout"

[files]
synth = "build/1ghz/synth/oqb.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[[mode]]
name = "func"
sdc = ["grade/constraints/func.sdc"]
vars = { CLK_PERIOD_PS = "$period_ps" }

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
lef = ["build/1ghz/platform/lef/asap7_tech_1x_201209.lef", "build/1ghz/platform/lef/asap7sc7p5t_28_R_1x_220121a.lef", "build/1ghz/platform/lef/asap7sc7p5t_28_L_1x_220121a.lef"]
gds = ["build/1ghz/platform/gds/asap7sc7p5t_28_R_220121a.gds", "build/1ghz/platform/gds/asap7sc7p5t_28_L_220121a.gds"]

[[corner]]
name = "SS"
lib = ["build/1ghz/platform/lib/SS/*.lib"]

[[corner]]
name = "TT"
lib = ["build/1ghz/platform/lib/TT/*.lib"]

[[corner]]
name = "FF"
lib = ["build/1ghz/platform/lib/FF/*.lib"]

# counters carried past two bytes and read back by control cells
[[extra_bench]]
top = "oqb_counters_tb"
files = ["tb/oqb_counters_tb.sv"]
plusargs = ["+drops=65600"]

# the grade's period: the locked clock entry gives only the longest period
[[goal]]
figure = "period_ns"
max = 1.0

# the grade's views, from its final database, committed in grade/views; its
# LEF and pin order are compared with release 1.1's committed ones, since the
# grade keeps release 1.1's ports, pins, straps and outline
[[rebuilt]]
committed = "eco/views/oqb.lef"
built = "build/1ghz/handoff/oqb.lef"

[[rebuilt]]
committed = "eco/views/oqb_pins.txt"
built = "build/1ghz/handoff/oqb_pins.txt"

[[rebuilt]]
committed = "grade/views/oqb_*.lib"
built = "build/1ghz/handoff/oqb_*.lib"
