# Release 2.1: the 125 MHz grade on release 2.0's footprint
#
# Release 2.1's netlist, synthesized for an 8.0 ns pixel clock, laid out by
# the flow of pnr.mk on release 2.0's floorplan, pins and feed points
# (specification, "Release 2.1: the 125 MHz grade"). Every target of the flow
# runs for 2.1 as fast-TARGET, in a make of its own with the settings below.
# The floorplan checks take release 2.0's figures, which 2.1 keeps.

FAST_PNR = $(FAST_DIR)/pnr
FAST_NETLIST = $(FAST_SYNTH_DIR)/dmsc.v

# Lead aims of each macro size, from the reads measured at 8.0 ns on
# release 2.0's aims of 1.15 and 0.50 ns: the 1024x64 reads were the worst
# memory paths, so they aim 0.1 ns higher, and the 512x64 reads, which had
# 0.2 ns more, aim 0.15 ns lower. The fast aims bind and set the leads; with
# 0.05 ns more at fast the tree's buffers crowded Metal2 below tile1 to one
# track over at global route (run 18).
FAST_LEAD_AIMS ?= RM_IHPSG13_1P_1024x64_c2_bm_bist 1.25 0.50 RM_IHPSG13_1P_512x64_c2_bm_bist 1.00 0.40

FAST_SETTINGS = PNR_RESULTS=$(FAST_PNR) PNR_NETLIST=$(FAST_NETLIST) \
	PNR_CORE_SIZE="$(COMPACT_CORE_SIZE)" PNR_MACROS=flow/compact_macros.tcl PNR_PINS=flow/fast_pins.tcl \
	PNR_RELEASE=2.0 PNR_LEAD_AIM=$(COMPACT_LEAD_AIM) PNR_FAST_LEAD_AIM=$(COMPACT_FAST_LEAD_AIM) \
	PNR_LEAD_AIMS="$(FAST_LEAD_AIMS)" PNR_SCAN_EN_HOLD_ONLY=1 PNR_BUFFER_EVERY_OUTPUT=1 PNR_REPAIR_DESIGN_AFTER_TIMING=1 CLK_PIX_PERIOD=$(FAST_PERIOD) \
	POWER_SOURCES=$(FAST_POWER_OUT) POWER_SOURCES_TARGET=fast-power-sources \
	CHECKS_BUILD=$(FAST_DIR)/checks

.PHONY: fast fast-own-checks fast-regions fast-abstract-check

# The whole layout, to GDS
fast: fast-final fast-gds

fast-%: $(FAST_NETLIST)
	$(MAKE) $* $(FAST_SETTINGS)

# Release 2.0's pin places, from its final layout. The pins of 2.0's flow
# are placed by the router's pin placer, which follows the netlist, so 2.1
# places each pin where 2.0's layout has it instead.
.PHONY: fast-pin-places
fast-pin-places: $(COMPACT_NETLIST)
	$(MAKE) compact-final
	python3 scripts/pin_places.py $(COMPACT_PNR)/final.def -o flow/fast_pins.tcl \
		--target fast-pin-places --source "release 2.0's final DEF"

# The chip keeps release 2.0's abstract and feed points. The check reads
# 2.1's pins and die from a DEF of its layout and its feed points from its
# floorplan, against release 2.0's DEF of the same stage and committed feed
# points.
FAST_POWER_OUT = $(FAST_PNR)/power_sources.toml
FAST_ABSTRACT_STAGE ?= final

fast-abstract-check: $(FAST_NETLIST) $(COMPACT_NETLIST)
	$(MAKE) $(FAST_PNR)/$(FAST_ABSTRACT_STAGE).odb $(FAST_PNR)/2_floorplan.def $(FAST_SETTINGS)
	$(MAKE) $(COMPACT_PNR)/$(FAST_ABSTRACT_STAGE).odb $(COMPACT_SETTINGS)
	python3 scripts/power_sources.py $(FAST_PNR)/2_floorplan.def -o $(FAST_POWER_OUT) --target compact-power-sources
	python3 scripts/check_abstract.py --reference $(COMPACT_PNR)/$(FAST_ABSTRACT_STAGE).def \
		--layout $(FAST_PNR)/$(FAST_ABSTRACT_STAGE).def --reference-power $(COMPACT_POWER) --power $(FAST_POWER_OUT)

# Each unit's cells inside the region that release 2.0 plans for it
FAST_REGIONS_DEF ?= $(FAST_PNR)/3_3_place.def

fast-regions: $(FAST_NETLIST)
	$(MAKE) $(basename $(FAST_REGIONS_DEF)).odb $(FAST_SETTINGS)
	python3 scripts/region_load.py --release 2.0 --floorplan $(FAST_PNR)/2_floorplan.def \
		--placed $(FAST_REGIONS_DEF) --netlist $(basename $(FAST_REGIONS_DEF)).v

# The project's own checks on release 2.1's layout and sources
fast-own-checks: $(FAST_NETLIST)
	$(MAKE) final gds check-floorplan $(FAST_SETTINGS)
	$(MAKE) fast-abstract-check FAST_ABSTRACT_STAGE=final
	$(MAKE) fast-regions FAST_REGIONS_DEF=$(FAST_PNR)/final.def
	$(MAKE) clock-report $(FAST_SETTINGS)
	$(MAKE) scan-shift SCAN_NETLIST=$(FAST_PNR)/final.v $(FAST_SETTINGS)
	$(MAKE) four-state DESIGN_JSON=$(FAST_DESIGN) CHECKS_BUILD=$(FAST_DIR)/checks
	$(MAKE) fast-bench-sky130

# Hand-off views of release 2.1, with the sky130 reference of its sources.
# Its timing views and SDCs are at the 8.0 ns pixel clock. make views builds
# release 2.2's (lowpower.mk).
.PHONY: views-2.1
views-2.1: $(FAST_SKY130_DIR)/dmsc.v
	$(MAKE) fast-final fast-gds
	$(MAKE) views-layout VIEWS_PNR=$(FAST_PNR) VIEWS_SKY130=$(FAST_SKY130_DIR)/dmsc.v VIEWS_OUT=$(BUILD)/views_2.1 \
		CLK_PIX_PERIOD=$(FAST_PERIOD)

# The README's picture of the routed layout
.PHONY: fast-doc-pictures
fast-doc-pictures: $(FAST_NETLIST)
	QT_QPA_PLATFORM=offscreen $(MAKE) $(FAST_PNR)/dmsc_placed.png $(FAST_PNR)/dmsc_routed.png $(FAST_SETTINGS)
	convert $(FAST_PNR)/dmsc_routed.png -resize 800x -colors 64 doc/fast_routed.png
