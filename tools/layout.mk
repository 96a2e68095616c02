# place and route: laypnr runs the flow's OpenROAD scripts, one session a stage
LAYOUT_TOOL := laypnr
LAYOUT_THREADS := 4
PLACE_THREADS := 8

# $(call run_layout,script,log,threads)
run_layout = $(LAYOUT_TOOL) -threads $(3) -no_splash -exit $(1) > $(2) 2>&1 \
	|| { tail -n 30 $(2); exit 1; }
