# four-state simulator
SIM := poppy
SIM_THREADS := 4

# $(call sim_run,file list,top,plusargs,log)
sim_run = $(SIM) sim -f $(1) --top $(2) --timescale 1ns/1ps --threads $(SIM_THREADS) \
	--cache $(dir $(4))sim-cache $(3) > $(4) 2>&1
