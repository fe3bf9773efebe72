# Release 2.3: release 2.2's netlist with a field of spare cell clusters
#
# Release 2.2's netlist and settings on release 2.0's floorplan, pins and
# feed points, with the clusters of flow/spare_plan.tcl placed and fixed at
# the floorplan (specification, "Release 2.3: the spare field"). Every
# target of the flow runs for 2.3 as spare-TARGET, in a make of its own.

SPARE_DIR ?= $(BUILD)/spare
SPARE_PNR = $(SPARE_DIR)/pnr
SPARE_PLAN = flow/spare_plan.tcl
SPARE_PREFIX = spare_
SPARE_POWER_OUT = $(SPARE_PNR)/power_sources.toml

# The clusters take 30,000 um2 of rows, and with release 2.2's settings the
# global route ended one track over the adjusted capacity at one of the
# places that were marginal in releases 2.1 and 2.2 (below tile1, the pan
# memories' pin rows, the mouth of the channel between M and E). The placer
# swells cells from 80% of capacity, and global routing may fill 40% of
# Metal2's tracks, as run 23 records.
SPARE_ROUTABILITY_TARGET = 0.80
SPARE_METAL2_ADJUSTMENT = 0.60

SPARE_SETTINGS = PNR_RESULTS=$(SPARE_PNR) PNR_NETLIST=$(LOWPOWER_NETLIST) \
	PNR_CORE_SIZE="$(COMPACT_CORE_SIZE)" PNR_MACROS=flow/compact_macros.tcl PNR_PINS=flow/fast_pins.tcl \
	PNR_RELEASE=2.0 PNR_LEAD_AIM=$(COMPACT_LEAD_AIM) PNR_FAST_LEAD_AIM=$(COMPACT_FAST_LEAD_AIM) \
	PNR_LEAD_AIMS="$(FAST_LEAD_AIMS)" PNR_SCAN_EN_HOLD_ONLY=1 PNR_BUFFER_EVERY_OUTPUT=1 PNR_REPAIR_DESIGN_AFTER_TIMING=1 \
	CLK_PIX_PERIOD=$(LOWPOWER_PERIOD) PNR_CLOCK_ROOT="$(LOWPOWER_CLOCK_ROOT)" \
	PNR_SPARE_PLAN=$(SPARE_PLAN) PNR_SPARE_PREFIX=$(SPARE_PREFIX) \
	PNR_ROUTABILITY_TARGET=$(SPARE_ROUTABILITY_TARGET) PNR_METAL2_ADJUSTMENT=$(SPARE_METAL2_ADJUSTMENT) \
	POWER_SOURCES=$(SPARE_POWER_OUT) POWER_SOURCES_TARGET=spare-power-sources \
	CHECKS_BUILD=$(SPARE_DIR)/checks

.PHONY: spare spare-plan spare-own-checks spare-regions spare-abstract-check spare-doc-pictures

# The whole layout, to GDS
spare: spare-final spare-gds

spare-%: $(LOWPOWER_NETLIST)
	$(MAKE) $* $(SPARE_SETTINGS)

# The plan, from release 2.2's layout and its global route's gcells. The
# registers' places in trials of release 2.3 (SPARE_TRIAL, DEFs) count too,
# because the placer moves some of them far once the clusters stand. The
# committed plan is fixed with release 2.3's base layers, and this writes
# under build/ only: without run 23's trials it gives another plan.
SPARE_TRIAL ?=

spare-plan: $(LOWPOWER_NETLIST)
	$(MAKE) lowpower-final
	$(MAKE) $(LOWPOWER_PNR)/5_1_gcells.tsv $(LOWPOWER_SETTINGS)
	python3 scripts/spare_plan.py --floorplan $(LOWPOWER_PNR)/2_floorplan.def --placed $(LOWPOWER_PNR)/final.def \
		$(foreach trial,$(SPARE_TRIAL),--placed $(trial)) \
		--gcells $(LOWPOWER_PNR)/5_1_gcells.tsv --tcl $(SPARE_DIR)/spare_plan.tcl --table $(SPARE_DIR)/spare_plan.rst

# The spare table, from the final layout
spare-table: $(LOWPOWER_NETLIST)
	$(MAKE) spare-final
	python3 scripts/spare_table.py --def $(SPARE_PNR)/final.def --output doc/spare_table.rst

# Reach, ties, clock and scan of the spares in a layout
SPARE_CHECK_DEF ?= $(SPARE_PNR)/final.def

spare-check: $(LOWPOWER_NETLIST)
	$(MAKE) $(basename $(SPARE_CHECK_DEF)).odb $(SPARE_SETTINGS)
	python3 scripts/spare_check.py --def $(SPARE_CHECK_DEF)

# The chip keeps release 2.0's abstract and feed points
SPARE_ABSTRACT_STAGE ?= final

spare-abstract-check: $(LOWPOWER_NETLIST) $(COMPACT_NETLIST)
	$(MAKE) $(SPARE_PNR)/$(SPARE_ABSTRACT_STAGE).odb $(SPARE_PNR)/2_floorplan.def $(SPARE_SETTINGS)
	$(MAKE) $(COMPACT_PNR)/$(SPARE_ABSTRACT_STAGE).odb $(COMPACT_SETTINGS)
	python3 scripts/power_sources.py $(SPARE_PNR)/2_floorplan.def -o $(SPARE_POWER_OUT) --target compact-power-sources
	python3 scripts/check_abstract.py --reference $(COMPACT_PNR)/$(SPARE_ABSTRACT_STAGE).def \
		--layout $(SPARE_PNR)/$(SPARE_ABSTRACT_STAGE).def --reference-power $(COMPACT_POWER) --power $(SPARE_POWER_OUT)

# Each unit's cells inside the region that release 2.0 plans for it
SPARE_REGIONS_DEF ?= $(SPARE_PNR)/3_3_place.def

spare-regions: $(LOWPOWER_NETLIST)
	$(MAKE) $(basename $(SPARE_REGIONS_DEF)).odb $(SPARE_SETTINGS)
	python3 scripts/region_load.py --release 2.0 --floorplan $(SPARE_PNR)/2_floorplan.def \
		--placed $(SPARE_REGIONS_DEF) --netlist $(basename $(SPARE_REGIONS_DEF)).v --spare-prefix $(SPARE_PREFIX)

# The project's own checks on release 2.3's layout
spare-own-checks: $(LOWPOWER_NETLIST)
	$(MAKE) final gds check-floorplan $(SPARE_SETTINGS)
	$(MAKE) spare-check
	$(MAKE) spare-abstract-check SPARE_ABSTRACT_STAGE=final
	$(MAKE) spare-regions SPARE_REGIONS_DEF=$(SPARE_PNR)/final.def
	$(MAKE) clock-report $(SPARE_SETTINGS)
	$(MAKE) scan-shift SCAN_NETLIST=$(SPARE_PNR)/final.v $(SPARE_SETTINGS)
	$(MAKE) four-state DESIGN_JSON=$(LOWPOWER_DESIGN) CHECKS_BUILD=$(SPARE_DIR)/checks

# The README's picture of the routed layout, with the clusters marked
spare-doc-pictures: $(LOWPOWER_NETLIST)
	QT_QPA_PLATFORM=offscreen $(MAKE) $(SPARE_PNR)/dmsc_routed.png $(SPARE_SETTINGS)
	python3 scripts/spare_picture.py --picture $(SPARE_PNR)/dmsc_routed.png --def $(SPARE_PNR)/final.def \
		--out doc/spare_routed.png

# Hand-off views of release 2.3, with the sky130 reference of release 2.2's
# sources, which 2.3 keeps, at the 8.0 ns pixel clock. make views builds
# release 2.4's (metal.mk).
.PHONY: views-2.3
views-2.3: $(LOWPOWER_SKY130_DIR)/dmsc.v
	$(MAKE) spare-final spare-gds
	$(MAKE) views-layout VIEWS_PNR=$(SPARE_PNR) VIEWS_SKY130=$(LOWPOWER_SKY130_DIR)/dmsc.v VIEWS_OUT=$(BUILD)/views_2.3 \
		CLK_PIX_PERIOD=$(LOWPOWER_PERIOD)
