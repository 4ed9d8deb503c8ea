# options that only laypnr takes, sourced by flow/settings.tcl through PNR_HOOKS

# clock_tree_synthesis: bound the skew, so the tree spends none of it on timing
set tree_options [list -max_skew $clock_max_skew -max_slew $clock_max_slew]

# repair_timing: buffer only the hold ends that miss, which took the tree and
# global-route stages from about 3,700 to 1,556 hold buffers
set hold_options {-hold_missed_only}

# post-route hold repair: repair_routed_timing is not used. With decap in the
# rows (class CORE SPACER in the kit's LEF) each of its rounds stops with
# DPL-0002 and is undone, so flow/route_hold.tcl repairs with OpenROAD's own
# commands.
