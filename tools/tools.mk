# Tool commands of the build; the Makefile and the layout scripts name none of them

# Synthesis
SYNTH = gatesyn
SYNTH_VERSION = $(shell $(SYNTH) --version 2>&1)
SYNTH_THREADS = 4
SYNTH_EFFORT = high
SYNTH_RUN = $(SYNTH) tools/synth.tcl threads $(SYNTH_THREADS) effort $(SYNTH_EFFORT)
SYNTH_SKY130_RUN = $(SYNTH) tools/synth_sky130.tcl threads $(SYNTH_THREADS) effort $(SYNTH_EFFORT)
SYNTH_SCRIPTS = tools/synth.tcl tools/cell_kinds.tcl
SYNTH_SKY130_SCRIPTS = tools/synth_sky130.tcl tools/cell_kinds.tcl

# Place and route, with OpenROAD's command line and Tcl
PNR = laypnr
PNR_THREADS = 8
PNR_RUN = $(PNR) -exit -no_init -no_splash -threads $(PNR_THREADS)
PNR_EXE = $(shell command -v $(PNR))

# Simulation
SIM = poppy
SIM_RUN = $(SIM) sim
SIM_VERILATE = $(SIM) verilate

# Equivalence
EQUIV = eqcheck
EQUIV_THREADS = 4
EQUIV_WALL_S = 3600
EQUIV_RUN = python3 tools/eqcheck.py --reference-command '$(SYNTH) ref' --check-command '$(EQUIV)' \
	--threads $(EQUIV_THREADS) --wall $(EQUIV_WALL_S)
