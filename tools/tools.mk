# synthesis
SYNTH := gatesyn
SYNTH_THREADS := 4
SYNTH_SCRIPT := tools/synth.tcl

# place and route
PNR := laypnr
PNR_THREADS := 4

# equivalence
EQUIV := eqcheck
EQUIV_THREADS := 4
EQUIV_WALL_S := 3600
EQUIV_SCRIPT := tools/eqcheck/prove.py

# $(call synthesize,manifest,out folder,top,sdc,sources)
synthesize = $(SYNTH) $(SYNTH_SCRIPT) $(1) $(2) $(SYNTH_THREADS) $(3) $(4) $(5) > $(2)/synth.log 2>&1 \
	|| { tail -n 20 $(2)/synth.log; exit 1; }

# $(call prove_equal,manifest,netlist,work folder,hints,clocks,held inputs,removed outputs)
prove_equal = python3 $(EQUIV_SCRIPT) --platform $(1) --netlist $(2) --work $(3) --hints $(4) \
	$(foreach clock,$(5),--clock $(clock)) $(foreach pair,$(6),--hold $(pair)) $(foreach port,$(7),--remove $(port)) \
	--threads $(EQUIV_THREADS) --wall $(EQUIV_WALL_S)

# $(call compare_rtl,manifest,work folder,earlier sources,later sources,clocks,held inputs,macro/clock/enable,instances)
# with the last two empty where no clock gate is stated
RTL_COMPARE_SCRIPT := tools/eqcheck/compare_rtl.py
compare_rtl = python3 $(RTL_COMPARE_SCRIPT) --platform $(1) --work $(2) --top $(DESIGN_TOP) --golden $(3) --candidate $(4) \
	$(foreach clock,$(5),--clock $(clock)) $(foreach pair,$(6),--hold $(pair)) $(if $(7),--gated-clock $(7) --gated-count $(8)) \
	--threads $(EQUIV_THREADS) --wall $(EQUIV_WALL_S)
