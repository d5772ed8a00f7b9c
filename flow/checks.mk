# OWN CHECKS
# Scan shift, four-state reset, flat timing and IR pictures on the netlists of both levels. The
# netlists, reports and parasitics that they read are not prerequisites, so that a check never
# starts the layout flow. A missing input fails the check.
CHECKS_BUILD := build/checks

# INPUTS
# The final netlist of each level once it is written, else the placed one.
newest_of = $(firstword $(wildcard $(1)) $(lastword $(1)))
CHECK_TILE_NETLIST ?= $(call newest_of,$(TILE_FINAL).v $(TILE_BUILD)/8_place.v)
CHECK_LANE_NETLIST ?= $(call newest_of,$(LANE_RELEASE).v $(LANE_FINAL).v $(LANE_BUILD)/7_place.v)
CHECK_TILE_CHAINS ?= $(TILE_BUILD)/reports/scan_chains.rpt
CHECK_LANE_CHAINS ?= $(LANE_BUILD)/reports/scan_chains.rpt

# CELL MODELS
# The kit has Verilog for its RVT cells alone. The LVT cells have the same function, so their
# models are copies under the LVT names, made in the build folder.
CHECK_CELLS := $(CHECKS_BUILD)/cells
CHECK_KIT_MODELS := $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v) $(PLATFORM_DIR)/verilog/stdcell/empty.v

$(CHECK_CELLS)/models.f: $(CHECK_KIT_MODELS)
	rm -rf $(@D)
	mkdir -p $(@D)
	for model in $^; do \
		cp $$model $(@D)/; \
		sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $$model > $(@D)/$$(basename $$model .v)_L.v; \
	done
	ls $(@D)/*.v > $@

# SCAN SHIFT
# The lane's run is flat, with the tile's netlist under each of its eight instances.
# scan_shift(level, top, netlist, stitch report, tile netlist)
define scan_shift
	mkdir -p $(CHECKS_BUILD)/scan/$(1)
	$(PYTHON) scripts/scan_shift.py prepare --top $(2) --netlist $(3) --report $(4) --out $(CHECKS_BUILD)/scan/$(1) \
		$(if $(5),--tile $(TILE) --tile-netlist $(5) --tile-report $(CHECK_TILE_CHAINS))
	{ cat $(CHECK_CELLS)/models.f; echo $(3); $(if $(5),echo $(5);) echo +incdir+$(CHECKS_BUILD)/scan/$(1); \
	  echo tests/scan/scan_shift_tb.sv; } > $(CHECKS_BUILD)/scan/$(1)/files.f
	$(call simulate,$(CHECKS_BUILD)/scan/$(1)/files.f,scan_shift_tb,$(CHECKS_BUILD)/scan/$(1)/simulation.log)
	$(PYTHON) scripts/scan_shift.py check --top $(2) --out $(CHECKS_BUILD)/scan/$(1) --log $(CHECKS_BUILD)/scan/$(1)/simulation.log
endef

scan-tile: $(CHECK_CELLS)/models.f
	$(call scan_shift,tile,$(TILE),$(CHECK_TILE_NETLIST),$(CHECK_TILE_CHAINS))

scan-lane: $(CHECK_CELLS)/models.f
	$(call scan_shift,lane,$(LANE),$(CHECK_LANE_NETLIST),$(CHECK_LANE_CHAINS),$(CHECK_TILE_NETLIST))

# FOUR STATES
# From X, with reset applied and the outputs watched once it has acted.
# four_state(level, netlists)
define four_state
	mkdir -p $(CHECKS_BUILD)/four_state/$(1)
	for netlist in $(2); do test -f $$netlist || { echo "four state FAIL: no netlist $$netlist" >&2; exit 1; }; done
	{ cat $(CHECK_CELLS)/models.f; for netlist in $(2); do echo $$netlist; done; \
	  echo tests/four_state/four_state_$(1)_tb.sv; } > $(CHECKS_BUILD)/four_state/$(1)/files.f
	$(call simulate,$(CHECKS_BUILD)/four_state/$(1)/files.f,four_state_$(1)_tb,$(CHECKS_BUILD)/four_state/$(1)/simulation.log)
	$(PYTHON) scripts/four_state.py --level $(1) --log $(CHECKS_BUILD)/four_state/$(1)/simulation.log \
		--report $(CHECKS_BUILD)/four_state/$(1)/four_state.rpt
endef

four-state-tile: $(CHECK_CELLS)/models.f
	$(call four_state,tile,$(CHECK_TILE_NETLIST))

four-state-lane: $(CHECK_CELLS)/models.f
	$(call four_state,lane,$(CHECK_LANE_NETLIST) $(CHECK_TILE_NETLIST))

# FLAT TIMING
# Both netlists linked as one design, with each level's SPEF and the lane's SDC, one session for
# each mode and corner. Each level's parasitics come from sign-off's own extraction once it has
# run, else from the flow's final SPEF, else from an estimate on the placement.
CHECK_TILE_SIGNOFF ?= build/signoff/$(TILE)
CHECK_LANE_SIGNOFF ?= build/signoff/$(LANE)
FLAT_BUILD := $(CHECKS_BUILD)/flat_timing
FLAT_MODES := func shift
FLAT_CORNERS := ss ff

ifneq ($(wildcard $(CHECK_TILE_SIGNOFF)/parasitics/SS.spef),)
FLAT_TILE_NETLIST := $(CHECK_TILE_SIGNOFF)/layout/final.v
FLAT_TILE_SPEF = $(CHECK_TILE_SIGNOFF)/parasitics/$(call corner_name,$(1)).spef
FLAT_TILE_SOURCE := sign-off
else ifneq ($(wildcard $(TILE_FINAL).spef),)
FLAT_TILE_NETLIST := $(TILE_FINAL).v
FLAT_TILE_SPEF = $(TILE_FINAL).spef
FLAT_TILE_SOURCE := final
else
FLAT_TILE_NETLIST := $(TILE_BUILD)/8_place.v
FLAT_TILE_ODB := $(TILE_BUILD)/8_place.odb
FLAT_TILE_SPEF = $(FLAT_BUILD)/tile_placement.spef
FLAT_TILE_SOURCE := placement
endif

ifneq ($(wildcard $(CHECK_LANE_SIGNOFF)/parasitics/SS.spef),)
FLAT_LANE_NETLIST := $(CHECK_LANE_SIGNOFF)/layout/final.v
FLAT_LANE_SPEF = $(CHECK_LANE_SIGNOFF)/parasitics/$(call corner_name,$(1)).spef
FLAT_LANE_SOURCE := sign-off
else ifneq ($(and $(LANE_RELEASE),$(wildcard $(LANE_RELEASE).spef)),)
FLAT_LANE_NETLIST := $(LANE_RELEASE).v
FLAT_LANE_SPEF = $(LANE_RELEASE).spef
FLAT_LANE_SOURCE := final
else
FLAT_LANE_NETLIST := $(LANE_BUILD)/7_place.v
FLAT_LANE_ODB := $(LANE_BUILD)/7_place.odb
FLAT_LANE_SPEF = $(FLAT_BUILD)/lane_placement.spef
FLAT_LANE_SOURCE := placement
endif

# The lane has a clock tree only from its final netlist on.
FLAT_CLOCKS := $(if $(filter placement,$(FLAT_LANE_SOURCE)),ideal,propagated)
corner_name = $(subst s,S,$(subst f,F,$(1)))

# estimate_wires(level, database, LEF files, Liberty files, layers)
define estimate_wires
	mkdir -p $(FLAT_BUILD)/logs
	test -f $(2) || { echo "flat timing FAIL: no placed database $(2)" >&2; exit 1; }
	ESTIMATE_ODB=$(2) ESTIMATE_LEFS='$(3)' ESTIMATE_LIBS='$(4)' ESTIMATE_LAYERS=$(5) \
	ESTIMATE_SPEF=$(FLAT_BUILD)/$(1)_placement.spef PLATFORM_DIR=$(PLATFORM_DIR) \
	$(call run_timing,scripts/flat_timing_estimate.tcl,$(FLAT_BUILD)/logs/$(1)_estimate.log)
endef

# The timer drops the coupling capacitors at a block's port nodes when it reads the block's SPEF
# under an instance, 3.4 fF on a tile's frm_out pin next to other pins, so both levels' SPEF are
# read with their coupling grounded, as the timer grounds it in a session of one level.
upper_level = $(subst tile,TILE,$(subst lane,LANE,$(1)))

# flat_session(mode, corner, Liberty files)
# The sessions run in OpenSTA, the timer that sign-off runs, side by side. The layout tool's timer
# counts an output's budget from the early arrival at the reference pin with reconvergence
# credit, and sign-off's from the late one: 30 to 40 ps apart at SS (checks-06).
define flat_session
	FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_OUT=$(FLAT_BUILD)/$(1)_$(2) FLAT_LIBS='$(3)' \
	FLAT_SDC=constraints/$(LANE).$(1).sdc FLAT_CLOCKS=$(FLAT_CLOCKS) \
	FLAT_LANE=$(LANE) FLAT_LANE_NETLIST=$(FLAT_LANE_NETLIST) FLAT_LANE_SPEF=$(FLAT_BUILD)/lane_$(2).grounded.spef \
	FLAT_LANE_SOURCE=$(FLAT_LANE_SOURCE) FLAT_TILE=$(TILE) FLAT_TILE_COUNT=8 \
	FLAT_TILE_NETLIST=$(FLAT_TILE_NETLIST) FLAT_TILE_SPEF=$(FLAT_BUILD)/tile_$(2).grounded.spef FLAT_TILE_SOURCE=$(FLAT_TILE_SOURCE) \
	sta -no_splash -exit -threads $(FLAT_THREADS) scripts/flat_timing.tcl > $(FLAT_BUILD)/logs/$(1)_$(2).log 2>&1 \
	|| { tail -40 $(FLAT_BUILD)/logs/$(1)_$(2).log; exit 1; }
endef
FLAT_THREADS ?= 2
FLAT_SESSIONS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner)))

flat-timing:
	rm -rf $(FLAT_BUILD)
	mkdir -p $(FLAT_BUILD)/logs
	for file in $(FLAT_LANE_NETLIST) $(FLAT_TILE_NETLIST); do \
		test -f $$file || { echo "flat timing FAIL: no netlist $$file" >&2; exit 1; }; done
	$(if $(FLAT_TILE_ODB),$(call estimate_wires,tile,$(FLAT_TILE_ODB),$(TILE_LEFS),$(TILE_SS_LIBS),M2-M6))
	$(if $(FLAT_LANE_ODB),$(call estimate_wires,lane,$(FLAT_LANE_ODB),$(LANE_LEFS),$(LANE_SS_LIBS),M2-M7))
	$(foreach corner,$(FLAT_CORNERS),$(foreach level,tile lane,\
		$(PYTHON) scripts/spef_ground.py $(call FLAT_$(call upper_level,$(level))_SPEF,$(corner)) \
			$(FLAT_BUILD)/$(level)_$(corner).grounded.spef &&)) true
	$(MAKE) --no-print-directory -j $(words $(FLAT_SESSIONS)) $(addprefix flat-session-,$(FLAT_SESSIONS))
	$(PYTHON) scripts/flat_timing_summary.py --build $(FLAT_BUILD) --modes $(FLAT_MODES) --corners $(FLAT_CORNERS)

flat-session-%:
	$(call flat_session,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$(if $(filter %_ss,$*),$(TILE_SS_LIBS),$(TILE_FF_LIBS)))

# IR PICTURES
# From sign-off's ir folder of each level, at the typical corner's supply.
IR_SUPPLY_VOLTS := 0.7
IR_IMAGES := doc/images

ir-maps-tile:
	$(PYTHON) scripts/ir_maps.py --signoff $(CHECK_TILE_SIGNOFF) --name tile --volts $(IR_SUPPLY_VOLTS) --out $(IR_IMAGES)

ir-maps-lane:
	$(PYTHON) scripts/ir_maps.py --signoff $(CHECK_LANE_SIGNOFF) --name lane --volts $(IR_SUPPLY_VOLTS) \
		--macro $(TILE) --macro-lef $(LANE_TILE_LEF) --out $(IR_IMAGES)

ir-maps: ir-maps-tile ir-maps-lane

# IR WITH THE TILES AT THEIR LANDINGS
# Sign-off draws each tile's current in the middle of its M6 pins. This solves sign-off's own
# network of the lane again with every tile drawing at its landings, as a cross-check of the
# top's own share of the drop, and fails above it.
IR_TOP_LIMIT_PCT := 2.0

ir-landings:
	mkdir -p $(CHECKS_BUILD)/ir
	$(PYTHON) scripts/ir_breakdown.py --signoff $(CHECK_LANE_SIGNOFF) --run $(notdir $(CHECK_LANE_SIGNOFF)) \
		--json $(CHECKS_BUILD)/ir/breakdown.json --limit-pct $(IR_TOP_LIMIT_PCT) > $(CHECKS_BUILD)/ir/breakdown.txt \
		|| { tail -20 $(CHECKS_BUILD)/ir/breakdown.txt; exit 1; }
	grep "tiles at their landings" $(CHECKS_BUILD)/ir/breakdown.txt

# SPARE CELLS
# Kinds, ties and reach of the spare clusters on each level's final DEF, and the spare list that
# the functional ECO maps its patch onto. The lane's south clusters must also hold three pclk
# flops within 40 um of each control unit's registers. The lane's spare flops are judged from its
# registers, since the north band's ends hold none.
SPARE_KINDS := INVx2 BUFx2 NAND2x1 NOR2x1 AOI21x1 OAI21x1 AOI22x1 OAI22x1 AO21x1 OA21x2 AO22x1 XOR2x1 XNOR2x1 TIEHIx1 TIELOx1
space := $(subst ,, )
comma := ,
SPARE_KIND_LIST := $(subst $(space),$(comma),$(addsuffix _ASAP7_75t_R,$(SPARE_KINDS)))
CHECK_TILE_DEF ?= $(TILE_FINAL).def
CHECK_LANE_DEF ?= $(LANE_FINAL).def

# spare_reach(level, def, regions, reach um, extra arguments)
define spare_reach
	mkdir -p $(CHECKS_BUILD)/spares
	test -f $(2) || { echo "spare reach FAIL: no DEF $(2)" >&2; exit 1; }
	$(PYTHON) scripts/spare_reach.py --def $(2) $(foreach lef,$(TILE_LEFS) $(if $(filter lane,$(1)),$(LANE_TILE_LEF)),--lef $(lef)) \
		--regions $(3) --reach $(4) --kinds $(SPARE_KIND_LIST) $(5) \
		--csv $(CHECKS_BUILD)/spares/$(1).csv --json $(CHECKS_BUILD)/spares/$(1).json > $(CHECKS_BUILD)/spares/$(1).txt \
		|| { tail -25 $(CHECKS_BUILD)/spares/$(1).txt; exit 1; }
	tail -1 $(CHECKS_BUILD)/spares/$(1).txt
endef

spares-tile:
	$(call spare_reach,tile,$(CHECK_TILE_DEF),core,25)

spares-lane:
	$(call spare_reach,lane,$(CHECK_LANE_DEF),bands,60,--flops-at-registers --extra-clock pclk:u_apb_regs$(comma)u_config_crossing$(comma)u_bias_loop:40)

# PATHS THROUGH THE FUNCTIONAL ECO
# Setup and hold of the paths through the lane's patch and into the registers that it feeds, at
# every corner in both modes, in OpenSTA on sign-off's netlist and extraction of the patched lane.
ECO_PATHS := $(CHECKS_BUILD)/eco_paths
ECO_SESSIONS := $(foreach mode,func shift,$(foreach corner,ss tt ff,$(mode)_$(corner)))
eco_libs = $(TILE_$(call upper,$(1))_LIBS) $(TILE_VIEWS)/$(TILE)_$(1).lib

eco-paths:
	rm -rf $(ECO_PATHS)
	mkdir -p $(ECO_PATHS)
	$(MAKE) --no-print-directory -j 3 $(addprefix eco-path-,$(ECO_SESSIONS))
	$(PYTHON) scripts/eco_paths.py $(foreach session,$(ECO_SESSIONS),$(session)=$(ECO_PATHS)/$(session).rpt) \
		--json $(ECO_PATHS)/eco_paths.json

eco-path-%:
	ECO_CORNER=$(word 2,$(subst _, ,$*)) ECO_MODE=$(word 1,$(subst _, ,$*)) ECO_TOP=$(LANE) \
	ECO_LIBS='$(call eco_libs,$(word 2,$(subst _, ,$*)))' ECO_NETLIST=$(CHECK_LANE_SIGNOFF)/layout/final.v \
	ECO_SPEF=$(CHECK_LANE_SIGNOFF)/parasitics/$(call upper,$(word 2,$(subst _, ,$*))).spef \
	ECO_SDC=constraints/$(LANE).$(word 1,$(subst _, ,$*)).sdc ECO_CONNECTIONS=$(LANE_PATCH)/patch_connections.tcl \
	ECO_REPORT=$(ECO_PATHS)/$*.rpt sta -no_splash -exit -threads 2 scripts/eco_paths.tcl > $(ECO_PATHS)/$*.log 2>&1 \
		|| { grep -v '^Warning' $(ECO_PATHS)/$*.log | tail -20; exit 1; }

# The inputs above are chosen when make reads this file, so after a clean build the checks run
# in a make of their own, once the final netlists and sign-off's parasitics are there.
signoff-checks:
	$(MAKE) scan-tile scan-lane four-state-tile four-state-lane flat-timing ir-maps ir-landings spares-tile spares-lane eco-paths

SIGNOFF_TARGETS += signoff-checks

.PHONY: scan-tile scan-lane four-state-tile four-state-lane flat-timing ir-maps ir-maps-tile ir-maps-lane ir-landings spares-tile spares-lane eco-paths signoff-checks
