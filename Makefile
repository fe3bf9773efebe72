# DMSC block build

include tools/tools.mk

BUILD = build

# Synthesis
synth: $(BUILD)/synth/dmsc.v

.PHONY: synth synth-sky130 equiv FORCE
.DELETE_ON_ERROR:

# Design sources
DESIGN_JSON = design.json
design_field = $(shell python3 scripts/design_files.py --design $(DESIGN_JSON) $(1))
DESIGN_TOP := $(call design_field,top)
DESIGN_FILES := $(call design_field,files)
DESIGN_INC := $(call design_field,inc)
DESIGN_DEFINES := $(call design_field,defines)

# The sky130 reference reads the wrappers of rtl/sky130 in place of those of rtl/ihp
SKY130_FILES := $(call design_field,files --kit sky130)

# Kit views
IHP_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
IHP_MACROS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist
IHP_SLOW_LIBS = $(IHP_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach macro,$(IHP_MACROS),$(IHP_KIT)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
SKY130_KIT = $(PDK_ROOT)/sky130A/libs.ref
SKY130_LIBS = $(SKY130_KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
	$(SKY130_KIT)/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib

# Content stamps
# A stamp is rewritten only when the sha256 of its inputs or its settings
# change, so a stage reruns on new content and never on a new date alone.
# Each make writes its own temporary copy, because makes run side by side.
define content_stamp
	@mkdir -p $(@D)
	@test -n "$(DESIGN_FILES)" || { echo "no RTL files listed in $(DESIGN_JSON)"; exit 1; }
	@new=$@.$$$$.new; sha256sum $(1) > $$new && echo '$(2)' >> $$new && \
	    if cmp -s $$new $@; then rm -f $$new; else mv -f $$new $@; fi
endef

FUNC_SDC = constraints/dmsc_func.sdc
# Pixel clock period of a build (ns). Empty keeps the constraints' own
# 9.8 ns; release 2.1's build sets 8.0.
CLK_PIX_PERIOD ?=
export clk_pix_period = $(CLK_PIX_PERIOD)

# IHP netlist
SYNTH_DIR = $(BUILD)/synth

$(SYNTH_DIR)/inputs.stamp: FORCE
	$(call content_stamp,$(DESIGN_FILES) $(FUNC_SDC) $(SYNTH_SCRIPTS) $(IHP_SLOW_LIBS),$(SYNTH_RUN) $(DESIGN_TOP) $(DESIGN_INC) $(DESIGN_DEFINES) $(SYNTH_VERSION) $(CLK_PIX_PERIOD))

$(SYNTH_DIR)/dmsc.v: $(SYNTH_DIR)/inputs.stamp
	rm -rf $@ $(SYNTH_DIR)/stages
	$(SYNTH_RUN) out $(SYNTH_DIR) netlist $@ top $(DESIGN_TOP) sdc $(FUNC_SDC) \
		files "$(DESIGN_FILES)" include "$(DESIGN_INC)" define "$(DESIGN_DEFINES)" \
		> $(SYNTH_DIR)/synth.log 2>&1 || { tail -40 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(SYNTH_DIR)/synth.log
	@cat $(SYNTH_DIR)/cell_kinds.rpt

# sky130 reference netlist
SKY130_DIR = $(BUILD)/synth_sky130

synth-sky130: $(SKY130_DIR)/dmsc.v

$(SKY130_DIR)/inputs.stamp: FORCE
	$(call content_stamp,$(SKY130_FILES) $(FUNC_SDC) $(SYNTH_SKY130_SCRIPTS) $(SKY130_LIBS),$(SYNTH_SKY130_RUN) $(DESIGN_TOP) $(DESIGN_INC) $(DESIGN_DEFINES) $(SYNTH_VERSION))

$(SKY130_DIR)/dmsc.v: $(SKY130_DIR)/inputs.stamp
	rm -rf $@
	$(SYNTH_SKY130_RUN) out $(SKY130_DIR) netlist $@ top $(DESIGN_TOP) sdc $(FUNC_SDC) \
		files "$(SKY130_FILES)" include "$(DESIGN_INC)" define "$(DESIGN_DEFINES)" \
		> $(SKY130_DIR)/synth.log 2>&1 || { tail -40 $(SKY130_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(SKY130_DIR)/synth.log
	@cat $(SKY130_DIR)/cell_kinds.rpt

# Equivalence of a netlist with the RTL in functional mode
# The newest netlist of the flow is checked unless EQUIV_NETLIST names one.
# Scan is held off and scan_out, which only the stitched netlist drives, is
# left out of both designs. The inner stages of the last synthesis guide the
# proof, which rarely closes without them.
EQUIV_DIR = $(BUILD)/equiv
FLOW_NETLISTS += $(SYNTH_DIR)/dmsc.v
EQUIV_NETLIST ?= $(firstword $(shell ls -t $(FLOW_NETLISTS) 2>/dev/null))

equiv:
	@test -n "$(EQUIV_NETLIST)" || { echo "no netlist to prove; run make synth or give EQUIV_NETLIST=FILE"; exit 1; }
	$(EQUIV_RUN) --netlist $(EQUIV_NETLIST) --top $(DESIGN_TOP) \
		--sources "$(DESIGN_FILES)" --include "$(DESIGN_INC)" --define "$(DESIGN_DEFINES)" \
		$(foreach lib,$(IHP_SLOW_LIBS),--lib $(lib)) \
		--clock clk_pix --clock clk_scan --hold scan_en=0 --remove-port scan_out \
		--stages $(SYNTH_DIR)/stages \
		--work $(EQUIV_DIR)

FORCE:

-include flow/pnr.mk
-include flow/views.mk
-include tb/bench.mk
-include tb/sky130.mk
include eco/eco.mk
include fast/fast.mk
include lowpower/lowpower.mk
include eco/blank_quiet/metal.mk
-include flow/eco.mk
-include flow/compact.mk
-include flow/fast.mk
-include flow/lowpower.mk
-include flow/spare.mk
-include flow/metal.mk
include scripts/checks.mk
include tests/unit/units.mk

# Landing checks
# Function and layout run side by side; each takes four cores.
SIGNOFF = signoff
SIGNOFF_CONFIG = signoff/dmsc.toml
SIGNOFF_ECO_CONFIG = signoff/dmsc_eco1.toml
SIGNOFF_COMPACT_CONFIG = signoff/dmsc_compact.toml
SIGNOFF_FAST_CONFIG = signoff/dmsc_fast.toml
SIGNOFF_LOWPOWER_CONFIG = signoff/dmsc_lowpower.toml
SIGNOFF_SPARE_CONFIG = signoff/dmsc_spare.toml
SIGNOFF_METAL_CONFIG = signoff/dmsc_metal.toml
SIGNOFF_CORES = 4

.PHONY: ci ci-function ci-layout

# The patched sources are made first, because both halves read them
ci:
	$(MAKE) eco-source fast-source lowpower-source metal-source
	$(MAKE) -j 2 ci-function ci-layout

ci-function: eco-source
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage \
		-j $(SIGNOFF_CORES) --out $(BUILD)/signoff/ci-function
	$(SIGNOFF) run $(SIGNOFF_ECO_CONFIG) --only lock,design,bench \
		-j $(SIGNOFF_CORES) --out $(BUILD)/signoff/ci-eco
	$(SIGNOFF) run $(SIGNOFF_COMPACT_CONFIG) --only lock,design \
		-j $(SIGNOFF_CORES) --out $(BUILD)/signoff/ci-compact
	$(SIGNOFF) run $(SIGNOFF_FAST_CONFIG) --only lock,design \
		-j $(SIGNOFF_CORES) --out $(BUILD)/signoff/ci-fast
	$(SIGNOFF) run $(SIGNOFF_LOWPOWER_CONFIG) --only lock,design \
		-j $(SIGNOFF_CORES) --out $(BUILD)/signoff/ci-lowpower
	$(SIGNOFF) run $(SIGNOFF_SPARE_CONFIG) --only lock,design \
		-j $(SIGNOFF_CORES) --out $(BUILD)/signoff/ci-spare
	$(SIGNOFF) run $(SIGNOFF_METAL_CONFIG) --only lock,design,bench \
		-j $(SIGNOFF_CORES) --out $(BUILD)/signoff/ci-metal

ci-layout: ci-place
	$(MAKE) equiv EQUIV_NETLIST=$(PNR_RESULTS)/3_1_global.v
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(PNR_RESULTS)/3_1_global.def \
		-j $(SIGNOFF_CORES) --out $(BUILD)/signoff/ci-early
	$(MAKE) compact-ci-place
	$(SIGNOFF) run $(SIGNOFF_COMPACT_CONFIG) --early $(COMPACT_PNR)/3_1_global.def \
		-j $(SIGNOFF_CORES) --out $(BUILD)/signoff/ci-compact-early
	$(MAKE) fast-ci-place
	$(MAKE) fast-abstract-check FAST_ABSTRACT_STAGE=3_1_global
	$(SIGNOFF) run $(SIGNOFF_FAST_CONFIG) --early $(FAST_PNR)/3_1_global.def \
		-j $(SIGNOFF_CORES) --out $(BUILD)/signoff/ci-fast-early
	$(MAKE) lowpower-ci-place
	$(MAKE) lowpower-abstract-check LOWPOWER_ABSTRACT_STAGE=3_1_global
	$(SIGNOFF) run $(SIGNOFF_LOWPOWER_CONFIG) --early $(LOWPOWER_PNR)/3_1_global.def \
		-j $(SIGNOFF_CORES) --out $(BUILD)/signoff/ci-lowpower-early
	$(MAKE) spare-ci-place
	$(MAKE) spare-check SPARE_CHECK_DEF=$(SPARE_PNR)/3_1_global.def
	$(MAKE) spare-abstract-check SPARE_ABSTRACT_STAGE=3_1_global
	$(SIGNOFF) run $(SIGNOFF_SPARE_CONFIG) --early $(SPARE_PNR)/3_1_global.def \
		-j $(SIGNOFF_CORES) --out $(BUILD)/signoff/ci-spare-early
	$(MAKE) metal-reference-compare metal-reference-equiv
	$(SIGNOFF) run $(SIGNOFF_METAL_CONFIG) --early $(METAL_REFERENCE_DIR)/dmsc.v \
		-j $(SIGNOFF_CORES) --out $(BUILD)/signoff/ci-metal-early

# Whole sign-off
# From a clean checkout: release 1.0's layout to GDS, the release 1.1 ECO on
# it, the own layouts of releases 2.0 to 2.3, release 2.4's metal fix on
# release 2.3's, the project's own checks on each, release 1.1's reference
# netlist and its proof, then every check of the sign-off command on each
# configuration. The
# sign-offs are started in the order of SIGNOFF_NAMES, each only while the
# memory peaks recorded for it and for those running add up to at most
# SIGNOFF_MEMORY_GB of the machine's 47 GB, because four side by side left
# 0.4 GB in run 22. A configuration without a recorded peak at this -j is
# booked at 12 GB. Each run writes the peaks it measured, whole process trees
# with the DRC decks, to build/signoff/memory.csv, whose rows can then be
# copied into SIGNOFF_PEAKS. The feed points must still match the committed
# ones, and the layouts of releases 1.0 to 2.4 their signed-off checksums.
.PHONY: signoff own-checks power-sources-check

SIGNOFF_FULL_CORES = 4
SIGNOFF_MEMORY_GB = 40
SIGNOFF_PEAKS = runs/signoff_memory.csv
SIGNOFF_NAMES = dmsc_lowpower dmsc_spare dmsc_metal dmsc dmsc_eco1 dmsc_compact dmsc_fast
SIGNOFF_RELEASES = dmsc=1.0 dmsc_eco1=1.1 dmsc_compact=2.0 dmsc_fast=2.1 dmsc_lowpower=2.2 dmsc_spare=2.3 dmsc_metal=2.4

signoff: own-checks eco-own-checks compact-own-checks fast-own-checks lowpower-own-checks spare-own-checks \
		metal-own-checks release-checks eco-reference-choice
	python3 scripts/signoff_queue.py $(SIGNOFF_NAMES) --command "$(SIGNOFF)" \
		-j $(SIGNOFF_FULL_CORES) --out $(BUILD)/signoff \
		--budget $(SIGNOFF_MEMORY_GB) --peaks $(SIGNOFF_PEAKS) --releases "$(SIGNOFF_RELEASES)" \
		$$(test -f $(ECO_PROVED) || echo "$(SIGNOFF_ECO_FLAT)")

# Release 1.1 is judged on its proved reference netlist. Where the proof
# fails or gives no answer, it is judged on the flat synthesis, and the
# other releases go on.
SIGNOFF_ECO_FLAT = --define dmsc_eco1:synth=$(ECO_SYNTH_DIR)/dmsc.v

.PHONY: eco-reference-choice
eco-reference-choice:
	$(MAKE) eco-reference-proved || \
	    echo "release 1.1: the reference is not proved, so its sign-off reads $(ECO_SYNTH_DIR)/dmsc.v"

# The layouts of releases 1.0 (and its floorplan), 1.1, 2.0, 2.1, 2.2, 2.3
# and 2.4, byte for byte as signed off
.PHONY: release-checks release-1.0-check
release-checks: release-1.0-check
	$(MAKE) eco-final compact-final fast-final lowpower-final spare-final metal-final
	sha256sum -c flow/releases.sha256

release-1.0-check: final
	sha256sum -c flow/release_1.0.sha256

own-checks: final gds check-floorplan power-sources-check
	$(MAKE) clock-report
	$(MAKE) scan-shift SCAN_NETLIST=$(PNR_RESULTS)/final.v
	$(MAKE) four-state
	$(MAKE) bench-sky130

power-sources-check: $(PNR_RESULTS)/2_floorplan.def
	python3 scripts/power_sources.py $< -o $(PNR_RESULTS)/power_sources.toml --target $(POWER_SOURCES_TARGET)
	cmp $(POWER_SOURCES) $(PNR_RESULTS)/power_sources.toml
