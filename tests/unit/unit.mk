# unit testbenches of the pick, the allocator and the ready lists, and the register port's resets on the whole block
UNITS = age_pick context_alloc ready_lists register_reset
UNIT_DIR ?= build/unit
UNIT_RTL ?= rtl
UNIT_SECONDS ?= 120

unit_sources_age_pick = $(UNIT_RTL)/rde_age_pick.sv
unit_sources_context_alloc = $(UNIT_RTL)/rde_context_alloc.sv
unit_sources_ready_lists = $(UNIT_RTL)/rde_pkg.sv $(UNIT_RTL)/rde_ready_lists.sv $(UNIT_RTL)/rde_regfile_128x64.sv \
  models/fakeregfile_128x64.sv
unit_sources_register_reset = $(wildcard models/*.sv) $(addprefix $(UNIT_RTL)/,$(notdir $(RTL_FILES)))

.PHONY: unit $(addprefix unit-,$(UNITS))
unit: $(addprefix unit-,$(UNITS))

# a unit passes only on a clean exit within the time limit and its own closing line with 0 errors,
# so a run cut short by a crash or a $finish elsewhere fails
$(addprefix unit-,$(UNITS)): unit-%:
	mkdir -p $(UNIT_DIR)
	timeout $(UNIT_SECONDS) $(SIM_UNIT) tb_$* $(unit_sources_$*) tests/unit/tb_$*.sv > $(UNIT_DIR)/$*.log 2>&1 \
	  || { echo "$*: FAIL, exit $$?, see $(UNIT_DIR)/$*.log"; exit 1; }
	grep -qE '^$*: (.* )?0 errors$$' $(UNIT_DIR)/$*.log \
	  || { echo "$*: FAIL, no passing verdict in $(UNIT_DIR)/$*.log"; exit 1; }
	@echo "$*: PASS ($$(grep -E '^$*: .*errors$$' $(UNIT_DIR)/$*.log | tail -n 1 | sed 's/^$*: //'))"
