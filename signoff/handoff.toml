# views for chip integration, committed under views/ and built by make handoff
[[rebuilt]]
committed = "views/oqb.lef"
built = "build/handoff/oqb.lef"

[[rebuilt]]
committed = "views/oqb_*.lib"
built = "build/handoff/oqb_*.lib"

[[rebuilt]]
committed = "views/oqb_pins.txt"
built = "build/handoff/oqb_pins.txt"
