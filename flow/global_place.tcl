# Global placement
source flow/stage.tcl
open_stage 6_scan

# Spare gates, fixed before the logic is placed around them
if {[llength $spare_group]} {
    source flow/spare_gates.tcl
}

set_routing_layers -signal $signal_layers
global_placement -timing_driven -routability_driven -density $place_density -random_seed $place_seed

save_stage 7_global
