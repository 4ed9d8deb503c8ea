# options that only laypnr takes, sourced by flow/settings.tcl through PNR_HOOKS

# clock_tree_synthesis: bound the skew, so the tree spends none of it on timing,
# and build the leaves within the flow's bounds on sinks and span (a cluster's
# largest span, half the bound on the half-perimeter)
set tree_options [list -max_skew $clock_max_skew -max_slew $clock_max_slew \
  -sink_clustering_size $clock_leaf_max_sinks -sink_clustering_max_diameter [expr {$clock_leaf_max_span / 2.0}]]

# repair_timing: buffer only the hold ends that miss, which took the tree and
# global-route stages from about 3,700 to 1,556 hold buffers
set hold_options {-hold_missed_only}

# post-route hold repair: repair_routed_timing is not used. With decap in the
# rows (class CORE SPACER in the kit's LEF) each of its rounds stops with
# DPL-0002 and is undone, so flow/route_hold.tcl repairs with OpenROAD's own
# commands.
