# ozona_trg scan shift mode of the 256x128 derivative, in ps and fF

# clk_samp
# The scan clock enters on the clk_samp pin at 100 MHz. test_mode turns every bypass
# mux to clk_samp, so this one clock reaches all registers and the divided clocks and
# hclk are not declared.
create_clock -name clk_samp -period 10000 [get_ports clk_samp]
set_clock_uncertainty -setup 300 [get_clocks clk_samp]
set_clock_uncertainty -hold 8 [get_clocks clk_samp]

# Mode
# Scan modes select clk_samp at every bypass mux.
set_case_analysis 1 [get_ports test_mode]

# Drive and load
set_driving_cell -lib_cell BUFx4f_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM views are typical only, so they get twice the margin of the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x128}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x128}]

# Port budgets, 40% of the period outside the block
source /opt/signoff/sdc.tcl
set samp_edge [at_mean_arrival clk_samp]
set timed_inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni {clk_samp test_mode}} {
        lappend timed_inputs $port
    }
}
set_input_delay {*}$samp_edge -max 4000 $timed_inputs
set_input_delay {*}$samp_edge -min 0 $timed_inputs
set_output_delay {*}$samp_edge -max 4000 [all_outputs]
set_output_delay {*}$samp_edge -min 0 [all_outputs]
