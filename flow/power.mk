# TYPICAL POWER
# Sign-off's power check on the released layouts with the typical workload, beside the signed-off
# virus power. The tile runs first because each tile in the lane counts with the power of the
# tile's typical run. The tile's run also takes lvs, because the lane takes a tile run's power only
# from a report that lists the tile's GDS among its inputs.
POWER_THREADS ?= 4
POWER_TILE_CHECKS := power,lvs
POWER_TILE_RUN := build/signoff/$(TILE)_typical
POWER_LANE_RUN := build/signoff/$(LANE)_typical

# power_run(configuration, checks, run folder)
# The log sits beside the run folder, which sign-off empties first.
define power_run
	signoff run $(1) -D workload=typical --only $(2) -j $(POWER_THREADS) --out $(3) > $(3).out 2>&1 \
		|| { tail -20 $(3).out; exit 1; }
	tail -1 $(3).out | grep -Eq '^SIGNOFF (PASS|PARTIAL) ' || { tail -20 $(3).out; exit 1; }
	grep -Eq '^PASS +power ' $(3).out || { grep -E -A6 '^[A-Z/]+ +power ' $(3).out; exit 1; }
	grep -E 'counts with' $(3).out || true
	sed -n 's/^figures:.*power_mw=\([0-9.e+-]*\).*/$(notdir $(3)): \1 mW/p' $(3).out | grep . \
		|| { echo "$(3).out gives no power_mw" >&2; exit 1; }
endef

# The lane's run must count every tile with the tile run's total, as sign-off's note gives it. It
# falls back to the tile's Liberty, which states no power, when the tile's report does not list
# the GDS that the lane reads.
POWER_TILE_COUNTED = import json, sys; \
	tile = json.load(open(sys.argv[1]))["figures"]["power_mw"]; \
	note = "each $(TILE) counts with the %.4g mW of its own run" % tile; \
	sys.exit(0 if note in open(sys.argv[2]).read() else "$(LANE): the tiles do not count with %.4g mW" % tile)

power-typical:
	$(call power_run,signoff/$(TILE).toml,$(POWER_TILE_CHECKS),$(POWER_TILE_RUN))
	$(call power_run,signoff/$(LANE).toml,power,$(POWER_LANE_RUN))
	$(PYTHON) -c '$(POWER_TILE_COUNTED)' $(POWER_TILE_RUN)/report.json $(POWER_LANE_RUN).out

.PHONY: power-typical
