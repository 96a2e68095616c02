# R1, one input granted in two cycles running
[[fault]]
name = "eligibility_unmasked"
patch = "tests/cases/faults/eligibility_unmasked.patch"
fails = "bench:run/test=single_input"

# R2, a write window and a read on one bank
[[fault]]
name = "read_window_early"
patch = "tests/cases/faults/read_window_early.patch"
fails = "bench:run/test=read_window+ordering"

# R3, writer select changing in mid-cell
[[fault]]
name = "writer_at_grant"
patch = "tests/cases/faults/writer_at_grant.patch"
fails = "bench:run/test=bank_reuse"

# R4, eight banks
[[fault]]
name = "eight_banks"
patch = "tests/cases/faults/eight_banks.patch"
fails = "bench:run/test=workload"

# R5, a cell for another column sent out
[[fault]]
name = "destination_ignored"
patch = "tests/cases/faults/destination_ignored.patch"
fails = "bench:run/test=drops"

# R6, regrant after a one-cycle reset pulse
[[fault]]
name = "reset_not_held"
patch = "tests/cases/faults/reset_not_held.patch"
fails = "bench:run/test=reset+reset_stream"

# S1, a port that switches columns before G+5
[[fault]]
name = "column_switch_early"
patch = "tests/cases/faults/column_switch_early.patch"
command = "make columns"
says = "carries beats of two granted cells"

# S2, free slots left in a few banks after a prefill
[[fault]]
name = "lowest_bank_pick"
patch = "tests/cases/faults/lowest_bank_pick.patch"
fails = "bench:run/test=pool_full"
