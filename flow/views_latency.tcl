# Clock arrival at every sink of the routed layout, one mode and corner a session, and
# the mode's hand-off constraints at SS
source flow/stage.tcl
set_thread_count $::env(VIEWS_THREADS)
set views_dir $::env(VIEWS_DIR)
set work_dir $::env(VIEWS_WORK)
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)

# The constraints come after the parasitics, so that the port budgets count from the
# extracted tree.
set ::clock_tree_built 1
foreach lib [concat [dict get [list ss $slow_libs ff $fast_libs] $corner] $macro_libs] {
    read_liberty $lib
}
read_db $flow_dir/15_final.odb
read_spef $views_dir/ozona_trg.spef
read_sdc [dict get [list func $func_sdc shift $shift_sdc] $mode]
set_propagated_clock [all_clocks]

if {$corner eq "ss"} {
    write_sdc -map_hpins $views_dir/ozona_trg_$mode.sdc
}

# Clock sources, no sinks: the flops behind each generated clock, and every register
# whose output carries a clock
set sources {}
foreach clock [all_clocks] {
    if {![$clock is_generated]} continue
    set found 0
    foreach pin [get_fanin -to [get_property $clock sources] -startpoints_only] {
        set cell [get_full_name [$pin instance]]
        if {$cell ne ""} {
            dict set sources $cell 1
            incr found
        }
    }
    if {!$found} {
        error "no register found behind generated clock [get_name $clock]"
    }
}

# Rising-edge arrival at each register, SRAM and source clock pin, derates included
set clock_pins {}
foreach cell [all_registers -cells] {
    lappend clock_pins {*}[get_pins -of_objects $cell -filter "direction == input && is_clock == 1"]
}

set sinks [open $work_dir/sinks_${mode}_$corner.tsv w]
puts $sinks "pin\tkind\tclock\tearly_ps\tlate_ps"
set registers 0
foreach pin $clock_pins {
    set cell [$pin instance]
    set name [get_full_name $cell]
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        if {[llength [get_property $output clocks]]} {
            dict set sources $name 1
        }
    }
    if {[dict exists $sources $name]} {
        set kind source
    } elseif {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
        set kind macro
    } else {
        set kind register
    }
    set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
    # A spare flop's clock pin is tied off until a metal change clocks it
    if {$kind eq "register" && ![llength $clocks] && [string match $::spare_prefix* $name]} {
        continue
    }
    if {$kind eq "register"} {
        incr registers
    }
    if {![llength $clocks]} {
        set clocks none
    }
    puts $sinks [join [list [get_full_name $pin] $kind [join $clocks ,] \
        [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]] \t]
}
close $sinks
puts "views: $registers registers in $mode at $corner, sources [lsort [dict keys $sources]]"
