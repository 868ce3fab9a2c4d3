# Opening of a stage at one corner for the clock and crossing checks
source flow/stage.tcl

set stage $::env(FLOW_STAGE)
set out_dir $::env(CHECK_DIR)
set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "slow"}]
set check_sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : $func_sdc}]
set_thread_count [expr {[info exists ::env(CHECK_THREADS)] ? $::env(CHECK_THREADS) : 4}]
file mkdir $out_dir

# One corner's libraries alone. With both loaded, a generated clock takes the slow
# corner's latency up to its divider at the fast corner too.
proc open_corner_stage {} {
    switch $::corner {
        slow { set libs $::slow_libs }
        fast { set libs $::fast_libs }
        default { error "CHECK_CORNER is $::corner, not slow or fast" }
    }
    foreach lib [concat $libs $::macro_libs] {
        read_liberty $lib
    }
    read_db $::flow_dir/$::stage.odb
    source $::platform_dir/setRC.tcl
    set_wire_rc -clock -layer $::clock_wire_layer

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
        set ::parasitics extracted
        extract_parasitics -ext_model_file $::extraction_rules
        write_spef $::out_dir/$::stage.spef
        read_spef $::out_dir/$::stage.spef
    } else {
        set ::parasitics "estimated from placement"
        estimate_parasitics -placement
    }
}

# Behind the tree the clocks are propagated and the port budgets count from the tree's
# mean arrival. A stage before the tree, which has no clknet_ nets yet, keeps ideal clocks.
proc read_corner_constraints {} {
    set ::clock_tree_built 0
    foreach net [[ord::get_db_block] getNets] {
        if {[string match clknet_* [$net getName]]} {
            set ::clock_tree_built 1
            break
        }
    }
    set_mode func
    read_sdc $::check_sdc
    if {$::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
}

proc describe_session {} {
    set clocks [expr {$::clock_tree_built ? "propagated" : "ideal"}]
    return "$::stage at $::corner, constraints $::check_sdc, parasitics $::parasitics, clocks $clocks"
}
