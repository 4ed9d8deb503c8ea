PNR ?= openroad
OPENROAD ?= openroad
PYTHON ?= python3
KLAYOUT ?= klayout
PNR_THREADS ?= 4
PNR_DIR ?= build/pnr
RDE_NETLIST ?= build/syn/rde.v
RDE_SDC ?= sdc/rde_func.sdc
# the settings file of a level with a floorplan of its own, read over flow/settings.tcl
LEVEL_SETTINGS ?=
export PNR_DIR RDE_NETLIST RDE_SDC LEVEL_SETTINGS PYTHON

# the layout times scan_en as an input, so that shift paths get hold repair
export RDE_SCAN_EN = free

PNR_RUN = $(PNR) -exit -no_init -threads $(PNR_THREADS)
# a script of options that only the place-and-route tool takes, named by its make include
PNR_HOOKS ?=
export PNR_HOOKS
PNR_COMMON = flow/settings.tcl flow/flow.mk $(PNR_HOOKS) $(LEVEL_SETTINGS)
PNR_TIMING = flow/libraries.tcl flow/load_timing.tcl
PNR_CORNERS = flow/corners.tcl flow/load_corners.tcl flow/clock_report.tcl
# the router takes more threads than the other stages
ROUTE_THREADS ?= 8

.PHONY: floorplan place cts route final check-floorplan

floorplan: $(PNR_DIR)/5_power.odb
place: $(PNR_DIR)/placed.def
cts: $(PNR_DIR)/10_cts.odb
route: $(PNR_DIR)/12_hold.odb
final: $(PNR_DIR)/final.def $(PNR_DIR)/final.gds

$(PNR_DIR)/1_setup.odb: flow/setup.tcl flow/libraries.tcl $(PNR_COMMON) $(RDE_NETLIST) $(RDE_SDC)
	mkdir -p $(PNR_DIR)
	$(PNR_RUN) -log $(PNR_DIR)/1_setup.log flow/setup.tcl
	@# a constraint that matches nothing is only a warning to the timer, so it stops the flow here
	@if grep -E '^\[WARNING STA-[0-9]+\] .*(not found|does nothing)' $(PNR_DIR)/1_setup.log; then \
	  rm -f $@; exit 1; fi

$(PNR_DIR)/2_floorplan.odb: $(PNR_DIR)/1_setup.odb flow/floorplan.tcl $(PNR_COMMON)
	$(PNR_RUN) -log $(PNR_DIR)/2_floorplan.log flow/floorplan.tcl

$(PNR_DIR)/3_macros.odb: $(PNR_DIR)/2_floorplan.odb flow/macros.tcl $(PNR_COMMON)
	$(PNR_RUN) -log $(PNR_DIR)/3_macros.log flow/macros.tcl

$(PNR_DIR)/4_pins.odb: $(PNR_DIR)/3_macros.odb flow/pins.tcl $(PNR_COMMON)
	$(PNR_RUN) -log $(PNR_DIR)/4_pins.log flow/pins.tcl

$(PNR_DIR)/5_power.odb: $(PNR_DIR)/4_pins.odb flow/power.tcl $(PNR_COMMON)
	$(PNR_RUN) -log $(PNR_DIR)/5_power.log flow/power.tcl

$(PNR_DIR)/6_scan_swap.odb: $(PNR_DIR)/5_power.odb flow/scan_swap.tcl $(PNR_COMMON)
	$(PNR_RUN) -log $(PNR_DIR)/6_scan_swap.log flow/scan_swap.tcl

$(PNR_DIR)/7_global_place.odb: $(PNR_DIR)/6_scan_swap.odb flow/global_place.tcl $(PNR_COMMON) $(PNR_TIMING)
	$(PNR_RUN) -log $(PNR_DIR)/7_global_place.log flow/global_place.tcl

$(PNR_DIR)/8_scan_stitch.odb: $(PNR_DIR)/7_global_place.odb flow/scan_stitch.tcl $(PNR_COMMON)
	$(PNR_RUN) -log $(PNR_DIR)/8_scan_stitch.log flow/scan_stitch.tcl

$(PNR_DIR)/8_spares.odb: $(PNR_DIR)/8_scan_stitch.odb flow/spares.tcl flow/spare_sites.py $(PNR_COMMON)
	$(PNR_RUN) -log $(PNR_DIR)/8_spares.log flow/spares.tcl

$(PNR_DIR)/9_placed.odb $(PNR_DIR)/placed.def &: $(PNR_DIR)/8_spares.odb flow/detail_place.tcl $(PNR_COMMON) $(PNR_TIMING)
	$(PNR_RUN) -log $(PNR_DIR)/9_placed.log flow/detail_place.tcl

$(PNR_DIR)/10_cts.odb: $(PNR_DIR)/9_placed.odb flow/cts.tcl flow/scan_reorder.tcl $(PNR_COMMON) $(PNR_CORNERS)
	$(PNR_RUN) -log $(PNR_DIR)/10_cts.log flow/cts.tcl

$(PNR_DIR)/11_global_route.odb: $(PNR_DIR)/10_cts.odb flow/global_route.tcl $(PNR_COMMON) $(PNR_CORNERS)
	$(PNR_RUN) -log $(PNR_DIR)/11_global_route.log flow/global_route.tcl

$(PNR_DIR)/11_decap.odb: $(PNR_DIR)/11_global_route.odb flow/decap.tcl $(PNR_COMMON)
	$(PNR_RUN) -log $(PNR_DIR)/11_decap.log flow/decap.tcl

$(PNR_DIR)/12_route.odb: $(PNR_DIR)/11_decap.odb flow/detail_route.tcl $(PNR_COMMON) $(PNR_CORNERS)
	$(PNR) -exit -no_init -threads $(ROUTE_THREADS) -log $(PNR_DIR)/12_route.log flow/detail_route.tcl

$(PNR_DIR)/12_hold.odb $(PNR_DIR)/12_hold.spef &: $(PNR_DIR)/12_route.odb flow/route_hold.tcl $(PNR_COMMON) $(PNR_CORNERS)
	$(PNR) -exit -no_init -threads $(ROUTE_THREADS) -log $(PNR_DIR)/12_hold.log flow/route_hold.tcl

$(PNR_DIR)/final.odb $(PNR_DIR)/final.def $(PNR_DIR)/final.v $(PNR_DIR)/final_physical.v $(PNR_DIR)/final.spef &: $(PNR_DIR)/12_hold.odb $(PNR_DIR)/12_hold.spef flow/finish.tcl $(PNR_COMMON)
	$(PNR_RUN) -log $(PNR_DIR)/13_finish.log flow/finish.tcl

$(PNR_DIR)/final.gds: $(PNR_DIR)/final.def flow/merge_gds.py flow/settings.tcl
	$(KLAYOUT) -zz -rd def_file=$< -rd gds_file=$@ -rd settings_file=flow/settings.tcl -r flow/merge_gds.py

# options of the floorplan check for a level whose targets differ from the base's
FLOORPLAN_OPTIONS ?=

check-floorplan: $(PNR_DIR)/placed.def
	$(PYTHON) scripts/check_floorplan.py --def $(PNR_DIR)/placed.def --netlist $(RDE_NETLIST) --settings flow/settings.tcl $(LEVEL_SETTINGS) \
	  $(FLOORPLAN_OPTIONS)
