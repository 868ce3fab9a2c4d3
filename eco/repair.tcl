# Functional ECO, second stage: timing, slew and capacitance of the patched layout on
# its own extraction. Repair runs only where the change left a miss, and hold at the
# fast corner keeps ECO_HOLD_MARGIN (ps) in hand, as release 1.0 had.
source eco/eco_stage.tcl
set report_dir $::env(ECO_REPORTS)
set hold_floor $::env(ECO_HOLD_MARGIN)

open_tree_stage 13_route {slow fast}
read_spef $flow_dir/spef/13_route.spef
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
report_slack "patched layout"

set setup_slack [worst_slack -max]
set hold_slack [worst_slack -min]
with_output_to_variable limits {
    report_check_types -max_slew -max_capacitance -violators
}
set limit_misses [regexp -all -line {VIOLATED} $limits]
puts "eco: $limit_misses slew or capacitance misses"

if {$setup_slack >= 0 && $hold_slack >= $hold_floor && $limit_misses == 0} {
    puts "eco: no repair needed"
} else {
    take_snapshot
    global_route -start_incremental
    if {$limit_misses > 0} {
        repair_design
    }
    if {$setup_slack < 0} {
        repair_timing -setup
    }
    if {$hold_slack < $hold_floor} {
        repair_timing -hold -hold_margin $hold_floor
    }
    place_new_cells
    set touched [touched_nets]
    puts "eco: repair added [llength [new_insts]] cells, resized or removed others; [llength $touched] nets touched"
    puts "eco: wires cleared on [clear_wires $touched] nets"
    global_route -end_incremental
    route_touched $report_dir/repair_drc.rpt
}

save_stage 14_eco
