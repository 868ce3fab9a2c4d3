# Clock trees, the divider ahead of the clk_samp tree, SRAM clock pins on the register trees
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
set sram_pins {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $sram_clock_pins $master]} continue
    foreach pin [dict get $sram_clock_pins $master] {
        set iterm [$inst findITerm $pin]
        lappend sram_pins [list $iterm [$iterm getNet]]
        $iterm disconnect
    }
}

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

# Leaf buffers of a tree
proc tree_leaves {root} {
    set leaves {}
    set nets [list $root]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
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
# Each pin gets a copy of the nearest leaf buffer of its clock, driven from that
# leaf's own input, so that it is clocked like the registers around it.
set copies 0
foreach entry $sram_pins {
    lassign $entry iterm root
    set inst [$iterm getInst]
    set pin_box [$iterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set best ""
    set best_distance 0
    foreach leaf [tree_leaves $root] {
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
    # Instance and net take different names, or a SPEF reader takes the net's nodes for
    # the instance's pins.
    set buffer [odb::dbInst_create $block [$best getMaster] sram_clock_buffer_$copies]
    set net [odb::dbNet_create $block sram_clock_$copies]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$best findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    set width [[$best getMaster] getWidth]
    $buffer setLocation [expr {[[$inst getBBox] xMin] - 2 * $width}] $pin_y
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
save_stage 10_cts
