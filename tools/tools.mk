SYNTH = gatesyn
EQUIV = eqcheck
SIM = poppy
PNR = laypnr
# options of the place-and-route tool, sourced by the flow's settings
PNR_HOOKS = tools/pnr_hooks.tcl
OPENROAD = openroad

LIBERTY_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
MACRO_MASTERS = fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeram7_64x256 fakeregfile_128x64
SLOW_LIBERTY = $(foreach vt,RVT LVT SLVT,$(sort $(wildcard $(LIBERTY_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_*.lib*))) \
  $(foreach macro,$(MACRO_MASTERS),$(LIBERTY_DIR)/$(macro).lib)
export SLOW_LIBERTY

# synthesis: OUT_DIR SDC SOURCES..
SYNTH_RUN = $(SYNTH) tools/synth.tcl

# equivalence: NETLIST STAGES WORK_DIR plain|scan SOURCES..
EQUIV_RUN = tools/equiv.sh

# simulation: SOURCES.. PLUSARGS..
SIM_RUN = $(SIM) sim --top $(BENCH_TOP) --seed 1

# unit simulation: TOP SOURCES..
SIM_UNIT = $(SIM) sim --seed 1 --top

# netlist simulation from X with the cells' functions and no delays, top in NETLIST_TOP
SIM_NETLIST = $(SIM) sim --top $(NETLIST_TOP) -nospecify --seed 1

# every tool that the make targets call
.PHONY: tools-check
tools-check:
	@for tool in $(SYNTH) $(PNR) $(SIM) $(EQUIV) $(OPENROAD); do \
	  command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
