.PHONY: picture

picture: doc/images/rde_placed.png doc/images/rde_routed.png

doc/images/rde_placed.png: $(PNR_DIR)/placed.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE=$(abspath $@) $(OPENROAD) -exit -no_init -threads $(PNR_THREADS) flow/picture.tcl

doc/images/rde_routed.png: $(PNR_DIR)/final.def flow/routed_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE=$(abspath $@) $(OPENROAD) -exit -no_init -threads $(PNR_THREADS) flow/routed_picture.tcl
