# Netlist of the stitched design for the equivalence check, scan outputs removed
source flow/stage.tcl
open_stage 8_stitch

set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog -remove_cells $tap_cell $flow_dir/equiv/in/net.v
