# metal-only revision rde_metal_eco: CONTROL.MARK_LIMIT on spare cells of the ECO revision
METAL_DIR ?= build/metal_eco
METAL_SRC = $(METAL_DIR)/src
METAL_DESIGN = $(METAL_SRC)/design.json
METAL_RTL_FILES = $(addprefix $(METAL_SRC)/,$(RTL_FILES))
METAL_BENCH_FILES = $(addprefix $(METAL_SRC)/,$(BENCH_FILES))
METAL_PATCH ?= eco/metal/patch.txt
METAL_SYN_DIR = $(METAL_DIR)/syn

.PHONY: metal-src metal-bench metal-synth metal-netlist-equiv

metal-src: $(METAL_DESIGN)

# The frozen RTL and the locked testbench are copied and patched. The design file
# names the copies, so that sign-off reads the patched sources.
$(METAL_SRC)/rtl.stamp: $(RTL_FILES) eco/metal/rtl.patch
	rm -rf $(METAL_SRC)/rtl
	mkdir -p $(METAL_SRC)
	cp -r rtl $(METAL_SRC)/
	patch -d $(METAL_SRC) -p1 --no-backup-if-mismatch < eco/metal/rtl.patch
	touch $@

$(METAL_SRC)/tb.stamp: $(BENCH_FILES) $(wildcard tb/*.svh) eco/metal/tb.patch
	rm -rf $(METAL_SRC)/tb
	mkdir -p $(METAL_SRC)
	cp -r tb $(METAL_SRC)/
	patch -d $(METAL_SRC) -p1 --no-backup-if-mismatch < eco/metal/tb.patch
	touch $@

$(METAL_DESIGN): design.json $(METAL_SRC)/rtl.stamp $(METAL_SRC)/tb.stamp eco/metal/design.py
	$(PYTHON) eco/metal/design.py --design design.json --prefix $(METAL_SRC) -o $@

# the patched testbench on the patched RTL, one run for each plusargs entry
metal-bench: $(METAL_DESIGN)
	mkdir -p $(METAL_DIR)/bench
	status=0; \
	$(PYTHON) -c 'import json; [print(run) for run in json.load(open("$(METAL_DESIGN)"))["bench"]["plusargs"]]' > $(METAL_DIR)/bench/runs.txt; \
	while read -r plusargs; do \
	  log=$(METAL_DIR)/bench/$$(echo $$plusargs | tr -d + | tr ' ' ,).log; \
	  $(SIM_RUN) -I$(METAL_SRC)/tb $(MODEL_FILES) $(METAL_RTL_FILES) $(METAL_BENCH_FILES) $$plusargs +period_ns=$(CORE_PERIOD_NS) > $$log 2>&1 || status=1; \
	  if grep -q 'BENCH FAIL' $$log || [ "$$(tail -n 1 $$log)" != "BENCH PASS" ]; then status=1; fi; \
	  echo "$$plusargs: $$(tail -n 1 $$log)"; \
	done < $(METAL_DIR)/bench/runs.txt; \
	exit $$status

# synthesis of the patched RTL, for equivalence and as sign-off's resynthesized netlist
metal-synth: $(METAL_SYN_DIR)/rde.v

$(METAL_SYN_DIR)/rde.v: $(METAL_SRC)/rtl.stamp $(FUNC_SDC) tools/synth.tcl tools/tools.mk
	mkdir -p $(METAL_SYN_DIR)
	rm -rf $(METAL_SYN_DIR)/stages
	$(HELD_SCAN) $(SYNTH_RUN) $(METAL_SYN_DIR) $(FUNC_SDC) $(METAL_RTL_FILES) > $(METAL_SYN_DIR)/synth.log 2>&1 \
	  || { tail -n 20 $(METAL_SYN_DIR)/synth.log; exit 1; }

# the gate-level patch on the ECO revision's netlist, proved equal to the patched RTL
# before any layout work
$(METAL_DIR)/patched.v: $(ECO_DIR)/final.v $(METAL_PATCH) eco/metal/patch_netlist.py
	mkdir -p $(METAL_DIR)
	$(PYTHON) eco/metal/patch_netlist.py --netlist $(ECO_DIR)/final.v --patch $(METAL_PATCH) -o $@

# The spare flip-flop keeps its instance name in the layout. The proof takes a copy
# in which it bears the name of the RTL register that it holds (eco/metal/registers.txt),
# since the checker pairs registers by name.
$(METAL_DIR)/patched_named.v: $(METAL_DIR)/patched.v eco/metal/registers.txt eco/metal/patch_netlist.py
	$(PYTHON) eco/metal/patch_netlist.py --netlist $< --names eco/metal/registers.txt -o $@

metal-netlist-equiv: $(METAL_DIR)/patched_named.v $(METAL_SYN_DIR)/rde.v
	$(EQUIV_RUN) $(METAL_DIR)/patched_named.v $(METAL_SYN_DIR)/stages $(METAL_DIR)/equiv_patched scan $(METAL_RTL_FILES)

-include eco/metal/route.mk

# the patched netlist against the patched RTL, chains stitched
.PHONY: metal metal-equiv signoff-metal checks-metal views-metal check-views-metal
METAL_SIGNOFF_DIR ?= build/signoff/rde_metal_eco

metal: $(METAL_DIR)/final.gds $(METAL_DIR)/masks.rpt $(METAL_DIR)/nets.rpt

$(METAL_DIR)/final_named.v: $(METAL_DIR)/final.v eco/metal/registers.txt eco/metal/patch_netlist.py
	$(PYTHON) eco/metal/patch_netlist.py --netlist $< --names eco/metal/registers.txt -o $@

metal-equiv: $(METAL_DIR)/final_named.v $(METAL_SYN_DIR)/rde.v
	$(EQUIV_RUN) $(METAL_DIR)/final_named.v $(METAL_SYN_DIR)/stages $(METAL_DIR)/equiv scan $(METAL_RTL_FILES)

signoff-metal: metal $(METAL_DESIGN) $(METAL_SYN_DIR)/rde.v
	mkdir -p $(dir $(METAL_SIGNOFF_DIR))
	$(HELD_SCAN) signoff run signoff/rde_metal_eco.toml --out $(METAL_SIGNOFF_DIR) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) \
	  > $(METAL_SIGNOFF_DIR).log 2>&1; status=$$?; cat $(METAL_SIGNOFF_DIR).log; exit $$status

# the project's checks with the ECO revision's targets; the spares that the patch
# uses count as functional cells
METAL_CHECKS = CHECKS_DIR=build/checks_metal CHECK_NETLIST=$(METAL_DIR)/final.v CHECK_DEF=$(METAL_DIR)/final.def \
  CLOCK_DEF=$(METAL_DIR)/final.def CLOCK_SPEF=$(METAL_DIR)/final.spef CLOCK_SDC=$(ECO_SDC) \
  SCAN_OPTIONS="--used-spares $(METAL_PATCH)" \
  TARGET_OPTIONS="--east-span $(ECO_EAST_SPAN) --same-spares $(FINAL_DEF) --used-spares $(METAL_PATCH)"

checks-metal: metal
	test -n "$(ECO_EAST_SPAN)"
	$(MAKE) checks $(METAL_CHECKS)

# hand-off views, the abstract held to the ECO revision's pins and outline, and the
# link budgets of the ECO revision held in the written constraints
VIEWS_METAL = VIEW_PNR_DIR=$(METAL_DIR) VIEWS_DIR=build/views_metal VIEW_FUNC_SDC=$(ECO_SDC) \
  VIEW_SHIFT_SDC=sdc/rde_shift.sdc VIEW_SIGNOFF_DIR=$(METAL_SIGNOFF_DIR)

views-metal: metal
	$(MAKE) build/views_eco/rde.lef $(VIEWS_ECO)
	$(MAKE) views $(VIEWS_METAL)
	$(PYTHON) scripts/lef_compare.py --base build/views_eco/rde.lef --level build/views_metal/rde.lef \
	  | tee build/views_metal/lef_compare.rpt; test $${PIPESTATUS[0]} -eq 0
	$(PYTHON) scripts/eco_budgets.py --sdc build/views_metal/rde_func_SS.sdc --def $(METAL_DIR)/final.def \
	  | tee build/views_metal/budgets.rpt; test $${PIPESTATUS[0]} -eq 0

check-views-metal:
	$(MAKE) check-views $(VIEWS_METAL)
