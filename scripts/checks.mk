# Scan shift and four-state reset simulations, included by the top Makefile

include tools/sim_checks.mk

CHECKS_BUILD = $(or $(BUILD),build)/checks
CHECKS_KIT_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CHECKS_SRAM_MODELS = $(CHECKS_KIT_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(CHECKS_KIT_SRAM)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	$(CHECKS_KIT_SRAM)/RM_IHPSG13_1P_1024x64_c2_bm_bist.v

.PHONY: scan-shift four-state

# Scan shift through every chain of the newest stitched netlist
SCAN_RESULTS = $(or $(PNR_RESULTS),build/pnr)
SCAN_CANDIDATES = $(wildcard $(SCAN_RESULTS)/final.v $(SCAN_RESULTS)/3_3_place.v)
SCAN_NETLIST ?= $(if $(SCAN_CANDIDATES),$(firstword $(shell ls -t $(SCAN_CANDIDATES))))
SCAN_SEED ?= 1
SCAN_WORK = $(CHECKS_BUILD)/scan_shift

scan-shift:
	@test -n "$(SCAN_NETLIST)" || { echo "scan shift: FAIL: no stitched netlist; run make place or give SCAN_NETLIST=FILE"; exit 1; }
	@mkdir -p $(SCAN_WORK)
	@printf '%s\n' $(SIM_KIT_CELLS) $(CHECKS_SRAM_MODELS) $(SCAN_NETLIST) tests/scan/scan_shift_tb.sv > $(SCAN_WORK)/files.f
	python3 scripts/scan_shift.py --netlist $(SCAN_NETLIST) --top $(or $(DESIGN_TOP),dmsc) --seed $(SCAN_SEED) \
		--work $(SCAN_WORK) $(if $(PNR_SPARE_PREFIX),--spare-prefix $(PNR_SPARE_PREFIX)) --simulator "$(call sim_check_run,$(SCAN_WORK)/files.f,scan_shift_tb,$(SCAN_SEED))"

# Four-state reset simulation of the RTL
FOUR_STATE_SEED ?= 1
FOUR_STATE_WORK = $(CHECKS_BUILD)/four_state
FOUR_STATE_BENCH ?= tests/four_state/four_state_tb.sv

four-state:
	@test -n "$(DESIGN_FILES)" || { echo "four-state: FAIL: no RTL files listed in design.json"; exit 1; }
	@mkdir -p $(FOUR_STATE_WORK)
	@printf '%s\n' $(SIM_KIT_CELLS) $(CHECKS_SRAM_MODELS) $(DESIGN_FILES) $(FOUR_STATE_BENCH) > $(FOUR_STATE_WORK)/files.f
	@rm -f $(FOUR_STATE_WORK)/run.log
	$(call sim_check_run,$(FOUR_STATE_WORK)/files.f,four_state_tb,$(FOUR_STATE_SEED),$(DESIGN_DEFINES),$(DESIGN_INC)) \
		> $(FOUR_STATE_WORK)/run.log 2>&1; \
	code=$$?; \
	grep '^clock \|^reset edges \|^FOUR-STATE ' $(FOUR_STATE_WORK)/run.log; \
	if [ $$code -ne 0 ] || ! grep -qx 'FOUR-STATE PASS' $(FOUR_STATE_WORK)/run.log; then \
	  echo "four-state: FAIL: exit $$code, see $(FOUR_STATE_WORK)/run.log"; exit 1; \
	fi

# Supply feed points of the sign-off, from the floorplan's TopMetal1 straps.
# Each release has its own file; release 1.0's is the default.
POWER_SOURCES ?= signoff/dmsc_power.toml
POWER_SOURCES_TARGET ?= power-sources
.PHONY: power-sources
power-sources: $(or $(PNR_RESULTS),build/pnr)/2_floorplan.def
	python3 scripts/power_sources.py $< -o $(POWER_SOURCES) --target $(POWER_SOURCES_TARGET)
