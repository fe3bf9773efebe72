# Release 2.4: the BLANK_QUIET register, by a metal-only fix on release 2.3
#
# Release 2.4's sources are release 2.3's sources (release 2.2's, which 2.3
# keeps) with the patches of eco/blank_quiet/ applied on top, in name order,
# in a copy of their own, and the bench cases written again by the patched
# model. The committed sources and the patch sets of eco/, fast/ and
# lowpower/ stay as they are, so releases 1.0 to 2.3 build unchanged.

METAL_DIR ?= $(BUILD)/metal
METAL_PERIOD = $(LOWPOWER_PERIOD)
METAL_SRC = $(METAL_DIR)/src
METAL_DESIGN = $(METAL_DIR)/design.json
METAL_PATCHES ?= $(sort $(wildcard eco/blank_quiet/*.patch))

.PHONY: metal-source metal-synth metal-synth-sky130 metal-bench metal-bench-sky130

metal-source: $(METAL_DESIGN)

$(METAL_DIR)/source.stamp: $(LOWPOWER_DESIGN) FORCE
	$(call content_stamp,$(METAL_PATCHES) $(LOWPOWER_DESIGN) $(LOWPOWER_DIR)/source.stamp scripts/design_files.py,blank_quiet)

$(METAL_DESIGN): $(METAL_DIR)/source.stamp
	rm -rf $(METAL_SRC) $@
	mkdir -p $(METAL_SRC)
	cp -r $(addprefix $(LOWPOWER_SRC)/,$(ECO_TREE)) $(METAL_SRC)/
	find $(METAL_SRC) -name __pycache__ -prune -exec rm -rf {} +
	@test -n "$(METAL_PATCHES)" || { echo "metal: no patches in eco/blank_quiet/"; exit 1; }
	for patch in $(METAL_PATCHES); do \
	    patch -p1 --forward --no-backup-if-mismatch -s -d $(METAL_SRC) < $$patch || exit 1; \
	done
	cd $(METAL_SRC) && python3 model/gen_cases.py > ../cases.log 2>&1 || { tail -20 ../cases.log; exit 1; }
	python3 scripts/design_files.py --design $(METAL_SRC)/design.json --relocate $(METAL_SRC) > $@.new
	mv $@.new $@

# Netlists of release 2.4's RTL: the sky130 reference, and on IHP the
# reference of the metal fix's sign-off (files.synth)
METAL_SYNTH_DIR = $(METAL_DIR)/synth
METAL_SKY130_DIR = $(METAL_DIR)/synth_sky130

ifneq ($(SYNTH_DIR),$(METAL_SYNTH_DIR))
$(METAL_SYNTH_DIR)/dmsc.v: $(METAL_DESIGN) FORCE
	$(MAKE) $@ DESIGN_JSON=$(METAL_DESIGN) SYNTH_DIR=$(METAL_SYNTH_DIR) CLK_PIX_PERIOD=$(METAL_PERIOD)
endif

ifneq ($(SKY130_DIR),$(METAL_SKY130_DIR))
$(METAL_SKY130_DIR)/dmsc.v: $(METAL_DESIGN) FORCE
	$(MAKE) $@ DESIGN_JSON=$(METAL_DESIGN) SKY130_DIR=$(METAL_SKY130_DIR) CLK_PIX_PERIOD=$(METAL_PERIOD)
endif

metal-synth: $(METAL_SYNTH_DIR)/dmsc.v

metal-synth-sky130: $(METAL_SKY130_DIR)/dmsc.v

# Benches of release 2.4, against its own cases
metal-bench: $(METAL_DESIGN)
	$(MAKE) bench BENCH_DESIGN=$(METAL_DESIGN) BENCH_BUILD=$(METAL_DIR)/bench

metal-bench-sky130: $(METAL_SKY130_DIR)/dmsc.v
	$(MAKE) bench-sky130 BENCH_DESIGN=$(METAL_DESIGN) DESIGN_JSON=$(METAL_DESIGN) SKY130_DIR=$(METAL_SKY130_DIR) \
		BENCH_SKY130_BUILD=$(METAL_DIR)/bench_sky130

# Reference netlist of the metal fix's sign-off: release 2.2's netlist, in
# which only the input cones of the registers that release 2.4 changes (and
# the new registers) come from the resynthesis. The patterns are globs on
# register names, with [[] for a literal bracket. A register that is left
# out keeps release 2.2's logic, which the equivalence check then refutes.
METAL_REFERENCE_DIR = $(METAL_DIR)/reference
METAL_CHANGED = 'u_seq.packet_bad' 'u_seq.beat_errors[[]1]' 'u_seq.beat_errors[[]2]' 'u_seq.shadow_*' \
	'u_seq.staged_value[[]6][[]0]' 'u_seq.staged_written[[]6]' 'u_seq.blank_quiet'
METAL_REFERENCE_OPTIONS = $(foreach lib,$(IHP_SLOW_LIBS),--liberty $(lib)) \
	$(foreach pattern,$(METAL_CHANGED),--changed $(pattern))

.PHONY: metal-reference metal-reference-compare metal-reference-equiv

metal-reference: $(METAL_REFERENCE_DIR)/dmsc.v

$(METAL_REFERENCE_DIR)/dmsc.v: $(LOWPOWER_SYNTH_DIR)/dmsc.v $(METAL_SYNTH_DIR)/dmsc.v scripts/reference_netlist.py
	@mkdir -p $(@D)
	python3 scripts/reference_netlist.py --base $(LOWPOWER_SYNTH_DIR)/dmsc.v --patched $(METAL_SYNTH_DIR)/dmsc.v \
		$(METAL_REFERENCE_OPTIONS) --out $@

# Every cone outside METAL_CHANGED must be release 2.2's, gate for gate
metal-reference-compare: $(METAL_REFERENCE_DIR)/dmsc.v
	python3 scripts/cone_compare.py --base $(LOWPOWER_SYNTH_DIR)/dmsc.v --new $< \
		$(METAL_REFERENCE_OPTIONS) --report $(METAL_REFERENCE_DIR)/cone_compare.txt

# Equivalence with release 2.4's RTL, guided by release 2.2's synthesis
# stages, because all but the changed cones are its gates
metal-reference-equiv: $(METAL_REFERENCE_DIR)/dmsc.v
	$(MAKE) equiv EQUIV_NETLIST=$< EQUIV_DIR=$(METAL_REFERENCE_DIR)/equiv DESIGN_JSON=$(METAL_DESIGN) \
		SYNTH_DIR=$(LOWPOWER_SYNTH_DIR)

# Sequencer unit bench of release 2.4, its BLANK_QUIET scenario included
METAL_UNIT_DIR = $(METAL_DIR)/unit

.PHONY: metal-unit-seq

metal-unit-seq: $(METAL_DESIGN)
	@mkdir -p $(METAL_UNIT_DIR)
	python3 $(METAL_SRC)/tests/unit/seq/run_seq.py --verilator '$(SIM_VERILATE)' --jobs $(UNIT_JOBS) \
		--work $(METAL_UNIT_DIR)/seq > $(METAL_UNIT_DIR)/seq.log 2>&1; status=$$?; \
		grep -v '^%Warning\|^ *>\|^ *$$' $(METAL_UNIT_DIR)/seq.log; test $$status -eq 0
	grep -q '^blank_quiet .* pass$$' $(METAL_UNIT_DIR)/seq.log

# Planted faults of release 2.4's sequencer, one patch each in
# tests/quiet_faults/, applied to a copy of its sources. A fault of the
# first list must fail the top-level bench in the run boundary and in no
# other run, and one of the second list the unit bench in the scenario
# blank_quiet alone, so the runs that came before those cases are seen to
# miss it.
METAL_FAULTS_DIR = $(METAL_DIR)/quiet_faults
METAL_BENCH_FAULTS = window_end_boundary idle_reject_no_boundary quiet_key_opens_packet key_as_boundary
METAL_UNIT_FAULTS = written_hold_open

.PHONY: metal-quiet-faults

metal-quiet-faults: $(addprefix metal-quiet-fault-,$(METAL_BENCH_FAULTS) $(METAL_UNIT_FAULTS))

$(addprefix metal-quiet-fault-,$(METAL_BENCH_FAULTS)): metal-quiet-fault-%: $(METAL_DESIGN)
	rm -rf $(METAL_FAULTS_DIR)/$*
	mkdir -p $(METAL_FAULTS_DIR)/$*
	cp -r $(METAL_SRC) $(METAL_FAULTS_DIR)/$*/src
	patch -p1 --forward --no-backup-if-mismatch -s -d $(METAL_FAULTS_DIR)/$*/src < tests/quiet_faults/$*.patch
	python3 scripts/design_files.py --design $(METAL_FAULTS_DIR)/$*/src/design.json \
		--relocate $(METAL_FAULTS_DIR)/$*/src > $(METAL_FAULTS_DIR)/$*/design.json
	! $(MAKE) --no-print-directory bench BENCH_DESIGN=$(METAL_FAULTS_DIR)/$*/design.json \
		BENCH_BUILD=$(METAL_FAULTS_DIR)/$*/bench > $(METAL_FAULTS_DIR)/$*/bench.log 2>&1
	grep 'PASS\|FAIL' $(METAL_FAULTS_DIR)/$*/bench.log
	grep -q '^test=boundary  *FAIL ' $(METAL_FAULTS_DIR)/$*/bench.log
	runs=$$(python3 scripts/design_files.py --design $(METAL_FAULTS_DIR)/$*/design.json --runs all | wc -l); \
		passed=$$(grep -c '^test=[a-z_]*  *PASS ' $(METAL_FAULTS_DIR)/$*/bench.log); \
		test $$passed -eq $$((runs - 1)) || { echo "$*: $$passed of $$runs runs pass, expected all but boundary"; exit 1; }
	@echo "$*: caught by the run boundary alone"

$(addprefix metal-quiet-fault-,$(METAL_UNIT_FAULTS)): metal-quiet-fault-%: $(METAL_DESIGN)
	rm -rf $(METAL_FAULTS_DIR)/$*
	mkdir -p $(METAL_FAULTS_DIR)/$*/src
	cp -r $(METAL_SRC)/rtl $(METAL_FAULTS_DIR)/$*/src/
	patch -p1 --forward --no-backup-if-mismatch -s -d $(METAL_FAULTS_DIR)/$*/src < tests/quiet_faults/$*.patch
	! python3 $(METAL_SRC)/tests/unit/seq/run_seq.py --verilator '$(SIM_VERILATE)' --jobs $(UNIT_JOBS) \
		--sequencer $(METAL_FAULTS_DIR)/$*/src/rtl/dmsc_seq.sv --work $(METAL_FAULTS_DIR)/$*/unit \
		> $(METAL_FAULTS_DIR)/$*/unit.log 2>&1
	grep ' pass$$\| FAIL$$' $(METAL_FAULTS_DIR)/$*/unit.log
	grep -qx 'FAILED: blank_quiet' $(METAL_FAULTS_DIR)/$*/unit.log
	@echo "$*: caught by the scenario blank_quiet alone"
