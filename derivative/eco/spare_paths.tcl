# Worst paths through the spare cells that the change put to use, with the sign-off's
# extracted parasitics, in func mode: setup at SS or hold at FF, one corner a session
source flow/stage.tcl
set corner $::env(PATHS_CORNER)
set out [open $::env(PATHS_OUT) w]

set ::clock_tree_built 1
foreach lib [concat [dict get [list SS $slow_libs FF $fast_libs] $corner] $macro_libs] {
    read_liberty $lib
}
read_db $flow_dir/15_final.odb
read_spef $::env(PATHS_SPEF)
read_sdc $func_sdc
set_propagated_clock [all_clocks]

# used spare gates: those whose output drives a net; tie cells left out
set outputs {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    if {[string match -nocase *tie* [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend outputs [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        }
    }
}
if {[llength $outputs] == 0} {
    error "no spare gate drives a net"
}
puts $out "used spare gates: [llength $outputs]"

# the worst endpoint of each clock pair, through any used spare
set side [dict get {SS max FF min} $corner]
set ends [find_timing_paths -path_delay $side -through $outputs -group_path_count 1000 \
    -endpoint_path_count 1 -sort_by_slack]
if {[llength $ends] == 0} {
    error "no timed path through a used spare"
}
set seen {}
foreach end $ends {
    set pair "[get_name [$end startpoint_clock]] to [get_name [$end endpoint_clock]]"
    if {[dict exists $seen $pair]} continue
    dict set seen $pair 1
    puts $out "== $pair, $side"
    with_output_to_variable text {
        sta::report_path_ends [list $end]
    }
    puts $out $text
}
close $out
