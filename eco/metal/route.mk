METAL_DIR ?= build/metal_eco
METAL_START_DIR ?= $(ECO_DIR)
METAL_PATCH ?= eco/metal/patch.txt
# the layout that a metal-only change may start from: the ECO revision that the patch was written on
METAL_START_SHA256 ?= 73a95c49de6d0480bc7fdd8e022594e90ae811b5d2fa1f2762a6ee1c260f7e11
METAL_THREADS = 4
METAL_RUN = METAL_DIR=$(METAL_DIR) METAL_START_DIR=$(METAL_START_DIR) METAL_PATCH=$(METAL_PATCH) RDE_SDC=$(ECO_SDC) \
  $(PNR) -exit -no_init -threads $(METAL_THREADS)
METAL_COMMON = flow/settings.tcl $(PNR_HOOKS)
MASK_PYTHON ?= $(or $(PYTHON_EXE),python3)
# layers that a change of the metal and via masks alone may alter, by their names in the kit's layer list
MASK_LAYERS = $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp
MASK_METAL = ^[MV][1-9]\b

# The start's DEF is an order-only prerequisite: make brings the ECO revision up
# to date first, but its date alone never runs the change again. It must carry
# the released checksum, so a start rebuilt otherwise is refused.
$(METAL_DIR)/1_patch.def $(METAL_DIR)/1_patch.nets $(METAL_DIR)/1_patch.rpt &: $(METAL_PATCH) eco/metal/apply.tcl $(METAL_COMMON) \
  | $(METAL_START_DIR)/final.def
	mkdir -p $(METAL_DIR)
	echo "$(METAL_START_SHA256)  $(METAL_START_DIR)/final.def" | sha256sum --check --status || \
	  { echo "metal: $(METAL_START_DIR)/final.def is not the layout with SHA-256 $(METAL_START_SHA256)"; exit 1; }
	$(METAL_RUN) -log $(METAL_DIR)/1_patch.log eco/metal/apply.tcl

$(METAL_DIR)/2_route_changed.def: $(METAL_DIR)/1_patch.def $(METAL_DIR)/1_patch.nets eco/metal/route.tcl $(METAL_COMMON)
	$(METAL_RUN) -log $(METAL_DIR)/2_route.log eco/metal/route.tcl

$(METAL_DIR)/2_route.def: $(METAL_DIR)/2_route_changed.def $(METAL_DIR)/1_patch.def eco/metal/splice.py eco/metal/def_reader.py
	$(PYTHON) eco/metal/splice.py --patched $(METAL_DIR)/1_patch.def --routed $< --nets $(METAL_DIR)/1_patch.nets -o $@

$(METAL_DIR)/final.odb $(METAL_DIR)/final.def $(METAL_DIR)/final.v $(METAL_DIR)/final.spef &: $(METAL_DIR)/2_route.def \
  eco/metal/finish.tcl eco/procs.tcl flow/load_corners.tcl flow/corners.tcl flow/clock_report.tcl $(ECO_SDC) sdc/rde_func.sdc \
  $(METAL_COMMON)
	$(METAL_RUN) -log $(METAL_DIR)/3_finish.log eco/metal/finish.tcl

$(METAL_DIR)/final.gds: $(METAL_DIR)/final.def flow/merge_gds.py flow/settings.tcl
	$(KLAYOUT) -zz -rd def_file=$< -rd gds_file=$@ -rd settings_file=flow/settings.tcl -r flow/merge_gds.py

# a failed check keeps its report as NAME.rpt.failed, so that make runs it again
$(METAL_DIR)/nets.rpt: $(METAL_DIR)/final.def $(METAL_DIR)/1_patch.nets eco/metal/check_change.py eco/metal/def_reader.py \
  flow/settings.tcl
	$(PYTHON) eco/metal/check_change.py --start $(METAL_START_DIR)/final.def --final $(METAL_DIR)/final.def \
	  --nets $(METAL_DIR)/1_patch.nets --settings flow/settings.tcl -o $@ || { mv -f $@ $@.failed 2>/dev/null; exit 1; }
	rm -f $@.failed

# the start's GDS is merged here when the ECO revision was built without it
$(METAL_DIR)/masks.rpt: $(METAL_DIR)/final.gds $(METAL_START_DIR)/final.gds scripts/mask_compare.py
	$(MASK_PYTHON) scripts/mask_compare.py --start $(METAL_START_DIR)/final.gds --final $< --names $(MASK_LAYERS) \
	  --metal '$(MASK_METAL)' --threads $(METAL_THREADS) -o $@ || { mv -f $@ $@.failed 2>/dev/null; exit 1; }
	rm -f $@.failed
