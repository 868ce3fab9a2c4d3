# Global routing, then repair on the routes' parasitics
source flow/stage.tcl
open_tree_stage 11_repair {slow fast}

# M5 kept off the register files' pin column
# Where a macro's M4 obstruction stops short of its pins, the router drops a via on
# each pin and patches M4 into the gap, onto the macro's own supply stripes. With M5
# blocked over the pins it enters them on M4 from the west and climbs further out.
set block [ord::get_db_block]
set m4 [[[ord::get_db] getTech] findLayer M4]
set m5 [[[ord::get_db] getTech] findLayer M5]
set half_pitch [expr {[$m5 getPitch] / 2}]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set pin_left [$master getWidth]
    set pin_right 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set pin_left [expr {min($pin_left, [$box xMin])}]
                set pin_right [expr {max($pin_right, [$box xMax])}]
            }
        }
    }
    set obstruction_left [$master getWidth]
    foreach box [$master getObstructions] {
        if {[$box getTechLayer] eq $m4} {
            set obstruction_left [expr {min($obstruction_left, [$box xMin])}]
        }
    }
    if {$obstruction_left <= $pin_right} continue
    set box [$inst getBBox]
    odb::dbObstruction_create $block $m5 [expr {[$box xMin] + $pin_left - $half_pitch}] [$box yMin] \
        [expr {[$box xMin] + $obstruction_left}] [$box yMax]
    puts "groute: M5 blockage over the pins of [$inst getName]"
}

set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
file mkdir $flow_dir/reports
global_route -congestion_report_file $flow_dir/reports/12_groute_congestion.rpt -verbose

# Repair where the routes cost time, then reroute the nets it touched
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
save_stage 12_groute
