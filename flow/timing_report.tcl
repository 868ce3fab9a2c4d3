# Setup and hold by clock in both modes at both corners, utilisation and cell mix of a stage behind the tree
source flow/stage.tcl
set stage $::env(FLOW_STAGE)
open_tree_stage $stage {slow fast}

# Parasitics as far as the stage has come: extracted wires, global routes or placement
set block [ord::get_db_block]
set wired 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        set wired 1
        break
    }
}
if {$wired} {
    set parasitics extracted
    extract_parasitics -ext_model_file $extraction_rules
    file mkdir $flow_dir/spef
    write_spef $flow_dir/spef/$stage.spef
    read_spef $flow_dir/spef/$stage.spef
} elseif {![catch {estimate_parasitics -global_routing}]} {
    set parasitics "global routes"
} else {
    set parasitics placement
    estimate_parasitics -placement
}

set report [open $flow_dir/$stage.timing w]
puts $report "$stage, parasitics from $parasitics"

# Slack by path group: the capturing clock, or the exception groups
proc slack_table {report scene side} {
    with_output_to_variable text {
        report_checks -path_delay $side -scenes $scene -format end -group_path_count 1000000 -digits 2
    }
    set groups {}
    set group ""
    foreach line [split $text \n] {
        if {[regexp {^(?:max|min)_delay/(?:setup|hold) group (.+)$} $line -> group]} {
            dict set groups $group {}
            continue
        }
        if {$group ne "" && [regexp {(-?[0-9.]+) \((MET|VIOLATED)\)\s*$} $line -> slack]} {
            dict lappend groups $group $slack
        }
    }
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    dict for {group slacks} $groups {
        if {![llength $slacks]} continue
        set failing [lmap slack $slacks { expr {$slack < 0 ? $slack : [continue]} }]
        puts $report [format "%-5s %-10s %-14s WNS %9.2f ps  TNS %11.2f ps  failing %6d of %6d ends" \
            $check $scene [string map {{ } _} $group] [tcl::mathfunc::min {*}$slacks] \
            [tcl::mathop::+ 0.0 {*}$failing] [llength $failing] [llength $slacks]]
    }
}
foreach {scene side} {slow max fast max slow min fast min shift_slow min shift_fast min} {
    slack_table $report $scene $side
}

# Utilisation: cells, taps and macros over the core, fill left out
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set used 0.0
set cells 0
set flavours {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match {FILLER*} [$master getName]] || [string match {DECAP*} [$master getName]]} continue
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

# Worst paths at each corner
foreach {scene side} {slow max fast min} {
    with_output_to_variable paths {
        report_checks -path_delay $side -scenes $scene -group_path_count 2 -digits 2 -fields {capacitance slew fanout}
    }
    puts $report $paths
}
close $report
puts [exec head -40 $flow_dir/$stage.timing]
