# release 1.3: release 1.2 with cap values above the pool size taken as the
# pool size, a metal-only ECO on release 1.2's routed database
include = ["signoff/oqb.limits.toml", "signoff/metal_faults.toml"]
name = "oqb-metal"
design = "eco/metal/design.json"

# the layout to judge is named by its folder, so that CI can judge the edit
# applied to release 1.2's placed database (build/metal/place)
[vars]
layout = "build/metal/layout"

[files]
synth = "build/metal/synth/oqb.v"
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

# variant platform without slvt, release 1.2's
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

# Release 1.2's final layout, which make holds to the committed digest of the
# layout that was signed off before the ECO starts on it. Only connections of
# spare cells and existing pins change, on M1 to M7.
[frozen]
start = "build/lp/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]
layers = ["V7", "M8", "V8", "M9"]
reason = "Release 1.3 is a metal-only fix on release 1.2's masks: no cell is added, removed, moved or resized, and M8 and M9 carry the supply alone."

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The ECO routes again the nets whose pins it changes: the outputs of the
# spare cells that it uses, the nets that those cells now read or no longer
# read (their tie nets among them) and the nets whose loads moved, 109 in all
# for the cap clamp and the grant register clear
# (build/metal/layout/touched_nets.txt). The detailed router may move a few
# neighbours of those nets to make room, on the same layers; the bound allows
# a tenth more, 120.
[[goal]]
figure = "nets_rerouted"
max = 120

# release 1.2's power goal over the whole workload run at TT
[[goal]]
figure = "power_mw"
max = 55.4

# LEF and pin order equal release 1.1's committed ones; the Liberty views are
# release 1.3's own
[[rebuilt]]
committed = "eco/views/oqb.lef"
built = "build/metal/handoff/oqb.lef"

[[rebuilt]]
committed = "eco/views/oqb_pins.txt"
built = "build/metal/handoff/oqb_pins.txt"

[[rebuilt]]
committed = "eco/metal/views/oqb_*.lib"
built = "build/metal/handoff/oqb_*.lib"
