set platform_dir $::env(FLOW_HOME)/platforms/asap7
set build_dir $::env(PNR_DIR)
set design_top rde

# libraries
set cell_vts {R L SL}
set macro_masters {fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeram7_64x256 fakeregfile_128x64}

# floorplan
set start_utilization 0.52
set aspect_ratio 1.6
set site_name asap7sc7p5t

# outline rounding: the core height goes to the nearest even number of rows
# ("nearest") or to the even number at or below the utilization's ("down")
set row_rounding nearest

# macros
set macro_strip 25.0
set macro_channel 7.0
set macro_halo_x 1.08
set macro_halo_y 1.08
# routing obstructions over M4 that a macro's own obstruction leaves open at its edges
set seal_macro_edges 0
set pin_spine_clearance 0.4
# north row, west to east: a macro as {unit instance orientation}, a pin channel
# as "channel"; the row is centred, so both edge strips get what is left over
set north_row {
  {u_context_store u_bank0_header0 R0} {u_context_store u_bank0_header1 MY} channel
  {u_context_store u_bank0_header2 R0} {u_context_store u_bank0_header3 MY} channel
  {u_context_store u_bank1_header0 R0} {u_context_store u_bank1_header1 MY} channel
  {u_context_store u_bank1_header2 R0} {u_context_store u_bank1_header3 MY} channel
  {u_match u_way0_key R0} {u_match u_way1_key MY} channel
  {u_match u_way2_key R0} {u_match u_way3_key MY}
}
# south row, on the core's south edge and mirrored in y: {unit instance master,
# the north macro above it, and the side of that macro that it is flush with};
# flush west it is MX (pins west), flush east R180 (pins east)
set south_row {
  {u_ready_lists u_links fakeregfile_128x64 u_bank0_header1 east}
  {u_context_store u_bank0_state fakeram_256x64 u_bank0_header2 west}
  {u_context_store u_bank1_state fakeram_256x64 u_bank1_header0 west}
  {u_program u_memory fakeram7_64x256 u_bank1_header2 west}
  {u_match u_way0_action fakeram7_256x32 u_way0_key west}
  {u_match u_way1_action fakeram7_256x32 u_way1_key east}
  {u_match u_way2_action fakeram7_256x32 u_way2_key west}
  {u_match u_way3_action fakeram7_256x32 u_way3_key east}
}

# pins
set west_span {0.25 0.75}
set east_span {0.45 0.95}
set horizontal_pin_layers {M4 M6}
set vertical_pin_layers {M5 M7}
# a file of south pins in order, each with its layer and share of the free
# south edge, for a level that keeps another layout's order; empty places them freely
set south_pin_order ""

# taps and grid
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
# core stripes, each a VSS and VDD pair: layer, width, spacing, pitch, offset of the first centre
set core_stripes {
  {M5 0.12 0.072 5.4 0.3}
  {M6 0.288 0.096 5.4 0.513}
  {M7 0.544 0.128 10.8 1.0}
  {M8 1.6 1.0 21.6 2.0}
  {M9 1.6 1.0 21.6 2.0}
}

# scan
set scan_chains 32
set scan_flop_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}

# placement
set port_column_width 10.0
set east_register_span {0.05 0.95}
set signal_layers M2-M7
set clock_layers M4-M7
set place_density 0.62
# repairs leave SLVT alone, so the share that synthesis chose stays under its limit
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_SL DFFHQx* SDFL*}

# spare cells: clusters cover the rows, so that a metal-only change finds one
# within spare_reach of any register; the cover radius leaves room for the
# legalizer and the cluster's own size
set spare_reach 25.0
set spare_cover_radius 22.0
set spare_sample_step 3.0
set spare_cluster_rows 6
set spare_cells {
  INVx2_ASAP7_75t_R INVx2_ASAP7_75t_R INVx2_ASAP7_75t_R
  NAND2x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NAND2x2_ASAP7_75t_R
  NOR2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R
  AND2x2_ASAP7_75t_R OR2x2_ASAP7_75t_R
  AO21x1_ASAP7_75t_R OA21x2_ASAP7_75t_R AO22x1_ASAP7_75t_R
  XOR2x1_ASAP7_75t_R XNOR2x1_ASAP7_75t_R
  BUFx8_ASAP7_75t_R SDFHx1_ASAP7_75t_R
}
set spare_tie_cell TIELOx1_ASAP7_75t_R
set spare_tie_fanout 10

# clock tree
set clock_rc_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
# skew and slew bounds for a tree builder that takes them, through the tool's hook below
set clock_max_skew 40
set clock_max_slew 50
# leaf nets: sinks, and half-perimeter in um of the box of the driver and its sinks
set clock_leaf_max_sinks 48
set clock_leaf_max_span 30.0
# the span that the tree stage fits a leaf to, below the bound where later stages move sinks
set clock_leaf_fit_span $clock_leaf_max_span
set macro_clock_buffer BUFx8_ASAP7_75t_L
set macro_clock_reach 20.0
# inputs held by case analysis or bounded by a delay limit, so no port budget counts from a register there
set unbudgeted_inputs {scan_en rst_n cfg_rst_n}
# delay cells for hold repair, which the pattern *xp* above bars
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set setup_margin 10
set hold_margin 10
# the speed grade swaps flavours to this setup margin, in ps
set vt_swap_margin 15

# post-route hold: the input ports' minimum delay is lowered by this much in
# the hold stage alone, so that port paths keep a margin over the two extractions
set routed_hold_margin 15
set port_hold_margin 8
# the SRAM clock pins' hold uncertainty is raised by this much over the
# constraints' own (hold_uncertainty) in the same stage
set hold_uncertainty 8
set macro_hold_margin 6

# decap after global routing: DECAPxN counts as N times an INVx1 input, kept
# out of the port columns (port_column_width and this much) and the spare clusters
set decap_cells {DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx1_ASAP7_75t_R}
set decap_target_ff 40000
set decap_keepout 2.0
set decap_clock_reach 3.0
set decap_bin 10.0
# share of each gap that decap may take, the rest kept for hold repair
set decap_gap_share 0.5

# routing: detailed routing starts only with every slack above minus this, in ps
set route_slack_floor 25

# finish: fillers of every flavour, since a gap takes the implant of its
# neighbours, and no decap cells, whose M1 could meet wires already routed
set filler_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set empty_gds_cells {^fake(ram|regfile)}

# Options that only the place-and-route tool in use takes (tree bounds, the
# reach of hold repair) are set by a hook script that its make include names.
set tree_options {}
set hold_options {}
# a level other than the base (a derivative with its own floorplan) sets its
# own values in a settings file of its own, read over these
if {[info exists ::env(LEVEL_SETTINGS)] && $::env(LEVEL_SETTINGS) ne ""} {
  source $::env(LEVEL_SETTINGS)
}

if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
  source $::env(PNR_HOOKS)
}
