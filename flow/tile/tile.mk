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
# The first flavour gives the flops and the clock buffers.
TILE_VTS ?= R L
tile_libs = $(foreach vt,$(TILE_VTS),\
	$(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz)
TILE_SS_LIBS := $(strip $(call tile_libs,SS))
TILE_FF_LIBS := $(strip $(call tile_libs,FF))
TILE_LEFS := $(foreach vt,$(TILE_VTS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# Flops without a scan twin (DFFHQx4, falling edge, set and reset), latches, the scan flops
# that the swap places, and the platform's weak and hold-only sizes.
TILE_DONT_USE := DFFHQx4_* DFFL* DFFASR* DHL* DLL* SDF* *x1p*_ASAP7* *xp*_ASAP7*

export PLATFORM_DIR TILE_SS_LIBS TILE_FF_LIBS TILE_LEFS TILE_BUILD TILE_DONT_USE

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
$(eval $(call tile_stage,7_scan_stitch,scan_stitch,$(TILE_BUILD)/6_global_place.odb))
$(eval $(call tile_stage,8_place,place,$(TILE_BUILD)/7_scan_stitch.odb))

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

TILE_TT_LIBS := $(strip $(call tile_libs,TT))

$(TILE_VIEWS)/$(TILE)_ss.lib $(TILE_VIEWS)/$(TILE).lef &: $(TILE_BUILD)/8_place.odb $(TILE_VIEW_SDC) $(TILE_FLOW)/views.tcl
	STAGE_IN=$< TILE_SDC=$(TILE_VIEW_SDC) VIEW_CORNER=ss VIEW_LIBS='$(TILE_SS_LIBS)' VIEW_LEF=$(TILE_VIEWS)/$(TILE).lef \
	VIEW_LIB=$(TILE_VIEWS)/$(TILE)_ss.lib $(call run_layout,$(TILE_FLOW)/views.tcl,$(TILE_BUILD)/logs/views_ss.log)

$(TILE_VIEWS)/$(TILE)_ff.lib: $(TILE_BUILD)/8_place.odb $(TILE_VIEW_SDC) $(TILE_FLOW)/views.tcl
	STAGE_IN=$< TILE_SDC=$(TILE_VIEW_SDC) VIEW_CORNER=ff VIEW_LIBS='$(TILE_FF_LIBS)' VIEW_LIB=$@ \
	$(call run_layout,$(TILE_FLOW)/views.tcl,$(TILE_BUILD)/logs/views_ff.log)

# The typical view is for sign-off's power figures.
$(TILE_VIEWS)/$(TILE)_tt.lib: $(TILE_BUILD)/8_place.odb $(TILE_VIEW_SDC) $(TILE_FLOW)/views.tcl
	STAGE_IN=$< TILE_SDC=$(TILE_VIEW_SDC) VIEW_CORNER=tt VIEW_LIBS='$(TILE_TT_LIBS)' VIEW_LIB=$@ \
	$(call run_layout,$(TILE_FLOW)/views.tcl,$(TILE_BUILD)/logs/views_tt.log)

# GLOBAL ROUTE
$(eval $(call tile_stage,9_global_route,global_route,$(TILE_BUILD)/8_place.odb))

# TARGETS
synth-tile: $(TILE_NETLIST)
	$(PYTHON) scripts/slvt_share.py $(TILE_NETLIST)

place-tile: $(TILE_BUILD)/reports/timing.rpt $(TILE_BUILD)/reports/placement.png

tile-views: $(TILE_VIEWS)/$(TILE).lef $(TILE_VIEWS)/$(TILE)_ss.lib $(TILE_VIEWS)/$(TILE)_ff.lib $(TILE_VIEWS)/$(TILE)_tt.lib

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

signoff-tile: place-tile
	signoff run $(TILE_SIGNOFF)

clean-tile:
	rm -rf $(TILE_BUILD) $(TILE_CI_BUILD)

CI_TARGETS += ci-tile
EARLY_TARGETS += early-tile
CHECK_TARGETS += checks-tile
SIGNOFF_TARGETS += signoff-tile

.PHONY: synth-tile place-tile tile-views grt-tile ci-tile early-tile checks-tile signoff-tile clean-tile
