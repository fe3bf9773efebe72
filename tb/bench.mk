# Testbench build and runs, included by the top Makefile

BENCH_BUILD ?= build/bench
BENCH_JOBS ?= 2
BENCH_LANES ?= 4 5 6

# design.json holds the one list of RTL files, bench files and runs
BENCH_DESIGN ?= design.json
bench_design = $(shell python3 scripts/design_files.py --design $(BENCH_DESIGN) $(1))
BENCH_RTL := $(call bench_design,files)
BENCH_FILES := $(call bench_design,bench.files)
BENCH_TOP := $(call bench_design,bench.top)
BENCH_PERIOD := $(call bench_design,clocks.0.period_ns)

# Kit SRAM models, read in place at build time
BENCH_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
BENCH_MODELS := \
  $(BENCH_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(BENCH_SRAM)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $(BENCH_SRAM)/RM_IHPSG13_1P_1024x64_c2_bm_bist.v \
  tb/kit_cells.sv

# Verilator settings follow the sign-off build: unknown bits start as random
# values, and the kit models take their functional branch.
BENCH_VERILATOR := verilator --binary --timing --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
  -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
  --build-jobs $(BENCH_JOBS) --top-module $(BENCH_TOP)

BENCH_SOURCES := $(BENCH_DESIGN) $(BENCH_RTL) $(BENCH_FILES) tb/kit_cells.sv

# Build one bench program: $(1) folder, $(2) extra Verilator options
define bench_build
	@mkdir -p $(1)
	$(BENCH_VERILATOR) $(2) --Mdir $(1)/obj -o bench $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_FILES) > $(1)/build.log 2>&1 \
	  || { grep -m 5 '%Error' $(1)/build.log; echo "bench build failed, see $(1)/build.log"; exit 1; }
endef

# Run every run of design.json with one program: $(1) folder
define bench_runs
	@rm -f $(1)/failed
	@python3 scripts/design_files.py --design $(BENCH_DESIGN) --runs all > $(1)/runs.txt
	@while read -r arguments; do \
	    name=$$(echo "$$arguments" | sed 's/^+//; s/ +cases=[^ ]*//; s/ +/,/g'); \
	    log=$(1)/run.$$name.log; \
	    begin=$$(date +%s.%N); \
	    $(1)/obj/bench +verilator+seed+1 $$arguments +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	    code=$$?; \
	    seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$begin }"); \
	    last=$$(grep -v '^FIGURE \|^- \|^SIGNOFF \|^ *$$' $$log | tail -n 1); \
	    if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|%Fatal' $$log; then \
	      printf '%-20s PASS %6.1f s\n' "$$name" "$$seconds"; \
	    else \
	      printf '%-20s FAIL %6.1f s  see %s\n' "$$name" "$$seconds" "$$log"; \
	      touch $(1)/failed; \
	    fi; \
	    grep '^FIGURE ' $$log | sed 's/^/    /'; \
	  done < $(1)/runs.txt
	@if [ -e $(1)/failed ]; then rm -f $(1)/failed; echo "bench: some runs failed"; exit 1; fi
endef

.PHONY: bench bench-lanes
.PRECIOUS: $(BENCH_BUILD)/lanes%/obj/bench

$(BENCH_BUILD)/default/obj/bench: $(BENCH_SOURCES)
	$(call bench_build,$(BENCH_BUILD)/default,)

bench: $(BENCH_BUILD)/default/obj/bench
	$(call bench_runs,$(BENCH_BUILD)/default)

$(BENCH_BUILD)/lanes%/obj/bench: $(BENCH_SOURCES)
	$(call bench_build,$(BENCH_BUILD)/lanes$*,+define+DMSC_SOLVER_LANES=$*)

bench-lanes: $(addprefix bench-lanes-,$(BENCH_LANES))

bench-lanes-%: $(BENCH_BUILD)/lanes%/obj/bench
	@echo "SOLVER_LANES $*"
	$(call bench_runs,$(BENCH_BUILD)/lanes$*)

# Sequencer unit bench
UNIT_BUILD ?= $(or $(BUILD),build)/unit
UNIT_JOBS ?= 2

.PHONY: unit-seq

unit-seq:
	python3 tests/unit/seq/run_seq.py --verilator '$(SIM_VERILATE)' --jobs $(UNIT_JOBS) --work $(UNIT_BUILD)/seq

# Mutant survivors
include tests/mutants/mutants.mk
