.PHONY: picture picture-eco picture-grade picture-metal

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

# metal-only revision: the spares that its patch connects and the nets routed again, over the
# whole die and in a window of 40 x 40 um around spare cluster 13, which the picture grows to
# hold every such net
METAL_DIR ?= build/metal_eco
METAL_PATCH ?= eco/metal/patch.txt
METAL_WINDOW ?= 111,21,151,61
METAL_MARKS = -rd patch_file=$(METAL_PATCH) -rd nets_file=$(METAL_DIR)/1_patch.nets

picture-metal: doc/images/rde_metal_eco.png doc/images/rde_metal_eco_detail.png

doc/images/rde_metal_eco.png: $(METAL_DIR)/final.def $(METAL_DIR)/1_patch.nets $(METAL_PATCH) flow/layout_picture.py flow/settings.tcl
	$(KLAYOUT) -zz -rd def_file=$< -rd picture_file=$@ -rd settings_file=flow/settings.tcl $(METAL_MARKS) -r flow/layout_picture.py

doc/images/rde_metal_eco_detail.png: $(METAL_DIR)/final.def $(METAL_DIR)/1_patch.nets $(METAL_PATCH) flow/layout_picture.py flow/settings.tcl
	$(KLAYOUT) -zz -rd def_file=$< -rd picture_file=$@ -rd settings_file=flow/settings.tcl $(METAL_MARKS) \
	  -rd window=$(METAL_WINDOW) -r flow/layout_picture.py

# congestion maps of a level's first global route, from its clock-tree database
CONGESTION_DIR ?= build/congestion_base

.PHONY: congestion-map
congestion-map: $(PNR_DIR)/10_cts.odb scripts/congestion_map.tcl scripts/congestion_map.py
	mkdir -p $(CONGESTION_DIR)
	CONGESTION_ODB=$(PNR_DIR)/10_cts.odb CONGESTION_OUT=$(CONGESTION_DIR) \
	  $(PNR) -exit -no_init -log $(CONGESTION_DIR)/congestion_map.log scripts/congestion_map.tcl
	$(PYTHON) scripts/congestion_map.py --guides $(CONGESTION_DIR)/route.guide --def $(CONGESTION_DIR)/congestion.def \
	  --out $(CONGESTION_DIR)
