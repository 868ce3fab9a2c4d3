# Pins by group on their planned edges
source flow/stage.tcl
open_stage 1_floorplan

set die [[ord::get_db_block] getDieArea]
set die_width [microns [$die xMax]]
set die_height [microns [$die yMax]]

# Ports of a pattern, buses in bit order
proc ports_in_order {pattern} {
    set names [lmap port [get_ports $pattern] { get_full_name $port }]
    lsort -dictionary $names
}

# Spread pins evenly along one edge between two shares of its length
proc spread_pins {names edge span} {
    lassign $span low high
    set count [llength $names]
    set index 0
    foreach name $names {
        set share [expr {$low + ($high - $low) * ($index + 0.5) / $count}]
        switch $edge {
            west  { set location [list 0 [expr {$share * $::die_height}]] }
            east  { set location [list $::die_width [expr {$share * $::die_height}]] }
            south { set location [list [expr {$share * $::die_width}] 0] }
            north { set location [list [expr {$share * $::die_width}] $::die_height] }
        }
        set layer [expr {$edge in {west east} ? $::pin_layer_west_east : $::pin_layer_north_south}]
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        incr index
    }
}

# West: one band of samp_data per trio, trio 0 south; samp_valid in the middle of trio 1
set samples [ports_in_order samp_data*]
for {set trio 0} {$trio < 3} {incr trio} {
    set band [lrange $samples [expr {48 * $trio}] [expr {48 * $trio + 47}]]
    if {$trio == 1} {
        set band [linsert $band 24 samp_valid]
    }
    spread_pins $band west [lindex $west_trio_bands $trio]
}

# North: clock, reset and div_sync pins in the centre, AHB inputs west of them, outputs east
spread_pins {rst_n div_sync clk_samp hclk hresetn} north $north_clock_span
set ahb_inputs [concat hsel [ports_in_order haddr*] [ports_in_order htrans*] hwrite [ports_in_order hsize*] \
    [ports_in_order hwdata*] hready]
set ahb_outputs [concat hreadyout hresp [ports_in_order hrdata*]]
spread_pins $ahb_inputs north [list [lindex $north_span 0] [lindex $north_clock_span 0]]
spread_pins $ahb_outputs north [list [lindex $north_clock_span 1] [lindex $north_span 1]]

# East: trigger and record stream below the record SRAMs
set east [concat trig_valid [ports_in_order trig_pos*] [ports_in_order trig_src*] rec_valid rec_ready \
    [ports_in_order rec_data*]]
spread_pins $east east $east_span

# South: each chain's input beside its output, scan_en and test_mode in the middle
set scan_inputs [ports_in_order scan_in*]
set scan_outputs [ports_in_order scan_out*]
set south {}
for {set chain 0} {$chain < [llength $scan_inputs]} {incr chain} {
    if {$chain == [llength $scan_inputs] / 2} {
        lappend south scan_en test_mode
    }
    lappend south [lindex $scan_inputs $chain] [lindex $scan_outputs $chain]
}
spread_pins $south south $south_span

# Every port placed
set unplaced [lmap bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] ne "NONE"} continue
    $bterm getName
}]
if {[llength $unplaced]} {
    error "pins: no planned edge for [join $unplaced {, }]"
}
save_stage 2_pins
