# Timing view of the final layout at one corner, in a session of its own
# With both corners loaded, the fast view would take the slow clock-to-output.
source flow/stage.tcl
set views_dir $::env(VIEWS_DIR)
set corner $::env(VIEW_CORNER)

set ::clock_tree_built 1
set libraries [dict get [list slow $slow_libs fast $fast_libs] $corner]
foreach lib [concat $libraries $macro_libs] {
    read_liberty $lib
}
read_db $flow_dir/final.odb
read_sdc $views_dir/func_undriven.sdc
set_propagated_clock [all_clocks]
read_spef $views_dir/ozona_trg.spef

set suffix [dict get {slow ss fast ff} $corner]
write_timing_model -library_name ozona_trg_$suffix -cell_name ozona_trg $views_dir/ozona_trg_$suffix.lib
