# ECO round on the routed database, with the slew of the constant nets repaired too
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

# test_mode and scan_en are constant in each mode, so the timer gives their nets no slew
# and the repair stage left their trees as synthesis and placement made them. The slew
# limit still holds on them, and at SS test_mode's tree into the merge store's gates
# passed it by up to 6 ps. We lift the case analysis to see those slews, and set it back
# before the timing repair.
set constant_ports [get_ports {test_mode scan_en}]
unset_case_analysis $constant_ports
report_check_types -max_slew -max_capacitance -violators
set slew_misses [sta::max_slew_violation_count]
set cap_misses [sta::max_capacitance_violation_count]
puts "eco: $slew_misses slew and $cap_misses capacitance misses with the constant ports free"

if {$setup_slack < 0 || $hold_slack < 0 || $slew_misses > 0 || $cap_misses > 0} {
    global_route -start_incremental
    if {$slew_misses > 0 || $cap_misses > 0} {
        repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
    }
    set_case_analysis 0 $constant_ports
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
    set_case_analysis 0 $constant_ports
    puts "eco: no edits"
}

save_stage 14_eco
