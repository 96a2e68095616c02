# planted faults of release 1.3

# the clamp taken after the cut to nine bits, so 512 sets a cap of 0
[[fault]]
name = "clamp_truncated"
patch = "tests/cases/metal_faults/clamp_truncated.patch"
build = "make metal-src"
fails = "bench:run/test=control+every_cap+driver_cap"

# the caps' clock gate left on the old range check while the data is clamped,
# so a value above P changes no cap although the reply says it did
[[fault]]
name = "cap_gate_old_range"
patch = "tests/cases/metal_faults/cap_gate_old_range.patch"
build = "make metal-src"
fails = "bench:run/test=control+every_cap+driver_cap"

# opcode 2 answered with status 2 for value 0
[[fault]]
name = "read_counters_status"
patch = "tests/cases/metal_faults/read_counters_status.patch"
build = "make metal-src"
fails = "bench:run/test=control+every_cap+driver_cap"
