# Power estimate of a placed or clock-tree stage at TT, with the workload's activity on its netlist
source flow/stage.tcl
set stage $::env(FLOW_STAGE)
set dump $::env(ESTIMATE_VCD)
set out $::env(ESTIMATE_OUT)

foreach lib [concat $typical_libs $macro_libs] {
    read_liberty $lib
}
read_db $flow_dir/$stage.odb
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer

# Clocks propagated behind the tree, ideal before it
set ::clock_tree_built [llength [get_nets -quiet clknet_*]]
set_mode func
read_sdc $func_sdc
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

# Activity
# The dump holds the design's own nets, so each pin takes the activity of its net.
read_vcd -nets -scope ozona_tb/dut $dump
with_output_to_variable annotation { report_activity_annotation }
if {![regexp {(?n)^vcd\s+(\d+)$} $annotation -> annotated]
        || ![regexp {(?n)^unannotated\s+(\d+)$} $annotation -> unannotated]} {
    error "estimate: no count of annotated pins in\n$annotation"
}
set pins [expr {$annotated + $unannotated}]
# A pin left out takes a default activity, so a dump of another netlist fails here.
if {$unannotated} {
    with_output_to_variable missing { report_activity_annotation -report_unannotated }
    error "estimate: $unannotated of $pins pins have no activity from the dump\n[join [lrange [split $missing \n] 0 20] \n]"
}

with_output_to_variable table { report_power -digits 3 }
set groups {}
foreach line [split $table \n] {
    if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+\S+\s+\S+\s+\S+\s+(\S+)} $line -> group watts]} {
        dict set groups $group [expr {1e3 * $watts}]
    }
}
foreach group {Sequential Combinational Clock Macro Total} {
    if {![dict exists $groups $group]} {
        error "estimate: no $group row in\n$table"
    }
}

set report [open $out w]
puts $report "Power estimate of $stage at TT, before routing"
puts $report "Wires estimated from placement, clocks [expr {$::clock_tree_built ? {propagated} : {ideal}}],\
    activity of the workload test on this stage's netlist. An estimate, not the sign-off figure."
puts $report [format "activity: %d of %d pins annotated from the dump (%.1f%%)" $annotated $pins \
    [expr {100.0 * $annotated / max(1, $pins)}]]
foreach group {Total Sequential Combinational Clock Macro} {
    puts $report [format "%-14s %8.3f mW" [string tolower $group] [dict get $groups $group]]
}
puts $report [format "%-14s %8.3f mW" "cells alone" [expr {[dict get $groups Total] - [dict get $groups Macro]}]]
puts $report ""
puts $report [string trim $table]
puts $report ""
puts $report [string trim $annotation]
close $report
puts [exec cat $out]
