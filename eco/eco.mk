ECO_DIR ?= build/eco
ECO_SDC = sdc/rde_eco_func.sdc
ECO_THREADS ?= 4
ECO_SIGNOFF_DIR ?= build/eco_signoff
ECO_PNR = ECO_DIR=$(ECO_DIR) $(PNR) -exit -no_init -threads $(ECO_THREADS)
ECO_RUN = RDE_SDC=$(ECO_SDC) $(ECO_PNR)
ECO_COMMON = eco/settings.tcl eco/procs.tcl flow/load_corners.tcl flow/corners.tcl flow/clock_report.tcl \
  $(PNR_COMMON) $(ECO_SDC) sdc/rde_func.sdc
ECO_REPORTS = $(ECO_DIR)/final_func_slack.rpt $(ECO_DIR)/final_shift_slack.rpt

.PHONY: eco eco-check eco-equiv eco-netlist-checks

eco: $(ECO_DIR)/final.gds $(ECO_DIR)/rde_pins.txt $(ECO_REPORTS) eco-check

# pins, routing of the moved nets, port buffers, repair, fill and extraction,
# each step from the database of the one before
$(ECO_DIR)/1_pins.odb: $(PNR_DIR)/final.odb eco/pins.tcl $(ECO_COMMON)
	mkdir -p $(ECO_DIR)
	$(ECO_RUN) -log $(ECO_DIR)/1_pins.log eco/pins.tcl

$(ECO_DIR)/2_route.odb: $(ECO_DIR)/1_pins.odb eco/route.tcl $(ECO_COMMON)
	$(ECO_RUN) -log $(ECO_DIR)/2_route.log eco/route.tcl

$(ECO_DIR)/3_buffers.odb: $(ECO_DIR)/2_route.odb eco/buffers.tcl $(ECO_COMMON)
	$(ECO_RUN) -log $(ECO_DIR)/3_buffers.log eco/buffers.tcl

$(ECO_DIR)/4_repair.odb: $(ECO_DIR)/3_buffers.odb eco/repair.tcl $(ECO_COMMON)
	$(ECO_RUN) -log $(ECO_DIR)/4_repair.log eco/repair.tcl

$(ECO_DIR)/final.odb $(ECO_DIR)/final.def $(ECO_DIR)/final.v $(ECO_DIR)/final.spef &: $(ECO_DIR)/4_repair.odb eco/finish.tcl $(ECO_COMMON)
	$(ECO_RUN) -log $(ECO_DIR)/5_finish.log eco/finish.tcl

$(ECO_DIR)/final.gds: $(ECO_DIR)/final.def flow/merge_gds.py flow/settings.tcl
	$(KLAYOUT) -zz -rd def_file=$< -rd gds_file=$@ -rd settings_file=flow/settings.tcl -r flow/merge_gds.py

$(ECO_DIR)/rde_pins.txt: $(ECO_DIR)/final.def $(ECO_DIR)/final.v scripts/pin_order.py
	$(PYTHON) scripts/pin_order.py --def $(ECO_DIR)/final.def --netlist $(ECO_DIR)/final.v --top rde -o $@

# each mode alone, as sign-off times it: scan_en held by the functional constraints
$(ECO_DIR)/final_func_slack.rpt $(ECO_DIR)/final_func.sdc &: $(ECO_DIR)/final.odb $(ECO_DIR)/final.spef eco/timing.tcl $(ECO_COMMON)
	$(HELD_SCAN) ECO_MODE=func $(ECO_RUN) -log $(ECO_DIR)/final_func.log eco/timing.tcl

$(ECO_DIR)/final_shift_slack.rpt: $(ECO_DIR)/final.odb $(ECO_DIR)/final.spef eco/timing.tcl sdc/rde_shift.sdc $(ECO_COMMON)
	ECO_MODE=shift RDE_SDC=sdc/rde_shift.sdc $(ECO_PNR) -log $(ECO_DIR)/final_shift.log eco/timing.tcl

# cell changes against the base, the pins of the moved link, and the link budgets, which
# sign-off can't hold because the locked 470 ps entries bind ahead of the ECO's own
eco-check: $(ECO_DIR)/final.def $(PNR_DIR)/final.def $(ECO_DIR)/final_func.sdc scripts/eco_count.py scripts/eco_pins.py \
  scripts/eco_budgets.py
	status=0; \
	$(PYTHON) scripts/eco_count.py --base $(PNR_DIR)/final.def --eco $(ECO_DIR)/final.def --settings eco/settings.tcl \
	  | tee $(ECO_DIR)/cells.rpt; test $${PIPESTATUS[0]} -eq 0 || status=1; \
	$(PYTHON) scripts/eco_pins.py --base $(PNR_DIR)/final.def --eco $(ECO_DIR)/final.def --settings eco/settings.tcl \
	  | tee $(ECO_DIR)/pins.rpt; test $${PIPESTATUS[0]} -eq 0 || status=1; \
	$(PYTHON) scripts/eco_budgets.py --sdc $(ECO_DIR)/final_func.sdc --def $(ECO_DIR)/final.def \
	  | tee $(ECO_DIR)/budgets.rpt; test $${PIPESTATUS[0]} -eq 0 || status=1; \
	exit $$status

# equivalence of the ECO netlist with the RTL, chains stitched
eco-equiv: $(ECO_DIR)/final.v
	$(EQUIV_RUN) $(ECO_DIR)/final.v $(SYN_DIR)/stages $(ECO_DIR)/equiv scan $(RTL_FILES)

# scan shift through every chain and the four-state reset check, on the ECO netlist
eco-netlist-checks: $(ECO_DIR)/final.v
	$(MAKE) --no-print-directory check-scan check-xprop CHECKS_DIR=$(ECO_DIR)/checks CHECK_NETLIST=$(ECO_DIR)/final.v
