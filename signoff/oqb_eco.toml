# release 1.1: opcode 3 added by a functional ECO on release 1.0's routed database
include = ["signoff/oqb.limits.toml", "signoff/eco_frozen.toml", "signoff/eco_faults.toml", "signoff/eco_handoff.toml"]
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


# The ECO's own targets, derived in the plan (section Release 1.1 ECO) from
# the cones that the ECO's cone search gives and the trial ECO of run 011
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# release 1.0's cones of the 201 changed registers: 294 gates always die, 468 at most
[[goal]]
figure = "cells_removed"
min = 294
max = 468

# the 264 cone cells, and at most one repair buffer or delay cell for each changed register
[[goal]]
figure = "cells_added"
min = 264
max = 465

# new nets (465), release 1.0's cone nets (468), cut nets (252), boundary nets
# of release 1.0's cones (285) and twice the trial's disturbance (13)
[[goal]]
figure = "nets_rerouted"
max = 1496
