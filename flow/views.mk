# Hand-off views of the routed block

# Layout, sky130 reference and output folder. Another release's layout with
# the same file names gets its views by setting these on make's command line.
VIEWS_PNR ?= $(PNR_RESULTS)
VIEWS_SKY130 ?= $(SKY130_DIR)/dmsc.v
VIEWS_OUT ?= $(BUILD)/views

VIEWS_CORNERS ?= slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEWS_MODES ?= func shift
VIEWS_OPEN_RUN ?= openroad -no_splash -no_init -exit -threads 1
VIEWS_TIMER ?= sta -no_splash -exit

# Each timing view must give the flat block's port slacks at its corner, with
# the same SPEF and SDC, within this tolerance. A view holds the checks and
# the output stage as tables over clock slew and load, which costs a few
# picoseconds. 10 ps is a tenth of a percent of the clk_pix period and a
# fifth of the hold uncertainty.
VIEWS_TOLERANCE_PS ?= 10

export VIEWS_PNR VIEWS_OUT

.PHONY: views-layout views-check

# The router's own extractor gives nets from 5% less to 39% more capacitance
# than the sign-off's, so the parasitics and the measured port delays come
# from the open extractor and timer that the sign-off runs. Like the timing
# views, each SDC is measured in a session of its own with one corner loaded,
# because the tree's arrival differs by corner. The timing views are written
# from an SDC without set_driving_cell, because a driving cell would be
# counted into every arc.
views-layout: $(VIEWS_PNR)/final.odb $(VIEWS_PNR)/final.def $(VIEWS_PNR)/final.gds $(VIEWS_SKY130)
	@rm -rf $(VIEWS_OUT) && mkdir -p $(VIEWS_OUT)/run
	VIEWS_STEP=abstract $(PNR_RUN) flow/views.tcl > $(VIEWS_OUT)/run/abstract.log 2>&1 \
		|| { tail -40 $(VIEWS_OUT)/run/abstract.log; exit 1; }
	for corner in $(VIEWS_CORNERS); do \
		VIEWS_CORNER=$$corner $(VIEWS_OPEN_RUN) flow/views_extract.tcl > $(VIEWS_OUT)/run/extract_$$corner.log 2>&1 \
			|| { tail -40 $(VIEWS_OUT)/run/extract_$$corner.log; exit 1; }; \
	done
	for corner in $(VIEWS_CORNERS); do \
		for mode in $(VIEWS_MODES); do \
			VIEWS_CORNER=$$corner VIEWS_MODE=$$mode $(VIEWS_OPEN_RUN) flow/views_sdc.tcl \
				> $(VIEWS_OUT)/run/sdc_$${mode}_$$corner.log 2>&1 \
				|| { tail -40 $(VIEWS_OUT)/run/sdc_$${mode}_$$corner.log; exit 1; }; \
		done; \
		grep -v '^set_driving_cell' $(VIEWS_OUT)/dmsc_func_$$corner.sdc > $(VIEWS_OUT)/run/dmsc_func_$${corner}_model.sdc; \
		VIEWS_STEP=$$corner $(PNR_RUN) flow/views.tcl > $(VIEWS_OUT)/run/$$corner.log 2>&1 \
			|| { tail -40 $(VIEWS_OUT)/run/$$corner.log; exit 1; }; \
	done
	cp $(VIEWS_PNR)/final.gds $(VIEWS_OUT)/dmsc.gds
	cp $(VIEWS_SKY130) $(VIEWS_OUT)/dmsc_sky130.v
	cp doc/port_record.rst $(VIEWS_OUT)/port_record.rst
	$(views_check)

views-check:
	$(views_check)

define views_check
	python3 flow/views_check.py --views $(VIEWS_OUT) --def $(VIEWS_PNR)/final.def \
		--corners $(VIEWS_CORNERS) --modes $(VIEWS_MODES) --files dmsc.gds dmsc_sky130.v port_record.rst \
		--tolerance-ps $(VIEWS_TOLERANCE_PS) --timer "$(VIEWS_TIMER)" --layout-timer "$(VIEWS_OPEN_RUN)" --jobs $(PNR_THREADS) \
		> $(VIEWS_OUT)/run/check.log 2>&1; code=$$?; cat $(VIEWS_OUT)/run/check.log; exit $$code
endef
