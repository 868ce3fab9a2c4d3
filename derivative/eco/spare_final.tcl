# Release 2.1's final database from the spliced DEF, with its netlist and DEF written as
# the release flow writes them
source flow/settings.tcl
set_thread_count $threads

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(ECO_OUT)/final.def

write_db $flow_dir/15_final.odb
write_def $flow_dir/final.def
write_verilog -remove_cells [concat $fill_cells $tap_cell] $flow_dir/final.v
