# Layout from the netlist to detailed placement

PNR_PICTURE_RUN ?= openroad -no_splash -exit -threads $(PNR_THREADS)
PNR_NETLIST ?= $(BUILD)/synth/dmsc.v
PNR_SDC ?= constraints/dmsc_func.sdc
PNR_RESULTS ?= $(BUILD)/pnr
PNR_UTILIZATION ?= 0.53
PNR_ASPECT ?= 1.6
PNR_CORE_SIZE ?=

export PNR_THREADS PNR_NETLIST PNR_SDC PNR_RESULTS PNR_UTILIZATION PNR_ASPECT PNR_CORE_SIZE

FLOW_NETLISTS += $(PNR_RESULTS)/3_1_global.v $(PNR_RESULTS)/3_3_place.v

.PHONY: floorplan place ci-place check-floorplan

floorplan: $(PNR_RESULTS)/2_floorplan.odb

place: $(PNR_RESULTS)/3_3_place.odb $(PNR_RESULTS)/dmsc_placed.png check-floorplan

ci-place: $(PNR_RESULTS)/3_1_global.odb
	$(PNR_RUN) flow/ci_checks.tcl > $(PNR_RESULTS)/ci_checks.log 2>&1 || { tail -60 $(PNR_RESULTS)/ci_checks.log; exit 1; }
	@grep -h "^ci checks" $(PNR_RESULTS)/ci_checks.log
	python3 scripts/check_floorplan.py --floorplan $(PNR_RESULTS)/2_floorplan.def \
		--placed $(PNR_RESULTS)/3_1_global.def --global-placement

check-floorplan: $(PNR_RESULTS)/3_3_place.odb
	python3 scripts/check_floorplan.py --floorplan $(PNR_RESULTS)/2_floorplan.def \
		--placed $(PNR_RESULTS)/3_3_place.def

# Each stage reads the database of the one before
define pnr_stage
	@mkdir -p $(PNR_RESULTS)
	$(PNR_RUN) flow/$(1).tcl > $(PNR_RESULTS)/$(2).log 2>&1 || { tail -60 $(PNR_RESULTS)/$(2).log; exit 1; }
endef

PNR_COMMON = flow/setup.tcl flow/scan_twins.tcl

$(PNR_RESULTS)/2_floorplan.odb: $(PNR_NETLIST) $(PNR_SDC) $(PNR_COMMON) flow/floorplan.tcl \
		flow/macros.tcl flow/pins.tcl flow/scan_replace.tcl flow/power_grid.tcl
	$(call pnr_stage,floorplan,2_floorplan)

$(PNR_RESULTS)/3_1_global.odb: $(PNR_RESULTS)/2_floorplan.odb $(PNR_COMMON) flow/global_place.tcl flow/scan_stitch.tcl
	$(call pnr_stage,global_place,3_1_global)

$(PNR_RESULTS)/3_3_place.odb: $(PNR_RESULTS)/3_1_global.odb $(PNR_COMMON) flow/place.tcl
	$(call pnr_stage,place,3_3_place)

$(PNR_RESULTS)/dmsc_placed.png: $(PNR_RESULTS)/3_3_place.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen $(PNR_PICTURE_RUN) flow/picture.tcl > $(PNR_RESULTS)/picture.log 2>&1 \
		|| { tail -20 $(PNR_RESULTS)/picture.log; exit 1; }
