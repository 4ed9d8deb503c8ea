# base constraints
source [file join [file dirname [info script]] rde_func.sdc]

# west link, after the deparser move
set_input_delay {*}$core_edge -max 610 $west_inputs
set_input_delay {*}$core_edge -min 0 $west_inputs

# east link, after the deparser move
set_output_delay {*}$core_edge -max 590 $east_outputs
set_output_delay {*}$core_edge -min 0 $east_outputs
