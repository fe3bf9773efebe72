# Mutant survivors: proofs and unit runs on mutated copies of the RTL, included by tb/bench.mk

MUTANT_BUILD ?= $(or $(BUILD),build)/mutants
MUTANT_SEARCH_S ?= 900

# Proved invisible at the ports, and the faulty copies that the same proofs must refute
MUTANT_PROOFS = line_top_hold row_wait_bit2 row_phase_every_clock pending_last_every_clock
MUTANT_REFUTED = line_top_load_inverted row_wait_short row_phase_at_go pending_last_pulse

.PHONY: mutant-proofs mutant-units

mutant-proofs: $(addprefix mutant-proof-,$(MUTANT_PROOFS)) $(addprefix mutant-refute-,$(MUTANT_REFUTED))

mutant-proof-%:
	python3 tests/mutants/prove.py $* --seconds $(MUTANT_SEARCH_S) --work $(MUTANT_BUILD)/$*

mutant-refute-%:
	python3 tests/mutants/prove.py $* --refute --seconds $(MUTANT_SEARCH_S) --work $(MUTANT_BUILD)/$*

# Caught by a unit bench: the run passes on the RTL and fails on the copy with its own mismatch message
mutant-units: mutant-unit-fetch_valid_unreset mutant-unit-beat_line_bit11 mutant-unit-sh_same_zero

mutant-unit-fetch_valid_unreset:
	python3 tests/unit/solver/run.py --case lanes6_period1031_reset --no-bad --work $(MUTANT_BUILD)/$@/original
	python3 tests/mutants/mutate.py fetch_valid_unreset --out $(MUTANT_BUILD)/$@
	! python3 tests/unit/solver/run.py --case lanes6_period1031_reset --no-bad \
		--rtl $(MUTANT_BUILD)/$@/rtl --work $(MUTANT_BUILD)/$@/mutant > $(MUTANT_BUILD)/$@/mutant.log 2>&1
	grep -q "coefficient mismatch" $(MUTANT_BUILD)/$@/mutant.log

mutant-unit-beat_line_bit11:
	python3 tests/unit/seq/run_seq.py tall --verilator '$(SIM_VERILATE)' --work $(MUTANT_BUILD)/$@/original
	python3 tests/mutants/mutate.py beat_line_bit11 --out $(MUTANT_BUILD)/$@
	! python3 tests/unit/seq/run_seq.py tall --verilator '$(SIM_VERILATE)' \
		--sequencer $(MUTANT_BUILD)/$@/rtl/dmsc_seq.sv --work $(MUTANT_BUILD)/$@/mutant > $(MUTANT_BUILD)/$@/mutant.log 2>&1
	grep -q "^  tall: clock .*expected" $(MUTANT_BUILD)/$@/mutant.log

mutant-unit-sh_same_zero:
	python3 tests/unit/sharpen/run.py h16_h24_p1024 --work $(MUTANT_BUILD)/$@/original
	python3 tests/mutants/mutate.py sh_same_zero --out $(MUTANT_BUILD)/$@
	! python3 tests/unit/sharpen/run.py h16_h24_p1024 --rtl $(MUTANT_BUILD)/$@/rtl \
		--work $(MUTANT_BUILD)/$@/mutant > $(MUTANT_BUILD)/$@/mutant.log 2>&1
	grep -q "ERROR cycle [0-9]*: read [0-9]*/[0-9]/[0-9]/0, expected [0-9]*/[0-9]/[0-9]/1$$" $(MUTANT_BUILD)/$@/mutant.log

# The equivalence job on a synthesized mutant, proved against the unmutated RTL
# from a reset of two clocks. It gave no answer on line_top_hold and row_wait_bit2.
mutant-equiv-%:
	@mkdir -p $(MUTANT_BUILD)/$@
	python3 tests/mutants/mutate.py $* --out $(MUTANT_BUILD)/$@ --files > $(MUTANT_BUILD)/$@/files.txt
	$(SYNTH_RUN) out $(MUTANT_BUILD)/$@/synth netlist $(MUTANT_BUILD)/$@/synth/dmsc.v top $(DESIGN_TOP) sdc $(FUNC_SDC) \
		files "$$(cat $(MUTANT_BUILD)/$@/files.txt)" include "$(DESIGN_INC)" define "$(DESIGN_DEFINES)" \
		> $(MUTANT_BUILD)/$@/synth.log 2>&1 || { tail -20 $(MUTANT_BUILD)/$@/synth.log; exit 1; }
	$(EQUIV_RUN) --netlist $(MUTANT_BUILD)/$@/synth/dmsc.v --top $(DESIGN_TOP) \
		--sources "$(DESIGN_FILES)" --include "$(DESIGN_INC)" --define "$(DESIGN_DEFINES)" \
		$(foreach lib,$(IHP_SLOW_LIBS),--lib $(lib)) \
		--clock clk_pix --clock clk_scan --hold scan_en=0 --remove-port scan_out \
		--reset rst_n=0 --reset-cycles 2 --stages $(MUTANT_BUILD)/$@/synth/stages --work $(MUTANT_BUILD)/$@/equiv

# Survivors of the draw on release 2.2's sources: a select or capture gate
# held open, which no port shows. The infill unit bench at whole slots, with
# the kit's memories and the capture-clock check, passes on the sources and
# fails on each copy with its own message.
INFILL_WHOLE_SLOTS = --slots whole --kit-memories --check-capture-clock

define lowpower_mutant_unit
.PHONY: mutant-unit-$(1)
mutant-unit-$(1): lowpower-source
	python3 tests/unit/infill/run.py stripes1024 --rtl $$(LOWPOWER_SRC)/rtl --work $$(MUTANT_BUILD)/$$@/original $$(INFILL_WHOLE_SLOTS)
	python3 tests/mutants/mutate.py $(1) --base $$(LOWPOWER_SRC)/rtl --out $$(MUTANT_BUILD)/$$@
	! python3 tests/unit/infill/run.py stripes1024 --rtl $$(MUTANT_BUILD)/$$@/rtl --work $$(MUTANT_BUILD)/$$@/mutant \
		$$(INFILL_WHOLE_SLOTS) > $$(MUTANT_BUILD)/$$@/mutant.log 2>&1
	grep -q "$(2)" $$(MUTANT_BUILD)/$$@/mutant.log
endef

$(eval $(call lowpower_mutant_unit,line1_write_select_stuck,extra access: u_line1 write))
$(eval $(call lowpower_mutant_unit,line1_read_done_stuck,capture clock of u_line1 rose with no read))
$(eval $(call lowpower_mutant_unit,slot3_selects_line1,extra access: u_line1 write))
$(eval $(call lowpower_mutant_unit,line0_read_done_on_writes,capture clock of u_line0 rose with no read))

# The same for a tile memory wrapper, with the tile memory's bench
.PHONY: mutant-unit-tile2_read_done_stuck
mutant-unit-tile2_read_done_stuck: lowpower-source
	python3 tests/unit/tile_mem/run.py frames1024 --check-capture-clock --rtl $(LOWPOWER_SRC)/rtl --work $(MUTANT_BUILD)/$@/original
	python3 tests/mutants/mutate.py tile2_read_done_stuck --base $(LOWPOWER_SRC)/rtl --out $(MUTANT_BUILD)/$@
	! python3 tests/unit/tile_mem/run.py frames1024 --check-capture-clock --rtl $(MUTANT_BUILD)/$@/rtl \
		--work $(MUTANT_BUILD)/$@/mutant > $(MUTANT_BUILD)/$@/mutant.log 2>&1
	grep -q "capture clock of u_tile2 rose with no read" $(MUTANT_BUILD)/$@/mutant.log

.PHONY: lowpower-mutant-units
lowpower-mutant-units: mutant-unit-line1_write_select_stuck mutant-unit-line1_read_done_stuck mutant-unit-slot3_selects_line1 \
	mutant-unit-line0_read_done_on_writes mutant-unit-tile2_read_done_stuck

# Seed 1 number 12: A_REN of u_tile0 held high, so its writes also read. The
# tile memory bench checks every macro's pins against the wrappers' encoding
# on every edge. The text is the same on every release's sources, so one
# target per source folder: $(1) suffix, $(2) RTL folder, $(3) make target
# that writes it.
define tile0_read_enable_unit
.PHONY: mutant-unit-tile0_read_enable_stuck$(1)
mutant-unit-tile0_read_enable_stuck$(1): $(3)
	python3 tests/unit/tile_mem/run.py frames1024 --rtl $(2) --work $$(MUTANT_BUILD)/$$@/original
	python3 tests/mutants/mutate.py tile0_read_enable_stuck --base $(2) --out $$(MUTANT_BUILD)/$$@
	! python3 tests/unit/tile_mem/run.py frames1024 --rtl $$(MUTANT_BUILD)/$$@/rtl \
		--work $$(MUTANT_BUILD)/$$@/mutant > $$(MUTANT_BUILD)/$$@/mutant.log 2>&1
	grep -q "u_tile0 pins A_MEN 1 A_WEN 1 A_REN 1 with request 1 write 1 scan_en 0" $$(MUTANT_BUILD)/$$@/mutant.log
endef

$(eval $(call tile0_read_enable_unit,,rtl,))
$(eval $(call tile0_read_enable_unit,-eco,$$(ECO_SRC)/rtl,eco-source))
$(eval $(call tile0_read_enable_unit,-fast,$$(FAST_SRC)/rtl,fast-source))
$(eval $(call tile0_read_enable_unit,-lowpower,$$(LOWPOWER_SRC)/rtl,lowpower-source))
$(eval $(call tile0_read_enable_unit,-metal,$$(METAL_SRC)/rtl,metal-source))

# Seed 1 number 1 at the ports: the top-level bench on one frame of 2,040
# lines, the smallest legal frame whose line count sets bit 11. The model
# writes the case (about 50 s, 76 MB) and each bench run takes about 50 s.
# Row 2,036 is the first that the mutant changes. $(1) suffix, $(2) source
# folder with a trailing slash, $(3) its design.json, $(4) the mutant at that
# folder's line, $(5) make target that writes the sources.
define beat_line_top
.PHONY: mutant-top-beat_line_bit11$(1)
mutant-top-beat_line_bit11$(1): $(5)
	python3 $(2)tests/top_tall/gen_case.py --out $$(MUTANT_BUILD)/$$@/cases
	python3 tests/top_tall/run.py --design $(3) --cases $$(MUTANT_BUILD)/$$@/cases --work $$(MUTANT_BUILD)/$$@/original
	python3 tests/mutants/mutate.py $(4) --base $(2)rtl --out $$(MUTANT_BUILD)/$$@
	! python3 tests/top_tall/run.py --design $(3) --rtl $$(MUTANT_BUILD)/$$@/rtl --cases $$(MUTANT_BUILD)/$$@/cases \
		--work $$(MUTANT_BUILD)/$$@/mutant > $$(MUTANT_BUILD)/$$@/mutant.log 2>&1
	grep -q "^    MISMATCH clock [0-9]* row 2036 beat 0$$$$" $$(MUTANT_BUILD)/$$@/mutant.log
endef

$(eval $(call beat_line_top,,,design.json,beat_line_bit11,))
$(eval $(call beat_line_top,-eco,$$(ECO_SRC)/,$$(ECO_DESIGN),beat_line_bit11_line326,eco-source))
$(eval $(call beat_line_top,-fast,$$(FAST_SRC)/,$$(FAST_DESIGN),beat_line_bit11_line326,fast-source))
$(eval $(call beat_line_top,-lowpower,$$(LOWPOWER_SRC)/,$$(LOWPOWER_DESIGN),beat_line_bit11_line326,lowpower-source))
$(eval $(call beat_line_top,-metal,$$(METAL_SRC)/,$$(METAL_DESIGN),beat_line_bit11_line342,metal-source))

.PHONY: mutant-units-releases mutant-tops-releases
mutant-units-releases: mutant-unit-tile0_read_enable_stuck $(addprefix mutant-unit-tile0_read_enable_stuck-,eco fast lowpower metal)
mutant-tops-releases: mutant-top-beat_line_bit11 $(addprefix mutant-top-beat_line_bit11-,eco fast lowpower metal)

# Seed 1 number 15, seed 3 numbers 94 and 98 and seed 2 number 9 in the
# solver's clock gates. The solver bench checks every gate edge against the
# schedule of the specification's "Schedule and clock gates", and that no
# gated clock rises or is high while clk_pix is low. Each case of
# SOLVER_GATE_CASES is one lane count, and every one must fail with the
# message. $(1) mutant, $(2) cases, $(3) message, $(4) suffix, $(5) RTL
# folder, $(6) make target that writes it. The solver's sources are the same
# in every release.
SOLVER_GATE_CASES = lanes4_period1030 lanes5_period1024 lanes6_period1024

define solver_gate_unit
.PHONY: mutant-unit-$(1)$(4)
mutant-unit-$(1)$(4): $(6)
	python3 tests/unit/solver/run.py $(foreach case,$(2),--case $(case)) --no-bad --rtl $(5) \
		--work $$(MUTANT_BUILD)/$$@/original
	python3 tests/mutants/mutate.py $(1) --base $(5) --out $$(MUTANT_BUILD)/$$@
	! python3 tests/unit/solver/run.py $(foreach case,$(2),--case $(case)) --no-bad --rtl $$(MUTANT_BUILD)/$$@/rtl \
		--work $$(MUTANT_BUILD)/$$@/mutant > $$(MUTANT_BUILD)/$$@/mutant.log 2>&1
	$(foreach case,$(2),grep -q "^gate check: $(3)" $$(MUTANT_BUILD)/$$@/mutant/$(case).log &&) true
endef

define solver_gate_releases
$(eval $(call solver_gate_unit,$(1),$(2),$(3),,rtl,))
$(eval $(call solver_gate_unit,$(1),$(2),$(3),-eco,$$(ECO_SRC)/rtl,eco-source))
$(eval $(call solver_gate_unit,$(1),$(2),$(3),-fast,$$(FAST_SRC)/rtl,fast-source))
$(eval $(call solver_gate_unit,$(1),$(2),$(3),-lowpower,$$(LOWPOWER_SRC)/rtl,lowpower-source))
$(eval $(call solver_gate_unit,$(1),$(2),$(3),-metal,$$(METAL_SRC)/rtl,metal-source))
endef

$(eval $(call solver_gate_releases,lane_stage1_enable,$(SOLVER_GATE_CASES),lane 1 stage 1 passed a shut edge))
$(eval $(call solver_gate_releases,lane1_issue_running,$(SOLVER_GATE_CASES),lane 1 stage 1 passed a shut edge))
$(eval $(call solver_gate_releases,lane4_issue_running,lanes5_period1024 lanes6_period1024,lane 4 stage 1 passed a shut edge))
$(eval $(call solver_gate_releases,phase_gate_clock,$(SOLVER_GATE_CASES),phase 2 gated clock rose with clk_pix low))

# Seed 3 number 16: the main site's result gate held open by its test
# enable. The infill bench checks every edge of the site gates against the
# specification's "Infill sites". Release 2.2 moved the instance to line 340
# and runs the bench at whole slots. $(1) suffix, $(2) RTL folder, $(3) make
# target that writes it, $(4) mutant, $(5) case and options.
define main_result_unit
.PHONY: mutant-unit-main_result_test$(1)
mutant-unit-main_result_test$(1): $(3)
	python3 tests/unit/infill/run.py $(5) --rtl $(2) --work $$(MUTANT_BUILD)/$$@/original
	python3 tests/mutants/mutate.py $(4) --base $(2) --out $$(MUTANT_BUILD)/$$@
	! python3 tests/unit/infill/run.py $(5) --rtl $$(MUTANT_BUILD)/$$@/rtl --work $$(MUTANT_BUILD)/$$@/mutant \
		> $$(MUTANT_BUILD)/$$@/mutant.log 2>&1
	grep -q "^  site gate u_main_site.u_result_gate passed a shut edge: 1024 edges in frame 0 line time 0 " \
		$$(MUTANT_BUILD)/$$@/mutant.log
endef

$(eval $(call main_result_unit,,rtl,,main_result_test,period1024))
$(eval $(call main_result_unit,-eco,$$(ECO_SRC)/rtl,eco-source,main_result_test,period1024))
$(eval $(call main_result_unit,-fast,$$(FAST_SRC)/rtl,fast-source,main_result_test,period1024))
$(eval $(call main_result_unit,-lowpower,$$(LOWPOWER_SRC)/rtl,lowpower-source,main_result_test_line340,stripes1024 $$(INFILL_WHOLE_SLOTS)))
$(eval $(call main_result_unit,-metal,$$(METAL_SRC)/rtl,metal-source,main_result_test_line340,stripes1024 $$(INFILL_WHOLE_SLOTS)))

# Seed 2 number 99: line_write stuck at 1 at each line start, so releases
# 1.0 to 2.1 also write the line buffer in line times H and H+1. The infill
# bench's access schedule reports the extra writes. Release 2.2 writes the
# buffer through its own write selects, and there the mutant (line 88)
# changes no access.
define line_write_unit
.PHONY: mutant-unit-line_write_stuck$(1)
mutant-unit-line_write_stuck$(1): $(3)
	python3 tests/unit/infill/run.py period1024 --rtl $(2) --work $$(MUTANT_BUILD)/$$@/original
	python3 tests/mutants/mutate.py line_write_stuck --base $(2) --out $$(MUTANT_BUILD)/$$@
	! python3 tests/unit/infill/run.py period1024 --rtl $$(MUTANT_BUILD)/$$@/rtl --work $$(MUTANT_BUILD)/$$@/mutant \
		> $$(MUTANT_BUILD)/$$@/mutant.log 2>&1
	grep -q "^  extra access: u_line0 write, 512 clocks in frame 0 line time 16 " $$(MUTANT_BUILD)/$$@/mutant.log
endef

$(eval $(call line_write_unit,,rtl,))
$(eval $(call line_write_unit,-eco,$$(ECO_SRC)/rtl,eco-source))
$(eval $(call line_write_unit,-fast,$$(FAST_SRC)/rtl,fast-source))

GATE_MUTANTS = lane_stage1_enable lane1_issue_running lane4_issue_running phase_gate_clock main_result_test
RELEASE_SUFFIXES = eco fast lowpower metal

.PHONY: mutant-gates mutant-gates-releases
mutant-gates: $(addprefix mutant-unit-,$(GATE_MUTANTS) line_write_stuck)
mutant-gates-releases: mutant-gates \
	$(foreach mutant,$(GATE_MUTANTS),$(addprefix mutant-unit-$(mutant)-,$(RELEASE_SUFFIXES))) \
	$(addprefix mutant-unit-line_write_stuck-,eco fast)

# Seed 2 number 99 on releases 2.2 to 2.4 (line 88). There the mutant changes
# no access and only opens the incoming word gate in line times H and H+1,
# which the infill bench's check of that gate against the specification's
# "Raw line buffer" reports as shut edges passed.
define line_write_word_unit
.PHONY: mutant-unit-line_write_stuck$(1)
mutant-unit-line_write_stuck$(1): $(3)
	python3 tests/unit/infill/run.py stripes1024 --rtl $(2) --work $$(MUTANT_BUILD)/$$@/original $$(INFILL_WHOLE_SLOTS)
	python3 tests/mutants/mutate.py line_write_stuck_line88 --base $(2) --out $$(MUTANT_BUILD)/$$@
	! python3 tests/unit/infill/run.py stripes1024 --rtl $$(MUTANT_BUILD)/$$@/rtl --work $$(MUTANT_BUILD)/$$@/mutant \
		$$(INFILL_WHOLE_SLOTS) > $$(MUTANT_BUILD)/$$@/mutant.log 2>&1
	grep -q "^  incoming word gate passed a shut edge: 512 edges in frame 0 line time 17, clocks 0 to 1022 " \
		$$(MUTANT_BUILD)/$$@/mutant.log
endef

$(eval $(call line_write_word_unit,-lowpower,$$(LOWPOWER_SRC)/rtl,lowpower-source))
$(eval $(call line_write_word_unit,-metal,$$(METAL_SRC)/rtl,metal-source))

.PHONY: mutant-word-gate-releases
mutant-word-gate-releases: $(addprefix mutant-unit-line_write_stuck-,lowpower metal)
mutant-gates-releases: mutant-word-gate-releases
