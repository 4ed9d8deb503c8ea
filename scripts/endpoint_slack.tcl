# every setup path that misses at the slow corner, one line an endpoint:
# slack, startpoint, endpoint, stages, start and end kind
source flow/settings.tcl
read_db $::env(ENDPOINT_ODB)
source flow/libraries.tcl
set ::clock_tree_built 1
read_sdc $::env(ENDPOINT_SDC)
read_spef $::env(ENDPOINT_SPEF)
set_propagated_clock [all_clocks]

set out [open $::env(ENDPOINT_OUT) w]
set ends [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 -slack_max 0.0]
foreach path_end $ends {
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  set start_name [get_full_name $start]
  set end_name [get_full_name $end]
  set stages [llength [get_property $path_end points]]
  puts $out [format "%.1f %s %s %d" [get_property $path_end slack] $start_name $end_name $stages]
}
close $out
report_worst_slack -max
report_tns
puts "endpoints missing: [llength $ends]"
