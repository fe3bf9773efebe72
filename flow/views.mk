# Hand-off views of the routed block

VIEWS_DIR ?= $(BUILD)/views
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

export VIEWS_DIR

.PHONY: views views-check

# The router's own extractor gives nets from 5% less to 39% more capacitance
# than the sign-off's, so the parasitics and the measured port delays come
# from the open extractor and timer that the sign-off runs. The timing views
# are written from an SDC without set_driving_cell, because a driving cell
# would be counted into every arc, and each in a session of its own.
views: $(PNR_RESULTS)/final.odb $(PNR_RESULTS)/final.gds $(SKY130_DIR)/dmsc.v
	@rm -rf $(VIEWS_DIR) && mkdir -p $(VIEWS_DIR)/run
	VIEWS_STEP=abstract $(PNR_RUN) flow/views.tcl > $(VIEWS_DIR)/run/abstract.log 2>&1 \
		|| { tail -40 $(VIEWS_DIR)/run/abstract.log; exit 1; }
	for corner in $(VIEWS_CORNERS); do \
		VIEWS_CORNER=$$corner $(VIEWS_OPEN_RUN) flow/views_extract.tcl > $(VIEWS_DIR)/run/extract_$$corner.log 2>&1 \
			|| { tail -40 $(VIEWS_DIR)/run/extract_$$corner.log; exit 1; }; \
	done
	for mode in $(VIEWS_MODES); do \
		VIEWS_MODE=$$mode $(VIEWS_OPEN_RUN) flow/views_sdc.tcl > $(VIEWS_DIR)/run/sdc_$$mode.log 2>&1 \
			|| { tail -40 $(VIEWS_DIR)/run/sdc_$$mode.log; exit 1; }; \
	done
	grep -v '^set_driving_cell' $(VIEWS_DIR)/dmsc_func.sdc > $(VIEWS_DIR)/run/dmsc_func_model.sdc
	for corner in $(VIEWS_CORNERS); do \
		VIEWS_STEP=$$corner $(PNR_RUN) flow/views.tcl > $(VIEWS_DIR)/run/$$corner.log 2>&1 \
			|| { tail -40 $(VIEWS_DIR)/run/$$corner.log; exit 1; }; \
	done
	cp $(PNR_RESULTS)/final.gds $(VIEWS_DIR)/dmsc.gds
	cp $(SKY130_DIR)/dmsc.v $(VIEWS_DIR)/dmsc_sky130.v
	cp doc/port_record.rst $(VIEWS_DIR)/port_record.rst
	$(views_check)

views-check:
	$(views_check)

define views_check
	python3 flow/views_check.py --views $(VIEWS_DIR) --def $(PNR_RESULTS)/final.def \
		--corners $(VIEWS_CORNERS) --modes $(VIEWS_MODES) --files dmsc.gds dmsc_sky130.v port_record.rst \
		--tolerance-ps $(VIEWS_TOLERANCE_PS) --timer "$(VIEWS_TIMER)" --jobs $(PNR_THREADS) \
		> $(VIEWS_DIR)/run/check.log 2>&1; code=$$?; cat $(VIEWS_DIR)/run/check.log; exit $$code
endef
