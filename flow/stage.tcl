# Shared opening and saving of the layout stages
source flow/settings.tcl
set_thread_count $threads

proc read_libraries {} {
    foreach lib [concat $::slow_libs $::macro_libs] {
        read_liberty $lib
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

proc save_stage {name} {
    write_db $::flow_dir/$name.odb
}

proc microns {dbu} {
    expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
}
