# Hand-off views of the final layout: LEF abstract, parasitics and the constraints by mode
source flow/stage.tcl
set views_dir $::env(VIEWS_DIR)
open_tree_stage final

write_abstract_lef $views_dir/ozona_trg.lef

# Parasitics for the top level
extract_parasitics -ext_model_file $extraction_rules
write_spef $views_dir/ozona_trg.spef

# Constraints as the timer holds them behind the tree, one file a mode. The shift
# mode gets its scene before its constraints, so that its port budgets measure the
# tree's mean arrival in shift.
write_sdc -mode func -map_hpins $views_dir/ozona_trg_func.sdc
set_mode shift
define_scene shift_slow -mode shift -liberty [concat $slow_libs $macro_libs]
read_sdc $shift_sdc
set_propagated_clock [all_clocks]
write_sdc -mode shift -map_hpins $views_dir/ozona_trg_shift.sdc
