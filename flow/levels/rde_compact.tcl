# outline: 618 rows (166.860 um) and 4,944 sites (266.976 um), 44,548 um2;
# the nearest even row count, 620, would give 44,836 um2
set start_utilization 0.65
set row_rounding down

# north row: each context slice's bank 0 and bank 1 macros face one channel,
# so that the bank select is made at the channel's mouth and no bank-wide read
# bus runs along the band; the four key macros face each other in two channels
# in the east. Six channels of 7 um leave edge strips of 12.168 um.
set macro_strip 12.0
set north_row {
  {u_context_store u_bank0_header0 MY} channel {u_context_store u_bank1_header0 R0}
  {u_context_store u_bank1_header1 MY} channel {u_context_store u_bank0_header1 R0}
  {u_context_store u_bank0_header2 MY} channel {u_context_store u_bank1_header2 R0}
  {u_context_store u_bank1_header3 MY} channel {u_context_store u_bank0_header3 R0}
  {u_match u_way0_key MY} channel {u_match u_way1_key R0}
  {u_match u_way2_key MY} channel {u_match u_way3_key R0}
}
# south row: the two metadata macros face each other across the first channel,
# below slice 0; the link file and the program SRAM face the second and third
# channels; each action macro faces the channel of its key macro
set south_row {
  {u_context_store u_bank0_state fakeram_256x64 u_bank0_header0 east}
  {u_context_store u_bank1_state fakeram_256x64 u_bank1_header0 west}
  {u_ready_lists u_links fakeregfile_128x64 u_bank0_header1 west}
  {u_program u_memory fakeram7_64x256 u_bank1_header2 west}
  {u_match u_way0_action fakeram7_256x32 u_way0_key east}
  {u_match u_way1_action fakeram7_256x32 u_way1_key west}
  {u_match u_way2_action fakeram7_256x32 u_way2_key east}
  {u_match u_way3_action fakeram7_256x32 u_way3_key west}
}

# grid: the M5 pairs are 5.76 um apart (120 M5 tracks) and the first pair is
# centred in the first channel. The channels are 40.44 um apart, seven pitches
# and 0.12 um, so every channel has a pair within 0.6 um of its centre and at
# least 2.7 um from the pin edges on both sides, and every macro (8.36 um wide
# or more) has a whole pair over its M4 supply.
set core_stripes {
  {M5 0.12 0.072 5.76 3.492}
  {M6 0.288 0.096 5.4 0.513}
  {M7 0.544 0.128 10.8 1.0}
  {M8 1.6 1.0 21.6 2.0}
  {M9 1.6 1.0 21.6 2.0}
}

# link file edges
set seal_macro_edges 1
set pin_spine_clearance 0.4

# pins: the south pins keep the base's order and layers
set south_pin_order flow/levels/rde_south_pins.txt

# clock leaves: the dense rows move sinks after the tree, a 2-sink leaf from 29.3 to 30.0 um
set clock_leaf_fit_span 29.0
