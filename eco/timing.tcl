source flow/settings.tcl
source flow/clock_report.tcl
source eco/settings.tcl
source eco/procs.tcl
read_db $eco_dir/final.odb
source flow/load_corners.tcl
read_spef -corner slow $eco_dir/final.spef
read_spef -corner fast $eco_dir/final.spef

write_reports $eco_dir/final_$::env(ECO_MODE)

# the constraints as the timer holds them, for the budget check
write_sdc $eco_dir/final_$::env(ECO_MODE).sdc
