# Release 2.0: the compact outline
#
# Release 1.1's netlist, the same synthesis of the patched sources, laid out
# anew by the flow of pnr.mk on a smaller core, with its own macro slots,
# pins, memory clock lead and feed points (specification, "Compact
# outline"). Every target of the flow runs for 2.0 as compact-TARGET, in a
# make of its own with the settings below; release 1.0's stay the defaults.

COMPACT_DIR ?= $(BUILD)/compact
COMPACT_PNR = $(COMPACT_DIR)/pnr
COMPACT_NETLIST = $(ECO_SYNTH_DIR)/dmsc.v
# 1.6:1 and 451 rows. With the flow's margins the die is 2,748.00 x
# 1,727.46 um, 4,747,060 um2, under the bound of 4,750,000 um2.
COMPACT_CORE_SIZE ?= 2727.84 1704.78
# More lead than release 1.0's aims, whose routed lead kept 33 ps at slow
COMPACT_LEAD_AIM ?= 1.15
COMPACT_FAST_LEAD_AIM ?= 0.50
COMPACT_POWER = signoff/dmsc_compact_power.toml

COMPACT_SETTINGS = PNR_RESULTS=$(COMPACT_PNR) PNR_NETLIST=$(COMPACT_NETLIST) \
	PNR_CORE_SIZE="$(COMPACT_CORE_SIZE)" PNR_MACROS=flow/compact_macros.tcl PNR_PINS=flow/compact_pins.tcl \
	PNR_RELEASE=2.0 PNR_LEAD_AIM=$(COMPACT_LEAD_AIM) PNR_FAST_LEAD_AIM=$(COMPACT_FAST_LEAD_AIM) \
	POWER_SOURCES=$(COMPACT_POWER) POWER_SOURCES_TARGET=compact-power-sources \
	CHECKS_BUILD=$(COMPACT_DIR)/checks

.PHONY: compact compact-own-checks compact-regions

# The whole layout, to GDS
compact: compact-final compact-gds

compact-%: $(COMPACT_NETLIST)
	$(MAKE) $* $(COMPACT_SETTINGS)

# Each unit's cells inside the region that the specification plans for it
COMPACT_REGIONS_DEF ?= $(COMPACT_PNR)/3_3_place.def

compact-regions: $(COMPACT_NETLIST)
	$(MAKE) $(basename $(COMPACT_REGIONS_DEF)).odb $(COMPACT_SETTINGS)
	python3 scripts/region_load.py --release 2.0 --floorplan $(COMPACT_PNR)/2_floorplan.def \
		--placed $(COMPACT_REGIONS_DEF) --netlist $(basename $(COMPACT_REGIONS_DEF)).v

# The project's own checks on the compact layout and the patched RTL
compact-own-checks: $(COMPACT_NETLIST)
	$(MAKE) final gds check-floorplan power-sources-check $(COMPACT_SETTINGS)
	$(MAKE) compact-regions COMPACT_REGIONS_DEF=$(COMPACT_PNR)/final.def
	$(MAKE) clock-report $(COMPACT_SETTINGS)
	$(MAKE) scan-shift SCAN_NETLIST=$(COMPACT_PNR)/final.v $(COMPACT_SETTINGS)
	$(MAKE) four-state DESIGN_JSON=$(ECO_DESIGN) CHECKS_BUILD=$(COMPACT_DIR)/checks

# The README's pictures of the compact layout
.PHONY: compact-doc-pictures
compact-doc-pictures: $(COMPACT_NETLIST)
	QT_QPA_PLATFORM=offscreen $(MAKE) $(COMPACT_PNR)/dmsc_placed.png $(COMPACT_PNR)/dmsc_routed.png $(COMPACT_SETTINGS)
	convert $(COMPACT_PNR)/dmsc_placed.png -resize 800x -colors 64 doc/compact_placed.png
	convert $(COMPACT_PNR)/dmsc_routed.png -resize 800x -colors 64 doc/compact_routed.png
