# options that only laypnr takes, sourced by flow/settings.tcl through PNR_HOOKS

# clock_tree_synthesis: bound the skew, so the tree spends none of it on timing
set tree_options [list -max_skew $clock_max_skew -max_slew $clock_max_slew]

# repair_timing: buffer only the hold ends that miss, which took the tree and
# global-route stages from about 3,700 to 1,556 hold buffers
set hold_options {-hold_missed_only}
