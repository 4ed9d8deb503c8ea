.PHONY: picture picture-eco picture-grade

ECO_DIR ?= build/eco

picture: doc/images/rde_placed.png doc/images/rde_routed.png doc/images/rde_spares.png doc/images/rde_spares_small.png
picture-eco: doc/images/rde_eco_routed.png doc/images/rde_eco_spares.png
picture-grade: doc/images/rde_1ghz_routed.png

doc/images/rde_placed.png: $(PNR_DIR)/placed.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE=$(abspath $@) $(OPENROAD) -exit -no_init -threads $(PNR_THREADS) flow/picture.tcl

# routed layout picture: DEF, PNG, the list of cells swapped to faster flavours
# if any, and the width in pixels if not 1000
define routed_picture
$(2): $(1) $(3) flow/layout_picture.py flow/settings.tcl
	$$(KLAYOUT) -zz -rd def_file=$(1) -rd picture_file=$(2) -rd settings_file=flow/settings.tcl $(if $(3),-rd swap_file=$(3)) \
	  $(if $(4),-rd picture_width=$(4)) -r flow/layout_picture.py
endef

$(eval $(call routed_picture,$(PNR_DIR)/final.def,doc/images/rde_routed.png))
$(eval $(call routed_picture,$(ECO_DIR)/final.def,doc/images/rde_eco_routed.png))
$(eval $(call routed_picture,$(PNR_DIR)/final.def,doc/images/rde_spares.png))
$(eval $(call routed_picture,$(PNR_DIR)/final.def,doc/images/rde_spares_small.png,,600))
$(eval $(call routed_picture,$(ECO_DIR)/final.def,doc/images/rde_eco_spares.png))
$(eval $(call routed_picture,$(GRADE_DIR)/final.def,doc/images/rde_1ghz_routed.png,$(GRADE_DIR)/13_vt_swap_cells.rpt))

# congestion maps of a level's first global route, from its clock-tree database
CONGESTION_DIR ?= build/congestion_base

.PHONY: congestion-map
congestion-map: $(PNR_DIR)/10_cts.odb scripts/congestion_map.tcl scripts/congestion_map.py
	mkdir -p $(CONGESTION_DIR)
	CONGESTION_ODB=$(PNR_DIR)/10_cts.odb CONGESTION_OUT=$(CONGESTION_DIR) \
	  $(PNR) -exit -no_init -log $(CONGESTION_DIR)/congestion_map.log scripts/congestion_map.tcl
	$(PYTHON) scripts/congestion_map.py --guides $(CONGESTION_DIR)/route.guide --def $(CONGESTION_DIR)/congestion.def \
	  --out $(CONGESTION_DIR)
