# Detailed routing
source flow/stage.tcl
open_tree_stage 12_groute {slow fast}

set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
file mkdir $flow_dir/reports
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $flow_dir/reports/13_route_drc.rpt -verbose 1

save_stage 13_route
