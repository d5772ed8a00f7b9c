# TILE LEVEL
TILE := kkr_tile
TILE_BUILD ?= build/tile
TILE_CI_BUILD := build/ci
TILE_FLOW := flow/tile
TILE_SIGNOFF ?= signoff/$(TILE).toml

# RTL
# Packages first, since the files are read as one compilation unit.
TILE_RTL_PACKAGES := rtl/kkr_pkg.sv rtl/kkr_tables_pkg.sv
TILE_UNITS := kkr_clock_gate kkr_valid_pipeline kkr_intensity kkr_normalizer kkr_quadratic kkr_log_sqrt \
	kkr_delay_line kkr_window kkr_hilbert kkr_nco_phase kkr_theta kkr_sincos kkr_field kkr_pass_through kkr_tile
TILE_RTL := $(TILE_RTL_PACKAGES) $(foreach unit,$(TILE_UNITS),rtl/$(unit).sv)

# CONSTRAINTS
TILE_SDC_FUNC := constraints/$(TILE).func.sdc
TILE_SDC_SHIFT := constraints/$(TILE).shift.sdc
TILE_SDC_ALL := $(TILE_SDC_FUNC) $(TILE_SDC_SHIFT) constraints/$(TILE).common.sdc

# LIBRARIES
# The first flavour gives the flops; the clock tree names its own cells (flow/tile/settings.tcl).
TILE_VTS ?= R L
tile_libs = $(foreach vt,$(TILE_VTS),\
	$(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz)
TILE_SS_LIBS := $(strip $(call tile_libs,SS))
TILE_FF_LIBS := $(strip $(call tile_libs,FF))
TILE_TT_LIBS := $(strip $(call tile_libs,TT))
TILE_LEFS := $(foreach vt,$(TILE_VTS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# Flops without a scan twin (DFFHQx4, falling edge, set and reset), latches, the scan flops
# that the swap places, and the platform's weak and hold-only sizes.
TILE_DONT_USE := DFFHQx4_* DFFL* DFFASR* DHL* DLL* SDF* *x1p*_ASAP7* *xp*_ASAP7*

export PLATFORM_DIR TILE_SS_LIBS TILE_FF_LIBS TILE_TT_LIBS TILE_LEFS TILE_BUILD TILE_DONT_USE

# SYNTHESIS
TILE_NETLIST := $(TILE_BUILD)/synth/$(TILE).v
export TILE_NETLIST

$(TILE_NETLIST): $(TILE_RTL) $(TILE_SDC_ALL) tools/synth.tcl
	$(call synthesize,$(TILE),$(TILE_RTL),$(TILE_SDC_FUNC),$@,$(TILE_BUILD)/synth,$(TILE_SS_LIBS),$(TILE_DONT_USE))

# LAYOUT STAGES
# tile_stage(stage, script, previous database)
TILE_STAGE_DEPS := $(TILE_FLOW)/settings.tcl $(TILE_FLOW)/common.tcl $(TILE_SDC_ALL)

define tile_stage
$(TILE_BUILD)/$(1).odb: $(TILE_FLOW)/$(2).tcl $(3) $(TILE_STAGE_DEPS)
	mkdir -p $(TILE_BUILD)/logs $(TILE_BUILD)/reports
	STAGE_IN=$(3) STAGE_OUT=$$@ TILE_SDC=$(TILE_SDC_FUNC) \
	$$(call run_layout,$(TILE_FLOW)/$(2).tcl,$(TILE_BUILD)/logs/$(1).log)
endef

$(eval $(call tile_stage,1_floorplan,floorplan,$(TILE_NETLIST)))
$(eval $(call tile_stage,2_pins,pins,$(TILE_BUILD)/1_floorplan.odb))
$(eval $(call tile_stage,3_pdn,pdn,$(TILE_BUILD)/2_pins.odb))
$(eval $(call tile_stage,4_scan_swap,scan_swap,$(TILE_BUILD)/3_pdn.odb))
$(eval $(call tile_stage,5_columns,columns,$(TILE_BUILD)/4_scan_swap.odb))
$(eval $(call tile_stage,6_global_place,global_place,$(TILE_BUILD)/5_columns.odb))
$(eval $(call tile_stage,6_spares,spares,$(TILE_BUILD)/6_global_place.odb))
$(eval $(call tile_stage,7_scan_stitch,scan_stitch,$(TILE_BUILD)/6_spares.odb))
$(eval $(call tile_stage,8_place,place,$(TILE_BUILD)/7_scan_stitch.odb))

$(TILE_BUILD)/6_spares.odb: flow/spares.tcl

$(TILE_BUILD)/reports/timing.rpt: $(TILE_BUILD)/8_place.odb $(TILE_FLOW)/report.tcl $(TILE_STAGE_DEPS)
	STAGE_IN=$< TILE_SDC=$(TILE_SDC_FUNC) $(call run_layout,$(TILE_FLOW)/report.tcl,$(TILE_BUILD)/logs/report.log)
	cat $(TILE_BUILD)/reports/summary.rpt

# PICTURE
# The layout tool draws nothing, so the picture comes from OpenROAD on the placed DEF.
$(TILE_BUILD)/reports/placement.png: $(TILE_BUILD)/8_place.odb $(TILE_FLOW)/picture.tcl
	QT_QPA_PLATFORM=offscreen STAGE_DEF=$(TILE_BUILD)/8_place.def PICTURE=$@ \
	openroad -no_splash -exit -threads 2 $(TILE_FLOW)/picture.tcl > $(TILE_BUILD)/logs/picture.log 2>&1

# VIEWS FOR THE LANE
# One session for each corner. The SDC leaves out set_driving_cell, whose slow buffer would
# enter every arc of the model, and the clock uncertainty, which the lane adds on its own paths.
TILE_VIEWS := $(TILE_BUILD)/views
TILE_VIEW_SDC := $(TILE_VIEWS)/$(TILE).views.sdc

$(TILE_VIEW_SDC): $(TILE_SDC_ALL)
	mkdir -p $(TILE_VIEWS)
	{ grep -v '^source constraints' $(TILE_SDC_FUNC); \
	  grep -v '^set_driving_cell\|^set_clock_uncertainty' constraints/$(TILE).common.sdc; } > $@

TILE_FINAL := $(TILE_BUILD)/13_final

# The views are written on sign-off's own extraction of the routed tile. The layout tool's
# extraction leaves out the cut resistances, and views on it were up to 7.5 ps optimistic on
# frm_out at SS against the tile's netlist with sign-off's SPEF (checks-06).
TILE_EXTRACTION := build/signoff/$(TILE)_extraction
TILE_EXTRACTION_SPEF := $(TILE_EXTRACTION)/parasitics/SS.spef

$(TILE_EXTRACTION_SPEF): $(TILE_FINAL).odb $(TILE_FINAL).def $(TILE_FINAL).v $(TILE_BUILD)/$(TILE).gds
	signoff run $(TILE_SIGNOFF) -j $(PNR_THREADS) --only parasitics --out $(TILE_EXTRACTION) > $(TILE_BUILD)/logs/extraction.log 2>&1 \
		|| { tail -20 $(TILE_BUILD)/logs/extraction.log; exit 1; }
	test -f $(TILE_EXTRACTION)/parasitics/FF.spef && test -f $(TILE_EXTRACTION)/parasitics/TT.spef

TILE_VIEW_DEPS := $(TILE_FINAL).odb $(TILE_EXTRACTION_SPEF) $(TILE_VIEW_SDC) $(TILE_FLOW)/views.tcl $(TILE_STAGE_DEPS)

# view_session(corner, libraries, liberty out)
view_session = STAGE_IN=$(TILE_FINAL).odb VIEW_SPEF=$(TILE_EXTRACTION)/parasitics/$(call upper,$(1)).spef \
	TILE_SDC=$(TILE_VIEW_SDC) VIEW_CORNER=$(1) VIEW_LIBS='$(2)' VIEW_LIB=$(3)
upper = $(subst s,S,$(subst f,F,$(subst t,T,$(1))))

$(TILE_VIEWS)/$(TILE)_ss.lib $(TILE_VIEWS)/$(TILE).lef &: $(TILE_VIEW_DEPS)
	$(call view_session,ss,$(TILE_SS_LIBS),$(TILE_VIEWS)/$(TILE)_ss.lib) VIEW_LEF=$(TILE_VIEWS)/$(TILE).lef \
	$(call run_layout,$(TILE_FLOW)/views.tcl,$(TILE_BUILD)/logs/views_ss.log)

$(TILE_VIEWS)/$(TILE)_ff.lib: $(TILE_VIEW_DEPS)
	$(call view_session,ff,$(TILE_FF_LIBS),$@) $(call run_layout,$(TILE_FLOW)/views.tcl,$(TILE_BUILD)/logs/views_ff.log)

# The typical view is for sign-off's power figures.
$(TILE_VIEWS)/$(TILE)_tt.lib: $(TILE_VIEW_DEPS)
	$(call view_session,tt,$(TILE_TT_LIBS),$@) $(call run_layout,$(TILE_FLOW)/views.tcl,$(TILE_BUILD)/logs/views_tt.log)

# GLOBAL ROUTE OF THE PLACEMENT
$(eval $(call tile_stage,9_global_route,global_route,$(TILE_BUILD)/8_place.odb))

# CLOCK TREE, ROUTE, FILL AND FINAL
$(eval $(call tile_stage,10_cts,cts,$(TILE_BUILD)/8_place.odb))
$(eval $(call tile_stage,11_route,route,$(TILE_BUILD)/10_cts.odb))
$(eval $(call tile_stage,11_eco,eco,$(TILE_BUILD)/11_route.odb))
$(eval $(call tile_stage,12_fill,fill,$(TILE_BUILD)/11_eco.odb))
$(eval $(call tile_stage,13_final,final,$(TILE_BUILD)/12_fill.odb))

$(TILE_BUILD)/11_eco.odb: tools/layout_options.tcl

$(TILE_FINAL).def $(TILE_FINAL).v $(TILE_FINAL).spef $(TILE_FINAL).sdc: $(TILE_FINAL).odb ;

# CLOCK REPORT
# Register clock pins only, at SS, TT and FF: after the tree on estimated wires, at the end on
# the extracted ones.
$(TILE_BUILD)/reports/clock_cts.rpt: $(TILE_BUILD)/10_cts.odb scripts/clock_report.tcl $(TILE_STAGE_DEPS)
	STAGE_IN=$< TILE_SDC=$(TILE_SDC_FUNC) CLOCK_REPORT=$@ \
	$(call run_layout,scripts/clock_report.tcl,$(TILE_BUILD)/logs/clock_cts.log)
	cat $@

$(TILE_BUILD)/reports/clock_final.rpt: $(TILE_FINAL).odb scripts/clock_report.tcl $(TILE_STAGE_DEPS)
	STAGE_IN=$< CLOCK_SPEF=$(TILE_FINAL).spef TILE_SDC=$(TILE_SDC_FUNC) CLOCK_REPORT=$@ \
	$(call run_layout,scripts/clock_report.tcl,$(TILE_BUILD)/logs/clock_final.log)
	cat $@

# GDS
# The cells' own layouts are merged as instances, with the platform's layer map, which puts pin
# shapes on datatype 251 and their labels on datatype 2. The technology file is written with
# absolute LEF paths, since the DEF lies elsewhere.
TILE_GDS := $(TILE_BUILD)/$(TILE).gds
TILE_CELL_GDS := $(foreach vt,$(TILE_VTS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
TILE_LYT := $(TILE_BUILD)/gds/$(TILE).lyt

$(TILE_LYT): $(PLATFORM_DIR)/KLayout/asap7.lyt
	mkdir -p $(dir $@)
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
		--lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(TILE_LEFS) --reference-dir $(TILE_BUILD)

$(TILE_GDS): $(TILE_FINAL).def $(TILE_LYT) $(TILE_CELL_GDS)
	klayout -zz -rd design_name=$(TILE) -rd in_def=$(TILE_FINAL).def -rd in_files="$(TILE_CELL_GDS)" \
		-rd seal_file="" -rd out_file=$@ -rd tech_file=$(TILE_LYT) -rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py > $(TILE_BUILD)/logs/gds.log 2>&1 || { tail -20 $(TILE_BUILD)/logs/gds.log; rm -f $@; exit 1; }
	! grep -q "ERROR\|WARN" $(TILE_BUILD)/logs/gds.log || { grep "ERROR\|WARN" $(TILE_BUILD)/logs/gds.log | head; rm -f $@; exit 1; }

# IR FEED POINTS
# The tile's IR run is fed where the lane's M7 straps land on its M6 straps.
TILE_LANDINGS := flow/lane/m7_landings.tcl

ir-sources-tile: $(TILE_FINAL).def $(TILE_LANDINGS) scripts/tile_ir_sources.py
	$(PYTHON) scripts/tile_ir_sources.py --def $(TILE_FINAL).def --landings $(TILE_LANDINGS) --toml $(TILE_SIGNOFF)

# TARGETS
synth-tile: $(TILE_NETLIST)
	$(PYTHON) scripts/slvt_share.py $(TILE_NETLIST)

place-tile: $(TILE_BUILD)/reports/timing.rpt $(TILE_BUILD)/reports/placement.png

tile-views: $(TILE_VIEWS)/$(TILE).lef $(TILE_VIEWS)/$(TILE)_ss.lib $(TILE_VIEWS)/$(TILE)_ff.lib $(TILE_VIEWS)/$(TILE)_tt.lib

cts-tile: $(TILE_BUILD)/10_cts.odb $(TILE_BUILD)/reports/clock_cts.rpt
	cat $(TILE_BUILD)/reports/cts_summary.rpt

route-tile: $(TILE_BUILD)/11_route.odb
	cat $(TILE_BUILD)/reports/route_summary.rpt

final-tile: $(TILE_FINAL).odb $(TILE_BUILD)/reports/clock_final.rpt
	cat $(TILE_BUILD)/reports/final_summary.rpt

gds-tile: $(TILE_GDS)

# Everything that the lane and the tile's sign-off take from the routed tile.
tile-handoff: tile-views $(TILE_GDS) $(TILE_FINAL).v $(TILE_FINAL).spef $(TILE_FINAL).sdc $(TILE_FINAL).def \
		$(TILE_BUILD)/reports/clock_final.rpt
	@ls -l $(TILE_VIEWS)/$(TILE).lef $(TILE_VIEWS)/$(TILE)_*.lib $(TILE_GDS) $(TILE_FINAL).v $(TILE_FINAL).spef \
		$(TILE_FINAL).sdc $(TILE_FINAL).def

grt-tile: $(TILE_BUILD)/9_global_route.odb
	cat $(TILE_BUILD)/reports/grt_summary.rpt

# CI
# Synthesis through global placement and scan stitching in a folder of its own, then the
# equivalence proof, the early sign-off and the own floorplan and Vt checks.
TILE_CI_DEF := $(TILE_CI_BUILD)/7_scan_stitch.def

ci-tile:
	$(MAKE) --no-print-directory TILE_BUILD=$(TILE_CI_BUILD) $(TILE_CI_BUILD)/7_scan_stitch.odb
	$(call prove,$(TILE),$(TILE_RTL),$(TILE_CI_BUILD)/7_scan_stitch.v,$(TILE_CI_BUILD)/equiv,$(TILE_SS_LIBS),scan_en: 0,scan_out,$(TILE_CI_BUILD)/synth)
	signoff run $(TILE_SIGNOFF) --early $(TILE_CI_DEF)
	$(PYTHON) scripts/check_floorplan.py --def $(TILE_CI_DEF) --settings $(TILE_FLOW)/settings.tcl \
		--floorplan-report $(TILE_CI_BUILD)/reports/floorplan.rpt
	$(PYTHON) scripts/slvt_share.py $(TILE_CI_BUILD)/7_scan_stitch.v

early-tile: $(TILE_BUILD)/7_scan_stitch.odb
	signoff run $(TILE_SIGNOFF) --early $(TILE_BUILD)/7_scan_stitch.def

checks-tile: $(TILE_BUILD)/8_place.odb
	$(PYTHON) scripts/check_floorplan.py --def $(TILE_BUILD)/8_place.def --settings $(TILE_FLOW)/settings.tcl \
		--floorplan-report $(TILE_BUILD)/reports/floorplan.rpt
	$(PYTHON) scripts/slvt_share.py $(TILE_BUILD)/8_place.v

signoff-tile: tile-handoff
	signoff run $(TILE_SIGNOFF) -j $(PNR_THREADS) --out build/signoff/$(TILE) $(SIGNOFF_FLAGS)

clean-tile:
	rm -rf $(TILE_BUILD) $(TILE_CI_BUILD)

CI_TARGETS += ci-tile
EARLY_TARGETS += early-tile
CHECK_TARGETS += checks-tile
SIGNOFF_TARGETS += signoff-tile

.PHONY: synth-tile place-tile tile-views grt-tile cts-tile route-tile final-tile gds-tile tile-handoff ir-sources-tile ci-tile early-tile checks-tile signoff-tile clean-tile
