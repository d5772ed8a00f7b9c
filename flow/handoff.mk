# HAND-OFF
# Views of both levels for chip integration, made from the flows' final files. Each view is read
# back once and compared with what it was made from.
HANDOFF := build/handoff
HANDOFF_TILE := $(HANDOFF)/$(TILE)
HANDOFF_LANE := $(HANDOFF)/$(LANE)
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift
HANDOFF_COMPARED_CORNERS := ss tt ff
HANDOFF_THREADS ?= $(CHECK_THREADS)
HANDOFF_LAYER_MAP := $(PLATFORM_DIR)/KLayout/asap7.lyt

handoff_upper = $(subst ss,SS,$(subst tt,TT,$(subst ff,FF,$(1))))

# The flows' own goals, which a clean checkout needs first. With HANDOFF_FLOWS empty the views
# are made from the files that are already in build/ (make handoff-from-build).
HANDOFF_FLOWS ?= final-tile gds-tile tile-views final-lane gds-lane eco-lane

# The tile's views are written on sign-off's own extraction where the tile flow has one, and its
# SPEF is taken from there to match them.
ifdef TILE_EXTRACTION
handoff_tile_spef = $(TILE_EXTRACTION)/parasitics/$(call handoff_upper,$(1)).spef
else
handoff_tile_spef = $(TILE_FINAL).spef
endif

HANDOFF_FLOW_FILES := $(TILE_FINAL).odb $(TILE_FINAL).def $(TILE_FINAL).v $(TILE_GDS) $(TILE_VIEWS)/$(TILE).lef \
	$(foreach corner,$(HANDOFF_CORNERS),$(TILE_VIEWS)/$(TILE)_$(corner).lib $(call handoff_tile_spef,$(corner))) \
	$(TILE_FINAL).spef $(LANE_RELEASE).odb $(LANE_RELEASE).def $(LANE_RELEASE).v $(LANE_RELEASE).spef $(LANE_RELEASE_GDS)

# run_sta(script, log)
define run_sta
	sta -no_splash -exit -threads $(HANDOFF_THREADS) $(1) > $(2) 2>&1 || { grep -v '^Warning' $(2) | tail -20; exit 1; }
	! grep -q '^Error' $(2) || { grep '^Error' $(2) | head; exit 1; }
endef

# TILE
# The GDS, LEF and Liberty views are the tile flow's own. Every session below reads these copies,
# so that the views stay together while the flows write build/ anew. The kit's extraction rules
# hold one RC model, so the three corners' SPEF are one extraction.
$(HANDOFF_TILE)/$(TILE).gds: $(TILE_GDS)
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_TILE)/$(TILE).lef: $(TILE_VIEWS)/$(TILE).lef
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_TILE)/$(TILE)_%.lib: $(TILE_VIEWS)/$(TILE)_%.lib
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_TILE)/$(TILE).v: $(TILE_FINAL).v
	mkdir -p $(@D)
	cp $< $@

$(foreach corner,$(HANDOFF_CORNERS),$(eval $(HANDOFF_TILE)/$(TILE)_$(corner).spef: $(call handoff_tile_spef,$(corner)) ; \
	mkdir -p $$(@D) && cp $$< $$@))

# LANE
# The netlist view holds both modules, the lane's first. The lane's own netlist and database are
# copied for the sessions that read the tile as a block.
$(HANDOFF_LANE)/$(LANE).gds: $(LANE_RELEASE_GDS)
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_WORK)/$(LANE).top.v: $(LANE_RELEASE).v
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_WORK)/$(LANE).odb: $(LANE_RELEASE).odb
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_LANE)/$(LANE).v: $(HANDOFF_WORK)/$(LANE).top.v $(HANDOFF_TILE)/$(TILE).v
	mkdir -p $(@D)
	cat $^ > $@

# The lane's SPEF is sign-off's own extraction of the routed lane, as the tile's is, since the
# layout tool's extraction leaves out the cut resistances.
LANE_EXTRACTION := build/signoff/$(LANE)_extraction
LANE_EXTRACTION_SPEF := $(LANE_EXTRACTION)/parasitics/SS.spef

$(LANE_EXTRACTION_SPEF): $(LANE_RELEASE).odb $(LANE_RELEASE).def $(LANE_RELEASE).v $(LANE_RELEASE_GDS)
	mkdir -p $(HANDOFF_WORK)/logs
	signoff run signoff/$(LANE).toml -j $(PNR_THREADS) --only parasitics --out $(LANE_EXTRACTION) \
		> $(HANDOFF_WORK)/logs/lane_extraction.log 2>&1 || { tail -20 $(HANDOFF_WORK)/logs/lane_extraction.log; exit 1; }
	test -f $(LANE_EXTRACTION)/parasitics/FF.spef && test -f $(LANE_EXTRACTION)/parasitics/TT.spef

$(HANDOFF_LANE)/$(LANE)_%.spef: $(LANE_EXTRACTION_SPEF)
	mkdir -p $(@D)
	cp $(LANE_EXTRACTION)/parasitics/$(call handoff_upper,$*).spef $@

# The models are written with the SDC that their read-back uses: no driving cell, clock
# uncertainty or port exception, and every port delay 0 from the clock's edge. The resets then get
# hold arcs as well, which their bound in the project's SDC leaves out. The shift models have
# scan_en free, so that they hold its arcs beside the chains'.
HANDOFF_MODEL_DEPS := flow/handoff/views.tcl flow/handoff/layout_session.tcl $(HANDOFF_TILE)/$(TILE).lef
handoff_model_sdc = $(HANDOFF_WORK)/$(1).$(2).measure.sdc
handoff_library = $(if $(filter func,$(1)),$(2)_$(3),$(2)_$(1)_$(3))

# model(mode, corner, LEF files, Liberty files, database, SPEF, library)
model = mkdir -p $(@D) $(HANDOFF_WORK)/logs; \
	HANDOFF_THREADS=$(HANDOFF_THREADS) HANDOFF_LEFS='$(3)' HANDOFF_LIBS='$(4)' HANDOFF_ODB=$(strip $(5)) \
	HANDOFF_SPEF=$(strip $(6)) HANDOFF_LIBRARY=$(strip $(7)) HANDOFF_LIB=$(@D)/$(strip $(7)).lib

lane_model = $(call model,$(1),$(2),$(TILE_LEFS) $(HANDOFF_TILE)/$(TILE).lef,\
	$(TILE_$(call handoff_upper,$(2))_LIBS) $(HANDOFF_TILE)/$(call handoff_library,$(1),$(TILE),$(2)).lib,\
	$(HANDOFF_WORK)/$(LANE).odb,$(HANDOFF_LANE)/$(LANE)_$(2).spef,$(call handoff_library,$(1),$(LANE),$(2))) \
	HANDOFF_SDC=$(call handoff_model_sdc,$(LANE),$(1))

$(HANDOFF_LANE)/$(LANE)_ss.lib $(HANDOFF_LANE)/$(LANE).lef &: $(HANDOFF_WORK)/$(LANE).odb $(call handoff_model_sdc,$(LANE),func) \
		$(HANDOFF_MODEL_DEPS) $(HANDOFF_LANE)/$(LANE)_ss.spef $(HANDOFF_TILE)/$(TILE)_ss.lib
	$(call lane_model,func,ss) HANDOFF_LEF=$(HANDOFF_LANE)/$(LANE).lef \
	$(call run_timing,flow/handoff/views.tcl,$(HANDOFF_WORK)/logs/lane_views_func_ss.log)

$(HANDOFF_LANE)/$(LANE)_%.lib: $(HANDOFF_WORK)/$(LANE).odb $(call handoff_model_sdc,$(LANE),func) $(HANDOFF_MODEL_DEPS) \
		$(HANDOFF_LANE)/$(LANE)_%.spef $(HANDOFF_TILE)/$(TILE)_%.lib
	$(call lane_model,func,$*) $(call run_timing,flow/handoff/views.tcl,$(HANDOFF_WORK)/logs/lane_views_func_$*.log)

$(HANDOFF_LANE)/$(LANE)_shift_%.lib: $(HANDOFF_WORK)/$(LANE).odb $(call handoff_model_sdc,$(LANE),shift) $(HANDOFF_MODEL_DEPS) \
		$(HANDOFF_LANE)/$(LANE)_%.spef $(HANDOFF_TILE)/$(TILE)_shift_%.lib
	$(call lane_model,shift,$*) $(call run_timing,flow/handoff/views.tcl,$(HANDOFF_WORK)/logs/lane_views_shift_$*.log)

# The tile's shift models, from its final database and sign-off's extraction as its own views.
$(HANDOFF_TILE)/$(TILE)_shift_%.lib: $(TILE_FINAL).odb $(call handoff_model_sdc,$(TILE),shift) flow/handoff/views.tcl flow/handoff/layout_session.tcl \
		$(HANDOFF_TILE)/$(TILE)_%.spef
	$(call model,shift,$*,$(TILE_LEFS),$(TILE_$(call handoff_upper,$*)_LIBS),$(TILE_FINAL).odb,$(HANDOFF_TILE)/$(TILE)_$*.spef,\
		$(call handoff_library,shift,$(TILE),$*)) HANDOFF_SDC=$(call handoff_model_sdc,$(TILE),shift) \
	$(call run_timing,flow/handoff/views.tcl,$(HANDOFF_WORK)/logs/tile_views_shift_$*.log)

# TIMING SESSIONS
# Each level with its own netlist, SPEF and blocks' Liberty, one mode and one corner a session.
HANDOFF_TIMING_DEPS := flow/handoff/timing.tcl flow/handoff/session.tcl flow/handoff/sdc_writer.tcl

handoff_tile_design = HANDOFF_LIBS='$(TILE_$(call handoff_upper,$(1))_LIBS)' HANDOFF_NETLISTS=$(HANDOFF_TILE)/$(TILE).v \
	HANDOFF_TOP=$(TILE) HANDOFF_SPEF=$(HANDOFF_TILE)/$(TILE)_$(1).spef
handoff_lane_design = HANDOFF_LIBS='$(TILE_$(call handoff_upper,$(1))_LIBS) $(HANDOFF_TILE)/$(TILE)_$(1).lib' \
	HANDOFF_NETLISTS=$(HANDOFF_WORK)/$(LANE).top.v HANDOFF_TOP=$(LANE) HANDOFF_SPEF=$(HANDOFF_LANE)/$(LANE)_$(1).spef

# timing_sessions(level, design, mode, corner, netlist and SPEF files)
# With the project's SDC each session also finds the arrivals that its budgets count from, and
# with the stand-alone SDC it times the same layout again.
define timing_sessions
$(HANDOFF_WORK)/$(1).$(3).$(4).project $(HANDOFF_WORK)/$(1).$(3).$(4).references &: \
		constraints/$(2).$(3).sdc constraints/$(2).common.sdc $(5) $(HANDOFF_TIMING_DEPS)
	mkdir -p $(HANDOFF_WORK)/logs
	$$(call handoff_$(1)_design,$(4)) HANDOFF_SDC=constraints/$(2).$(3).sdc \
	HANDOFF_FIGURES=$(HANDOFF_WORK)/$(1).$(3).$(4).project HANDOFF_REFERENCES=$(HANDOFF_WORK)/$(1).$(3).$(4).references \
	$$(call run_sta,flow/handoff/timing.tcl,$(HANDOFF_WORK)/logs/$(1).$(3).$(4).project.log)

$(HANDOFF_WORK)/$(1).$(3).$(4).standalone: $(HANDOFF_$(call handoff_level,$(1)))/$(2).$(3).$(4).sdc $(5) $(HANDOFF_TIMING_DEPS)
	$$(call handoff_$(1)_design,$(4)) HANDOFF_SDC=$$< HANDOFF_FIGURES=$$@ \
	$$(call run_sta,flow/handoff/timing.tcl,$(HANDOFF_WORK)/logs/$(1).$(3).$(4).standalone.log)

$(HANDOFF_$(call handoff_level,$(1)))/$(2).$(3).$(4).sdc: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/$(1).$(3).$(corner).references) \
		flow/handoff/write_sdc.tcl flow/handoff/sdc_writer.tcl
	mkdir -p $$(@D)
	HANDOFF_VARIANT=standalone HANDOFF_SDC=constraints/$(2).$(3).sdc HANDOFF_DESIGN=$(2) HANDOFF_CORNER=$(4) \
	HANDOFF_REFERENCES='$(foreach corner,$(HANDOFF_CORNERS),$(corner) $(HANDOFF_WORK)/$(1).$(3).$(corner).references)' \
	HANDOFF_OUT=$$@ tclsh flow/handoff/write_sdc.tcl
endef

handoff_level = $(subst tile,TILE,$(subst lane,LANE,$(1)))
handoff_session_files = $(if $(filter tile,$(1)),$(HANDOFF_TILE)/$(TILE).v $(HANDOFF_TILE)/$(TILE)_$(2).spef,\
	$(HANDOFF_WORK)/$(LANE).top.v $(HANDOFF_LANE)/$(LANE)_$(2).spef $(HANDOFF_TILE)/$(TILE)_$(2).lib)

$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	$(eval $(call timing_sessions,tile,$(TILE),$(mode),$(corner),$(call handoff_session_files,tile,$(corner))))\
	$(eval $(call timing_sessions,lane,$(LANE),$(mode),$(corner),$(call handoff_session_files,lane,$(corner))))))

# LIBERTY READ-BACK
# The model under a wrapper of the same ports, and the netlist with its SPEF (for the lane, each
# tile's netlist and SPEF under its instance), both with every port delay 0 and the SDC's
# derates. The model's setup and hold tables hold the derated paths already, and the timer
# derates only its clock-to-output arcs.
$(HANDOFF_WORK)/%.func.measure.sdc: constraints/%.func.sdc constraints/%.common.sdc flow/handoff/write_sdc.tcl \
		flow/handoff/sdc_writer.tcl
	mkdir -p $(@D)
	HANDOFF_VARIANT=measure HANDOFF_SDC=$< HANDOFF_DESIGN=$* HANDOFF_OUT=$@ tclsh flow/handoff/write_sdc.tcl

# Both modes hold scan_en by case analysis. In the shift SDC it is lifted, and scan_en is timed
# from every clock, so that its setup and hold times at the port can be read as well.
$(HANDOFF_WORK)/%.shift.measure.sdc: constraints/%.shift.sdc constraints/%.common.sdc flow/handoff/write_sdc.tcl \
		flow/handoff/sdc_writer.tcl
	mkdir -p $(@D)
	HANDOFF_FREE=scan_en HANDOFF_VARIANT=measure HANDOFF_SDC=$< HANDOFF_DESIGN=$* HANDOFF_OUT=$@ \
	tclsh flow/handoff/write_sdc.tcl

$(HANDOFF_WORK)/$(TILE)_model.v: $(HANDOFF_TILE)/$(TILE).v scripts/handoff_wrapper.py
	mkdir -p $(@D)
	$(PYTHON) scripts/handoff_wrapper.py --netlist $< --top $(TILE) --wrapper $(TILE)_model --out $@

$(HANDOFF_WORK)/$(LANE)_model.v: $(HANDOFF_WORK)/$(LANE).top.v scripts/handoff_wrapper.py
	mkdir -p $(@D)
	$(PYTHON) scripts/handoff_wrapper.py --netlist $< --top $(LANE) --wrapper $(LANE)_model --out $@

# The timer drops the coupling capacitors at a block's port nodes when it reads the block's SPEF
# under an instance: 3.4 fF of the 5.0 fF on a tile's frm_out pin, whose neighbours are the next
# pins. Each SPEF that the netlist sessions read is grounded first, as the timer grounds it alone.
$(HANDOFF_WORK)/$(TILE)_%.grounded.spef: $(HANDOFF_TILE)/$(TILE)_%.spef scripts/spef_ground.py
	$(PYTHON) scripts/spef_ground.py $< $@

$(HANDOFF_WORK)/$(LANE)_%.grounded.spef: $(HANDOFF_LANE)/$(LANE)_%.spef scripts/spef_ground.py
	$(PYTHON) scripts/spef_ground.py $< $@

# readback_sessions(case, design, corner, model Liberty, SDC, cell Liberty, netlists, SPEF, block SPEF)
define readback_sessions
$(HANDOFF_WORK)/$(1).model.$(3).figures: $(strip $(4)) $(HANDOFF_WORK)/$(2)_model.v $(strip $(5)) $(HANDOFF_TIMING_DEPS)
	HANDOFF_LIBS=$(strip $(4)) HANDOFF_NETLISTS=$(HANDOFF_WORK)/$(2)_model.v HANDOFF_TOP=$(2)_model HANDOFF_SPEF= \
	HANDOFF_SDC=$(strip $(5)) HANDOFF_FIGURES=$$@ \
	$$(call run_sta,flow/handoff/timing.tcl,$(HANDOFF_WORK)/logs/$(1).model.$(3).log)

$(HANDOFF_WORK)/$(1).netlist.$(3).figures: $(strip $(6)) $(strip $(7)) $(strip $(8)) $(word 2,$(9)) $(strip $(5)) $(HANDOFF_TIMING_DEPS)
	HANDOFF_LIBS='$(strip $(6))' HANDOFF_NETLISTS='$(strip $(7))' HANDOFF_TOP=$(2) HANDOFF_SPEF=$(strip $(8)) HANDOFF_BLOCK_SPEF='$(strip $(9))' \
	HANDOFF_SDC=$(strip $(5)) HANDOFF_FIGURES=$$@ \
	$$(call run_sta,flow/handoff/timing.tcl,$(HANDOFF_WORK)/logs/$(1).netlist.$(3).log)
endef

handoff_cells = $(TILE_$(call handoff_upper,$(1))_LIBS)
handoff_tile_readback = $(call readback_sessions,tile.$(1),$(TILE),$(2),$(HANDOFF_TILE)/$(call handoff_library,$(1),$(TILE),$(2)).lib,\
	$(call handoff_model_sdc,$(TILE),$(1)),$(call handoff_cells,$(2)),$(HANDOFF_TILE)/$(TILE).v,$(HANDOFF_TILE)/$(TILE)_$(2).spef)
handoff_lane_readback = $(call readback_sessions,lane.$(1),$(LANE),$(2),$(HANDOFF_LANE)/$(call handoff_library,$(1),$(LANE),$(2)).lib,\
	$(call handoff_model_sdc,$(LANE),$(1)),$(call handoff_cells,$(2)),$(HANDOFF_LANE)/$(LANE).v,\
	$(HANDOFF_WORK)/$(LANE)_$(2).grounded.spef,$(TILE) $(HANDOFF_WORK)/$(TILE)_$(2).grounded.spef)

$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_COMPARED_CORNERS),\
	$(eval $(call handoff_tile_readback,$(mode),$(corner)))$(eval $(call handoff_lane_readback,$(mode),$(corner)))))

# THE TILE'S MODELS UNDER THE LANE'S LOADS
# The tile's models against its netlist at the largest and at the smallest load and input slew
# that each of its ports sees over the eight instances in the lane, at each corner.
$(HANDOFF_WORK)/$(TILE).lane_max.%.sdc $(HANDOFF_WORK)/$(TILE).lane_min.%.sdc: $(HANDOFF_WORK)/$(LANE).top.v \
		$(HANDOFF_LANE)/$(LANE)_%.spef $(HANDOFF_TILE)/$(TILE)_%.lib $(LANE_SDC_ALL) $(call handoff_model_sdc,$(TILE),func) \
		flow/handoff/block_loads.tcl flow/handoff/session.tcl
	HANDOFF_LIBS='$(call handoff_cells,$*) $(HANDOFF_TILE)/$(TILE)_$*.lib' HANDOFF_NETLISTS=$(HANDOFF_WORK)/$(LANE).top.v \
	HANDOFF_TOP=$(LANE) HANDOFF_SPEF=$(HANDOFF_LANE)/$(LANE)_$*.spef HANDOFF_SDC=$(LANE_SDC_FUNC) HANDOFF_BLOCK=$(TILE) \
	HANDOFF_LOADS_MAX=$(HANDOFF_WORK)/$(TILE).loads_max.$* HANDOFF_LOADS_MIN=$(HANDOFF_WORK)/$(TILE).loads_min.$* \
	$(call run_sta,flow/handoff/block_loads.tcl,$(HANDOFF_WORK)/logs/tile.loads.$*.log)
	cat $(call handoff_model_sdc,$(TILE),func) $(HANDOFF_WORK)/$(TILE).loads_max.$* > $(HANDOFF_WORK)/$(TILE).lane_max.$*.sdc
	cat $(call handoff_model_sdc,$(TILE),func) $(HANDOFF_WORK)/$(TILE).loads_min.$* > $(HANDOFF_WORK)/$(TILE).lane_min.$*.sdc

HANDOFF_LOADS := lane_max lane_min
handoff_loads_readback = $(call readback_sessions,tile.$(1),$(TILE),$(2),$(HANDOFF_TILE)/$(TILE)_$(2).lib,\
	$(HANDOFF_WORK)/$(TILE).$(1).$(2).sdc,$(call handoff_cells,$(2)),$(HANDOFF_TILE)/$(TILE).v,$(HANDOFF_TILE)/$(TILE)_$(2).spef)

$(foreach loads,$(HANDOFF_LOADS),$(foreach corner,$(HANDOFF_COMPARED_CORNERS),\
	$(eval $(call handoff_loads_readback,$(loads),$(corner)))))

# VIEWS AND READ-BACK
# The copies come first, so that they are taken from build/ together.
HANDOFF_INPUTS := $(HANDOFF_TILE)/$(TILE).gds $(HANDOFF_TILE)/$(TILE).lef $(HANDOFF_TILE)/$(TILE).v \
	$(HANDOFF_LANE)/$(LANE).gds $(HANDOFF_WORK)/$(LANE).top.v $(HANDOFF_WORK)/$(LANE).odb \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TILE)/$(TILE)_$(corner).lib $(HANDOFF_TILE)/$(TILE)_$(corner).spef \
		$(HANDOFF_LANE)/$(LANE)_$(corner).spef)

handoff_views = $(HANDOFF_$(1))/$($(1)).gds $(HANDOFF_$(1))/$($(1)).lef $(HANDOFF_$(1))/$($(1)).v \
	$(HANDOFF_$(1))/$($(1)).scan.stil \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_$(1))/$($(1))_$(corner).lib $(HANDOFF_$(1))/$($(1))_$(corner).spef \
		$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_$(1))/$($(1)).$(mode).$(corner).sdc)) \
	$(foreach corner,$(HANDOFF_COMPARED_CORNERS),$(HANDOFF_$(1))/$($(1))_shift_$(corner).lib)
HANDOFF_VIEWS := $(call handoff_views,TILE) $(call handoff_views,LANE)

# readback_pairs(case, labels)
readback_pairs = $(foreach corner,$(HANDOFF_COMPARED_CORNERS),--pair $(2)$(corner) \
	$(HANDOFF_WORK)/$(1).netlist.$(corner).figures $(HANDOFF_WORK)/$(1).model.$(corner).figures)
handoff_pairs = $(foreach mode,$(HANDOFF_MODES),$(call readback_pairs,$(1).$(mode),$(mode)_))
handoff_loads_pairs = $(foreach loads,$(HANDOFF_LOADS),$(call readback_pairs,tile.$(loads),$(loads)_))
handoff_sdc_pairs = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	--pair $(mode)_$(corner) $(HANDOFF_WORK)/$(1).$(mode).$(corner).project $(HANDOFF_WORK)/$(1).$(mode).$(corner).standalone))
HANDOFF_READBACK_CASES := $(foreach level,tile lane,$(foreach mode,$(HANDOFF_MODES),$(level).$(mode))) \
	$(foreach loads,$(HANDOFF_LOADS),tile.$(loads))
HANDOFF_FIGURES := $(foreach case,$(HANDOFF_READBACK_CASES),$(foreach corner,$(HANDOFF_COMPARED_CORNERS),\
		$(HANDOFF_WORK)/$(case).netlist.$(corner).figures $(HANDOFF_WORK)/$(case).model.$(corner).figures)) \
	$(foreach level,tile lane,$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
		$(HANDOFF_WORK)/$(level).$(mode).$(corner).project $(HANDOFF_WORK)/$(level).$(mode).$(corner).standalone)))

# Differences of the lane's read-back that are explained, each with its bound and its reason.
HANDOFF_ALLOWANCES := flow/handoff/allowances.txt

# Every comparison runs, and the goal fails if any of them does.
handoff: $(HANDOFF_FLOWS) $(HANDOFF_INPUTS) $(HANDOFF_VIEWS) $(HANDOFF_FIGURES) $(HANDOFF_ALLOWANCES)
	failed=0; \
	$(PYTHON) scripts/handoff_compare.py --report $(HANDOFF)/layout_tile.rpt layout --layer-map $(HANDOFF_LAYER_MAP) \
		--lef $(HANDOFF_TILE)/$(TILE).lef --gds $(HANDOFF_TILE)/$(TILE).gds || failed=1; \
	$(PYTHON) scripts/handoff_compare.py --report $(HANDOFF)/layout_lane.rpt layout --layer-map $(HANDOFF_LAYER_MAP) \
		--lef $(HANDOFF_LANE)/$(LANE).lef --gds $(HANDOFF_LANE)/$(LANE).gds || failed=1; \
	$(PYTHON) scripts/handoff_compare.py --report $(HANDOFF)/liberty_tile.rpt timing $(call handoff_pairs,tile) || failed=1; \
	$(PYTHON) scripts/handoff_compare.py --report $(HANDOFF)/liberty_tile_lane_loads.rpt timing $(handoff_loads_pairs) \
		|| failed=1; \
	$(PYTHON) scripts/handoff_compare.py --report $(HANDOFF)/liberty_lane.rpt timing $(call handoff_pairs,lane) \
		--allow $(HANDOFF_ALLOWANCES) || failed=1; \
	$(PYTHON) scripts/handoff_compare.py --report $(HANDOFF)/sdc_tile.rpt sdc $(call handoff_sdc_pairs,tile) || failed=1; \
	$(PYTHON) scripts/handoff_compare.py --report $(HANDOFF)/sdc_lane.rpt sdc $(call handoff_sdc_pairs,lane) || failed=1; \
	for level in tile lane; do for corner in $(HANDOFF_COMPARED_CORNERS); do \
		awk -v level=$$level -v corner=$$corner '$$1 == "port" && $$2 == "scan_en" {printf \
			"%s scan_en in shift mode at %s: setup %.1f ps, hold %.1f ps\n", level, corner, $$5 - $$6, -$$7}' \
			$(HANDOFF_WORK)/$$level.shift.netlist.$$corner.figures; \
	done; done; \
	$(SCAN_VIEW_CHECK) || failed=1; \
	ls -l $(HANDOFF_TILE) $(HANDOFF_LANE); \
	exit $$failed

handoff-from-build:
	$(MAKE) --no-print-directory handoff HANDOFF_FLOWS= $(addprefix -o ,$(HANDOFF_FLOW_FILES))

# JOINT INPUTS
# The evidence behind the apb_pwdata and apb_paddr allowances, at SS, TT and FF: each APB write-data and
# address input's hold time in the lane's model session with joint inputs on and off, beside
# OpenSTA's for the netlist.
HANDOFF_JOINT_REPORTS := $(foreach corner,$(HANDOFF_COMPARED_CORNERS),$(HANDOFF)/joint_inputs_$(corner).rpt)

$(HANDOFF)/joint_inputs_%.rpt: $(HANDOFF_WORK)/$(LANE).odb $(call handoff_model_sdc,$(LANE),func) flow/handoff/joint_inputs.tcl \
		flow/handoff/layout_session.tcl \
		$(HANDOFF_LANE)/$(LANE)_%.spef $(HANDOFF_TILE)/$(TILE)_%.lib $(HANDOFF_WORK)/lane.func.netlist.%.figures
	$(call lane_model,func,$*) HANDOFF_REPORT=$@ HANDOFF_NETLIST_FIGURES=$(HANDOFF_WORK)/lane.func.netlist.$*.figures \
	$(call run_timing,flow/handoff/joint_inputs.tcl,$(HANDOFF_WORK)/logs/joint_inputs_$*.log)
	tail -1 $@

handoff-joint-inputs: $(HANDOFF_JOINT_REPORTS)

# PIN TABLE
# The lane's pins by edge, layer and track, for the integration notes, from the hand-off LEF and
# the tracks of the final DEF.
HANDOFF_PIN_TABLE := doc/integration_pins.rst

handoff-pins: $(HANDOFF_LANE)/$(LANE).lef scripts/handoff_pin_table.py
	$(PYTHON) scripts/handoff_pin_table.py --lef $< --def $(LANE_RELEASE).def --out $(HANDOFF_PIN_TABLE)

.PHONY: handoff handoff-from-build handoff-pins handoff-joint-inputs
