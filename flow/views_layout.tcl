# LEF abstract, netlist and parasitics of the routed layout
source flow/stage.tcl
set_thread_count $::env(VIEWS_THREADS)
set views_dir $::env(VIEWS_DIR)

read_libraries
read_db $flow_dir/15_final.odb

write_abstract_lef $views_dir/ozona_trg.lef
write_verilog -remove_cells [concat $fill_cells $tap_cell] $views_dir/ozona_trg.v

extract_parasitics -ext_model_file $extraction_rules
write_spef $views_dir/ozona_trg.spef
