# the 1 GHz speed grade: the base's routed database with cells swapped to faster
# flavours on the paths that miss at 1.0 ns, its hold repaired again, and filled
GRADE_DIR ?= build/rde_1ghz
GRADE_SDC = sdc/rde_1ghz_func.sdc
GRADE_SHIFT_SDC = sdc/rde_1ghz_shift.sdc
GRADE_DESIGN = design_1ghz.json
GRADE_SIGNOFF_DIR ?= build/signoff/rde_1ghz
GRADE_ENV = PNR_DIR=$(GRADE_DIR) RDE_SDC=$(GRADE_SDC)

.PHONY: grade

grade: $(GRADE_DIR)/final.def $(GRADE_DIR)/final.gds

$(GRADE_DIR)/13_vt_swap.odb: $(PNR_DIR)/12_hold.odb $(PNR_DIR)/12_hold.spef flow/vt_swap.tcl $(GRADE_SDC) $(PNR_COMMON) $(PNR_CORNERS)
	mkdir -p $(GRADE_DIR)
	$(GRADE_ENV) VT_SWAP_ODB=$(PNR_DIR)/12_hold.odb VT_SWAP_SPEF=$(PNR_DIR)/12_hold.spef \
	  $(PNR_RUN) -log $(GRADE_DIR)/13_vt_swap.log flow/vt_swap.tcl

$(GRADE_DIR)/14_hold.odb $(GRADE_DIR)/14_hold.spef &: $(GRADE_DIR)/13_vt_swap.odb flow/route_hold.tcl $(GRADE_SDC) $(PNR_COMMON) $(PNR_CORNERS)
	$(GRADE_ENV) HOLD_INPUT=13_vt_swap HOLD_STAGE=14_hold \
	  $(PNR) -exit -no_init -threads $(ROUTE_THREADS) -log $(GRADE_DIR)/14_hold.log flow/route_hold.tcl

$(GRADE_DIR)/final.odb $(GRADE_DIR)/final.def $(GRADE_DIR)/final.v $(GRADE_DIR)/final_physical.v $(GRADE_DIR)/final.spef &: \
  $(GRADE_DIR)/14_hold.odb $(GRADE_DIR)/14_hold.spef flow/finish.tcl $(PNR_COMMON)
	$(GRADE_ENV) FINISH_INPUT=14_hold $(PNR_RUN) -log $(GRADE_DIR)/15_finish.log flow/finish.tcl

$(GRADE_DIR)/final.gds: $(GRADE_DIR)/final.def flow/merge_gds.py flow/settings.tcl
	$(KLAYOUT) -zz -rd def_file=$< -rd gds_file=$@ -rd settings_file=flow/settings.tcl -r flow/merge_gds.py

# a level's final database timed at the grade's clock, as sign-off holds scan_en, with
# its missing endpoints sorted by path class: the base's by default, for the trial
TRIAL_DIR ?= $(PNR_DIR)

.PHONY: grade-trial
grade-trial: $(TRIAL_DIR)/final.odb $(TRIAL_DIR)/final.spef scripts/endpoint_slack.tcl scripts/endpoint_classes.py $(GRADE_SDC)
	mkdir -p $(TRIAL_DIR)/trial_1ghz
	$(HELD_SCAN) ENDPOINT_ODB=$(TRIAL_DIR)/final.odb ENDPOINT_SPEF=$(TRIAL_DIR)/final.spef ENDPOINT_SDC=$(GRADE_SDC) \
	  ENDPOINT_OUT=$(TRIAL_DIR)/trial_1ghz/endpoints.txt $(PNR_RUN) -log $(TRIAL_DIR)/trial_1ghz/endpoints.log scripts/endpoint_slack.tcl
	$(PYTHON) scripts/endpoint_classes.py $(TRIAL_DIR)/trial_1ghz/endpoints.txt | tee $(TRIAL_DIR)/trial_1ghz/classes.rpt

# leakage by flavour of the base and the grade, at the power corner and at SS
.PHONY: grade-leakage
grade-leakage: $(foreach level,$(PNR_DIR) $(GRADE_DIR),$(level)/leakage_TT.rpt $(level)/leakage_SS.rpt)

%/leakage_TT.rpt %/leakage_SS.rpt &: %/final.odb scripts/leakage.tcl flow/settings.tcl
	for corner in TT SS; do \
	  LEAKAGE_ODB=$*/final.odb LEAKAGE_CORNER=$$corner LEAKAGE_OUT=$*/leakage_$$corner.rpt PNR_DIR=$* \
	    $(PNR_RUN) -log $*/leakage_$$corner.log scripts/leakage.tcl || exit 1; \
	done
