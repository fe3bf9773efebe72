# Release 1.1: the COLOUR_OFF register as a functional ECO on release 1.0
#
# The committed RTL, model and testbench stay at release 1.0. Their patched
# copy is built in $(ECO_SRC), with the patches of eco/ applied in name order
# and the bench cases written again by the patched model.

ECO_DIR ?= $(BUILD)/eco1
ECO_SRC = $(ECO_DIR)/src
ECO_DESIGN = $(ECO_DIR)/design.json
ECO_PATCHES ?= $(sort $(wildcard eco/*.patch))
ECO_TREE = design.json rtl tb model tests
ECO_TREE_FILES := $(shell find $(ECO_TREE) -type f -not -path '*/__pycache__/*' | sort)

.PHONY: eco-source eco-synth eco-synth-sky130 eco-bench eco-bench-sky130

eco-source: $(ECO_DESIGN)

$(ECO_DIR)/source.stamp: FORCE
	$(call content_stamp,$(ECO_PATCHES) $(ECO_TREE_FILES) scripts/design_files.py,$(ECO_TREE))

$(ECO_DESIGN): $(ECO_DIR)/source.stamp
	rm -rf $(ECO_SRC) $@
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_TREE) $(ECO_SRC)/
	find $(ECO_SRC) -name __pycache__ -prune -exec rm -rf {} +
	@test -n "$(ECO_PATCHES)" || { echo "eco: no patches in eco/"; exit 1; }
	for patch in $(ECO_PATCHES); do \
	    patch -p1 --forward --no-backup-if-mismatch -s -d $(ECO_SRC) < $$patch || exit 1; \
	done
	cd $(ECO_SRC) && python3 model/gen_cases.py > ../cases.log 2>&1 || { tail -20 ../cases.log; exit 1; }
	python3 scripts/design_files.py --design $(ECO_SRC)/design.json --relocate $(ECO_SRC) > $@.new
	mv $@.new $@

# Patched netlists, synthesized as release 1.0's
ECO_SYNTH_DIR = $(ECO_DIR)/synth
ECO_SKY130_DIR = $(ECO_DIR)/synth_sky130

# The synthesis rules of the Makefile make these, in a make of their own
ifneq ($(SYNTH_DIR),$(ECO_SYNTH_DIR))
$(ECO_SYNTH_DIR)/dmsc.v: $(ECO_DESIGN) FORCE
	$(MAKE) $@ DESIGN_JSON=$(ECO_DESIGN) SYNTH_DIR=$(ECO_SYNTH_DIR)
endif

ifneq ($(SKY130_DIR),$(ECO_SKY130_DIR))
$(ECO_SKY130_DIR)/dmsc.v: $(ECO_DESIGN) FORCE
	$(MAKE) $@ DESIGN_JSON=$(ECO_DESIGN) SKY130_DIR=$(ECO_SKY130_DIR)
endif

eco-synth: $(ECO_SYNTH_DIR)/dmsc.v

eco-synth-sky130: $(ECO_SKY130_DIR)/dmsc.v

# Benches of the patched design, against the patched model's cases
eco-bench: $(ECO_DESIGN)
	$(MAKE) bench BENCH_DESIGN=$(ECO_DESIGN) BENCH_BUILD=$(ECO_DIR)/bench

eco-bench-sky130: $(ECO_SKY130_DIR)/dmsc.v
	$(MAKE) bench-sky130 BENCH_DESIGN=$(ECO_DESIGN) DESIGN_JSON=$(ECO_DESIGN) SKY130_DIR=$(ECO_SKY130_DIR) \
		BENCH_SKY130_BUILD=$(ECO_DIR)/bench_sky130
