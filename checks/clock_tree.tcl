# Clock arrival at every sink and the pins of every cell at one corner, for checks/clock_tree.py
source checks/corner.tcl
open_corner_stage
read_corner_constraints
puts "clock tree: [describe_session]"

# Register, SRAM and clock gate clock pins: late and early arrival of the rising edge,
# derates included
set register_cells {}
foreach cell [all_registers -cells] {
    dict set register_cells [get_full_name $cell] 1
}
set sinks [open $out_dir/sinks.tsv w]
puts $sinks "instance\tpin\tmaster\tclock\tlate_ps\tearly_ps\tkind"
foreach pin [get_pins -hierarchical -filter "direction == input && is_clock == 1" *] {
    set cell [$pin instance]
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] isBlock]} {
        set kind macro
    } elseif {[dict exists $register_cells [get_full_name $cell]]} {
        set kind register
    } elseif {[get_property [get_lib_cells -of_objects $cell] is_clock_gate]} {
        set kind gate
    } else {
        error "[get_full_name $pin] is a clock pin of neither a register, an SRAM nor a clock gate"
    }
    set clocks [lmap clock [get_property $pin clocks] { get_full_name $clock }]
    # A spare flop's clock pin is tied off until a metal change clocks it
    if {$kind eq "register" && $clocks eq {} && [string match $::spare_prefix* [$inst getName]]} {
        continue
    }
    set port [lindex [split [get_full_name $pin] /] end]
    puts $sinks [join [list [$inst getName] $port [[$inst getMaster] getName] [join $clocks ,] \
        [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise] $kind] \t]
}
close $sinks

# Pins of every cell and the nets on them; ports as the instance PIN
set block [ord::get_db_block]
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
