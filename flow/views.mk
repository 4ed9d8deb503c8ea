# hand-off views
VIEWS_DIR ?= $(PNR_DIR)/views
VIEW_CORNERS = SS TT FF
VIEW_SDC = $(PNR_DIR)/views_func.sdc
VIEW_SPEF = $(PNR_DIR)/12_route.spef
# views are written side by side, one thread each
VIEWS_THREADS ?= 1
VIEWS_RUN = VIEWS_DIR=$(VIEWS_DIR) VIEW_SDC=$(VIEW_SDC) VIEW_SPEF=$(VIEW_SPEF) \
  $(PNR) -exit -no_init -threads $(VIEWS_THREADS)
VIEWS = $(VIEWS_DIR)/rde.lef $(VIEW_CORNERS:%=$(VIEWS_DIR)/rde_%.lib) $(VIEWS_DIR)/rde.spef \
  $(VIEWS_DIR)/rde.v $(VIEWS_DIR)/rde.gds $(VIEWS_DIR)/rde_func.sdc $(VIEWS_DIR)/rde_shift.sdc \
  $(VIEWS_DIR)/rde_pins.txt

.PHONY: views
views: $(VIEWS) flow/check_views.tcl
	VIEWS_DIR=$(VIEWS_DIR) VIEW_CORNERS="$(VIEW_CORNERS)" \
	  $(OPENROAD) -exit -no_init -threads $(VIEWS_THREADS) -log $(PNR_DIR)/views_check.log flow/check_views.tcl

$(VIEWS_DIR)/rde.lef: $(PNR_DIR)/final.odb flow/abstract.tcl $(PNR_COMMON)
	mkdir -p $(VIEWS_DIR)
	$(VIEWS_RUN) -log $(PNR_DIR)/views_lef.log flow/abstract.tcl

# The timing views take the functional constraints without set_driving_cell, whose
# slow-corner buffer the model would count into every arc at every corner.
$(VIEW_SDC): sdc/rde_func.sdc
	sed '/^[[:space:]]*set_driving_cell/d' $< > $@
	! grep -q set_driving_cell $@
	test $$(wc -l < $@) -lt $$(wc -l < $<)

$(VIEWS_DIR)/rde_%.lib: $(PNR_DIR)/final.odb $(VIEW_SPEF) $(VIEW_SDC) flow/timing_model.tcl $(PNR_COMMON)
	mkdir -p $(VIEWS_DIR)
	VIEW_CORNER=$* $(VIEWS_RUN) -log $(PNR_DIR)/views_$*.log flow/timing_model.tcl

$(VIEWS_DIR)/rde.spef: $(VIEW_SPEF)
	mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/rde.v: $(PNR_DIR)/final.v
	mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/rde.gds: $(PNR_DIR)/final.gds
	mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/rde_%.sdc: sdc/rde_%.sdc
	mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/rde_pins.txt: $(PNR_DIR)/final.def $(PNR_DIR)/final.v scripts/pin_order.py
	mkdir -p $(VIEWS_DIR)
	$(PYTHON) scripts/pin_order.py --def $(PNR_DIR)/final.def --netlist $(PNR_DIR)/final.v --top rde -o $@
