# Timing view of the routed layout at one corner
# Each corner gets a session of its own: with both loaded, the fast view would take the
# slow clock-to-output.
source flow/stage.tcl
set_thread_count $::env(VIEWS_THREADS)
set views_dir $::env(VIEWS_DIR)
set work_dir $::env(VIEWS_WORK)
set corner $::env(VIEW_CORNER)

set ::clock_tree_built 1
foreach lib [concat [dict get [list ss $slow_libs ff $fast_libs] $corner] $macro_libs] {
    read_liberty $lib
}
read_db $flow_dir/15_final.odb
read_spef $views_dir/ozona_trg.spef
read_sdc $work_dir/func_undriven.sdc
set_propagated_clock [all_clocks]

# A driving cell left in the constraints would be counted into every arc of the view.
write_sdc $work_dir/liberty_$corner.sdc
set written [open $work_dir/liberty_$corner.sdc]
set constraints [read $written]
close $written
if {[string first set_driving_cell $constraints] >= 0} {
    error "the constraints of the $corner view still set a driving cell"
}

write_timing_model -library_name ozona_trg_$corner -cell_name ozona_trg $views_dir/ozona_trg_$corner.lib
