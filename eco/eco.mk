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

# Reference netlist of release 1.1's sign-off: release 1.0's netlist, in
# which only the input cones of the registers that the RTL patch adds or
# whose next state it changes come from the synthesis of the patched RTL
# (specification, "Release 1.1 ECO"). The patterns are globs on register
# names, with [[] for a literal bracket: the 58 shadow bits and the new
# shadow COLOUR_OFF, the packet's error flag, the reject pulse, the other
# three new sequencer flops, the flag's copy at the top and the 72 colour
# bits of the output data register, 137 registers in all. The flat
# resynthesis in $(ECO_SYNTH_DIR) stays as it is, because release 2.0 is laid
# out from it.
ECO_REFERENCE_DIR = $(ECO_DIR)/reference
ECO_COLOUR_BITS = $(shell seq 12 47) $(shell seq 60 95)
ECO_REFERENCE_CHANGED = 'u_seq.shadow_*' 'u_seq.packet_bad' 'u_seq.beat_errors[[]2]' \
	'u_seq.staged_written[[]5]' 'u_seq.staged_value[[]5][[]*' 'u_seq.colour_off' 'colour_off_out' \
	$(foreach bit,$(ECO_COLOUR_BITS),'m_axis_tdata[[]$(bit)]')
ECO_REFERENCE_OPTIONS = $(foreach lib,$(IHP_SLOW_LIBS),--liberty $(lib)) \
	$(foreach pattern,$(ECO_REFERENCE_CHANGED),--changed $(pattern))

# The sign-off reads the reference only as $(ECO_PROVED), which exists only
# after the proof against release 1.1's RTL has passed
ECO_PROVED = $(ECO_REFERENCE_DIR)/proved/dmsc.v

.PHONY: eco-reference eco-reference-compare eco-reference-equiv eco-reference-proved

eco-reference: $(ECO_REFERENCE_DIR)/dmsc.v

$(ECO_REFERENCE_DIR)/dmsc.v: $(SYNTH_DIR)/dmsc.v $(ECO_SYNTH_DIR)/dmsc.v scripts/reference_netlist.py eco/eco.mk
	@mkdir -p $(@D)
	rm -f $(ECO_PROVED)
	python3 scripts/reference_netlist.py --base $(SYNTH_DIR)/dmsc.v --patched $(ECO_SYNTH_DIR)/dmsc.v \
		$(ECO_REFERENCE_OPTIONS) --out $@

# Every cone outside ECO_REFERENCE_CHANGED must be release 1.0's, gate for gate
eco-reference-compare: $(ECO_REFERENCE_DIR)/dmsc.v
	python3 scripts/cone_compare.py --base $(SYNTH_DIR)/dmsc.v --new $< \
		$(ECO_REFERENCE_OPTIONS) --report $(ECO_REFERENCE_DIR)/cone_compare.txt

# Equivalence with release 1.1's RTL, guided by release 1.0's synthesis
# stages, because all but the changed cones are its gates
eco-reference-equiv: $(ECO_REFERENCE_DIR)/dmsc.v
	$(MAKE) equiv EQUIV_NETLIST=$< EQUIV_DIR=$(ECO_REFERENCE_DIR)/equiv DESIGN_JSON=$(ECO_DESIGN)

# The proved copy is written only when the comparison and the proof both
# pass; it is removed first, so a failed or undecided proof leaves none
eco-reference-proved:
	rm -f $(ECO_PROVED)
	$(MAKE) eco-reference-compare
	$(MAKE) eco-reference-equiv
	@mkdir -p $(dir $(ECO_PROVED))
	cp $(ECO_REFERENCE_DIR)/dmsc.v $(ECO_PROVED).new
	mv $(ECO_PROVED).new $(ECO_PROVED)
