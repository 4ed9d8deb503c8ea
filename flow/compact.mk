# the compact derivative: the base's synthesized netlist and constraints placed
# and routed by the base's flow in its own outline, with the settings of
# flow/levels/rde_compact.tcl read over the base's
COMPACT_DIR ?= build/rde_compact
COMPACT_SETTINGS = flow/levels/rde_compact.tcl
COMPACT_ENV = PNR_DIR=$(COMPACT_DIR) LEVEL_SETTINGS=$(COMPACT_SETTINGS)
COMPACT_SIGNOFF_DIR ?= build/signoff/rde_compact

.PHONY: compact compact-floorplan compact-place compact-cts compact-global-route compact-route check-floorplan-compact

# the base's layout, whose pin names, layers and order along each edge the derivative keeps
COMPACT_PIN_BASE_PLACED = $(PNR_DIR)/placed.def
COMPACT_PIN_BASE = $(PNR_DIR)/final.def

compact:
	$(MAKE) final $(COMPACT_ENV)

compact-floorplan:
	$(MAKE) floorplan $(COMPACT_ENV)

compact-place:
	$(MAKE) place $(COMPACT_ENV)

compact-cts:
	$(MAKE) cts $(COMPACT_ENV)

compact-global-route:
	$(MAKE) $(COMPACT_DIR)/11_global_route.odb $(COMPACT_ENV)

compact-route:
	$(MAKE) route $(COMPACT_ENV)

.PHONY: early-compact signoff-compact picture-compact

# the derivative's constraints on its own placed design
early-compact: compact-place
	$(HELD_SCAN) signoff run signoff/rde_compact.toml --early $(COMPACT_DIR)/placed.def --out $(SYN_DIR)/early_compact -j 4

signoff-compact: compact
	mkdir -p $(dir $(COMPACT_SIGNOFF_DIR))
	$(HELD_SCAN) signoff run signoff/rde_compact.toml --out $(COMPACT_SIGNOFF_DIR) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) \
	  > $(COMPACT_SIGNOFF_DIR).log 2>&1; status=$$?; cat $(COMPACT_SIGNOFF_DIR).log; exit $$status

picture-compact: compact
	$(MAKE) doc/images/rde_compact_routed.png

$(eval $(call routed_picture,$(COMPACT_DIR)/final.def,doc/images/rde_compact_routed.png))

# floorplan and scan targets of the placed derivative, its pins against the placed base
check-floorplan-compact: compact-place
	test -f $(COMPACT_PIN_BASE_PLACED) || $(MAKE) place
	$(MAKE) check-floorplan $(COMPACT_ENV) \
	  FLOORPLAN_OPTIONS="--level rde_compact --same-pin-order $(COMPACT_PIN_BASE_PLACED)"

# scan shift, four-state reset and targets of the routed derivative
.PHONY: checks-compact views-compact check-views-compact
COMPACT_CHECKS = CHECKS_DIR=build/checks_compact CHECK_NETLIST=$(COMPACT_DIR)/final.v CHECK_DEF=$(COMPACT_DIR)/final.def \
  CLOCK_DEF=$(COMPACT_DIR)/final.def CLOCK_SPEF=$(COMPACT_DIR)/final.spef LEVEL_SETTINGS=$(COMPACT_SETTINGS) \
  TARGET_OPTIONS="--level rde_compact --same-pin-order $(COMPACT_PIN_BASE)"

checks-compact: compact final
	$(MAKE) checks $(COMPACT_CHECKS)

# hand-off views, with an abstract that keeps the base's pin names, directions
# and order in its own outline
VIEWS_COMPACT = VIEW_PNR_DIR=$(COMPACT_DIR) VIEWS_DIR=build/views_compact VIEW_FUNC_SDC=sdc/rde_func.sdc \
  VIEW_SHIFT_SDC=sdc/rde_shift.sdc VIEW_SIGNOFF_DIR=$(COMPACT_SIGNOFF_DIR)

views-compact: compact
	$(MAKE) build/views_base/rde.lef VIEWS_DIR=build/views_base
	$(MAKE) views $(VIEWS_COMPACT)
	$(PYTHON) scripts/lef_compare.py --own-outline --base build/views_base/rde.lef --level build/views_compact/rde.lef \
	  | tee build/views_compact/lef_compare.rpt; test $${PIPESTATUS[0]} -eq 0

check-views-compact:
	$(MAKE) check-views $(VIEWS_COMPACT)

# the derivative's congestion maps, in build/congestion_compact
.PHONY: congestion-compact
congestion-compact: compact-cts
	$(MAKE) congestion-map $(COMPACT_ENV) CONGESTION_DIR=build/congestion_compact
