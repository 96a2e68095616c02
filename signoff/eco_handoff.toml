# views of release 1.1, from the ECO database, committed in eco/views; its
# LEF and pin order are compared with release 1.0's, since ports, pins and
# outline are frozen
[[rebuilt]]
committed = "views/oqb.lef"
built = "build/eco/handoff/oqb.lef"

[[rebuilt]]
committed = "eco/views/oqb_*.lib"
built = "build/eco/handoff/oqb_*.lib"

[[rebuilt]]
committed = "views/oqb_pins.txt"
built = "build/eco/handoff/oqb_pins.txt"
