# WORKLOAD POWER
# Sign-off's power check on the built layouts with each bench run that keeps every tile busy,
# beside the virus power of the sign-off runs, which must bound them all. The tile runs first
# because each tile in the lane counts with the power of the tile's run of the same workload. The
# tile's run also takes lvs, because the lane takes a tile run's power only from a report that
# lists the tile's GDS among its inputs.
POWER_THREADS ?= 4
POWER_WORKLOADS := typical extremes loop_k0 loop_k7
POWER_TILE_CHECKS := power,lvs

# power_run(configuration, workload, checks, run folder)
# The log sits beside the run folder, which sign-off empties first.
define power_run
	signoff run $(1) -D workload=$(2) --only $(3) -j $(POWER_THREADS) --out $(4) > $(4).out 2>&1 \
		|| { tail -20 $(4).out; exit 1; }
	tail -1 $(4).out | grep -Eq '^SIGNOFF (PASS|PARTIAL) ' || { tail -20 $(4).out; exit 1; }
	grep -Eq '^PASS +power ' $(4).out || { grep -E -A6 '^[A-Z/]+ +power ' $(4).out; exit 1; }
	grep -E 'counts with' $(4).out || true
	sed -n 's/^figures:.*power_mw=\([0-9.e+-]*\).*/$(notdir $(4)): \1 mW/p' $(4).out | grep . \
		|| { echo "$(4).out gives no power_mw" >&2; exit 1; }
endef

# The lane's run must count every tile with the tile run's total, as sign-off's note gives it. It
# falls back to the tile's Liberty, which states no power, when the tile's report does not list
# the GDS that the lane reads.
POWER_TILE_COUNTED = import json, sys; \
	tile = json.load(open(sys.argv[1]))["figures"]["power_mw"]; \
	note = "each $(TILE) counts with the %.4g mW of its own run" % tile; \
	sys.exit(0 if note in open(sys.argv[2]).read() else "$(LANE): the tiles do not count with %.4g mW" % tile)

define power_workload
power-$(1):
	$$(call power_run,signoff/$(TILE).toml,$(1),$$(POWER_TILE_CHECKS),build/signoff/$(TILE)_$(1))
	$$(call power_run,signoff/$(LANE).toml,$(1),power,build/signoff/$(LANE)_$(1))
	$$(PYTHON) -c '$$(POWER_TILE_COUNTED)' build/signoff/$(TILE)_$(1)/report.json build/signoff/$(LANE)_$(1).out

.PHONY: power-$(1)
endef

$(foreach workload,$(POWER_WORKLOADS),$(eval $(call power_workload,$(workload))))

# Every workload's power against the virus power of the sign-off runs, level by level.
power-workloads: $(foreach workload,$(POWER_WORKLOADS),power-$(workload))
	$(PYTHON) scripts/power_bound.py --virus build/signoff/$(TILE) \
		$(foreach workload,$(POWER_WORKLOADS),build/signoff/$(TILE)_$(workload))
	$(PYTHON) scripts/power_bound.py --virus build/signoff/$(LANE) \
		$(foreach workload,$(POWER_WORKLOADS),build/signoff/$(LANE)_$(workload))

.PHONY: power-workloads

# CLOCK-ONLY POWER
# One timer session at TT for each level, with every data net held still and only the clocks
# running. The lane counts its tiles with the tile's session, since the tile's view states no power.
CLOCK_POWER_BUILD := build/clock_power
CLOCK_POWER_THREADS ?= 4
CLOCK_POWER_TILE_NETLIST ?= $(TILE_BUILD)/13_final.v
CLOCK_POWER_LANE_NETLIST ?= $(LANE_RELEASE).v
CLOCK_POWER_TILE_SPEF ?= build/signoff/$(TILE)/parasitics/TT.spef
CLOCK_POWER_LANE_SPEF ?= build/signoff/$(LANE)/parasitics/TT.spef
CLOCK_POWER_TILE_VIEW ?= $(LANE_TILE_TT_LIB)

# Each held net is taken as high half of the time, because the flops' clock-pin power depends
# on the state of D, SI and QN. All nets low gives 0.57 mW less in each tile.
CLOCK_POWER_DUTY ?= 0.5

# clock_power_session(level, top, netlist, SPEF, SDC, Liberty files, block cells)
define clock_power_session
	mkdir -p $(CLOCK_POWER_BUILD)
	rm -f $(CLOCK_POWER_BUILD)/$(1).rpt
	CLOCK_POWER_TOP=$(2) CLOCK_POWER_NETLIST=$(strip $(3)) CLOCK_POWER_SPEF=$(strip $(4)) \
	CLOCK_POWER_SDC=$(strip $(5)) CLOCK_POWER_LIBS='$(strip $(6))' CLOCK_POWER_BLOCKS='$(7)' \
	CLOCK_POWER_DUTY=$(CLOCK_POWER_DUTY) \
	CLOCK_POWER_REPORT=$(CLOCK_POWER_BUILD)/$(1).rpt \
	sta -no_splash -exit -threads $(CLOCK_POWER_THREADS) scripts/clock_power.tcl > $(CLOCK_POWER_BUILD)/$(1).log 2>&1 \
		|| { grep -v '^Warning' $(CLOCK_POWER_BUILD)/$(1).log | tail -20; exit 1; }
	test -s $(CLOCK_POWER_BUILD)/$(1).rpt || { echo "clock power FAIL: $(1) wrote no report" >&2; exit 1; }
endef

CLOCK_POWER_TILE = $(call clock_power_session,tile,$(TILE),$(CLOCK_POWER_TILE_NETLIST),\
	$(CLOCK_POWER_TILE_SPEF),$(TILE_SDC_FUNC),$(TILE_TT_LIBS))
CLOCK_POWER_LANE = $(call clock_power_session,lane,$(LANE),$(CLOCK_POWER_LANE_NETLIST),\
	$(CLOCK_POWER_LANE_SPEF),$(LANE_SDC_FUNC),$(TILE_TT_LIBS) $(CLOCK_POWER_TILE_VIEW),$(TILE))

clock-power-tile:
	$(CLOCK_POWER_TILE)

clock-power-lane: $(CLOCK_POWER_TILE_VIEW)
	$(CLOCK_POWER_LANE)

# The sessions run one after the other to keep within CLOCK_POWER_THREADS under make -j.
clock-power: $(CLOCK_POWER_TILE_VIEW)
	rm -f $(CLOCK_POWER_BUILD)/clock_power.json
	$(CLOCK_POWER_TILE)
	$(CLOCK_POWER_LANE)
	$(PYTHON) scripts/clock_power.py --tile $(CLOCK_POWER_BUILD)/tile.rpt --lane $(CLOCK_POWER_BUILD)/lane.rpt \
		--tiles 8 --json $(CLOCK_POWER_BUILD)/clock_power.json

.PHONY: clock-power clock-power-tile clock-power-lane
