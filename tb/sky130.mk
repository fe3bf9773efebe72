# Testbench on the sky130 reference netlist, included by the top Makefile after tb/bench.mk

ifndef BENCH_VERILATOR
$(error tb/sky130.mk takes the bench settings of tb/bench.mk, which must be included first)
endif

BENCH_SKY130_BUILD ?= build/bench_sky130
BENCH_SKY130_JOBS ?= 4
BENCH_SKY130_RUNS ?= all
SKY130_DIR ?= build/synth_sky130

# Kit models, read in place
# FUNCTIONAL (set by the bench's Verilator options) picks the cells' zero-delay
# branch. Its flops and latches are then the kit's sequential primitives,
# which Verilator 5.046 turns into blocking assignments, so a flop placed
# after another takes the new value on the same edge. NO_PRIMITIVES leaves
# them out, and tb/sky130_primitives.sv gives them with nonblocking updates.
BENCH_SKY130_KIT := $(PDK_ROOT)/sky130A/libs.ref
BENCH_SKY130_MODELS := \
  $(BENCH_SKY130_KIT)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v \
  $(BENCH_SKY130_KIT)/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v \
  tb/sky130_primitives.sv

# Netlist for the bench
# The memory model prints a line for every access unless VERBOSE is 0, which
# would make the log of a run about as large as the netlist. Only that
# parameter is added, on each macro instance.
$(BENCH_SKY130_BUILD)/dmsc.v: $(SKY130_DIR)/dmsc.v
	@mkdir -p $(@D)
	sed 's/^\( *sky130_sram_2kbyte_1rw1r_32x512_8\) /\1 #(.VERBOSE(0)) /' $< > $@
	@count=$$(grep -c '^ *sky130_sram_2kbyte_1rw1r_32x512_8 ' $<); \
	  test "$$count" -gt 0 && test "$$(grep -c 'sky130_sram_2kbyte_1rw1r_32x512_8 #(.VERBOSE(0))' $@)" -eq "$$count" \
	  || { echo "bench-sky130: not every memory instance took VERBOSE 0"; rm -f $@; exit 1; }

$(BENCH_SKY130_BUILD)/obj/bench: $(BENCH_SKY130_BUILD)/dmsc.v $(BENCH_FILES) tb/sky130_primitives.sv $(BENCH_DESIGN)
	@for model in $(BENCH_SKY130_MODELS); do test -r $$model || { echo "bench-sky130: no model $$model"; exit 1; }; done
	$(BENCH_VERILATOR) -DNO_PRIMITIVES --build-jobs $(BENCH_SKY130_JOBS) --Mdir $(@D) -o bench \
	  $(BENCH_SKY130_MODELS) $< $(BENCH_FILES) > $(BENCH_SKY130_BUILD)/build.log 2>&1 \
	  || { grep -m 5 '%Error' $(BENCH_SKY130_BUILD)/build.log; echo "bench build failed, see $(BENCH_SKY130_BUILD)/build.log"; exit 1; }

# Runs
# The netlist's registers start from random values (+verilator+rand+reset+2),
# since the netlist, unlike the RTL, may hold registers with no reset whose
# start value must not matter. BENCH_SKY130_RUNS=workload picks one run.
.PHONY: bench-sky130

bench-sky130: $(BENCH_SKY130_BUILD)/obj/bench
	@rm -f $(BENCH_SKY130_BUILD)/failed
	@python3 scripts/design_files.py --design $(BENCH_DESIGN) --runs '$(BENCH_SKY130_RUNS)' > $(BENCH_SKY130_BUILD)/runs.txt
	@while read -r arguments; do \
	    name=$$(echo "$$arguments" | sed 's/^+//; s/ +cases=[^ ]*//; s/ +/,/g'); \
	    log=$(BENCH_SKY130_BUILD)/run.$$name.log; \
	    begin=$$(date +%s.%N); \
	    $(BENCH_SKY130_BUILD)/obj/bench +verilator+seed+1 +verilator+rand+reset+2 $$arguments +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	    code=$$?; \
	    seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$begin }"); \
	    last=$$(grep -v '^FIGURE \|^- \|^SIGNOFF \|^ *$$' $$log | tail -n 1); \
	    if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|%Fatal' $$log; then \
	      printf '%-20s PASS %7.1f s\n' "$$name" "$$seconds"; \
	    else \
	      printf '%-20s FAIL %7.1f s  see %s\n' "$$name" "$$seconds" "$$log"; \
	      touch $(BENCH_SKY130_BUILD)/failed; \
	    fi; \
	    grep '^FIGURE ' $$log | sed 's/^/    /'; \
	  done < $(BENCH_SKY130_BUILD)/runs.txt
	@if [ -e $(BENCH_SKY130_BUILD)/failed ]; then rm -f $(BENCH_SKY130_BUILD)/failed; echo "bench-sky130: some runs failed"; exit 1; fi
