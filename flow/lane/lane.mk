# LANE LEVEL
LANE := kkr_lane
LANE_BUILD ?= build/lane
LANE_FLOW := flow/lane

# RTL
# The tile is a hardened block: its Liberty stands for it, so its own units stay out of the
# lane's synthesis. Units that both levels use are read once.
LANE_TILE_UNITS := kkr_tile kkr_intensity kkr_normalizer kkr_log_sqrt kkr_quadratic kkr_delay_line \
	kkr_window kkr_hilbert kkr_theta kkr_nco_phase kkr_sincos kkr_field kkr_pass_through kkr_valid_pipeline
LANE_SOURCES := $(TILE_RTL_PACKAGES) \
	$(filter-out $(TILE_RTL_PACKAGES) $(foreach unit,$(LANE_TILE_UNITS),rtl/$(unit).sv),$(sort $(wildcard rtl/*.sv)))

# BASE RTL
# The lane is laid out from the RTL of release 1.2, the base that a metal-only ECO changes
# (FUNCTIONAL ECO below). Its files come from release 1.2's commit, in a folder named by it.
LANE_BASE_COMMIT := 8a4521d
LANE_BASE_RTL := $(LANE_BUILD)/base_rtl_$(LANE_BASE_COMMIT)
LANE_RTL := $(addprefix $(LANE_BASE_RTL)/,$(LANE_SOURCES))

$(LANE_RTL) &:
	rm -rf $(LANE_BASE_RTL)
	mkdir -p $(LANE_BASE_RTL)
	git archive $(LANE_BASE_COMMIT) rtl | tar -x -C $(LANE_BASE_RTL)
	for file in $(LANE_RTL); do test -f $$file || { echo "no $$file at $(LANE_BASE_COMMIT)" >&2; exit 1; }; done

# CONSTRAINTS
LANE_SDC_FUNC := constraints/$(LANE).func.sdc
LANE_SDC_SHIFT := constraints/$(LANE).shift.sdc
LANE_SDC_ALL := $(LANE_SDC_FUNC) $(LANE_SDC_SHIFT) constraints/$(LANE).common.sdc

# TILE VIEWS
# All three come from the tile's flow (make tile-views).
LANE_TILE_LEF ?= $(TILE_VIEWS)/$(TILE).lef
LANE_TILE_SS_LIB ?= $(TILE_VIEWS)/$(TILE)_ss.lib
LANE_TILE_FF_LIB ?= $(TILE_VIEWS)/$(TILE)_ff.lib
LANE_TILE_TT_LIB ?= $(TILE_VIEWS)/$(TILE)_tt.lib

# Sign-off's configuration still names the typical view in the lane's folder.
LANE_SIGNOFF_TT_LIB := $(LANE_BUILD)/views/$(TILE)_tt.lib

$(LANE_SIGNOFF_TT_LIB): $(LANE_TILE_TT_LIB)
	mkdir -p $(@D)
	cp $< $@

# LIBRARIES
# The top's cells come from the same flavours as the tile's. The tile's view comes last.
LANE_SS_LIBS := $(TILE_SS_LIBS) $(LANE_TILE_SS_LIB)
LANE_FF_LIBS := $(TILE_FF_LIBS) $(LANE_TILE_FF_LIB)
LANE_TT_LIBS := $(TILE_TT_LIBS) $(LANE_TILE_TT_LIB)
LANE_LEFS := $(TILE_LEFS) $(LANE_TILE_LEF)
LANE_DONT_USE := $(TILE_DONT_USE)

export LANE_BUILD

LANE_FINAL := $(LANE_BUILD)/12_final

# The released lane is the base with the functional ECO (FUNCTIONAL ECO below): sign-off, the own
# checks and the hand-off read it.
LANE_ECO := build/lane_eco
LANE_ECO_NETLIST := $(LANE_ECO)/synth/$(LANE).v
LANE_ECO_FINAL := $(LANE_ECO)/14_final
LANE_ECO_GDS := $(LANE_ECO)/$(LANE).gds
LANE_RELEASE := $(LANE_ECO_FINAL)
LANE_RELEASE_GDS := $(LANE_ECO_GDS)

# SYNTHESIS
LANE_NETLIST := $(LANE_BUILD)/synth/$(LANE).v

$(LANE_NETLIST): $(LANE_RTL) $(LANE_SDC_ALL) $(LANE_TILE_SS_LIB) tools/synth.tcl
	$(call synthesize,$(LANE),$(LANE_RTL),$(LANE_SDC_FUNC),$@,$(LANE_BUILD)/synth,$(LANE_SS_LIBS),$(LANE_DONT_USE))

# LAYOUT STAGES
# lane_stage(stage, script, previous database)
LANE_STAGE_DEPS := $(LANE_FLOW)/settings.tcl $(LANE_FLOW)/m7_landings.tcl $(LANE_FLOW)/common.tcl tools/layout_options.tcl \
	$(LANE_SDC_ALL) $(LANE_TILE_LEF) $(LANE_TILE_SS_LIB)

define lane_stage
$(LANE_BUILD)/$(1).odb: $(LANE_FLOW)/$(2).tcl $(3) $(LANE_STAGE_DEPS)
	mkdir -p $(LANE_BUILD)/logs $(LANE_BUILD)/reports
	STAGE_IN=$(3) STAGE_OUT=$$@ LANE_SDC=$(LANE_SDC_FUNC) LANE_NETLIST=$(LANE_NETLIST) \
	LANE_LEFS='$(LANE_LEFS)' LANE_LIBS='$(LANE_SS_LIBS)' LANE_DONT_USE='$(LANE_DONT_USE)' \
	LANE_SS_LIBS='$(LANE_SS_LIBS)' LANE_FF_LIBS='$(LANE_FF_LIBS)' LANE_TT_LIBS='$(LANE_TT_LIBS)' \
	$$(call run_layout,$(LANE_FLOW)/$(2).tcl,$(LANE_BUILD)/logs/$(1).log)
endef

$(eval $(call lane_stage,1_floorplan,floorplan,$(LANE_NETLIST)))
$(eval $(call lane_stage,2_pins,pins,$(LANE_BUILD)/1_floorplan.odb))
$(eval $(call lane_stage,3_pdn,pdn,$(LANE_BUILD)/2_pins.odb))
$(eval $(call lane_stage,4_scan_swap,scan_swap,$(LANE_BUILD)/3_pdn.odb))
$(eval $(call lane_stage,5_global_place,global_place,$(LANE_BUILD)/4_scan_swap.odb))
$(eval $(call lane_stage,5_spares,spares,$(LANE_BUILD)/5_global_place.odb))
$(eval $(call lane_stage,6_scan_stitch,scan_stitch,$(LANE_BUILD)/5_spares.odb))
$(eval $(call lane_stage,7_place,place,$(LANE_BUILD)/6_scan_stitch.odb))
$(eval $(call lane_stage,8_global_route,global_route,$(LANE_BUILD)/7_place.odb))

# CLOCK TREE, ROUTE, FILL AND FINAL
# The tree starts from the placement as repaired on the global routes.
$(eval $(call lane_stage,9_cts,cts,$(LANE_BUILD)/8_global_route.odb))
$(eval $(call lane_stage,10_route,route,$(LANE_BUILD)/9_cts.odb))
$(eval $(call lane_stage,10_eco,eco,$(LANE_BUILD)/10_route.odb))
$(eval $(call lane_stage,11_fill,fill,$(LANE_BUILD)/10_eco.odb))
$(eval $(call lane_stage,12_final,final,$(LANE_BUILD)/11_fill.odb))

$(LANE_BUILD)/9_cts.odb $(LANE_BUILD)/10_route.odb $(LANE_BUILD)/10_eco.odb $(LANE_BUILD)/12_final.odb: $(LANE_TILE_FF_LIB)
# The final stage writes these beside its database. The empty recipe makes make look at them again
# once the stage has run, so that the GDS and sign-off's inputs follow a new database.
$(LANE_FINAL).def $(LANE_FINAL).v $(LANE_FINAL).spef: $(LANE_FINAL).odb ;

# CLOCK REPORT
# Register clock pins of the top and the tiles' clk pins at SS, TT and FF on the extracted SPEF.
$(LANE_BUILD)/reports/clock_final.rpt: $(LANE_FINAL).odb $(LANE_FLOW)/clock_report.tcl $(LANE_STAGE_DEPS)
	STAGE_IN=$< CLOCK_SPEF=$(LANE_FINAL).spef LANE_SDC=$(LANE_SDC_FUNC) LANE_LEFS='$(LANE_LEFS)' LANE_LIBS='$(LANE_SS_LIBS)' \
	LANE_SS_LIBS='$(LANE_SS_LIBS)' LANE_FF_LIBS='$(LANE_FF_LIBS)' LANE_TT_LIBS='$(LANE_TT_LIBS)' LANE_DONT_USE='$(LANE_DONT_USE)' \
	$(call run_layout,$(LANE_FLOW)/clock_report.tcl,$(LANE_BUILD)/logs/clock_final.log)
	cat $@

# The guides are set up at the start of global placement.
$(LANE_BUILD)/5_global_place.odb: $(LANE_FLOW)/guides.tcl
$(LANE_BUILD)/5_spares.odb: flow/spares.tcl

$(LANE_BUILD)/reports/timing.rpt: $(LANE_BUILD)/7_place.odb $(LANE_FLOW)/report.tcl $(LANE_STAGE_DEPS)
	STAGE_IN=$< LANE_SDC=$(LANE_SDC_FUNC) LANE_LEFS='$(LANE_LEFS)' LANE_LIBS='$(LANE_SS_LIBS)' LANE_DONT_USE='$(LANE_DONT_USE)' \
	$(call run_layout,$(LANE_FLOW)/report.tcl,$(LANE_BUILD)/logs/report.log)
	cat $(LANE_BUILD)/reports/summary.rpt

# PICTURES
# The layout tool draws nothing, so the pictures come from OpenROAD on the DEFs.
$(LANE_BUILD)/reports/grid.png: $(LANE_BUILD)/3_pdn.odb $(LANE_FLOW)/picture.tcl
	QT_QPA_PLATFORM=offscreen STAGE_DEF=$(LANE_BUILD)/3_pdn.def PICTURE=$@ PICTURE_VIEW=grid \
	LANE_LEFS='$(LANE_LEFS)' openroad -no_splash -exit -threads 2 $(LANE_FLOW)/picture.tcl > $(LANE_BUILD)/logs/grid_picture.log 2>&1

$(LANE_BUILD)/reports/placement.png: $(LANE_BUILD)/7_place.odb $(LANE_FLOW)/picture.tcl
	QT_QPA_PLATFORM=offscreen STAGE_DEF=$(LANE_BUILD)/7_place.def PICTURE=$@ PICTURE_VIEW=cells \
	LANE_LEFS='$(LANE_LEFS)' openroad -no_splash -exit -threads 2 $(LANE_FLOW)/picture.tcl > $(LANE_BUILD)/logs/picture.log 2>&1

$(LANE_BUILD)/reports/row.png: $(LANE_BUILD)/7_place.odb $(LANE_FLOW)/picture.tcl
	QT_QPA_PLATFORM=offscreen STAGE_DEF=$(LANE_BUILD)/7_place.def PICTURE=$@ PICTURE_VIEW=row \
	LANE_LEFS='$(LANE_LEFS)' openroad -no_splash -exit -threads 2 $(LANE_FLOW)/picture.tcl > $(LANE_BUILD)/logs/row_picture.log 2>&1

$(LANE_BUILD)/reports/strip.png: $(LANE_BUILD)/7_place.odb $(LANE_FLOW)/picture.tcl
	QT_QPA_PLATFORM=offscreen STAGE_DEF=$(LANE_BUILD)/7_place.def PICTURE=$@ PICTURE_VIEW=strip \
	LANE_LEFS='$(LANE_LEFS)' openroad -no_splash -exit -threads 2 $(LANE_FLOW)/picture.tcl > $(LANE_BUILD)/logs/strip_picture.log 2>&1

# The routed lane, whole and its centre, and its clock nets, for the README and the integration notes.
$(LANE_BUILD)/reports/routed.png $(LANE_BUILD)/reports/routed_middle.png $(LANE_BUILD)/reports/clock.png: $(LANE_BUILD)/reports/%.png: $(LANE_FINAL).def $(LANE_FLOW)/picture.tcl
	QT_QPA_PLATFORM=offscreen STAGE_DEF=$(LANE_FINAL).def PICTURE=$@ PICTURE_VIEW=$* \
	LANE_LEFS='$(LANE_LEFS)' openroad -no_splash -exit -threads 2 $(LANE_FLOW)/picture.tcl > $(LANE_BUILD)/logs/$*_picture.log 2>&1

lane-pictures: $(LANE_BUILD)/reports/routed.png $(LANE_BUILD)/reports/routed_middle.png $(LANE_BUILD)/reports/clock.png
	mkdir -p doc/images
	cp $(LANE_BUILD)/reports/routed.png doc/images/lane_routed.png
	cp $(LANE_BUILD)/reports/routed_middle.png doc/images/lane_routed_middle.png
	cp $(LANE_BUILD)/reports/clock.png doc/images/lane_clock.png

# IR ESTIMATE
# Before placement, from the grid's settings and the tile's supply pins, at the virus power that
# sign-off measured on the release 1.1 layouts (power-02). The tiles draw at their landings as in silicon; sign-off
# draws them in the middle of their M6 pins (--tile-current centre). Without a sign-off run's
# placed power (--top-power) the bands read low.
LANE_TILE_MW ?= 28.78
LANE_TOP_MW ?= 60.7

$(LANE_BUILD)/reports/ir_estimate.json: scripts/ir_estimate.py $(LANE_FLOW)/settings.tcl $(LANE_FLOW)/m7_landings.tcl $(LANE_TILE_LEF)
	mkdir -p $(LANE_BUILD)/reports
	$(PYTHON) scripts/ir_estimate.py --tile-lef $(LANE_TILE_LEF) --tile-mw $(LANE_TILE_MW) --top-mw $(LANE_TOP_MW) \
		--tile-current landings --json $@.tmp --sources $(LANE_BUILD)/reports/power_sources.toml
	mv $@.tmp $@

# GDS
# The final DEF streamed with the platform's layer map, the cells' layouts and the tile's GDS
# merged in as instances. The technology file names the LEFs relative to the DEF's folder.
LANE_GDS := $(LANE_BUILD)/$(LANE).gds
LANE_TILE_GDS ?= $(TILE_BUILD)/$(TILE).gds
LANE_CELL_GDS := $(foreach vt,$(TILE_VTS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
LANE_LYT := $(LANE_BUILD)/gds/$(LANE).lyt

$(LANE_LYT): $(PLATFORM_DIR)/KLayout/asap7.lyt $(LANE_TILE_LEF)
	mkdir -p $(dir $@)
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
		--lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(LANE_LEFS) --reference-dir $(LANE_BUILD)

$(LANE_GDS): $(LANE_FINAL).def $(LANE_LYT) $(LANE_CELL_GDS) $(LANE_TILE_GDS)
	klayout -zz -rd design_name=$(LANE) -rd in_def=$(LANE_FINAL).def -rd in_files="$(LANE_CELL_GDS) $(LANE_TILE_GDS)" \
		-rd seal_file="" -rd out_file=$@ -rd tech_file=$(LANE_LYT) -rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py > $(LANE_BUILD)/logs/gds.log 2>&1 || { tail -20 $(LANE_BUILD)/logs/gds.log; rm -f $@; exit 1; }
	! grep -q "ERROR\|WARN" $(LANE_BUILD)/logs/gds.log || { grep "ERROR\|WARN" $(LANE_BUILD)/logs/gds.log | head; rm -f $@; exit 1; }

# TARGETS
synth-lane: $(LANE_NETLIST)
	$(PYTHON) scripts/slvt_share.py $(LANE_NETLIST)

floorplan-lane: $(LANE_BUILD)/3_pdn.odb $(LANE_BUILD)/reports/grid.png

place-lane: $(LANE_BUILD)/reports/timing.rpt $(LANE_BUILD)/reports/placement.png $(LANE_BUILD)/reports/row.png \
	$(LANE_BUILD)/reports/strip.png

grt-lane: $(LANE_BUILD)/8_global_route.odb
	cat $(LANE_BUILD)/reports/grt_summary.rpt $(LANE_BUILD)/reports/grt_long_nets.rpt
	@awk '$$1 == "overflow" && $$2 > 0 {print "global route left " $$2 " tracks of overflow"; exit 1}' $(LANE_BUILD)/reports/grt_summary.rpt

cts-lane: $(LANE_BUILD)/9_cts.odb
	cat $(LANE_BUILD)/reports/cts_summary.rpt

route-lane: $(LANE_BUILD)/10_route.odb
	cat $(LANE_BUILD)/reports/route_summary.rpt

final-lane: $(LANE_FINAL).odb
	cat $(LANE_BUILD)/reports/final_summary.rpt

clock-lane: $(LANE_BUILD)/reports/clock_final.rpt

gds-lane: $(LANE_GDS)

# Sign-off's configuration names the changed RTL's synthesis (FUNCTIONAL ECO below) and the base's DEF.
signoff-lane: $(LANE_RELEASE_GDS) $(LANE_RELEASE).def $(LANE_FINAL).def $(LANE_ECO_NETLIST)
	signoff run -j $(PNR_THREADS) signoff/$(LANE).toml --out build/signoff/$(LANE) $(SIGNOFF_FLAGS)

ir-estimate: $(LANE_BUILD)/reports/ir_estimate.json

early-lane: $(LANE_BUILD)/6_scan_stitch.odb $(LANE_SIGNOFF_TT_LIB) $(LANE_TILE_FF_LIB)
	signoff run -j $(PNR_THREADS) signoff/$(LANE).toml --early $(LANE_BUILD)/6_scan_stitch.def

# THE BASE'S SIGN-OFF
# The base (spare cells on release 1.2's RTL) is signed off at the commit that records it, on this
# build's tile and base lane, in a worktree of that commit beside this checkout
# (scripts/signoff_base.sh). make signoff judges the released lane, the base with its ECO.
LANE_BASE_SIGNOFF_COMMIT := 1eb2ae9
LANE_BASE_WORKTREE ?= ../$(notdir $(CURDIR))-base-$(LANE_BASE_SIGNOFF_COMMIT)

signoff-base: $(TILE_GDS) $(TILE_FINAL).def tile-views $(LANE_GDS) $(LANE_FINAL).def
	scripts/signoff_base.sh $(LANE_BASE_SIGNOFF_COMMIT) $(LANE_BASE_WORKTREE) $(PNR_THREADS) $(SIGNOFF_FLAGS)

# CI
# CI places only the tile, so the lane's early sign-off reads a netlist synthesized with the tile
# as a black box, and the tile's paths are not judged there.
LANE_CI_BUILD := build/ci/lane
LANE_CI_NETLIST := $(LANE_CI_BUILD)/synth/$(LANE).v

$(LANE_CI_NETLIST): $(LANE_SOURCES) rtl/$(TILE).sv $(LANE_SDC_ALL) tools/synth.tcl
	$(call synthesize,$(LANE),$(LANE_SOURCES) rtl/$(TILE).sv,$(LANE_SDC_FUNC),$@,$(LANE_CI_BUILD)/synth,$(TILE_SS_LIBS),$(LANE_DONT_USE),$(TILE))

ci-lane: $(LANE_CI_NETLIST)
	signoff run -j $(PNR_THREADS) signoff/$(LANE).toml --early $(LANE_CI_NETLIST) --out build/ci/signoff/$(LANE).early

# FUNCTIONAL ECO
# The RTL change of release 1.3 (STATUS.BIAS_RAIL) on the routed base, with the base's spare
# cells only. The patch is found from the changed RTL's synthesis and the base's netlist, and
# mapped onto the spares (scripts/eco). Its files in flow/lane/patch are generated and committed;
# make lane-patch writes them again. The patched lane is built in a folder of its own.
LANE_PATCH := flow/lane/patch

# The change lies in the south band's control units. A spare across the tile row is reached only
# through a 6 um channel, and one in the north band took 120 to 140 um of wire to each of its pins.
LANE_PATCH_SPARES := ^spare_s
LANE_PATCH_FILES := $(LANE_PATCH)/patch.v $(LANE_PATCH)/spare_assignment.csv $(LANE_PATCH)/patch_connections.tcl \
	$(LANE_PATCH)/patch_report.rst

$(LANE_ECO_NETLIST): $(LANE_SOURCES) $(LANE_SDC_ALL) $(LANE_TILE_SS_LIB) tools/synth.tcl
	$(call synthesize,$(LANE),$(LANE_SOURCES),$(LANE_SDC_FUNC),$@,$(LANE_ECO)/synth,$(LANE_SS_LIBS),$(LANE_DONT_USE))

lane-patch: $(LANE_ECO_NETLIST) $(LANE_FINAL).v $(LANE_FINAL).def $(TILE_FINAL).v
	$(MAKE) --no-print-directory spares-lane
	mkdir -p $(LANE_ECO)/patch
	$(PYTHON) scripts/eco/functional_patch.py --base $(LANE_FINAL).v --new $(LANE_ECO_NETLIST) \
		--macro $(TILE)=$(TILE_FINAL).v --spares $(CHECKS_BUILD)/spares/lane.csv --def $(LANE_FINAL).def \
		--spare-pattern '$(LANE_PATCH_SPARES)' \
		--out $(LANE_ECO)/patch > $(LANE_ECO)/patch/patch.log 2>&1 || { tail -20 $(LANE_ECO)/patch/patch.log; exit 1; }
	tail -1 $(LANE_ECO)/patch/patch.log
	mkdir -p $(LANE_PATCH)
	cp $(addprefix $(LANE_ECO)/patch/,$(notdir $(LANE_PATCH_FILES))) $(LANE_PATCH)/

# lane_eco_stage(stage, script, previous database)
define lane_eco_stage
$(LANE_ECO)/$(1).odb: $(LANE_FLOW)/$(2).tcl $(3) $(LANE_STAGE_DEPS) $(LANE_TILE_FF_LIB)
	mkdir -p $(LANE_ECO)/logs $(LANE_ECO)/reports
	LANE_BUILD=$(LANE_ECO) STAGE_IN=$(3) STAGE_OUT=$$@ ECO_PATCH=$(LANE_PATCH)/patch_connections.tcl \
	LANE_SDC=$(LANE_SDC_FUNC) LANE_NETLIST=$(LANE_ECO_NETLIST) \
	LANE_LEFS='$(LANE_LEFS)' LANE_LIBS='$(LANE_SS_LIBS)' LANE_DONT_USE='$(LANE_DONT_USE)' \
	LANE_SS_LIBS='$(LANE_SS_LIBS)' LANE_FF_LIBS='$(LANE_FF_LIBS)' LANE_TT_LIBS='$(LANE_TT_LIBS)' \
	$$(call run_layout,$(LANE_FLOW)/$(2).tcl,$(LANE_ECO)/logs/$(1).log)
endef

$(eval $(call lane_eco_stage,13_patch,patch,$(LANE_FINAL).odb))
$(eval $(call lane_eco_stage,14_final,final,$(LANE_ECO)/13_patch.odb))

$(LANE_ECO)/13_patch.odb: $(LANE_PATCH)/patch_connections.tcl
$(LANE_ECO_FINAL).def $(LANE_ECO_FINAL).v $(LANE_ECO_FINAL).spef: $(LANE_ECO_FINAL).odb ;

# The technology file names the LEFs relative to the DEF's folder, so the patched lane has its own.
$(LANE_ECO)/gds/$(LANE).lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt $(LANE_TILE_LEF)
	mkdir -p $(dir $@)
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
		--lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(LANE_LEFS) --reference-dir $(LANE_ECO)

$(LANE_ECO_GDS): $(LANE_ECO_FINAL).def $(LANE_ECO)/gds/$(LANE).lyt $(LANE_CELL_GDS) $(LANE_TILE_GDS)
	klayout -zz -rd design_name=$(LANE) -rd in_def=$(LANE_ECO_FINAL).def -rd in_files="$(LANE_CELL_GDS) $(LANE_TILE_GDS)" \
		-rd seal_file="" -rd out_file=$@ -rd tech_file=$(LANE_ECO)/gds/$(LANE).lyt -rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py > $(LANE_ECO)/logs/gds.log 2>&1 || { tail -20 $(LANE_ECO)/logs/gds.log; rm -f $@; exit 1; }
	! grep -q "ERROR\|WARN" $(LANE_ECO)/logs/gds.log || { grep "ERROR\|WARN" $(LANE_ECO)/logs/gds.log | head; rm -f $@; exit 1; }

# The patched lane's south band from x = 440 to 740 um, where the patch's spares lie, with the used
# spares and their nets highlighted, for the README. Selections and highlights are drawn only in
# a session with the GUI (offscreen).
LANE_ECO_PICTURE := $(LANE_ECO)/reports/eco_spares.png

$(LANE_ECO_PICTURE): $(LANE_ECO_FINAL).def $(LANE_PATCH)/spare_assignment.csv $(LANE_FLOW)/picture.tcl
	mkdir -p $(@D) $(LANE_ECO)/logs
	QT_QPA_PLATFORM=offscreen STAGE_DEF=$(LANE_ECO_FINAL).def PICTURE=$@ PICTURE_VIEW=eco \
	PICTURE_SPARES=$(LANE_PATCH)/spare_assignment.csv PICTURE_AREA='440 0 740 60' \
	LANE_LEFS='$(LANE_LEFS)' openroad -gui -no_splash -exit -threads 2 $(LANE_FLOW)/picture.tcl > $(LANE_ECO)/logs/eco_picture.log 2>&1 \
		|| { tail -20 $(LANE_ECO)/logs/eco_picture.log; rm -f $@; exit 1; }
	grep "^picture:" $(LANE_ECO)/logs/eco_picture.log

eco-picture: $(LANE_ECO_PICTURE)
	mkdir -p doc/images
	cp $< doc/images/lane_eco_spares.png

eco-lane: $(LANE_ECO_GDS) $(LANE_ECO_FINAL).def $(LANE_ECO_FINAL).v
	cat $(LANE_ECO)/reports/patch_summary.rpt $(LANE_ECO)/reports/final_summary.rpt

clean-lane:
	rm -rf $(LANE_BUILD)/synth $(LANE_BUILD)/logs $(LANE_BUILD)/reports $(LANE_BUILD)/views $(LANE_BUILD)/gds \
		$(LANE_BUILD)/*.odb $(LANE_BUILD)/*.def $(LANE_BUILD)/*.v $(LANE_BUILD)/*.spef $(LANE_BUILD)/*.gds

EARLY_TARGETS += early-lane
SIGNOFF_TARGETS += signoff-lane

.PHONY: cts-lane route-lane final-lane clock-lane gds-lane signoff-lane signoff-base lane-pictures lane-patch eco-lane eco-picture
.PHONY: synth-lane floorplan-lane place-lane grt-lane ir-estimate early-lane ci-lane clean-lane
