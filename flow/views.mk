# hand-off views of one revision
# VIEW_PNR_DIR holds the routed database of the revision. It is not PNR_DIR itself,
# because the ECO's rules build their database from $(PNR_DIR)/final.odb.
VIEW_PNR_DIR ?= $(PNR_DIR)
VIEWS_DIR ?= build/views_base
VIEW_FUNC_SDC ?= sdc/rde_func.sdc
VIEW_SHIFT_SDC ?= sdc/rde_shift.sdc
VIEW_SIGNOFF_DIR ?= build/signoff/rde
VIEW_CORNERS = SS TT FF
VIEW_MODES = func shift

# parasitics: the views' own extraction of the final DEF, made with the rules and
# cut resistances of sign-off's, or with VIEW_EXTRACT=0 the finish stage's, which
# differed from sign-off's by up to 32 ps at an endpoint
VIEW_EXTRACT ?= 1
ifeq ($(VIEW_EXTRACT),1)
VIEW_SPEF = $(VIEWS_DIR)/extracted.spef
else
VIEW_SPEF ?= $(VIEW_PNR_DIR)/final.spef
endif

# Liberty views within this many ps of the flat routed block, at every corner
VIEW_PORT_TOLERANCE ?= 2
# the views' own timing within this many ps of sign-off's, at every endpoint
VIEW_SIGNOFF_TOLERANCE ?= 1

# sessions run side by side, one thread each
VIEWS_THREADS ?= 1
VIEWS_ENV = PNR_DIR=$(VIEW_PNR_DIR) VIEWS_DIR=$(VIEWS_DIR) VIEWS_LIBERTY=$(VIEWS_DIR)/liberty VIEW_SPEF=$(VIEW_SPEF)
VIEWS_OPENROAD = $(VIEWS_ENV) $(OPENROAD) -exit -no_init -threads $(VIEWS_THREADS)
VIEWS_PNR = $(VIEWS_ENV) $(PNR) -exit -no_init -threads $(VIEWS_THREADS)
VIEWS_TCL = flow/settings.tcl flow/views_libraries.tcl
# A constraint that matches nothing, or a SPEF net that the netlist does not
# have, is only a warning to the timer, so the log is searched for them.
views_unmatched = if grep -E '^\[WARNING STA-[0-9]+\] .*(not found|does nothing|not connected)' $(1) | grep -v 'timing group'; then \
  rm -f $(2); exit 1; fi

VIEW_SDCS = $(foreach mode,$(VIEW_MODES),$(VIEW_CORNERS:%=$(VIEWS_DIR)/rde_$(mode)_%.sdc))
VIEWS = $(VIEWS_DIR)/rde.gds $(VIEWS_DIR)/rde.lef $(VIEW_CORNERS:%=$(VIEWS_DIR)/rde_%.lib) \
  $(VIEWS_DIR)/rde.v $(VIEWS_DIR)/rde.spef $(VIEW_SDCS) $(VIEWS_DIR)/rde_pins.txt
VIEW_PORTS = $(foreach side,flat model,$(VIEW_CORNERS:%=$(VIEWS_DIR)/ports_$(side)_%.txt))
VIEW_TIMING = $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/timing_$(mode)_SS.txt $(VIEWS_DIR)/timing_$(mode)_FF.txt)

.PHONY: views views-eco views-grade check-views check-views-eco check-views-grade

views: $(VIEWS) $(VIEW_PORTS) flow/check_views.tcl scripts/views_ports.py
	VIEWS_DIR=$(VIEWS_DIR) VIEW_CORNERS="$(VIEW_CORNERS)" VIEW_MODES="$(VIEW_MODES)" \
	  $(OPENROAD) -exit -no_init -threads $(VIEWS_THREADS) -log $(VIEWS_DIR)/check.log flow/check_views.tcl
	$(PYTHON) scripts/views_ports.py --tolerance $(VIEW_PORT_TOLERANCE) -o $(VIEWS_DIR)/ports_compare.rst \
	  $(foreach corner,$(VIEW_CORNERS),--corner $(corner) $(VIEWS_DIR)/ports_flat_$(corner).txt $(VIEWS_DIR)/ports_model_$(corner).txt)

# the views against sign-off, which must have timed the same layout
check-views: $(VIEW_TIMING) scripts/views_signoff.py
	$(PYTHON) scripts/views_signoff.py --signoff $(VIEW_SIGNOFF_DIR) --def $(VIEW_PNR_DIR)/final.def --netlist $(VIEWS_DIR)/rde.v \
	  --tolerance $(VIEW_SIGNOFF_TOLERANCE) -o $(VIEWS_DIR)/signoff_compare.rst $(VIEW_TIMING)

# the ECO revision, from the database that the ECO's rules build
VIEWS_ECO = VIEW_PNR_DIR=$(ECO_DIR) VIEWS_DIR=build/views_eco VIEW_FUNC_SDC=$(ECO_SDC) \
  VIEW_SHIFT_SDC=sdc/rde_shift.sdc VIEW_SIGNOFF_DIR=$(ECO_SIGNOFF_DIR)

views-eco:
	test -n "$(ECO_DIR)" -a -n "$(ECO_SDC)"
	$(MAKE) views $(VIEWS_ECO)

check-views-eco:
	test -n "$(ECO_DIR)" -a -n "$(ECO_SIGNOFF_DIR)"
	$(MAKE) check-views $(VIEWS_ECO)

# the speed grade, whose abstract must keep the base's outline and pins
VIEWS_GRADE = VIEW_PNR_DIR=$(GRADE_DIR) VIEWS_DIR=build/views_grade VIEW_FUNC_SDC=$(GRADE_SDC) \
  VIEW_SHIFT_SDC=$(GRADE_SHIFT_SDC) VIEW_SIGNOFF_DIR=$(GRADE_SIGNOFF_DIR)

views-grade:
	test -n "$(GRADE_DIR)" -a -n "$(GRADE_SDC)"
	$(MAKE) build/views_base/rde.lef VIEWS_DIR=build/views_base
	$(MAKE) views $(VIEWS_GRADE)
	$(PYTHON) scripts/lef_compare.py --base build/views_base/rde.lef --level build/views_grade/rde.lef \
	  | tee build/views_grade/lef_compare.rpt; test $${PIPESTATUS[0]} -eq 0

check-views-grade:
	test -n "$(GRADE_DIR)" -a -n "$(GRADE_SIGNOFF_DIR)"
	$(MAKE) check-views $(VIEWS_GRADE)

# The clock gates' sequential library loses the when condition of its gated-clock
# arcs, as in sign-off's own copy. With scan_en held high in shift, the kit's
# condition leaves every gated register without a clock edge in the timer.
VIEW_KIT_LIBERTY = $(FLOW_HOME)/platforms/asap7/lib/NLDM
VIEW_SEQ = $(foreach vt,RVT LVT SLVT,$(VIEW_CORNERS:%=$(VIEWS_DIR)/liberty/asap7sc7p5t_SEQ_$(vt)_%_nldm_220123.lib))
VIEW_GATE_WHEN = when : "(ENA) + (!ENA \* SE)";

$(VIEWS_DIR)/liberty/%.lib: $(VIEW_KIT_LIBERTY)/%.lib
	mkdir -p $(@D)
	sed '/timing_type : combinational/{n;/^ *$(VIEW_GATE_WHEN)$$/d}' $< > $@
	test $$(grep -c '$(VIEW_GATE_WHEN)' $<) -gt $$(grep -c '$(VIEW_GATE_WHEN)' $@) || { rm -f $@; exit 1; }

# layout, netlist and parasitics as routed
$(VIEWS_DIR)/rde.gds: $(VIEW_PNR_DIR)/final.gds
	mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/rde.v: $(VIEW_PNR_DIR)/final.v
	mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/rde.spef: $(VIEW_SPEF)
	mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/extracted.spef: $(VIEW_PNR_DIR)/final.def flow/views_spef.tcl $(VIEWS_TCL)
	mkdir -p $(VIEWS_DIR)
	$(VIEWS_OPENROAD) -log $(VIEWS_DIR)/extract.log flow/views_spef.tcl

$(VIEWS_DIR)/rde.lef: $(VIEW_PNR_DIR)/final.odb flow/abstract.tcl flow/settings.tcl
	mkdir -p $(VIEWS_DIR)
	$(VIEWS_PNR) -log $(VIEWS_DIR)/abstract.log flow/abstract.tcl

$(VIEWS_DIR)/rde_pins.txt: $(VIEW_PNR_DIR)/final.def $(VIEW_PNR_DIR)/final.v scripts/pin_order.py
	mkdir -p $(VIEWS_DIR)
	$(PYTHON) scripts/pin_order.py --def $(VIEW_PNR_DIR)/final.def --netlist $(VIEW_PNR_DIR)/final.v --top rde -o $@

# standalone constraints, one file for each mode and corner, with the reference
# arrivals of the routed clock tree resolved; scan_en is held as sign-off holds it.
# Sign-off names the register nearest the mean at each corner, and a register
# that serves every corner at once moved port paths by up to 1.4 ps against it
# (runs/24_views_corners.rst).
VIEW_SDC_INPUTS = $(VIEW_PNR_DIR)/final.def $(VIEW_SPEF) sdc/rde_func.sdc flow/views_sdc.tcl $(VIEWS_TCL) $(VIEW_SEQ)

$(VIEWS_DIR)/rde_func_%.sdc $(VIEWS_DIR)/rde_func_%_clocks.txt: $(VIEW_FUNC_SDC) $(VIEW_SDC_INPUTS)
	$(HELD_SCAN) VIEW_MODE=func VIEW_CORNER=$* VIEW_MODE_SDC=$(VIEW_FUNC_SDC) $(VIEWS_OPENROAD) -log $(VIEWS_DIR)/sdc_func_$*.log flow/views_sdc.tcl
	$(call views_unmatched,$(VIEWS_DIR)/sdc_func_$*.log,$(VIEWS_DIR)/rde_func_$*.sdc)

$(VIEWS_DIR)/rde_shift_%.sdc $(VIEWS_DIR)/rde_shift_%_clocks.txt: $(VIEW_SHIFT_SDC) $(VIEW_SDC_INPUTS)
	$(HELD_SCAN) VIEW_MODE=shift VIEW_CORNER=$* VIEW_MODE_SDC=$(VIEW_SHIFT_SDC) $(VIEWS_OPENROAD) -log $(VIEWS_DIR)/sdc_shift_$*.log flow/views_sdc.tcl
	$(call views_unmatched,$(VIEWS_DIR)/sdc_shift_$*.log,$(VIEWS_DIR)/rde_shift_$*.sdc)

# The Liberty views take the functional constraints without set_driving_cell,
# whose buffer the model would count into every arc.
.SECONDARY: $(VIEW_CORNERS:%=$(VIEWS_DIR)/model_func_%.sdc)
$(VIEWS_DIR)/model_func_%.sdc: $(VIEWS_DIR)/rde_func_%.sdc
	grep -q '^set_driving_cell' $<
	sed '/^set_driving_cell/d' $< > $@
	! grep -q set_driving_cell $@ || { rm -f $@; exit 1; }

$(VIEWS_DIR)/rde_%.lib: $(VIEW_PNR_DIR)/final.odb $(VIEW_SPEF) $(VIEWS_DIR)/model_func_%.sdc flow/timing_model.tcl $(VIEWS_TCL) $(VIEW_SEQ)
	VIEW_CORNER=$* VIEW_MODEL_SDC=$(VIEWS_DIR)/model_func_$*.sdc $(VIEWS_PNR) -log $(VIEWS_DIR)/model_$*.log flow/timing_model.tcl
	$(call views_unmatched,$(VIEWS_DIR)/model_$*.log,$@)

# port timing of the flat block and of its Liberty view, for the comparison in views
$(VIEWS_DIR)/ports_flat_%.txt: $(VIEWS_DIR)/rde.v $(VIEWS_DIR)/rde.spef $(VIEWS_DIR)/model_func_%.sdc flow/views_ports.tcl $(VIEWS_TCL) $(VIEW_SEQ)
	VIEW_SIDE=flat VIEW_CORNER=$* VIEW_MODEL_SDC=$(VIEWS_DIR)/model_func_$*.sdc $(VIEWS_OPENROAD) -log $(VIEWS_DIR)/ports_flat_$*.log flow/views_ports.tcl
	$(call views_unmatched,$(VIEWS_DIR)/ports_flat_$*.log,$@)

$(VIEWS_DIR)/ports_model_%.txt: $(VIEWS_DIR)/rde_%.lib $(VIEWS_DIR)/rde.lef $(VIEWS_DIR)/rde.v $(VIEWS_DIR)/model_func_%.sdc flow/views_ports.tcl $(VIEWS_TCL)
	VIEW_SIDE=model VIEW_CORNER=$* VIEW_MODEL_SDC=$(VIEWS_DIR)/model_func_$*.sdc $(VIEWS_OPENROAD) -log $(VIEWS_DIR)/ports_model_$*.log flow/views_ports.tcl
	$(call views_unmatched,$(VIEWS_DIR)/ports_model_$*.log,$@)

# a fresh session from the hand-off netlist, SPEF and SDC alone, for check-views
$(VIEWS_DIR)/timing_%.txt $(VIEWS_DIR)/timing_%_endpoints.tsv: $(VIEWS_DIR)/rde.v $(VIEWS_DIR)/rde.spef $(VIEWS_DIR)/rde_%.sdc flow/views_timing.tcl $(VIEWS_TCL) $(VIEW_SEQ)
	VIEW_MODE=$(word 1,$(subst _, ,$*)) VIEW_CORNER=$(word 2,$(subst _, ,$*)) \
	  $(VIEWS_OPENROAD) -log $(VIEWS_DIR)/timing_$*.log flow/views_timing.tcl
	$(call views_unmatched,$(VIEWS_DIR)/timing_$*.log,$(VIEWS_DIR)/timing_$*.txt)
