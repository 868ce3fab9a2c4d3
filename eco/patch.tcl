# Functional ECO, first stage: release 1.0's routed database takes the patched
# netlist's cones, the new cells are placed among locked ones, and only the nets
# whose pins changed or moved are routed again.
source eco/eco_stage.tcl
set report_dir $::env(ECO_REPORTS)
file mkdir $report_dir

# Release 1.0 as signed off, timed on the sign-off's own extraction
open_tree_stage release {slow fast}
read_spef $::env(ECO_SPEF)
report_slack "release 1.0"
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment

set block [ord::get_db_block]
remove_fillers
take_snapshot

global_route -start_incremental
source $::env(ECO_PATCH)
global_connect
place_new_cells
set touched [touched_nets]
puts "eco: [llength [new_insts]] cells added, [llength [removed_insts]] removed, [llength $touched] nets touched"
puts "eco: wires cleared on [clear_wires $touched] nets"
global_route -end_incremental

route_touched $report_dir/patch_drc.rpt

# The list of touched nets is kept for the run record
set listing [open $report_dir/patch_nets.txt w]
foreach net $touched {
    puts $listing [$net getName]
}
close $listing
set listing [open $report_dir/patch_cells.txt w]
foreach name [new_insts] {
    puts $listing "added $name [[[$block findInst $name] getMaster] getName]"
}
foreach name [removed_insts] {
    puts $listing "removed $name"
}
close $listing

save_stage 13_route
