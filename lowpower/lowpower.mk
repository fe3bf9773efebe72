# Release 2.2: the low-power 125 MHz grade
#
# Release 2.2's sources are release 2.1's sources with the patches of
# lowpower/ applied on top, in name order, in a copy of their own. The
# committed sources and the patch sets of eco/ and fast/ stay as they are, so
# releases 1.0, 1.1, 2.0 and 2.1 build unchanged.

LOWPOWER_DIR ?= $(BUILD)/lowpower
LOWPOWER_PERIOD = $(FAST_PERIOD)
LOWPOWER_SRC = $(LOWPOWER_DIR)/src
LOWPOWER_DESIGN = $(LOWPOWER_DIR)/design.json
LOWPOWER_PATCHES ?= $(sort $(wildcard lowpower/*.patch))

.PHONY: lowpower-source lowpower-synth lowpower-synth-sky130 lowpower-bench lowpower-bench-sky130

lowpower-source: $(LOWPOWER_DESIGN)

$(LOWPOWER_DIR)/source.stamp: $(FAST_DESIGN) FORCE
	$(call content_stamp,$(LOWPOWER_PATCHES) $(FAST_DESIGN) $(FAST_DIR)/source.stamp scripts/design_files.py,lowpower)

$(LOWPOWER_DESIGN): $(LOWPOWER_DIR)/source.stamp
	rm -rf $(LOWPOWER_SRC) $@
	mkdir -p $(LOWPOWER_SRC)
	cp -r $(addprefix $(FAST_SRC)/,$(ECO_TREE)) $(LOWPOWER_SRC)/
	@test -n "$(LOWPOWER_PATCHES)" || { echo "lowpower: no patches in lowpower/"; exit 1; }
	for patch in $(LOWPOWER_PATCHES); do \
	    patch -p1 --forward --no-backup-if-mismatch -s -d $(LOWPOWER_SRC) < $$patch || exit 1; \
	done
	python3 scripts/design_files.py --design $(LOWPOWER_SRC)/design.json --relocate $(LOWPOWER_SRC) > $@.new
	mv $@.new $@

# Netlists of release 2.2, synthesized for its clock
LOWPOWER_SYNTH_DIR = $(LOWPOWER_DIR)/synth
LOWPOWER_SKY130_DIR = $(LOWPOWER_DIR)/synth_sky130

ifneq ($(SYNTH_DIR),$(LOWPOWER_SYNTH_DIR))
$(LOWPOWER_SYNTH_DIR)/dmsc.v: $(LOWPOWER_DESIGN) FORCE
	$(MAKE) $@ DESIGN_JSON=$(LOWPOWER_DESIGN) SYNTH_DIR=$(LOWPOWER_SYNTH_DIR) CLK_PIX_PERIOD=$(LOWPOWER_PERIOD)
endif

ifneq ($(SKY130_DIR),$(LOWPOWER_SKY130_DIR))
$(LOWPOWER_SKY130_DIR)/dmsc.v: $(LOWPOWER_DESIGN) FORCE
	$(MAKE) $@ DESIGN_JSON=$(LOWPOWER_DESIGN) SKY130_DIR=$(LOWPOWER_SKY130_DIR) CLK_PIX_PERIOD=$(LOWPOWER_PERIOD)
endif

lowpower-synth: $(LOWPOWER_SYNTH_DIR)/dmsc.v

lowpower-synth-sky130: $(LOWPOWER_SKY130_DIR)/dmsc.v

# Benches of release 2.2, against release 1.1's cases
lowpower-bench: $(LOWPOWER_DESIGN)
	$(MAKE) bench BENCH_DESIGN=$(LOWPOWER_DESIGN) BENCH_BUILD=$(LOWPOWER_DIR)/bench

lowpower-bench-sky130: $(LOWPOWER_SKY130_DIR)/dmsc.v
	$(MAKE) bench-sky130 BENCH_DESIGN=$(LOWPOWER_DESIGN) DESIGN_JSON=$(LOWPOWER_DESIGN) SKY130_DIR=$(LOWPOWER_SKY130_DIR) \
		BENCH_SKY130_BUILD=$(LOWPOWER_DIR)/bench_sky130

# Memory accesses of the workload run, counted by a monitor bound into the
# memory wrappers of the bench build: access-count for release 2.2,
# fast-access-count for release 2.1
ACCESS_COUNT_MONITOR = tests/power/access_count.sv
access_count = $(MAKE) access-count-run BENCH_DESIGN=$(1) BENCH_BUILD=$(2) \
	BENCH_FILES="$$(python3 scripts/design_files.py --design $(1) bench.files) $(ACCESS_COUNT_MONITOR)"

.PHONY: access-count fast-access-count access-count-run power-table fast-power-table

access-count: $(LOWPOWER_DESIGN)
	$(call access_count,$(LOWPOWER_DESIGN),$(LOWPOWER_DIR)/access)

fast-access-count: $(FAST_DESIGN)
	$(call access_count,$(FAST_DESIGN),$(FAST_DIR)/access)

access-count-run: $(BENCH_BUILD)/default/obj/bench
	python3 scripts/design_files.py --design $(BENCH_DESIGN) --runs all | grep '^+test=workload ' > $(BENCH_BUILD)/workload.txt
	$(BENCH_BUILD)/default/obj/bench +verilator+seed+1 $$(cat $(BENCH_BUILD)/workload.txt) +period_ns=$(BENCH_PERIOD) \
		> $(BENCH_BUILD)/workload.log 2>&1
	grep -q '^BENCH PASS' $(BENCH_BUILD)/workload.log
	grep '^ACCESSES ' $(BENCH_BUILD)/workload.log > $(BENCH_BUILD)/accesses.txt
	test $$(wc -l < $(BENCH_BUILD)/accesses.txt) -eq 10
	cat $(BENCH_BUILD)/accesses.txt

# Where a layout's power goes, from a power check's run folder. Both
# releases' tables take release 2.1's fitted clock-pin energy, so that
# their register classes compare.
IHP_MACRO_TYP_LIBS = $(foreach macro,$(IHP_MACROS),$(IHP_KIT)/sg13g2_sram/lib/$(macro)_typ_1p20V_25C.lib)
POWER_TABLE_RUN ?= $(BUILD)/signoff/dmsc_lowpower
FAST_POWER_TABLE_RUN ?= $(BUILD)/signoff/dmsc_fast
POWER_TABLE_CLOCK_ENERGY ?= 18.8

power-table: access-count
	python3 scripts/power_table.py $(POWER_TABLE_RUN) --accesses $(LOWPOWER_DIR)/access/accesses.txt \
		--liberty $(IHP_MACRO_TYP_LIBS) --clock-energy $(POWER_TABLE_CLOCK_ENERGY)

fast-power-table: fast-access-count
	python3 scripts/power_table.py $(FAST_POWER_TABLE_RUN) --accesses $(FAST_DIR)/access/accesses.txt \
		--liberty $(IHP_MACRO_TYP_LIBS) --clock-energy $(POWER_TABLE_CLOCK_ENERGY)
