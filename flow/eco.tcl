# ECO round on the routed database
# The routed stage's own extraction is read from its report, because extracting in
# this session would drop the router's patches from the database that is saved.
source flow/stage.tcl
open_tree_stage 13_route {slow fast}
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
read_spef $flow_dir/spef/13_route.spef

set setup_slack [worst_slack -max]
set hold_slack [worst_slack -min]
puts [format "eco: worst setup %.2f ps, worst hold %.2f ps over both modes on extracted wires" \
    $setup_slack $hold_slack]

# Repair what the extraction fails, then reroute what changed
if {$setup_slack < 0 || $hold_slack < 0} {
    global_route -start_incremental
    if {$setup_slack < 0} {
        repair_timing -setup
    }
    if {$hold_slack < 0} {
        repair_timing -hold
    }
    detailed_placement
    global_route -end_incremental
    lassign [split $signal_layers -] bottom_layer top_layer
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -output_drc $flow_dir/reports/14_eco_drc.rpt -verbose 1
} else {
    puts "eco: no edits"
}

save_stage 14_eco
