# faults in the clock gates that release 1.2 adds

# each bank's read data taken one cycle after the last beat of a read, when
# the bank had no access at the edge before; the gated bank still holds the
# last beat, so nothing unknown shows, and the read check in each bank fails
[[fault]]
name = "read_taken_after_idle_edge"
patch = "tests/cases/lp_faults/read_taken_after_idle_edge.patch"
build = "make LP=1 lp-src"
fails = "bench:run/test=workload"

# the gate of each bank's free bitmap without the reset in its enable, so a
# reset in mid-traffic leaves taken slots taken
[[fault]]
name = "free_gate_without_reset"
patch = "tests/cases/lp_faults/free_gate_without_reset.patch"
build = "make LP=1 lp-src"
fails = "bench:run/test=reset+reset_stream"
