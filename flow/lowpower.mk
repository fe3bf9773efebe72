# Release 2.2: the low-power grade on release 2.1's floorplan
#
# Release 2.2's netlist, synthesized for an 8.0 ns pixel clock, laid out by
# the flow of pnr.mk with release 2.1's settings: release 2.0's floorplan,
# pins and feed points (specification, "Release 2.2: the low-power grade").
# Every target of the flow runs for 2.2 as lowpower-TARGET, in a make of its
# own with the settings below.

LOWPOWER_PNR = $(LOWPOWER_DIR)/pnr
LOWPOWER_NETLIST = $(LOWPOWER_SYNTH_DIR)/dmsc.v
LOWPOWER_POWER_OUT = $(LOWPOWER_PNR)/power_sources.toml

# The clock multiplexer, and with it the tree's root and the start of the
# memory clock chains, where release 2.1's placement put it. With most
# registers behind gates, placement pulled it to the south edge, beside the
# clock pins, and the longest memory chain grew from 1.6 to 2.7 mm (run 20).
LOWPOWER_CLOCK_ROOT ?= 1522 854

LOWPOWER_SETTINGS = PNR_RESULTS=$(LOWPOWER_PNR) PNR_NETLIST=$(LOWPOWER_NETLIST) \
	PNR_CORE_SIZE="$(COMPACT_CORE_SIZE)" PNR_MACROS=flow/compact_macros.tcl PNR_PINS=flow/fast_pins.tcl \
	PNR_RELEASE=2.0 PNR_LEAD_AIM=$(COMPACT_LEAD_AIM) PNR_FAST_LEAD_AIM=$(COMPACT_FAST_LEAD_AIM) \
	PNR_LEAD_AIMS="$(FAST_LEAD_AIMS)" PNR_SCAN_EN_HOLD_ONLY=1 PNR_BUFFER_EVERY_OUTPUT=1 PNR_REPAIR_DESIGN_AFTER_TIMING=1 \
	CLK_PIX_PERIOD=$(LOWPOWER_PERIOD) PNR_CLOCK_ROOT="$(LOWPOWER_CLOCK_ROOT)" \
	POWER_SOURCES=$(LOWPOWER_POWER_OUT) POWER_SOURCES_TARGET=lowpower-power-sources \
	CHECKS_BUILD=$(LOWPOWER_DIR)/checks

.PHONY: lowpower lowpower-own-checks lowpower-regions lowpower-abstract-check lowpower-doc-pictures

# The whole layout, to GDS
lowpower: lowpower-final lowpower-gds

lowpower-%: $(LOWPOWER_NETLIST)
	$(MAKE) $* $(LOWPOWER_SETTINGS)

# The chip keeps release 2.0's abstract and feed points
LOWPOWER_ABSTRACT_STAGE ?= final

lowpower-abstract-check: $(LOWPOWER_NETLIST) $(COMPACT_NETLIST)
	$(MAKE) $(LOWPOWER_PNR)/$(LOWPOWER_ABSTRACT_STAGE).odb $(LOWPOWER_PNR)/2_floorplan.def $(LOWPOWER_SETTINGS)
	$(MAKE) $(COMPACT_PNR)/$(LOWPOWER_ABSTRACT_STAGE).odb $(COMPACT_SETTINGS)
	python3 scripts/power_sources.py $(LOWPOWER_PNR)/2_floorplan.def -o $(LOWPOWER_POWER_OUT) --target compact-power-sources
	python3 scripts/check_abstract.py --reference $(COMPACT_PNR)/$(LOWPOWER_ABSTRACT_STAGE).def \
		--layout $(LOWPOWER_PNR)/$(LOWPOWER_ABSTRACT_STAGE).def --reference-power $(COMPACT_POWER) --power $(LOWPOWER_POWER_OUT)

# Each unit's cells inside the region that release 2.0 plans for it
LOWPOWER_REGIONS_DEF ?= $(LOWPOWER_PNR)/3_3_place.def

lowpower-regions: $(LOWPOWER_NETLIST)
	$(MAKE) $(basename $(LOWPOWER_REGIONS_DEF)).odb $(LOWPOWER_SETTINGS)
	python3 scripts/region_load.py --release 2.0 --floorplan $(LOWPOWER_PNR)/2_floorplan.def \
		--placed $(LOWPOWER_REGIONS_DEF) --netlist $(basename $(LOWPOWER_REGIONS_DEF)).v

# The project's own checks on release 2.2's layout and sources
lowpower-own-checks: $(LOWPOWER_NETLIST)
	$(MAKE) final gds check-floorplan $(LOWPOWER_SETTINGS)
	$(MAKE) lowpower-abstract-check LOWPOWER_ABSTRACT_STAGE=final
	$(MAKE) lowpower-regions LOWPOWER_REGIONS_DEF=$(LOWPOWER_PNR)/final.def
	$(MAKE) clock-report $(LOWPOWER_SETTINGS)
	$(MAKE) scan-shift SCAN_NETLIST=$(LOWPOWER_PNR)/final.v $(LOWPOWER_SETTINGS)
	$(MAKE) four-state DESIGN_JSON=$(LOWPOWER_DESIGN) CHECKS_BUILD=$(LOWPOWER_DIR)/checks
	$(MAKE) lowpower-bench-sky130

# Hand-off views of release 2.2, with the sky130 reference of its sources,
# at the 8.0 ns pixel clock. make views builds release 2.3's.
.PHONY: views-2.2
views-2.2: $(LOWPOWER_SKY130_DIR)/dmsc.v
	$(MAKE) lowpower-final lowpower-gds
	$(MAKE) views-layout VIEWS_PNR=$(LOWPOWER_PNR) VIEWS_SKY130=$(LOWPOWER_SKY130_DIR)/dmsc.v VIEWS_OUT=$(BUILD)/views_2.2 \
		CLK_PIX_PERIOD=$(LOWPOWER_PERIOD)

# The README's picture of the routed layout
lowpower-doc-pictures: $(LOWPOWER_NETLIST)
	QT_QPA_PLATFORM=offscreen $(MAKE) $(LOWPOWER_PNR)/dmsc_placed.png $(LOWPOWER_PNR)/dmsc_routed.png $(LOWPOWER_SETTINGS)
	convert $(LOWPOWER_PNR)/dmsc_routed.png -resize 800x -colors 64 doc/lowpower_routed.png
