# the compact derivative: the base's synthesized netlist and constraints placed
# and routed by the base's flow in its own outline, with the settings of
# flow/levels/rde_compact.tcl read over the base's
COMPACT_DIR ?= build/rde_compact
COMPACT_SETTINGS = flow/levels/rde_compact.tcl
COMPACT_ENV = PNR_DIR=$(COMPACT_DIR) LEVEL_SETTINGS=$(COMPACT_SETTINGS)
COMPACT_SIGNOFF_DIR ?= build/signoff/rde_compact

.PHONY: compact compact-floorplan compact-place compact-cts compact-global-route compact-route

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
