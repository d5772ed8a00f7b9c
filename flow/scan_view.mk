# SCAN DESCRIPTION
# STIL views of both levels' chains for test generation, written from the final netlists. The
# check compares every chain with the scan shift simulation of the same level, so make scan-tile
# and scan-lane must have run on the same netlists first.
SCAN_VIEW_TILE ?= $(HANDOFF_TILE)/$(TILE).scan.stil
SCAN_VIEW_LANE ?= $(HANDOFF_LANE)/$(LANE).scan.stil
SCAN_VIEW_REPORT ?= $(HANDOFF)/scan_description.rpt
SCAN_VIEW_TILE_NETLIST ?= $(HANDOFF_TILE)/$(TILE).v
SCAN_VIEW_LANE_NETLIST ?= $(HANDOFF_WORK)/$(LANE).top.v
SCAN_VIEW_SIMULATION ?= $(CHECKS_BUILD)/scan

# The views come from the netlists that the hand-off copies from the flows' final ones.
$(SCAN_VIEW_TILE): $(SCAN_VIEW_TILE_NETLIST) constraints/$(TILE).shift.sdc scripts/scan_description.py scripts/scan_shift.py
	$(PYTHON) scripts/scan_description.py write --top $(TILE) --netlist $(SCAN_VIEW_TILE_NETLIST) \
		--sdc constraints/$(TILE).shift.sdc --out $@

$(SCAN_VIEW_LANE): $(SCAN_VIEW_LANE_NETLIST) $(SCAN_VIEW_TILE_NETLIST) constraints/$(LANE).shift.sdc \
		scripts/scan_description.py scripts/scan_shift.py
	$(PYTHON) scripts/scan_description.py write --top $(LANE) --netlist $(SCAN_VIEW_LANE_NETLIST) \
		--tile $(TILE) --tile-netlist $(SCAN_VIEW_TILE_NETLIST) --sdc constraints/$(LANE).shift.sdc --out $@

# The hand-off runs the same check among its read-backs.
SCAN_VIEW_CHECK = $(PYTHON) scripts/scan_description.py check --report $(SCAN_VIEW_REPORT) \
	--level tile $(SCAN_VIEW_TILE) $(SCAN_VIEW_SIMULATION)/tile \
	--level lane $(SCAN_VIEW_LANE) $(SCAN_VIEW_SIMULATION)/lane

scan-description: $(SCAN_VIEW_TILE) $(SCAN_VIEW_LANE)
	$(SCAN_VIEW_CHECK)

.PHONY: scan-description
