# Clock arrival at every sink and the pins of every cell, for checks/clock_tree.py
source flow/stage.tcl
set stage $::env(FLOW_STAGE)
set out_dir $::env(CHECK_DIR)
file mkdir $out_dir

open_tree_stage $stage

# Parasitics: extracted on a routed stage, estimated before
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        set routed 1
        break
    }
}
if {$routed} {
    extract_parasitics -ext_model_file $extraction_rules
    write_spef $out_dir/$stage.spef
    read_spef $out_dir/$stage.spef
} else {
    estimate_parasitics -placement
}
puts "clock tree: $stage, parasitics [expr {$routed ? {extracted} : {estimated}}]"

# Register and macro clock pins: late and early arrival of the rising edge at the slow
# corner, derates included
set sinks [open $out_dir/sinks.tsv w]
puts $sinks "instance\tpin\tmaster\tclock\tlate_ps\tearly_ps\tkind"
set clock_pins {}
foreach cell [all_registers -cells] {
    lappend clock_pins {*}[get_pins -of_objects $cell -filter "direction == input && is_clock == 1"]
}
foreach pin $clock_pins {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set kind [expr {[[$inst getMaster] isBlock] ? "macro" : "register"}]
    set clocks [lmap clock [get_property $pin clocks] { get_full_name $clock }]
    set port [lindex [split [get_full_name $pin] /] end]
    puts $sinks [join [list [$inst getName] $port [[$inst getMaster] getName] [join $clocks ,] \
        [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise] $kind] \t]
}
close $sinks

# Pins of every cell and the nets on them; ports as the instance PIN
set graph [open $out_dir/graph.tsv w]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set direction [expr {[$iterm isOutputSignal] ? "out" : "in"}]
        puts $graph [join [list [$inst getName] [$master getName] [[$iterm getMTerm] getName] $direction [$net getName]] \t]
    }
}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set direction [expr {[$bterm getIoType] eq "INPUT" ? "out" : "in"}]
    puts $graph [join [list PIN PIN [$bterm getName] $direction [$net getName]] \t]
}
close $graph
puts "clock tree: wrote $out_dir/sinks.tsv and $out_dir/graph.tsv"
