# Netlist of a layout stage for the power estimate's simulation
source flow/stage.tcl
read_libraries
read_db $flow_dir/$::env(FLOW_STAGE).odb
write_verilog -remove_cells [concat $fill_cells $tap_cell] $::env(ESTIMATE_NETLIST)
