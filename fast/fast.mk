# Release 2.1: the 125 MHz grade
#
# Release 2.1's sources are release 1.1's patched sources with the patches of
# fast/ applied on top, in name order, in a copy of their own. The committed
# sources and the patches of eco/ stay as they are, so releases 1.0, 1.1 and
# 2.0 build unchanged.

FAST_DIR ?= $(BUILD)/fast
FAST_PERIOD = 8.0
FAST_SRC = $(FAST_DIR)/src
FAST_DESIGN = $(FAST_DIR)/design.json
FAST_PATCHES ?= $(sort $(wildcard fast/*.patch))

.PHONY: fast-source fast-synth fast-synth-sky130 fast-bench fast-bench-sky130

fast-source: $(FAST_DESIGN)

$(FAST_DIR)/source.stamp: $(ECO_DESIGN) FORCE
	$(call content_stamp,$(FAST_PATCHES) $(ECO_DESIGN) $(ECO_DIR)/source.stamp scripts/design_files.py,fast)

$(FAST_DESIGN): $(FAST_DIR)/source.stamp
	rm -rf $(FAST_SRC) $@
	mkdir -p $(FAST_SRC)
	cp -r $(addprefix $(ECO_SRC)/,$(ECO_TREE)) $(FAST_SRC)/
	@test -n "$(FAST_PATCHES)" || { echo "fast: no patches in fast/"; exit 1; }
	for patch in $(FAST_PATCHES); do \
	    patch -p1 --forward --no-backup-if-mismatch -s -d $(FAST_SRC) < $$patch || exit 1; \
	done
	python3 scripts/design_files.py --design $(FAST_SRC)/design.json --relocate $(FAST_SRC) > $@.new
	mv $@.new $@

# Netlists of release 2.1, synthesized for its clock
FAST_SYNTH_DIR = $(FAST_DIR)/synth
FAST_SKY130_DIR = $(FAST_DIR)/synth_sky130

ifneq ($(SYNTH_DIR),$(FAST_SYNTH_DIR))
$(FAST_SYNTH_DIR)/dmsc.v: $(FAST_DESIGN) FORCE
	$(MAKE) $@ DESIGN_JSON=$(FAST_DESIGN) SYNTH_DIR=$(FAST_SYNTH_DIR) CLK_PIX_PERIOD=$(FAST_PERIOD)
endif

ifneq ($(SKY130_DIR),$(FAST_SKY130_DIR))
$(FAST_SKY130_DIR)/dmsc.v: $(FAST_DESIGN) FORCE
	$(MAKE) $@ DESIGN_JSON=$(FAST_DESIGN) SKY130_DIR=$(FAST_SKY130_DIR) CLK_PIX_PERIOD=$(FAST_PERIOD)
endif

fast-synth: $(FAST_SYNTH_DIR)/dmsc.v

fast-synth-sky130: $(FAST_SKY130_DIR)/dmsc.v

# Benches of release 2.1, against release 1.1's cases
fast-bench: $(FAST_DESIGN)
	$(MAKE) bench BENCH_DESIGN=$(FAST_DESIGN) BENCH_BUILD=$(FAST_DIR)/bench

fast-bench-sky130: $(FAST_SKY130_DIR)/dmsc.v
	$(MAKE) bench-sky130 BENCH_DESIGN=$(FAST_DESIGN) DESIGN_JSON=$(FAST_DESIGN) SKY130_DIR=$(FAST_SKY130_DIR) \
		BENCH_SKY130_BUILD=$(FAST_DIR)/bench_sky130
