# Fill, supplies and the final database
source flow/stage.tcl
open_tree_stage 14_eco

filler_placement $fill_cells
global_connect
check_placement -verbose

save_stage 15_final
write_db $flow_dir/final.odb
write_def $flow_dir/final.def
write_verilog -remove_cells [concat $fill_cells $tap_cell] $flow_dir/final.v
