# Shared opening and saving of the layout stages
source flow/settings.tcl
set_thread_count $threads

proc read_libraries {} {
    foreach lib [concat $::slow_libs $::macro_libs] {
        read_liberty $lib
    }
}

# Slow corner for setup, fast corner for hold
proc read_corner_libraries {} {
    define_corners slow fast
    foreach lib [concat $::slow_libs $::macro_libs] {
        read_liberty -corner slow $lib
    }
    foreach lib [concat $::fast_libs $::macro_libs] {
        read_liberty -corner fast $lib
    }
}

proc open_stage {previous} {
    read_libraries
    read_db $::flow_dir/$previous.odb
    read_sdc $::func_sdc
    set_dont_use $::dont_use
    source $::platform_dir/setRC.tcl
    set_wire_rc -clock -layer $::clock_wire_layer
}

# A stage behind the clock tree: the port budgets count from the tree's mean arrival,
# which the constraints measure only once clock_tree_built is set.
proc open_tree_stage {previous {corners slow}} {
    set ::clock_tree_built 1
    if {$corners eq "slow"} {
        read_libraries
    } else {
        read_corner_libraries
    }
    read_db $::flow_dir/$previous.odb
    source $::platform_dir/setRC.tcl
    set_wire_rc -clock -layer $::clock_wire_layer
    set_mode func
    read_sdc $::func_sdc
    set_propagated_clock [all_clocks]

    # Scan shift at both corners too. Every register runs on the clk_samp pin there,
    # so the hclk bridge, the reset inputs and the AHB outputs get the hold checks
    # that the functional mode leaves out.
    # The scenes come before the constraints, so that the port budgets measure the
    # tree's mean arrival in this mode.
    if {$corners ne "slow"} {
        set_mode shift
        define_scene shift_slow -mode shift -liberty [concat $::slow_libs $::macro_libs]
        define_scene shift_fast -mode shift -liberty [concat $::fast_libs $::macro_libs]
        read_sdc $::shift_sdc
        set_propagated_clock [all_clocks]
        set_mode func
    }
    set_dont_use $::dont_use
}

proc save_stage {name} {
    write_db $::flow_dir/$name.odb
}

proc microns {dbu} {
    expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
}
