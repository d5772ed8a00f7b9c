# SYNTHESIS
SYNTH_TOOL := gatesyn
SYNTH_THREADS ?= 8
SYNTH_EFFORT ?= medium

# synthesize(top, rtl files, sdc, netlist, report folder, liberty files, cells not to use, black boxes)
define synthesize
	mkdir -p $(5)
	SYNTH_TOP='$(1)' SYNTH_RTL='$(2)' SYNTH_SDC='$(3)' SYNTH_NETLIST='$(4)' SYNTH_REPORTS='$(5)' \
	SYNTH_LIBS='$(6)' SYNTH_DONT_USE='$(7)' SYNTH_BLACKBOX='$(8)' SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	$(SYNTH_TOOL) tools/synth.tcl > $(5)/synth.log 2>&1 || { tail -30 $(5)/synth.log; exit 1; }
	grep -h "FLOW-04[0-2]" $(5)/synth.log || true
endef

# LAYOUT
PNR_TOOL := laypnr
PNR_THREADS ?= 8

# Added to each level's whole sign-off run of make signoff, such as --record.
SIGNOFF_FLAGS ?=

# run_layout(script, log)
define run_layout
	$(PNR_TOOL) -threads $(PNR_THREADS) -no_splash -exit -log $(2) $(1) > /dev/null 2>&1 || { tail -40 $(2); exit 1; }
endef

# EQUIVALENCE
EQUIV_TOOL := eqcheck
EQUIV_WALL_S ?= 600

# prove(top, rtl files, netlist, work folder, liberty files, constant inputs, removed outputs, synthesis reports)
define prove
	TOP='$(1)' RTL='$(2)' NETLIST='$(3)' WORK='$(4)' LIBS='$(5)' CONSTANTS='$(6)' REMOVED='$(7)' HINTS='$(8)/stages' \
	WALL_S=$(EQUIV_WALL_S) THREADS=$(SYNTH_THREADS) tools/equiv.sh
endef

# SIMULATION
SIM_TOOL := poppy

# OWN CHECKS
# The scan, four-state and flat timing checks of flow/checks.mk run through these two, with
# their thread counts pinned.
CHECK_THREADS ?= 4

# simulate(file list, top, log): four states from X, the cells' timing left out
define simulate
	$(SIM_TOOL) sim -f $(1) --top $(2) -nospecify --threads $(CHECK_THREADS) > $(3) 2>&1 || { tail -40 $(3); exit 1; }
endef

# run_timing(script, log)
define run_timing
	$(PNR_TOOL) -threads $(CHECK_THREADS) -no_splash -exit -log $(2) $(1) > /dev/null 2>&1 || { tail -40 $(2); exit 1; }
endef
