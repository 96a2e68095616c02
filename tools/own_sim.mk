# simulator of the scan shift and reset checks
OWN_SIM := poppy
OWN_SIM_THREADS := 4

# $(call own_sim_command,models) gives the command line that the checks complete
# with {sources}, {top} and {plusargs}. The models are read as libraries, so only
# the cells in use are compiled, and cells run without delays or timing checks.
own_sim_command = $(OWN_SIM) sim -f {sources} $(foreach model,$(1),-v $(model)) --top {top} \
	--timescale 1ns/1ps --threads $(OWN_SIM_THREADS) -nospecify {plusargs}
