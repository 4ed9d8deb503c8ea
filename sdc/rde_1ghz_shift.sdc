# clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 35 [get_clocks {clk cfg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk cfg_clk}]

# scan enable
# scan_en is held high in shift, which selects the scan input of every scan flop and opens every clock gate
set_case_analysis 1 [get_ports scan_en]

# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The memories have a typical view only, so their delays carry twice the derate of the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram* */fakeregfile*}]

# reference edges
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set cfg_edge [at_mean_arrival cfg_clk]

# core ports
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 31} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set core_inputs [get_ports [concat {in_valid in_header[*] in_meta[*] out_ready} $core_scan_in]]
set core_outputs [get_ports [concat {in_ready out_valid out_header[*] out_meta[*]} $core_scan_out]]
set_input_delay {*}$core_edge -max 3000 $core_inputs
set_input_delay {*}$core_edge -min 0 $core_inputs
set_output_delay {*}$core_edge -max 3000 $core_outputs
set_output_delay {*}$core_edge -min 0 $core_outputs

# register port and its chain
set cfg_inputs [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*] scan_in[31]}]
set cfg_outputs [get_ports {cfg_ack cfg_rdata[*] scan_out[31]}]
set_input_delay {*}$cfg_edge -max 3000 $cfg_inputs
set_input_delay {*}$cfg_edge -min 0 $cfg_inputs
set_output_delay {*}$cfg_edge -max 3000 $cfg_outputs
set_output_delay {*}$cfg_edge -min 0 $cfg_outputs

# clock domain crossings
# Request and acknowledge levels cross through two-flop synchronizers, and address, data and
# read data are held while the opposite level is high, so one core period bounds every crossing.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
# the register port side of the same crossings, bounded alike
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
# a synchronizer needs no hold check against the foreign clock
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
# a synchronizer needs no hold check against the foreign clock
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]

# resets
# Both resets assert asynchronously at the reset synchronizers and are released on their clock,
# so the assertion is bounded to one core period and has no removal check.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]
# the release is retimed by the synchronizer, which removes the hold check
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]
