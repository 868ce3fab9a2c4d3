# Clock trees of release 2.2: as the release's, with the SRAM clock gates hung on the register trees
source flow/stage.tcl
# The tree builder gets the divided clocks on the bypass muxes' outputs. With them on the
# divider flops it built clk_samp eleven levels deep, its registers 322 ps apart against
# 49 ps. Later stages and sign-off time the layout from the divider flops.
set ::divided_clocks_at_muxes 1
open_stage 9_place
estimate_parasitics -placement

set block [ord::get_db_block]
set port_net [[$block findBTerm clk_samp] getNet]

# SRAM clock pins off the trees
# The tree builder would put every SRAM on one macro tree of its own, clocked well
# before the registers that talk to it, so the pins wait outside until the trees stand.
# Behind a clock gate it is the gate's clock pin that waits, and the SRAM pin stays on
# the gate through a buffer of its own: an ICGx2 alone would drive the macro pin with
# about 88 ps of slew at TT.
proc pin_centre {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc clock_gate {inst} {
    set cells [get_lib_cells -quiet */[[$inst getMaster] getName]]
    expr {[llength $cells] && [get_property [lindex $cells 0] is_clock_gate]}
}

set sram_pins {}
set gated 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $sram_clock_pins $master]} continue
    foreach pin [dict get $sram_clock_pins $master] {
        set iterm [$inst findITerm $pin]
        set net [$iterm getNet]
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            }
        }
        if {$driver eq "" || ![clock_gate $driver]} {
            lappend sram_pins [list $iterm $net]
            $iterm disconnect
            continue
        }
        if {[llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} {
            error "cts: clock gate [$driver getName] drives more than [$inst getName]/$pin"
        }

        # Buffer by the pin, gate beside it
        set pin_y [lindex [pin_centre $iterm] 1]
        set edge [[$inst getBBox] xMin]
        set buffer_master [[ord::get_db] findMaster $sram_gate_buffer]
        set buffer [odb::dbInst_create $block $buffer_master sram_gate_buffer_$gated]
        set buffered [odb::dbNet_create $block sram_gate_clock_$gated]
        $buffered setSigType CLOCK
        $net setSigType CLOCK
        $iterm disconnect
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $buffered
        $iterm connect $buffered
        set buffer_x [expr {$edge - 2 * [$buffer_master getWidth]}]
        $buffer setLocation $buffer_x $pin_y
        $buffer setPlacementStatus PLACED
        $driver setLocation [expr {$buffer_x - [[$driver getMaster] getWidth]}] $pin_y
        $driver setPlacementStatus PLACED

        set clock_pin [$driver findITerm CLK]
        lappend sram_pins [list $clock_pin [$clock_pin getNet]]
        $clock_pin disconnect
        puts [format "cts: %s/%s behind gate %s, on %s" [$inst getName] $pin [$driver getName] \
            [$buffer getName]]
        incr gated
    }
}
detailed_placement

# Divider clock pins, as connected in the netlist
set divider_pins {}
foreach iterm [$port_net getITerms] {
    if {[[$iterm getInst] getName] in $divider_cells} {
        lappend divider_pins $iterm
    }
}

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -max_skew $clock_max_skew -apply_ndr none

# Divider back on the pin
# The divider flops and the bypass muxes take clk_samp from the pin, so the divided
# clocks start one flop and one mux after it and not behind the clk_samp tree.
proc remove_idle_buffers {net} {
    if {[llength [$net getITerms]] != 1 || [llength [$net getBTerms]]} return
    set driver [lindex [$net getITerms] 0]
    if {![$driver isOutputSignal]} return
    set inst [$driver getInst]
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    remove_idle_buffers $input
}

foreach iterm $divider_pins {
    set net [$iterm getNet]
    if {$net eq $port_net} continue
    $iterm disconnect
    $iterm connect $port_net
    remove_idle_buffers $net
}

# One clock buffer of their own in front of the divider flops, so that no register
# hangs on the pin without a tree
set divider_flops [lmap iterm $divider_pins {
    if {![[[$iterm getInst] getMaster] isSequential]} continue
    get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}]
set divider_buffer [insert_buffer -buffer_cell $divider_clock_buffer -load_pins $divider_flops \
    -buffer_name divider_clock -net_name divider_clock_net]
set_dont_touch $divider_buffer
set divider_pins [lmap iterm $divider_pins { expr {[$iterm getNet] eq $port_net ? $iterm : [continue]} }]
lappend divider_pins [[sta::sta_to_db_inst $divider_buffer] findITerm A]

# Leaf buffers of a tree. With skip_gates a buffer whose only sinks are clock gates is no
# leaf, because the registers behind those gates are clocked a gate and a net later.
proc tree_leaves {root {skip_gates 0}} {
    set leaves {}
    set nets [list $root]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {$skip_gates && [clock_gate $inst]} continue
            if {[$master isBlock] || [$master isSequential]} {
                set driver [lindex [lmap term [$net getITerms] { expr {[$term isOutputSignal] ? $term : [continue]} }] 0]
                if {$driver ne ""} {
                    lappend leaves [$driver getInst]
                }
                continue
            }
            if {[[$iterm getMTerm] getName] ne "A"} continue
            lappend nets [[$inst findITerm Y] getNet]
        }
    }
    lsort -unique $leaves
}

# SRAM clock pins on the register trees
# Each pin gets a copy of the nearest leaf buffer of its clock, driven from that leaf's
# own input, so that it is clocked like the registers around it. A gate's clock pin gets
# a copy of that leaf's driver instead, one level up the tree: the gate and the buffer
# behind it stand for the leaf level, and with a leaf copy in front bank 0's pin was
# 426.9 ps at SS against the 420 ps cap.
proc tree_driver {leaf} {
    set net [[$leaf findITerm A] getNet]
    foreach term [$net getITerms] {
        if {[$term isOutputSignal] && [[$term getInst] findITerm A] ne ""} {
            return [$term getInst]
        }
    }
    return $leaf
}

set copies 0
foreach entry $sram_pins {
    lassign $entry iterm root
    set inst [$iterm getInst]
    lassign [pin_centre $iterm] pin_x pin_y
    set best ""
    set best_distance 0
    set skip_gates [expr {$sram_leaf_skips_gates && [[$inst getMaster] isBlock]}]
    foreach leaf [tree_leaves $root $skip_gates] {
        lassign [$leaf getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "cts: no leaf buffer for [$inst getName]/[[$iterm getMTerm] getName]"
    }
    if {![[$inst getMaster] isBlock]} {
        set best [tree_driver $best]
        lassign [$best getLocation] x y
        set best_distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    }
    # Instance and net take different names, or a SPEF reader takes the net's nodes for
    # the instance's pins.
    set buffer [odb::dbInst_create $block [$best getMaster] sram_clock_buffer_$copies]
    set net [odb::dbNet_create $block sram_clock_$copies]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$best findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    set width [[$best getMaster] getWidth]
    if {[[$inst getMaster] isBlock]} {
        $buffer setLocation [expr {[[$inst getBBox] xMin] - 2 * $width}] $pin_y
    } else {
        $buffer setLocation [expr {[[$inst getBBox] xMin] - $width}] $pin_y
    }
    $buffer setPlacementStatus PLACED
    puts [format "cts: %s/%s on a copy of %s, %.1f um away" [$inst getName] [[$iterm getMTerm] getName] \
        [$best getName] [microns $best_distance]]
    incr copies
}
detailed_placement

# clk_samp delayed to the divided clocks
# The divided trees start a flop and a mux after the pin, so they end later than the
# clk_samp tree. Buffers between the pin and the clk_samp tree's root close the gap at
# the crossings, while the divider stays on the pin.
proc mean_latency {clock} {
    set total 0.0
    set count 0
    foreach pin [all_registers -clock_pins] {
        set clocks [lmap found [get_property $pin clocks] { get_full_name $found }]
        if {$clocks ne $clock || [get_full_name [get_property $pin instance]] in $::divider_cells} continue
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
        incr count
    }
    expr {$total / max(1, $count)}
}

set root_pins {}
foreach iterm [$port_net getITerms] {
    if {$iterm ni $divider_pins} {
        lappend root_pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set root_box [[$iterm getInst] getBBox]
    }
}
for {set step 0} {$step < $clock_delay_steps} {incr step} {
    estimate_parasitics -placement
    set samp [mean_latency clk_samp]
    set divided [expr {([mean_latency clk_half] + [mean_latency clk_qtr]) / 2}]
    puts [format "cts: mean latency clk_samp %.1f ps, divided clocks %.1f ps" $samp $divided]
    if {$divided - $samp < $clock_delay_step / 2} break
    insert_buffer -buffer_cell $clock_delay_buffer -load_pins $root_pins \
        -buffer_name clock_delay_$step -net_name clock_delay_$step \
        -location [list [microns [$root_box xMin]] [microns [$root_box yMin]]]
}
detailed_placement

# Clock trunks on M5 to M7, at double spacing
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
create_ndr -name clock_trunk -width $clock_rule_width -spacing $clock_rule_spacing
set trunks 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set leaf 0
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && ([$master isBlock] || [$master isSequential])} {
            set leaf 1
            break
        }
    }
    if {$leaf} continue
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunks
}
puts "cts: $trunks trunk nets on the double rule"

estimate_parasitics -placement
report_clock_latency

# Arrival and slew at the SRAM clock pins
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $sram_clock_pins $master]} continue
    foreach pin [dict get $sram_clock_pins $master] {
        set sta_pin [get_pins [$inst getName]/$pin]
        puts [format "cts: %s/%s arrival %.1f ps, slew %.1f ps" [$inst getName] $pin \
            [get_property $sta_pin arrival_max_rise] [get_property $sta_pin slew_max_rise]]
    }
}
save_stage 10_cts
