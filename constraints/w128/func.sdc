# ozona_trg functional mode of the 256x128 derivative at the 1.25 GHz grade, in ps and fF

# clk_samp
create_clock -name clk_samp -period 800 [get_ports clk_samp]
set_clock_uncertainty -setup 28.24 [get_clocks clk_samp]
set_clock_uncertainty -hold 8 [get_clocks clk_samp]

# clk_half and clk_qtr
# Both come from one two-bit counter on clk_samp, whose flops are the clocks' sources,
# and leave through the bypass muxes. clk_half is the inverted low bit and clk_qtr the
# inverted high bit, so both rise on the same clk_samp edge and clk_half rises again two
# edges later.
# The tree builder fails on a generated clock at a register output, so the clock-tree
# stage sets divided_clocks_at_muxes and gets the same clocks on the mux outputs.
if {[info exists ::divided_clocks_at_muxes] && $::divided_clocks_at_muxes} {
    set half_source [get_pins u_clocks.u_half_mux.u_cell/Y]
    set qtr_source [get_pins u_clocks.u_qtr_mux.u_cell/Y]
} else {
    set half_source [get_pins u_clocks.u_div0/QN]
    set qtr_source [get_pins u_clocks.u_div1/QN]
}
create_generated_clock -name clk_half -source [get_ports clk_samp] -edges {1 3 5} $half_source
create_generated_clock -name clk_qtr -source [get_ports clk_samp] -edges {1 5 9} $qtr_source
set_clock_uncertainty -setup 56.48 [get_clocks clk_half]
set_clock_uncertainty -hold 8 [get_clocks clk_half]
set_clock_uncertainty -setup 112.95 [get_clocks clk_qtr]
set_clock_uncertainty -hold 8 [get_clocks clk_qtr]

# hclk
create_clock -name hclk -period 5000 [get_ports hclk]
set_clock_uncertainty -setup 150 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# Mode
# Functional mode: the bypass muxes pass the divided clocks and hclk.
set_case_analysis 0 [get_ports test_mode]
# Functional mode: every scan flop takes its D input.
set_case_analysis 0 [get_ports scan_en]

# Drive and load
set_driving_cell -lib_cell BUFx4f_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM views are typical only, so they get twice the margin of the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x128}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x128}]

# Port budgets count from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl

# West: sample bus
set samp_edge [at_mean_arrival clk_samp]
set_input_delay {*}$samp_edge -max 420 [get_ports {samp_data[*] samp_valid}]
set_input_delay {*}$samp_edge -min 0 [get_ports {samp_data[*] samp_valid}]

# North: divider restart
set_input_delay {*}$samp_edge -max 400 [get_ports div_sync]
set_input_delay {*}$samp_edge -min 0 [get_ports div_sync]

# North: AHB-Lite
set ahb_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set ahb_outputs [get_ports {hreadyout hresp hrdata[*]}]
set hclk_edge [at_mean_arrival hclk]
set_input_delay {*}$hclk_edge -max 2700 $ahb_inputs
set_input_delay {*}$hclk_edge -min 0 $ahb_inputs
set_output_delay {*}$hclk_edge -max 2700 $ahb_outputs
set_output_delay {*}$hclk_edge -min 0 $ahb_outputs

# East: trigger and record stream
set east_outputs [get_ports {trig_valid trig_pos[*] trig_src[*] rec_valid rec_data[*]}]
set qtr_edge [at_mean_arrival clk_qtr]
set_output_delay {*}$qtr_edge -max 1900 $east_outputs
set_output_delay {*}$qtr_edge -min 0 $east_outputs
set_input_delay {*}$qtr_edge -max 1700 [get_ports rec_ready]
set_input_delay {*}$qtr_edge -min 0 [get_ports rec_ready]

# South: scan, 40% of the period outside the block
# Chain 15 holds the hclk flops and the other chains the acquisition clocks' flops, so
# each scan port is timed against the clock of its own chain.
set samp_scan [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
    scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_en}]
set_input_delay {*}$samp_edge -max 320 $samp_scan
set_input_delay {*}$samp_edge -min 0 $samp_scan
set_input_delay {*}$hclk_edge -max 2000 [get_ports {scan_in[15]}]
set_input_delay {*}$hclk_edge -min 0 [get_ports {scan_in[15]}]
set samp_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
    scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_output_delay {*}$samp_edge -max 320 $samp_scan_out
set_output_delay {*}$samp_edge -min 0 $samp_scan_out
set_output_delay {*}$hclk_edge -max 2000 [get_ports {scan_out[15]}]
set_output_delay {*}$hclk_edge -min 0 [get_ports {scan_out[15]}]

# Resets
# rst_n and hresetn are asynchronous and reach only the reset synchronizers. Their
# release is bounded to one clk_qtr period, and hold is not checked on them.
set_max_delay 3200 -ignore_clock_latency -from [get_ports {rst_n hresetn}]
set_false_path -hold -from [get_ports {rst_n hresetn}]

# hclk bridge
# hclk is asynchronous to the acquisition clocks and meets them only in the
# request/acknowledge bridge to clk_qtr. Its paths are bounded to one clk_qtr period
# and get no hold check, since the synchronizers resolve the arrival.
set_max_delay 3200 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_qtr]
set_max_delay 3200 -ignore_clock_latency -from [get_clocks clk_qtr] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_qtr]
set_false_path -hold -from [get_clocks clk_qtr] -to [get_clocks hclk]
