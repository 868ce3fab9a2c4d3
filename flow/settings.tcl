# Layout settings by stage of the flow; sizes in um

# Design and files
set design ozona_trg
set flow_dir build/flow
set netlist $flow_dir/synth/ozona_trg.v
set func_sdc constraints/func.sdc
set shift_sdc constraints/shift.sdc
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set threads 8

# Libraries (slow corner for placement)
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap flavour {R L SL} { string cat $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef }]
# The decode table's SRAM, and how many of them make its two banks
set record_macro fakeram_256x64
set record_count 4
set macro_names [list fakeregfile_128x64 $record_macro]
set macro_lefs [lmap name $macro_names { string cat $platform_dir/lef/$name.lef }]
set slow_libs {}
foreach vt {RVT LVT SLVT} {
    lappend slow_libs {*}[glob $platform_dir/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${vt}_SS_nldm_*.lib.gz]
    lappend slow_libs $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
set macro_libs [lmap name $macro_names { string cat $platform_dir/lib/NLDM/$name.lib }]
# Fast corner for hold; the SRAMs have their typical view at both corners
# The kit holds two releases of the fast RVT SIMPLE view; the dates pick the one
# that matches the other groups.
set fast_libs {}
foreach vt {RVT LVT SLVT} {
    foreach group {AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120} {
        lassign [split $group _] name date
        lappend fast_libs $platform_dir/lib/NLDM/asap7sc7p5t_${name}_${vt}_FF_nldm_$date.lib.gz
    }
    lappend fast_libs $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_FF_nldm_220123.lib
}
set extraction_rules $platform_dir/rcx_patterns.rules
# The same cells as in synthesis: no scan cells or clock gates by repair, and no cell
# whose flop lacks a scan twin
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFLQN* SDF* ICG*}

# Floorplan
# The outline is fixed: 52% starting utilisation of the netlist frozen at 4096d14
# (10,581.0 um2 of cells and macros), 1.25 tall to 1 wide, as doc/implementation.rst
# derives it. Another netlist does not move it.
set site asap7sc7p5t
set core_width 127.44
set core_height 159.84
# Core origin and margins on the 2.16 um grid, where rows (0.27) meet M4 tracks (0.048).
set core_margin 2.16
set grid_y 2.16
set grid_x 0.432

# Pins
set pin_layer_west_east M4
set pin_layer_north_south M5
# Share of an edge, from its low end, that each pin group spreads over
set west_trio_bands {{0.02 0.32} {0.35 0.65} {0.68 0.98}}
set north_span {0.22 0.78}
set north_clock_span {0.46 0.54}
set east_span {0.04 0.42}
set south_span {0.25 0.75}

# Macros
# The SRAM views block M1 to M4, so rows keep this far from them to leave the M4 pins room.
set macro_halo_x 2.16
set macro_halo_y 1.08
# Least channel between macro columns: taps need rows of 14 um after the halos
set macro_channel 18.0
set deskew_orientation R0
set record_orientation R0

# Taps
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# Clock divider cells, fixed in the top rows under the clk_samp pin
set divider_cells {
    u_clocks.u_div0 u_clocks.u_div1
    u_clocks.u_half_mux.u_cell u_clocks.u_qtr_mux.u_cell u_clocks.u_hclk_mux.u_cell
}

# Power grid
set rail_width 0.018
set m5_strap {-width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3}
set m6_strap {-width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513}
# M7 runs only under the M9 straps, as the stack between M6 and M8.
set m7_strap {-width 0.544 -spacing 3.056 -pitch 21.6 -offset 2.528}
set m8_strap {-width 1.6 -spacing 2.0 -pitch 21.6 -offset 2.0}
set m9_strap {-width 1.6 -spacing 2.0 -pitch 21.6 -offset 2.0}
set macro_m5_strap {-width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.54}
# Half the row halo, so that the core straps still reach the rails next to a macro
set macro_grid_halo {1.08 0.54}
# Via cut pitches that keep the upper vias within the deck's spacing
set m6_m7_cut_pitch {0.34 0.08}
set m8_m9_cut_pitch 0.114

# Scan
set scan_chains 16
set scan_domain_order {clk_samp clk_half clk_qtr hclk}
# Flops that stay out of the chains: the clock divider and the reset synchronizers
set scan_keep_out {u_clocks.u_div* u_rst_*}
set scan_no_end *_sync.stage1*
set scan_twins {
    DFFHQNx1 SDFHx1
    DFFHQNx2 SDFHx2
    DFFHQNx3 SDFHx3
}

# Spare cells for metal-only changes: none in this release
set spare_prefix spare_
set spare_group {}

# Global placement
set place_density 0.62
set place_seed 1

# Detailed placement and repair
set repair_slew_margin 10
set repair_cap_margin 10
set max_fanout 32
set signal_layers M2-M7
set clock_wire_layer M5

# Clock trees
set clock_buffers {
    BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L
    BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
}
set clock_root_buffer BUFx24_ASAP7_75t_L
set divider_clock_buffer BUFx4f_ASAP7_75t_L
set clock_max_skew 40
set clock_trunk_layers M5-M7
# Double spacing at the least width: the kit's width tables have no double width
# (M5 takes 0.024, then 0.12), so the router would write a wider rule back as taper.
set clock_rule_width *1
set clock_rule_spacing *2
# Buffers that delay the clk_samp tree to the divided clocks, and about what each adds
set clock_delay_buffer BUFx4f_ASAP7_75t_L
set clock_delay_step 15
set clock_delay_steps 6
# SRAM clock pins, hung on their register trees after the tree is built
set sram_clock_pins [list fakeregfile_128x64 {wclk rclk} $record_macro clk]

# Repair behind the tree
set port_buffer BUFx4f_ASAP7_75t_R
set setup_margin 10
set hold_margin 10

# Global routing
# Share of each layer's tracks held back from the global router
set route_adjustment 0.1

# Fill, plain fillers only: decaps added after routing can break spacing to wires.
# Every threshold needs its own, to continue the implant of its neighbours.
set fill_cells {
    FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
    FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
}
