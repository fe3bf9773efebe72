# Release 2.4 layout stages, included by the top Makefile after flow/spare.mk
#
# The metal fix of flow/metal_plan.tcl on release 2.3's routed database:
# spare cells rewired, the changed nets routed on Metal2 to Metal4 (pin
# access on Metal1), and every cell, fill and upper layer left as released.

METAL_PNR = $(METAL_DIR)/pnr
METAL_LAYERS = Metal2-Metal4
METAL_SETTINGS = $(SPARE_SETTINGS) PNR_RESULTS=$(METAL_PNR) CHECKS_BUILD=$(METAL_DIR)/checks
METAL_INPUTS = $(SPARE_PNR)/final.odb $(PNR_COMMON) flow/metal_plan.tcl flow/metal_fix.tcl

define metal_stage
	@mkdir -p $(METAL_PNR)
	$(MAKE) --no-print-directory metal-run METAL_SCRIPT=$(1) METAL_LOG=$(2) METAL_STAGE=$(3) METAL_LAST=$(4) $(METAL_SETTINGS)
endef

.PHONY: metal metal-edit metal-route metal-final metal-gds metal-run

# The released database, rebuilt byte for byte by release 2.3's flow in a
# make of its own
ifneq ($(PNR_RESULTS),$(SPARE_PNR))
$(SPARE_PNR)/final.odb: spare-final-db
.PHONY: spare-final-db
spare-final-db: $(LOWPOWER_NETLIST)
	$(MAKE) $(SPARE_PNR)/final.odb $(SPARE_SETTINGS)
endif

metal-run:
	PNR_RESULTS=$(METAL_PNR) METAL_RELEASED=$(SPARE_PNR) METAL_STAGE=$(METAL_STAGE) METAL_LAST=$(METAL_LAST) \
		METAL_LAYERS=$(METAL_LAYERS) $(PNR_RUN) flow/$(METAL_SCRIPT).tcl > $(METAL_PNR)/$(METAL_LOG).log 2>&1 \
		|| { tail -60 $(METAL_PNR)/$(METAL_LOG).log; exit 1; }

# The fix's netlist before any routing, for the early checks
$(METAL_PNR)/6_0_edit.odb: $(METAL_INPUTS)
	$(call metal_stage,metal_fix,6_0_edit,edit,)

# The changed nets routed; no repair step is needed after it (run 26)
$(METAL_PNR)/6_1_route.odb: $(METAL_INPUTS)
	$(call metal_stage,metal_fix,6_1_route,route,)

$(METAL_PNR)/final.odb: $(METAL_PNR)/6_1_route.odb $(PNR_COMMON) flow/metal_finish.tcl
	$(call metal_stage,metal_finish,6_final,,6_1_route)

$(METAL_PNR)/final.gds: $(METAL_PNR)/final.odb flow/gds.py
	$(PYTHON_EXE) flow/gds.py --def $(METAL_PNR)/final.def --out $@ --macros $(IHP_MACROS) \
		> $(METAL_PNR)/gds.log 2>&1 || { tail -20 $(METAL_PNR)/gds.log; exit 1; }

metal-edit: $(METAL_PNR)/6_0_edit.odb
metal-route: $(METAL_PNR)/6_1_route.odb
metal-final: $(METAL_PNR)/final.odb
metal-gds: $(METAL_PNR)/final.gds
metal: metal-final metal-gds

# Only the fix's nets differ from release 2.3's wiring
.PHONY: metal-route-check
metal-route-check: $(METAL_PNR)/final.odb
	python3 scripts/route_diff.py --start $(SPARE_PNR)/final.def --final $(METAL_PNR)/final.def \
		--changed $(METAL_PNR)/metal_nets.txt --report $(METAL_PNR)/route_diff.txt

# The new nets' loads, capacitance, delays and slacks
$(METAL_PNR)/metal_nets.tsv: $(METAL_PNR)/final.odb flow/metal_net_report.tcl
	$(call metal_stage,metal_net_report,metal_net_report,,)

# The project's own checks on release 2.4's layout. The used spares are
# timed, chained and checked as any other cell; chain 0 carries the four
# hopped flops, beyond the stitch's one-flop spread.
METAL_HOPPED_FLOPS = 4
METAL_CLOCK_REPORT = python3 scripts/clock_report.py --netlist $(METAL_PNR)/final.v --spef $(METAL_PNR)/final.spef \
	--macros $(IHP_MACROS) --mode func=constraints/dmsc_func.sdc --mode shift=constraints/dmsc_shift.sdc \
	--spare-prefix $(SPARE_PREFIX)

.PHONY: metal-own-checks metal-floorplan-check metal-abstract-check metal-regions metal-clock-report

metal-floorplan-check: $(METAL_PNR)/final.odb
	python3 scripts/check_floorplan.py --release 2.0 --floorplan $(SPARE_PNR)/2_floorplan.def \
		--placed $(METAL_PNR)/final.def --spare-prefix $(SPARE_PREFIX) --hopped-flops $(METAL_HOPPED_FLOPS)

metal-abstract-check: $(METAL_PNR)/final.odb $(COMPACT_NETLIST)
	$(MAKE) $(COMPACT_PNR)/final.odb $(COMPACT_SETTINGS)
	python3 scripts/power_sources.py $(SPARE_PNR)/2_floorplan.def -o $(METAL_PNR)/power_sources.toml --target compact-power-sources
	python3 scripts/check_abstract.py --reference $(COMPACT_PNR)/final.def --layout $(METAL_PNR)/final.def \
		--reference-power $(COMPACT_POWER) --power $(METAL_PNR)/power_sources.toml

metal-regions: $(METAL_PNR)/final.odb
	python3 scripts/region_load.py --release 2.0 --floorplan $(SPARE_PNR)/2_floorplan.def \
		--placed $(METAL_PNR)/final.def --netlist $(METAL_PNR)/final.v --spare-prefix $(SPARE_PREFIX)

metal-clock-report: $(METAL_PNR)/final.odb
	CLK_PIX_PERIOD=$(METAL_PERIOD) clk_pix_period=$(METAL_PERIOD) PNR_SCAN_EN_HOLD_ONLY=1 $(METAL_CLOCK_REPORT)

metal-own-checks: metal-final metal-gds metal-route-check metal-floorplan-check metal-spare-check \
		metal-abstract-check metal-regions metal-clock-report metal-reference-compare metal-reference-equiv
	$(MAKE) scan-shift SCAN_NETLIST=$(METAL_PNR)/final.v PNR_SPARE_PREFIX=$(SPARE_PREFIX) CHECKS_BUILD=$(METAL_DIR)/checks
	$(MAKE) four-state DESIGN_JSON=$(METAL_DESIGN) CHECKS_BUILD=$(METAL_DIR)/checks
	$(MAKE) metal-bench-sky130

# Hand-off views of release 2.4, with the sky130 reference of its RTL at the
# 8.0 ns pixel clock. The abstract must be release 2.3's, byte for byte.
.PHONY: views metal-lef-check
views: $(METAL_SKY130_DIR)/dmsc.v
	$(MAKE) metal-final metal-gds
	$(MAKE) views-layout VIEWS_PNR=$(METAL_PNR) VIEWS_SKY130=$(METAL_SKY130_DIR)/dmsc.v VIEWS_OUT=$(BUILD)/views \
		CLK_PIX_PERIOD=$(METAL_PERIOD)

metal-lef-check:
	$(MAKE) views-2.3
	$(MAKE) views
	cmp $(BUILD)/views_2.3/dmsc.lef $(BUILD)/views/dmsc.lef
	@echo "metal-lef-check: release 2.4's abstract equals release 2.3's"

# Spare table and reach check of release 2.4's layout. The check accepts as
# used exactly the spares that the fix's plan names, fails on any other
# connected spare, and reports the reach that the field lost with them.
.PHONY: metal-spare-table metal-spare-check
metal-spare-table: $(METAL_PNR)/final.odb
	python3 scripts/spare_table.py --def $(METAL_PNR)/final.def --output doc/spare_table_metal.rst \
		--release 2.4 --target metal-spare-table

metal-spare-check: $(METAL_PNR)/final.odb
	python3 scripts/spare_check.py --def $(METAL_PNR)/final.def --after-fix --plan flow/metal_plan.tcl

# The README's picture of the fix: used spares, their clusters and the
# changed nets' wires around c43 and c41
METAL_PICTURE_AREA = 390 240 830 440

.PHONY: metal-doc-picture
metal-doc-picture: $(METAL_PNR)/final.odb
	python3 scripts/metal_picture.py --def $(METAL_PNR)/final.def --nets $(METAL_PNR)/metal_nets.txt \
		--plan flow/metal_plan.tcl --clusters spare_c43_ spare_c41_ \
		--lef $(IHP_KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef --area $(METAL_PICTURE_AREA) --out $(METAL_PNR)/metal_fix.png
	convert $(METAL_PNR)/metal_fix.png -resize 1000x -colors 32 doc/metal_fix.png
