include tools/tools.mk
-include flow/flow.mk
-include flow/grade.mk
-include flow/views.mk
-include flow/picture.mk
-include flow/compact.mk
-include scripts/checks.mk
-include tests/unit/unit.mk
-include eco/eco.mk
-include eco/metal/metal.mk

SHELL = /bin/bash
.DEFAULT_GOAL := all
PYTHON = python3
design = $(shell $(PYTHON) -c 'import json; d = json.load(open("design.json")); print(" ".join($(1)))')

RTL_FILES := $(call design,d["files"])
BENCH_TOP := $(call design,[d["bench"]["top"]])
BENCH_FILES := $(call design,d["bench"]["files"])
BENCH_INC := $(call design,d["bench"]["inc"] + d["inc"])
MODEL_FILES := $(wildcard models/*.sv)
CORE_PERIOD_NS := $(call design,[str(d["clocks"][0]["period_ns"])])

SYN_DIR = build/syn
SYN_NETLIST = $(SYN_DIR)/rde.v
FUNC_SDC = sdc/rde_func.sdc
PNR_DIR ?= build/pnr
PLACED_DEF = $(PNR_DIR)/placed.def
PLACED_NETLIST = $(PNR_DIR)/placed.v

# Synthesis and sign-off hold scan_en as the modes say, whatever the layout flow exports.
HELD_SCAN = env -u RDE_SCAN_EN

.PHONY: synth equiv equiv-placed early early-placed early-grade bench

# synthesis
# The netlist takes the start time of its run, so that an RTL file saved during the run
# makes it out of date.
synth: $(SYN_NETLIST)

$(SYN_NETLIST): $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl tools/tools.mk
	mkdir -p $(SYN_DIR)
	rm -rf $(SYN_DIR)/stages
	touch $(SYN_DIR)/synth.start
	$(HELD_SCAN) $(SYNTH_RUN) $(SYN_DIR) $(FUNC_SDC) $(RTL_FILES) 2>&1 | tee $(SYN_DIR)/synth.log; test $${PIPESTATUS[0]} -eq 0
	touch -r $(SYN_DIR)/synth.start $@
	cat $(SYN_DIR)/rde_vt.rpt

# equivalence with the RTL
equiv: $(SYN_NETLIST)
	$(EQUIV_RUN) $(SYN_NETLIST) $(SYN_DIR)/stages $(SYN_DIR)/equiv plain $(RTL_FILES)

equiv-placed: $(PLACED_DEF)
	$(EQUIV_RUN) $(PLACED_NETLIST) $(SYN_DIR)/stages $(SYN_DIR)/equiv_placed scan $(RTL_FILES)

# constraints before routing
early: $(SYN_NETLIST)
	$(HELD_SCAN) signoff run signoff/rde.toml --early $(SYN_NETLIST) --out $(SYN_DIR)/early -j 4

early-placed: $(PLACED_DEF)
	$(HELD_SCAN) signoff run signoff/rde.toml --early $(PLACED_DEF) --out $(SYN_DIR)/early_placed -j 4

# the speed grade's constraints on the synthesized netlist that it shares with the base
early-grade: $(SYN_NETLIST)
	$(HELD_SCAN) signoff run signoff/rde_1ghz.toml --early $(SYN_NETLIST) --out $(SYN_DIR)/early_grade -j 4

# testbench, one run for each plusargs entry
bench:
	mkdir -p $(SYN_DIR)/bench
	$(PYTHON) -c 'import json; [print(run) for run in json.load(open("design.json"))["bench"]["plusargs"]]' > $(SYN_DIR)/bench/runs.txt
	test -s $(SYN_DIR)/bench/runs.txt
	status=0; \
	while read -r plusargs; do \
	  log=$(SYN_DIR)/bench/$$(echo $$plusargs | tr -d + | tr ' ' ,).log; \
	  $(SIM_RUN) $(addprefix -I,$(BENCH_INC)) $(MODEL_FILES) $(RTL_FILES) $(BENCH_FILES) $$plusargs +period_ns=$(CORE_PERIOD_NS) > $$log 2>&1 || status=1; \
	  if grep -q 'BENCH FAIL' $$log || [ "$$(tail -n 1 $$log)" != "BENCH PASS" ]; then status=1; fi; \
	  echo "$$plusargs: $$(tail -n 1 $$log)"; \
	done < $(SYN_DIR)/bench/runs.txt; \
	exit $$status

# continuous integration: function, the unit testbenches, the flow through placement, equivalence of the placed
# netlist, constraints on the placed design, the floorplan and scan targets, and the metal-only revision's
# patched testbench
CI_DIR = build/ci

.PHONY: ci
ci:
	mkdir -p $(CI_DIR)
	$(HELD_SCAN) signoff run signoff/rde.toml --only lock,design,bench,coverage,mutants --out $(CI_DIR)/function -j 4
	$(HELD_SCAN) signoff run signoff/rde_1ghz.toml --only lock,design --out $(CI_DIR)/grade -j 4
	$(MAKE) unit
	$(MAKE) place
	$(MAKE) equiv-placed
	$(MAKE) early-placed
	$(MAKE) early-grade
	$(MAKE) check-floorplan
	$(HELD_SCAN) signoff run signoff/rde_compact.toml --only lock,design --out $(CI_DIR)/compact -j 4
	$(MAKE) early-compact
	$(MAKE) check-floorplan-compact
	$(MAKE) metal-src
	$(HELD_SCAN) signoff run signoff/rde_metal_eco.toml --only lock,design,bench --out $(CI_DIR)/metal -j 4

# every level: GDS, pictures and views, then every sign-off check and the project's own checks
FINAL_NETLIST = $(PNR_DIR)/final.v
FINAL_DEF = $(PNR_DIR)/final.def
FINAL_SPEF = $(PNR_DIR)/final.spef
SIGNOFF_DIR = build/signoff/rde
# --record after a change that moves the main figures, to renew runs/signoff.csv
SIGNOFF_FLAGS ?=
SIGNOFF_THREADS ?= 12

# the ECO revision's own targets for the project's checks, and the base's spares and decap
ECO_EAST_SPAN = $(shell sed -n 's/^set east_eco_span {\(.*\)}$$/\1/p' eco/settings.tcl)
ECO_CHECKS = CHECKS_DIR=build/checks_eco CHECK_NETLIST=$(ECO_DIR)/final.v CHECK_DEF=$(ECO_DIR)/final.def \
  CLOCK_DEF=$(ECO_DIR)/final.def CLOCK_SPEF=$(ECO_DIR)/final.spef TARGET_OPTIONS="--east-span $(ECO_EAST_SPAN) --same-spares $(FINAL_DEF)"

# the speed grade's own targets: the base's pins, die, spares and decap, its clock and its latency run at 1.0 ns
GRADE_PERIOD_NS = $(shell $(PYTHON) -c 'import json; print(json.load(open("$(GRADE_DESIGN)"))["clocks"][0]["period_ns"])')
GRADE_CHECKS = CHECKS_DIR=build/checks_grade CHECK_NETLIST=$(GRADE_DIR)/final.v CHECK_DEF=$(GRADE_DIR)/final.def \
  CLOCK_DEF=$(GRADE_DIR)/final.def CLOCK_SPEF=$(GRADE_DIR)/final.spef CLOCK_SDC=$(GRADE_SDC) \
  CORE_PERIOD_NS=$(GRADE_PERIOD_NS) TARGET_OPTIONS="--same-pins $(FINAL_DEF) --same-spares $(FINAL_DEF)"

# Sign-offs run one at a time: two side by side on a 47 GB machine were killed
# for memory twice, each run holding about 10 GB and its largest step 13.6 GB.
SIGNOFF_JOBS ?= 1

.PHONY: all signoff signoffs level-checks check-levels signoff-base signoff-eco signoff-grade
.PHONY: checks-base checks-eco checks-grade
all: final picture views eco picture-eco views-eco grade picture-grade views-grade compact picture-compact views-compact \
  metal views-metal

# Every level is built first, the three that follow the base side by side, and then
# the metal-only revision on the ECO revision.
# The sign-offs then run side by side with the project's checks and the views,
# which only read the built levels, and the views are held at the end to the
# timing that sign-off has just written.
signoff: final
	status=0; \
	$(MAKE) -j 3 eco grade compact metal-synth metal-src || status=1; \
	$(MAKE) metal || status=1; \
	$(MAKE) level-checks > build/level_checks.log 2>&1 & checks=$$!; \
	$(MAKE) -j $(SIGNOFF_JOBS) signoffs || status=1; \
	wait $$checks || status=1; \
	cat build/level_checks.log; \
	$(MAKE) check-levels || status=1; \
	exit $$status

signoffs: signoff-base signoff-eco signoff-grade signoff-compact signoff-metal

level-checks:
	status=0; \
	for target in checks-base checks-eco checks-grade checks-compact checks-metal views views-eco views-grade views-compact \
	  views-metal; do \
	  $(MAKE) $$target || status=1; \
	done; \
	exit $$status

check-levels:
	status=0; \
	for target in check-views check-views-eco check-views-grade check-views-compact check-views-metal; do \
	  $(MAKE) $$target || status=1; \
	done; \
	exit $$status

signoff-base: final
	mkdir -p $(dir $(SIGNOFF_DIR))
	$(HELD_SCAN) signoff run signoff/rde.toml --out $(SIGNOFF_DIR) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) \
	  > $(SIGNOFF_DIR).log 2>&1; status=$$?; cat $(SIGNOFF_DIR).log; exit $$status

signoff-eco: $(ECO_DIR)/final.def $(ECO_DIR)/final.gds
	mkdir -p $(dir $(ECO_SIGNOFF_DIR))
	$(HELD_SCAN) signoff run signoff/rde_eco.toml --out $(ECO_SIGNOFF_DIR) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) \
	  > $(ECO_SIGNOFF_DIR).log 2>&1; status=$$?; cat $(ECO_SIGNOFF_DIR).log; exit $$status

signoff-grade: grade
	mkdir -p $(dir $(GRADE_SIGNOFF_DIR))
	$(HELD_SCAN) signoff run signoff/rde_1ghz.toml --out $(GRADE_SIGNOFF_DIR) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) \
	  > $(GRADE_SIGNOFF_DIR).log 2>&1; status=$$?; cat $(GRADE_SIGNOFF_DIR).log; exit $$status

checks-base: final
	$(MAKE) checks CHECK_NETLIST=$(FINAL_NETLIST) CHECK_DEF=$(FINAL_DEF) CLOCK_DEF=$(FINAL_DEF) CLOCK_SPEF=$(FINAL_SPEF)

checks-eco: $(ECO_DIR)/final.def $(ECO_DIR)/final.v $(ECO_DIR)/final.spef
	test -n "$(ECO_EAST_SPAN)"
	$(MAKE) checks $(ECO_CHECKS)

checks-grade: grade
	$(MAKE) checks $(GRADE_CHECKS)

# the spare clusters of every level, for the integration notes
.PHONY: spare-table
spare-table: $(ECO_DIR)/final.def $(FINAL_DEF) $(GRADE_DIR)/final.def $(COMPACT_DIR)/final.def
	$(PYTHON) scripts/spare_table.py --level "ECO revision" $(ECO_DIR)/final.def --level base $(FINAL_DEF) \
	  --level "speed grade" $(GRADE_DIR)/final.def --level "compact derivative" $(COMPACT_DIR)/final.def \
	  --lef $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef --out doc/spare_clusters.rst
