# options that only laypnr takes, sourced by flow/settings.tcl through PNR_HOOKS

# clock_tree_synthesis: bound the skew, so the tree spends none of it on timing
set tree_options [list -max_skew $clock_max_skew -max_slew $clock_max_slew]

# repair_timing: buffer only the hold ends that miss, which took the tree and
# global-route stages from about 3,700 to 1,556 hold buffers
set hold_options {-hold_missed_only}

# post-route hold repair: repair_routed_timing extracts, repairs, routes the
# touched nets and extracts again, and takes back a round that loses
proc repair_routed_hold {margin extract_args} {
  global hold_options
  repair_routed_timing -hold_margin $margin -extract_args $extract_args -hold_args $hold_options
}
