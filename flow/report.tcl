# Slow-corner slack by clock, utilisation and cell mix of a placed stage
source flow/stage.tcl
set stage $::env(FLOW_STAGE)
open_stage $stage
estimate_parasitics -placement

set block [ord::get_db_block]
set report [open $flow_dir/$stage.report w]

# Setup slack by path group: the capturing clock, or the exception groups
with_output_to_variable text {
    report_checks -path_delay max -format end -group_path_count 1000000 -digits 2
}
set groups {}
foreach line [split $text \n] {
    if {[regexp {^max_delay/setup group (.+)$} $line -> group]} {
        dict set groups $group {}
        continue
    }
    if {[regexp {(-?[0-9.]+) \((MET|VIOLATED)\)\s*$} $line -> slack]} {
        dict lappend groups $group $slack
    }
}
dict for {group slacks} $groups {
    set failing [lmap slack $slacks { expr {$slack < 0 ? $slack : [continue]} }]
    puts $report [format "setup %-14s WNS %9.2f ps  TNS %11.2f ps  failing %6d of %6d ends" \
        "[string map {{ } _} $group]" [tcl::mathfunc::min {*}$slacks] [tcl::mathop::+ 0.0 {*}$failing] \
        [llength $failing] [llength $slacks]]
}

# Utilisation: cells, taps and macros over the core
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set used 0.0
set cells 0
set flavours {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour] && [$master getType] ne "CORE_WELLTAP"} {
        dict incr flavours $flavour
        incr cells
    }
}
puts $report [format "core %.1f um2, used %.1f um2, utilisation %.1f%%" $core_area $used [expr {100 * $used / $core_area}]]
dict for {flavour count} $flavours {
    puts $report [format "cells %-2s %6d (%.1f%%)" $flavour $count [expr {100.0 * $count / max(1, $cells)}]]
}

# Worst paths
with_output_to_variable paths {
    report_checks -path_delay max -group_path_count 3 -digits 2
}
puts $report $paths
close $report
puts [exec cat $flow_dir/$stage.report]
