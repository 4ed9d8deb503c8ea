CHECKS_DIR = build/checks
CHECK_TIMEOUT_S = 300

# the layout under check, and the database with the clock tree once the flow builds it
CHECK_NETLIST ?= $(PLACED_NETLIST)
CHECK_DEF ?= $(PLACED_DEF)
CLOCK_DEF ?= $(PNR_DIR)/final.def
CLOCK_SPEF ?=
CLOCK_SDC ?= sdc/rde_func.sdc
# options of the targets check for a revision whose targets differ, such as the ECO's east span
TARGET_OPTIONS ?=
# options of the scan check, such as the spares that a metal-only change uses
SCAN_OPTIONS ?=

# netlist simulation from X without delays, top in NETLIST_TOP
SIM_NETLIST ?= $(error SIM_NETLIST is not set: tools/tools.mk names the netlist simulation command)

CELL_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
NETLIST_MODELS = $(wildcard models/fake*.sv)

.PHONY: checks check-scan check-xprop check-targets

checks:
	status=0; \
	for check in check-scan check-xprop check-targets; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || status=1; \
	done; \
	exit $$status

$(CHECKS_DIR)/cells.v: scripts/netlist_cells.py
	mkdir -p $(CHECKS_DIR)
	$(PYTHON) scripts/netlist_cells.py --kit $(CELL_MODELS) --out $@

# NAME VERDICT BENCH WORDS: one netlist testbench, which passes on exit 0 and a single verdict line,
# VERDICT PASS. The verdict is looked for anywhere in the log, because the simulator can print a
# summary of its warnings after the testbench ends (a spare tie cell and its net share a name).
netlist_bench = \
	mkdir -p $(CHECKS_DIR)/$(1); \
	printf '%s\n' $(3) $(CHECK_NETLIST) $(NETLIST_MODELS) $(CHECKS_DIR)/cells.v > $(CHECKS_DIR)/$(1)/files.f; \
	log=$(CHECKS_DIR)/$(1)/$(1).log; \
	status=0; \
	timeout $(CHECK_TIMEOUT_S) $(SIM_NETLIST) $(4) -f $(CHECKS_DIR)/$(1)/files.f > $$log 2>&1 || status=$$?; \
	grep -iE '(: [0-9]+ passed, [0-9]+ failed|pass$$|fail$$|error)' $$log | tail -n 12; \
	if [ $$status -ne 0 ] || [ "$$(grep -E '^$(2) (PASS|FAIL)' $$log)" != "$(2) PASS" ]; then \
	  echo "$(1): failed with exit $$status, see $$log"; \
	  exit 1; \
	fi

check-scan: NETLIST_TOP = rde_scan_tb
check-scan: $(CHECKS_DIR)/cells.v
	mkdir -p $(CHECKS_DIR)/scan
	$(PYTHON) scripts/scan_chains.py --netlist $(CHECK_NETLIST) --out $(CHECKS_DIR)/scan/chains.svh $(SCAN_OPTIONS)
	$(call netlist_bench,scan,SCAN,tests/scan/rde_scan_tb.sv,-I$(CHECKS_DIR)/scan)

check-xprop: NETLIST_TOP = rde_xprop_tb
check-xprop: $(CHECKS_DIR)/cells.v
	$(call netlist_bench,xprop,XPROP,tests/xprop/rde_xprop_tb.sv,)

# latency from the testbench's own run, clock arrivals at the slow corner and
# leaf nets at the typical one from the layout with its tree, both runs side by side
check-targets:
	mkdir -p $(CHECKS_DIR)
	run=$$($(PYTHON) -c 'import json; print(next((run for run in json.load(open("design.json"))["bench"]["plusargs"] if "+test=latency" in run.split()), ""))'); \
	if [ -n "$$run" ]; then \
	  timeout $(CHECK_TIMEOUT_S) $(SIM_RUN) $(addprefix -I,$(BENCH_INC)) $(MODEL_FILES) $(RTL_FILES) $(BENCH_FILES) \
	    $$run +period_ns=$(CORE_PERIOD_NS) > $(CHECKS_DIR)/latency.log 2>&1 || true; \
	else \
	  echo "design.json lists no run with +test=latency" > $(CHECKS_DIR)/latency.log; \
	fi
	if [ -f "$(CLOCK_DEF)" ]; then \
	  for run in slow:tree typical:leaves; do \
	    report=$(CHECKS_DIR)/clock_$${run#*:}; \
	    $(HELD_SCAN) CLOCK_CORNER=$${run%:*} CLOCK_DEF=$(CLOCK_DEF) CLOCK_SPEF=$(CLOCK_SPEF) CLOCK_SDC=$(CLOCK_SDC) \
	      CLOCK_REPORT=$$report.rpt timeout 1800 $(OPENROAD) -exit -no_init -threads 2 scripts/clock_tree.tcl > $$report.log 2>&1 \
	      || echo "failed $$report.log" > $$report.rpt & \
	  done; \
	  wait; \
	else \
	  echo "missing $(CLOCK_DEF)" > $(CHECKS_DIR)/clock_tree.rpt; \
	  echo "missing $(CLOCK_DEF)" > $(CHECKS_DIR)/clock_leaves.rpt; \
	fi
	PYTHONDONTWRITEBYTECODE=1 $(PYTHON) scripts/check_targets.py --def $(CHECK_DEF) --synth-netlist $(RDE_NETLIST) --netlist $(CHECK_NETLIST) \
	  --settings flow/settings.tcl $(LEVEL_SETTINGS) --clock-report $(CHECKS_DIR)/clock_tree.rpt \
	  --clock-leaves $(CHECKS_DIR)/clock_leaves.rpt --latency-log $(CHECKS_DIR)/latency.log \
	  $(TARGET_OPTIONS) \
	  | tee $(CHECKS_DIR)/targets.rpt; \
	exit $${PIPESTATUS[0]}
