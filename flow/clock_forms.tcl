# Divided clocks declared on the divider flops or on the bypass muxes: latency of each clock at
# its registers and worst slack of each clock pair, one corner a session
source flow/stage.tcl
set corner $::env(FORMS_CORNER)
set form $::env(FORMS_FORM)
set out [open $::env(FORMS_OUT) w]

set ::clock_tree_built 1
set ::divided_clocks_at_muxes [expr {$form eq "muxes"}]
foreach lib [concat [dict get [list slow $slow_libs fast $fast_libs] $corner] $macro_libs] {
    read_liberty $lib
}
read_db $flow_dir/15_final.odb
read_sdc $func_sdc
set_propagated_clock [all_clocks]
read_spef $flow_dir/spef/15_final.spef

# Latency at the register clock pins, the divider flops left out
set clocks {clk_samp clk_half clk_qtr}
foreach clock $clocks {
    set arrivals {}
    foreach pin [all_registers -clock_pins] {
        set names [lmap found [get_property $pin clocks] { get_full_name $found }]
        if {$names ne $clock || [string match u_clocks.u_div* [get_full_name [get_property $pin instance]]]} continue
        lappend arrivals [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]
    }
    puts $out [format "%s %s latency %s %.1f %.1f %d" $form $corner $clock \
        [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [expr {[llength $arrivals] / 2}]]
}

# Worst slack of each pair: setup at the slow corner, hold at the fast one
set side [dict get {slow max fast min} $corner]
foreach launch $clocks {
    foreach capture $clocks {
        set ends [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay $side \
            -group_path_count 1]
        if {![llength $ends]} continue
        puts $out [format "%s %s slack %s %s %.1f" $form $corner $launch $capture \
            [get_property [lindex $ends 0] slack]]
    }
}
close $out
