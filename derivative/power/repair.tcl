# Setup and hold repair behind the clock trees, then power recovery, in both modes at both corners
source flow/stage.tcl
open_tree_stage 10_cts {slow fast}

set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
set_max_fanout $max_fanout [current_design]
estimate_parasitics -placement

# Port buffers
# buffer_ports leaves out the inputs under case analysis, and repair can hang logic
# straight on a port, so every input that switches gets one buffer of its own. The
# clocks and test_mode, which is constant in each mode, keep their pins as they are.
foreach port [all_inputs] {
    if {[get_full_name $port] in {clk_samp hclk test_mode}} continue
    set loads [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == input"]
    if {![llength $loads]} continue
    set cells [get_cells -of_objects $loads]
    if {[llength $loads] == 1 && [string match BUF* [get_property $cells ref_name]]} {
        set_dont_touch $cells
        continue
    }
    set_dont_touch [insert_buffer -buffer_cell $port_buffer -load_pins $loads -buffer_name port_buffer \
        -net_name port_buffer_net]
}

repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# Power recovery
# Cells with setup slack beyond the margin are sized down or moved to a higher threshold,
# and hold is repaired again for what the slower cells gave up.
repair_timing -recover_power $power_recovery -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
save_stage 11_repair
