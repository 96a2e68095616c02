# clock tree, routing and finishing on the place-and-route tool
CTS_THREADS := 8
ROUTE_THREADS := 8

# The tree builder spends skew on timing unless bounded, so the tree keeps to
# 30 ps in all. It would also copy the clock mux, which must stay the one root
# of both clocks.
CTS_TOOL_ARGS := -max_skew 30 -no_gate_clones

# The ECO changes only the cells of failing paths, so that few nets need
# routing again.
ECO_SETUP_ARGS := -few_cells -skip_last_gasp
ECO_HOLD_ARGS := -hold_missed_only
