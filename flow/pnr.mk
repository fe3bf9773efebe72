# Layout from the netlist to detailed placement

PNR_PICTURE_RUN ?= openroad -no_splash -exit -threads $(PNR_THREADS)
PNR_NETLIST ?= $(BUILD)/synth/dmsc.v
PNR_SDC ?= constraints/dmsc_func.sdc
PNR_RESULTS ?= $(BUILD)/pnr
PNR_UTILIZATION ?= 0.53
PNR_ASPECT ?= 1.6
# The core frozen with the RTL: 1.6:1 and 53% of the frozen netlist's cells,
# as scan flops, and macros (609,655 and 2,297,930 um2)
PNR_CORE_SIZE ?= 2962.56 1852.20
PNR_MACROS ?= flow/macros.tcl
PNR_PINS ?= flow/pins.tcl
PNR_RELEASE ?= 1.0
# The memory clock's lead over its driving registers that the clock tree
# aims at, at slow and fast (ns)
PNR_LEAD_AIM ?= 1.05
PNR_FAST_LEAD_AIM ?= 0.45
# Aims of a macro size of its own: master, slow and fast aim, for each
PNR_LEAD_AIMS ?=
# 1 gives every output pin a buffer beside it
PNR_BUFFER_EVERY_OUTPUT ?= 0
# 1 repairs slew, load and fanout once more after each setup repair
PNR_REPAIR_DESIGN_AFTER_TIMING ?= 0
# 1 leaves scan_en's setup at the pixel clock out of the layout's timing
PNR_SCAN_EN_HOLD_ONLY ?= 0
# Place of the clock multiplexer, and so of the tree's root, before the tree
# (x y in um); empty leaves it where placement put it
PNR_CLOCK_ROOT ?=
# Spare clusters placed at the floorplan (a plan of flow/spares.tcl), and
# the name prefix that the scan stitch and the checks leave out
PNR_SPARE_PLAN ?=
PNR_SPARE_PREFIX ?=
# Global routes' share of capacity above which the placer swells cells
PNR_ROUTABILITY_TARGET ?= 0.85
# Share of Metal2 that global routing leaves to the detailed router
PNR_METAL2_ADJUSTMENT ?= 0.65

PNR_SPARE_CHECK = $(if $(PNR_SPARE_PREFIX),--spare-prefix $(PNR_SPARE_PREFIX))

export PNR_THREADS PNR_NETLIST PNR_SDC PNR_RESULTS PNR_UTILIZATION PNR_ASPECT PNR_CORE_SIZE PNR_MACROS PNR_PINS \
	PNR_LEAD_AIM PNR_FAST_LEAD_AIM PNR_LEAD_AIMS PNR_SCAN_EN_HOLD_ONLY PNR_BUFFER_EVERY_OUTPUT PNR_REPAIR_DESIGN_AFTER_TIMING \
	PNR_CLOCK_ROOT PNR_SPARE_PLAN PNR_SPARE_PREFIX PNR_ROUTABILITY_TARGET PNR_METAL2_ADJUSTMENT

# The settings above, as content: a stage reruns when one of them changes
PNR_SETTINGS = $(PNR_NETLIST) $(PNR_SDC) $(PNR_UTILIZATION) $(PNR_ASPECT) $(PNR_CORE_SIZE) $(PNR_MACROS) \
	$(PNR_PINS) $(PNR_RELEASE) $(PNR_LEAD_AIM) $(PNR_FAST_LEAD_AIM) $(PNR_LEAD_AIMS) $(PNR_SCAN_EN_HOLD_ONLY) $(PNR_BUFFER_EVERY_OUTPUT) $(PNR_REPAIR_DESIGN_AFTER_TIMING) $(CLK_PIX_PERIOD) \
	$(if $(PNR_CLOCK_ROOT),clock root $(PNR_CLOCK_ROOT)) \
	$(if $(PNR_SPARE_PLAN),spares $(PNR_SPARE_PLAN) $(PNR_SPARE_PREFIX)) \
	$(if $(filter-out 0.85,$(PNR_ROUTABILITY_TARGET)),routability $(PNR_ROUTABILITY_TARGET)) \
	$(if $(filter-out 0.65,$(PNR_METAL2_ADJUSTMENT)),metal2 $(PNR_METAL2_ADJUSTMENT))

$(PNR_RESULTS)/settings.stamp: FORCE
	$(call content_stamp,$(PNR_MACROS) $(PNR_PINS) $(PNR_SPARE_PLAN),$(PNR_SETTINGS))

FLOW_NETLISTS += $(PNR_RESULTS)/3_1_global.v $(PNR_RESULTS)/3_3_place.v

.PHONY: floorplan place ci-place check-floorplan

floorplan: $(PNR_RESULTS)/2_floorplan.odb

place: $(PNR_RESULTS)/3_3_place.odb $(PNR_RESULTS)/dmsc_placed.png check-floorplan

ci-place: $(PNR_RESULTS)/3_1_global.odb
	$(PNR_RUN) flow/ci_checks.tcl > $(PNR_RESULTS)/ci_checks.log 2>&1 || { tail -60 $(PNR_RESULTS)/ci_checks.log; exit 1; }
	@grep -h "^ci checks" $(PNR_RESULTS)/ci_checks.log
	python3 scripts/check_floorplan.py --release $(PNR_RELEASE) --floorplan $(PNR_RESULTS)/2_floorplan.def \
		--placed $(PNR_RESULTS)/3_1_global.def --global-placement $(PNR_SPARE_CHECK)

check-floorplan: $(PNR_RESULTS)/3_3_place.odb
	python3 scripts/check_floorplan.py --release $(PNR_RELEASE) --floorplan $(PNR_RESULTS)/2_floorplan.def \
		--placed $(PNR_RESULTS)/3_3_place.def $(PNR_SPARE_CHECK)

# Each stage reads the database of the one before
define pnr_stage
	@mkdir -p $(PNR_RESULTS)
	$(PNR_RUN) flow/$(1).tcl > $(PNR_RESULTS)/$(2).log 2>&1 || { tail -60 $(PNR_RESULTS)/$(2).log; exit 1; }
endef

PNR_COMMON = flow/setup.tcl flow/scan_twins.tcl

$(PNR_RESULTS)/2_floorplan.odb: $(PNR_NETLIST) $(PNR_SDC) $(PNR_RESULTS)/settings.stamp $(PNR_COMMON) flow/floorplan.tcl \
		flow/macro_slots.tcl $(PNR_MACROS) $(PNR_PINS) flow/scan_replace.tcl flow/power_grid.tcl flow/spares.tcl $(PNR_SPARE_PLAN)
	$(call pnr_stage,floorplan,2_floorplan)

$(PNR_RESULTS)/3_1_global.odb: $(PNR_RESULTS)/2_floorplan.odb $(PNR_COMMON) flow/global_place.tcl flow/scan_stitch.tcl
	$(call pnr_stage,global_place,3_1_global)

$(PNR_RESULTS)/3_3_place.odb: $(PNR_RESULTS)/3_1_global.odb $(PNR_COMMON) flow/place.tcl
	$(call pnr_stage,place,3_3_place)

$(PNR_RESULTS)/dmsc_placed.png: $(PNR_RESULTS)/3_3_place.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen $(PNR_PICTURE_RUN) flow/picture.tcl > $(PNR_RESULTS)/picture.log 2>&1 \
		|| { tail -20 $(PNR_RESULTS)/picture.log; exit 1; }

# Clock tree, routing and the final layout

FLOW_NETLISTS += $(PNR_RESULTS)/4_2_cts.v $(PNR_RESULTS)/final.v

.PHONY: cts route final gds clock-report

cts: $(PNR_RESULTS)/4_2_cts.odb

route: $(PNR_RESULTS)/5_3_route_hold.odb

# Global route alone, where a layout is judged before detailed routing
.PHONY: global-route
global-route: $(PNR_RESULTS)/5_1_global_route.odb

$(PNR_RESULTS)/5_1_global_route.odb: $(PNR_RESULTS)/4_2_cts.odb $(PNR_COMMON) flow/route.tcl
	@mkdir -p $(PNR_RESULTS)
	PNR_GLOBAL_ONLY=1 $(PNR_RUN) flow/route.tcl > $(PNR_RESULTS)/5_1_global_route.log 2>&1 \
		|| { tail -60 $(PNR_RESULTS)/5_1_global_route.log; exit 1; }

final: $(PNR_RESULTS)/final.odb $(PNR_RESULTS)/dmsc_routed.png

gds: $(PNR_RESULTS)/final.gds

$(PNR_RESULTS)/4_2_cts.odb: $(PNR_RESULTS)/3_3_place.odb $(PNR_COMMON) flow/cts.tcl
	$(call pnr_stage,cts,4_cts)

$(PNR_RESULTS)/5_2_route.odb: $(PNR_RESULTS)/4_2_cts.odb $(PNR_COMMON) flow/route.tcl
	$(call pnr_stage,route,5_route)

$(PNR_RESULTS)/5_3_route_hold.odb: $(PNR_RESULTS)/5_2_route.odb $(PNR_COMMON) flow/route_hold.tcl
	$(call pnr_stage,route_hold,5_3_route_hold)

$(PNR_RESULTS)/final.odb: $(PNR_RESULTS)/5_3_route_hold.odb $(PNR_COMMON) flow/finish.tcl
	$(call pnr_stage,finish,6_final)

$(PNR_RESULTS)/dmsc_routed.png: $(PNR_RESULTS)/final.odb flow/routed_picture.tcl
	QT_QPA_PLATFORM=offscreen $(PNR_PICTURE_RUN) flow/routed_picture.tcl > $(PNR_RESULTS)/routed_picture.log 2>&1 \
		|| { tail -20 $(PNR_RESULTS)/routed_picture.log; exit 1; }

$(PNR_RESULTS)/final.gds: $(PNR_RESULTS)/final.odb flow/gds.py
	$(PYTHON_EXE) flow/gds.py --def $(PNR_RESULTS)/final.def --out $@ --macros $(IHP_MACROS) \
		> $(PNR_RESULTS)/gds.log 2>&1 || { tail -20 $(PNR_RESULTS)/gds.log; exit 1; }

# Clock insertion delay, skew and memory clock leads of the final layout
clock-report: $(PNR_RESULTS)/final.odb
	python3 scripts/clock_report.py --netlist $(PNR_RESULTS)/final.v --spef $(PNR_RESULTS)/final.spef \
		--macros $(IHP_MACROS) --mode func=constraints/dmsc_func.sdc --mode shift=constraints/dmsc_shift.sdc \
		$(PNR_SPARE_CHECK)

# The README's pictures, reduced from the layout's
.PHONY: doc-pictures
doc-pictures: $(PNR_RESULTS)/dmsc_placed.png $(PNR_RESULTS)/dmsc_routed.png
	convert $(PNR_RESULTS)/dmsc_placed.png -resize 800x -colors 64 doc/dmsc_placed.png
	convert $(PNR_RESULTS)/dmsc_routed.png -resize 800x -colors 64 doc/dmsc_routed.png

# Gcell capacity and usage after global route, for the congestion map
$(PNR_RESULTS)/5_1_gcells.tsv: $(PNR_RESULTS)/5_1_global_route.odb flow/congestion_map.tcl
	$(PNR_RUN) flow/congestion_map.tcl > $(PNR_RESULTS)/congestion_map.log 2>&1 \
		|| { tail -20 $(PNR_RESULTS)/congestion_map.log; exit 1; }
