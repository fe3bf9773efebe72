# Unit benches of the pan delay and the tile memory, with the kit's memory
# models behind the IHP wrappers. UNIT_RTL names the sources; the release
# 2.2 targets also check each wrapper's read capture clock.

UNIT_RTL ?= rtl
UNIT_BUILD ?= $(or $(BUILD),build)/unit

.PHONY: unit-memories unit-memories-self-test lowpower-unit-memories

unit-memories:
	python3 tests/unit/pan_delay/run.py all --rtl $(UNIT_RTL) --work $(UNIT_BUILD)/pan_delay $(UNIT_OPTIONS)
	python3 tests/unit/tile_mem/run.py all --rtl $(UNIT_RTL) --work $(UNIT_BUILD)/tile_mem $(UNIT_OPTIONS)

unit-memories-self-test:
	python3 tests/unit/pan_delay/run.py --self-test --rtl $(UNIT_RTL) --work $(UNIT_BUILD)/pan_delay_self_test
	python3 tests/unit/tile_mem/run.py --self-test --rtl $(UNIT_RTL) --work $(UNIT_BUILD)/tile_mem_self_test

lowpower-unit-memories: lowpower-source
	$(MAKE) unit-memories unit-memories-self-test UNIT_RTL=$(LOWPOWER_SRC)/rtl UNIT_BUILD=$(LOWPOWER_DIR)/unit \
		UNIT_OPTIONS=--check-capture-clock

# The infill's bench: release 2.1's layout of the line buffer on rtl/, whole
# slots on release 2.2's sources with the kit's memories and the capture
# clock, and its self-test of planted faults
.PHONY: unit-infill lowpower-unit-infill lowpower-units

unit-infill:
	python3 tests/unit/infill/run.py --rtl $(UNIT_RTL) --work $(UNIT_BUILD)/infill

lowpower-unit-infill: lowpower-source
	python3 tests/unit/infill/run.py --rtl $(LOWPOWER_SRC)/rtl --work $(LOWPOWER_DIR)/unit/infill \
		--slots whole --kit-memories --check-capture-clock
	python3 tests/unit/infill/run.py --self-test --rtl $(LOWPOWER_SRC)/rtl --work $(LOWPOWER_DIR)/unit/infill_self_test

# Every unit check of release 2.2's memory measures, with its survivors
lowpower-units: lowpower-unit-memories lowpower-unit-infill lowpower-mutant-units

# The sharpener's case scan and its self-test of planted faults. The case
# needs the sharpener's scan_en port, so it runs on release 2.2's sources
# unless SHARPEN_RTL names another folder (release 2.4's, say).
SHARPEN_RTL ?= $(LOWPOWER_SRC)/rtl

.PHONY: unit-sharpen-scan
unit-sharpen-scan: lowpower-source
	python3 tests/unit/sharpen/run.py scan --rtl $(SHARPEN_RTL) --work $(UNIT_BUILD)/sharpen_scan
	python3 tests/unit/sharpen/run.py --self-test --rtl $(SHARPEN_RTL) --work $(UNIT_BUILD)/sharpen_self_test

# The solver's bench at every lane count, with its clock gate checks and its
# runs that must fail
.PHONY: unit-solver
unit-solver:
	python3 tests/unit/solver/run.py --rtl $(UNIT_RTL) --work $(UNIT_BUILD)/solver
