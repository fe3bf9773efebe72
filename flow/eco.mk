# Release 1.1 ECO layout stages, included by the top Makefile after eco/eco.mk

# The ECO's layout, from release 1.0's routed database
# The patch adds the decoder's new flops and the logic of the registers whose
# next state changes: the legality of a write, hence the commit of every
# shadow register, the packet error flag and the reject pulse.
ECO_PNR = $(ECO_DIR)/pnr
ECO_CHANGED = 'u_seq.packet_bad$$*' 'u_seq.shadow_*' 'u_seq.beat_errors[[]2]*'
ECO_REGISTERS = u_seq. colour_off_out
ECO_LIBERTY = $(IHP_SLOW_LIBS)

.PHONY: eco eco-route eco-final eco-gds

$(ECO_PNR)/eco_patch.tcl: $(ECO_SYNTH_DIR)/dmsc.v $(SYNTH_DIR)/dmsc.v $(PNR_RESULTS)/final.odb flow/eco_patch.py
	@mkdir -p $(@D)
	python3 flow/eco_patch.py --released $(SYNTH_DIR)/dmsc.v --patched $(ECO_SYNTH_DIR)/dmsc.v \
		--layout $(PNR_RESULTS)/final.v $(foreach lib,$(ECO_LIBERTY),--liberty $(lib)) \
		$(foreach prefix,$(ECO_REGISTERS),--registers $(prefix)) \
		$(foreach name,$(ECO_CHANGED),--changed $(name)) --out $@ > $(ECO_PNR)/eco_patch.log \
		|| { cat $(ECO_PNR)/eco_patch.log; exit 1; }
	@head -1 $(ECO_PNR)/eco_patch.log

define eco_stage
	@mkdir -p $(ECO_PNR)
	PNR_RESULTS=$(ECO_PNR) ECO_RELEASED=$(PNR_RESULTS) $(PNR_RUN) flow/$(1).tcl > $(ECO_PNR)/$(2).log 2>&1 \
		|| { tail -60 $(ECO_PNR)/$(2).log; exit 1; }
endef

$(ECO_PNR)/5_2_route.odb: $(ECO_PNR)/eco_patch.tcl $(PNR_RESULTS)/final.odb $(PNR_COMMON) flow/eco.tcl
	$(call eco_stage,eco,5_eco)

$(ECO_PNR)/5_3_route_hold.odb: $(ECO_PNR)/5_2_route.odb $(PNR_COMMON) flow/eco_hold.tcl
	$(call eco_stage,eco_hold,5_3_route_hold)

$(ECO_PNR)/final.odb: $(ECO_PNR)/5_3_route_hold.odb $(PNR_COMMON) flow/finish.tcl
	$(call eco_stage,finish,6_final)

$(ECO_PNR)/final.gds: $(ECO_PNR)/final.odb flow/gds.py
	$(PYTHON_EXE) flow/gds.py --def $(ECO_PNR)/final.def --out $@ --macros $(IHP_MACROS) \
		> $(ECO_PNR)/gds.log 2>&1 || { tail -20 $(ECO_PNR)/gds.log; exit 1; }

eco-route: $(ECO_PNR)/5_2_route.odb
eco-final: $(ECO_PNR)/final.odb
eco-gds: $(ECO_PNR)/final.gds
eco: eco-final eco-gds

# The frozen table of the ECO's sign-off, from the stage's lists. The
# committed copy must equal the one that the build writes.
ECO_FROZEN = signoff/dmsc_eco1_frozen.toml

.PHONY: eco-frozen eco-frozen-check eco-own-checks eco-clock-report

define eco_frozen_table
	python3 flow/eco_frozen.py --start $(PNR_RESULTS)/final.def --removed $(ECO_PNR)/eco_removed.txt \
		--flops $(ECO_PNR)/eco_flops.txt --out $(1)
endef

eco-frozen: $(ECO_PNR)/final.odb
	$(call eco_frozen_table,$(ECO_FROZEN))

eco-frozen-check: $(ECO_PNR)/final.odb
	$(call eco_frozen_table,$(ECO_DIR)/dmsc_eco1_frozen.toml)
	cmp $(ECO_FROZEN) $(ECO_DIR)/dmsc_eco1_frozen.toml

# The project's own checks on the ECO's layout and patched RTL
eco-clock-report: $(ECO_PNR)/final.odb
	python3 scripts/clock_report.py --netlist $(ECO_PNR)/final.v --spef $(ECO_PNR)/final.spef \
		--macros $(IHP_MACROS) --mode func=constraints/dmsc_func.sdc --mode shift=constraints/dmsc_shift.sdc

# The registers whose equivalence with the flat resynthesis of the patched
# RTL the sign-off left undecided up to run 27: the partial products of the
# solver's lane 0. The sign-off now judges the ECO against the proved
# reference netlist (eco/eco.mk); these two checks stay as own checks. The
# registers keep the fan-in that release 1.0 proved (eco-cones), and their
# next state is proved against the flat resynthesis cone by cone
# (eco-prove).
ECO_UNDECIDED = 'u_solver.g_lane[[]0].u_lane.*_part*'
ECO_PROVE_TIMEOUT = 1800

.PHONY: eco-cones eco-prove
eco-cones: $(ECO_PNR)/final.odb
	python3 flow/eco_cones.py --released $(PNR_RESULTS)/final.v --eco $(ECO_PNR)/final.v \
		$(foreach lib,$(ECO_LIBERTY),--liberty $(lib)) $(foreach name,$(ECO_UNDECIDED),--registers $(name))

eco-prove: $(ECO_PNR)/final.odb $(ECO_SYNTH_DIR)/dmsc.v
	python3 flow/eco_prove.py --synth $(ECO_SYNTH_DIR)/dmsc.v --eco $(ECO_PNR)/final.v \
		$(foreach lib,$(ECO_LIBERTY),--liberty $(lib)) $(foreach name,$(ECO_UNDECIDED),--registers $(name)) \
		--work $(ECO_DIR)/prove --timeout $(ECO_PROVE_TIMEOUT)

eco-own-checks: eco-final eco-gds eco-frozen-check eco-cones eco-prove
	python3 scripts/check_floorplan.py --floorplan $(PNR_RESULTS)/2_floorplan.def --placed $(ECO_PNR)/final.def
	$(MAKE) eco-clock-report
	$(MAKE) scan-shift SCAN_NETLIST=$(ECO_PNR)/final.v CHECKS_BUILD=$(ECO_DIR)/checks
	$(MAKE) four-state DESIGN_JSON=$(ECO_DESIGN) CHECKS_BUILD=$(ECO_DIR)/checks
	$(MAKE) eco-bench-sky130

# Hand-off views of the earlier releases: release 2.0 from its own layout,
# release 1.1 from the ECO's and release 1.0 from its own, each with its
# sky130 reference. make views builds release 2.2's (lowpower.mk).
.PHONY: views-2.0 views-1.1 views-1.0

views-2.0: $(ECO_SKY130_DIR)/dmsc.v
	$(MAKE) compact-final compact-gds
	$(MAKE) views-layout VIEWS_PNR=$(COMPACT_PNR) VIEWS_SKY130=$(ECO_SKY130_DIR)/dmsc.v VIEWS_OUT=$(BUILD)/views_2.0

views-1.1: $(ECO_PNR)/final.odb $(ECO_PNR)/final.gds $(ECO_SKY130_DIR)/dmsc.v
	$(MAKE) views-layout VIEWS_PNR=$(ECO_PNR) VIEWS_SKY130=$(ECO_SKY130_DIR)/dmsc.v VIEWS_OUT=$(BUILD)/views_1.1

views-1.0: $(PNR_RESULTS)/final.odb $(PNR_RESULTS)/final.gds $(SKY130_DIR)/dmsc.v
	$(MAKE) views-layout VIEWS_OUT=$(BUILD)/views_1.0

# Picture of the changed area at the east edge, beside the output register
.PHONY: eco-picture
ECO_PICTURE_AREA = 2760 1230 2982 1420

eco-picture: $(ECO_PNR)/final.odb
	python3 flow/eco_picture.py --released $(PNR_RESULTS)/final.def --eco $(ECO_PNR)/final.def \
		--lef $(IHP_KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef --area $(ECO_PICTURE_AREA) --out $(ECO_PNR)/eco_east.png
	convert $(ECO_PNR)/eco_east.png -resize 800x -colors 16 doc/eco_east.png
