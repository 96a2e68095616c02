# faults in the logic that release 1.1 adds

# opcode 3 decoded from two bits, so opcodes 7, 11 and 15 set every cap
[[fault]]
name = "every_cap_partial_decode"
patch = "tests/cases/eco_faults/every_cap_partial_decode.patch"
build = "make eco-src"
fails = "bench:run/test=control+every_cap"

# opcode 3 writes every cap with a value out of range
[[fault]]
name = "every_cap_range_unchecked"
patch = "tests/cases/eco_faults/every_cap_range_unchecked.patch"
build = "make eco-src"
fails = "bench:run/test=control+every_cap"

# opcode 3 writes the target's cap alone
[[fault]]
name = "every_cap_target_only"
patch = "tests/cases/eco_faults/every_cap_target_only.patch"
build = "make eco-src"
fails = "bench:run/test=control+every_cap"

# reply beat 2 gives the cap from before opcode 3
[[fault]]
name = "every_cap_reply_old_cap"
patch = "tests/cases/eco_faults/every_cap_reply_old_cap.patch"
build = "make eco-src"
fails = "bench:run/test=control+every_cap"

# opcode 3 answered with status 1
[[fault]]
name = "every_cap_status_unknown"
patch = "tests/cases/eco_faults/every_cap_status_unknown.patch"
build = "make eco-src"
fails = "bench:run/test=control+every_cap"
