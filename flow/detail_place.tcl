# Port buffers, electrical repair, setup repair and legal placement
source flow/stage.tcl
open_stage 8_stitch

# Spare flops, made after stitching so that no chain takes them
if {[llength $spare_group]} {
    source flow/spare_flops.tcl
}

set_routing_layers -signal $signal_layers
set_max_fanout $max_fanout [current_design]
estimate_parasitics -placement

# scan_en and test_mode are held by case analysis in the functional constraints, but
# scan_en reaches every scan flop and needs its buffer tree all the same.
buffer_ports
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin -case_ports
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose

save_stage 9_place
write_def $flow_dir/9_place.def
write_verilog $flow_dir/9_place.v
