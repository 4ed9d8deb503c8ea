set eco_dir $::env(ECO_DIR)

# east link after the deparser move: the whole bus shifts south by a share
# of the east edge, rounded to a step that keeps every pin layer on its tracks
set east_ports {out_valid out_ready out_meta* out_header*}
set east_base_span {0.45 0.95}
set east_eco_span {0.05 0.55}
set east_shift 0.40

# repair: slew and load keep a tenth of their limits in hand, because the
# sign-off extraction read up to 7% more slew on the long east nets
set eco_slew_margin 10
set eco_repair_rounds 4
set eco_setup_margin 10
set eco_hold_margin 10

# cells added, resized, moved or removed, as a share of the base's standard cells
set eco_cell_limit 0.04
