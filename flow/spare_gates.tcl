# Spare gates and their tie cells, fixed at the lattice points before global placement
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Group contents
# The gates' inputs share out over as many tie cells as max_fanout asks for. The flops
# come after stitching, so they get a tie cell of their own.
proc spare_inputs {master} {
    set count 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
            incr count
        }
    }
    return $count
}

set gates {}
set flops {}
set gate_inputs 0
set flop_inputs 0
foreach {name count} $spare_group {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
        error "spares: no cell $name"
    }
    for {set index 0} {$index < $count} {incr index} {
        if {[$master isSequential]} {
            lappend flops $master
            incr flop_inputs [spare_inputs $master]
        } else {
            lappend gates $master
            incr gate_inputs [spare_inputs $master]
        }
    }
}
set tie_master [$db findMaster $spare_tie]
if {$tie_master eq "NULL"} {
    error "spares: no tie cell $spare_tie"
}
set gate_ties [expr {($gate_inputs + $max_fanout - 1) / $max_fanout}]
set flop_ties [expr {($flop_inputs + $max_fanout - 1) / $max_fanout}]
set gate_row [concat [lrepeat $gate_ties $tie_master] $gates]
set flop_row [concat [lrepeat $flop_ties $tie_master] $flops]

proc row_width {masters} {
    set width 0
    foreach master $masters {
        incr width [$master getWidth]
    }
    return $width
}
set gate_width [row_width $gate_row]
set flop_width [row_width $flop_row]

# Rows and what already stands in them
# Taps, end caps, the divider cells and the macros are fixed by now, and every other
# cell is still unplaced.
set rows {}
set row_height 0
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
    set row_height [expr {[$box yMax] - [$box yMin]}]
}
set row_ys [lsort -integer [dict keys $rows]]

set taken {}
proc take {x_min y_min x_max y_max} {
    foreach y $::row_ys {
        if {$y >= $y_max || $y + $::row_height <= $y_min} continue
        dict lappend ::taken $y [list $x_min $x_max]
    }
}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIXED FIRM LOCKED COVER}} continue
    set box [$inst getBBox]
    take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Nearest free slot of a width in the rows at y, on the site grid: {x distance orient},
# or {} where none is wide enough
proc nearest_slot {y width target} {
    set best {}
    set used [expr {[dict exists $::taken $y] ? [lsort -integer -index 0 [dict get $::taken $y]] : {}}]
    foreach segment [dict get $::rows $y] {
        lassign $segment start end orient site
        set free {}
        set left $start
        foreach span $used {
            lassign $span from to
            if {$to <= $left || $from >= $end} continue
            if {$from > $left} {
                lappend free [list $left $from]
            }
            set left [expr {max($left, $to)}]
        }
        if {$left < $end} {
            lappend free [list $left $end]
        }
        foreach span $free {
            lassign $span from to
            set low [expr {$start + (($from - $start + $site - 1) / $site) * $site}]
            set high [expr {$start + (($to - $width - $start) / $site) * $site}]
            if {$high < $low} continue
            set x [expr {$start + (($target - $width / 2 - $start) / $site) * $site}]
            set x [expr {min(max($x, $low), $high)}]
            set distance [expr {abs($x + $width / 2 - $target)}]
            if {$best eq "" || $distance < [lindex $best 1]} {
                set best [list $x $distance $orient]
            }
        }
    }
    return $best
}

# Lattice over the core, centred so that no core point lies more than half a pitch
# from a lattice line
set core [$block getCoreArea]
set pitch [expr {round($spare_pitch * $dbu)}]
set half [expr {$pitch / 2}]
set columns [expr {int(ceil(double([$core dx]) / $pitch))}]
set lines [expr {int(ceil(double([$core dy]) / $pitch))}]
set x0 [expr {[$core xMin] + ([$core dx] - ($columns - 1) * $pitch) / 2}]
set y0 [expr {[$core yMin] + ([$core dy] - ($lines - 1) * $pitch) / 2}]

# Group slots
# A group takes the gate row and the row above or below it for the flops, as near its
# lattice point as the free sites allow. A point under a macro moves to the nearest
# free rows within its own square of one pitch, and is dropped when the macro covers
# all of that square.
set def_orients {R0 N MX FS MY FN R180 S}
proc spare_name {group master} {
    set short [string tolower [regsub {_ASAP7_75t_S?[RL]$} [$master getName] {}]]
    dict incr ::counts $short
    return "${::spare_prefix}${group}_${short}_[expr {[dict get $::counts $short] - 1}]"
}
set record {}
set held {}
set placed 0
set moved 0
set dropped {}
for {set line 0} {$line < $lines} {incr line} {
    for {set column 0} {$column < $columns} {incr column} {
        set group "c${column}r${line}"
        set target_x [expr {$x0 + $column * $pitch}]
        set target_y [expr {$y0 + $line * $pitch}]
        set best {}
        foreach y $row_ys {
            if {abs($y + $row_height - $target_y) > $half} continue
            foreach neighbour [list [expr {$y + $row_height}] [expr {$y - $row_height}]] {
                if {![dict exists $rows $neighbour]} continue
                set gate_slot [nearest_slot $y $gate_width $target_x]
                set flop_slot [nearest_slot $neighbour $flop_width $target_x]
                if {$gate_slot eq "" || $flop_slot eq ""} continue
                set boundary [expr {max($y, $neighbour)}]
                set dy [expr {abs($boundary - $target_y)}]
                set dx [expr {max([lindex $gate_slot 1], [lindex $flop_slot 1])}]
                if {$dx > $half || $dy > $half} continue
                if {$best eq "" || $dx + $dy < [lindex $best 0]} {
                    set best [list [expr {$dx + $dy}] $y $gate_slot $neighbour $flop_slot]
                }
            }
        }
        if {$best eq ""} {
            lappend dropped $group
            puts [format "spares: %s at %.2f %.2f dropped, its square holds no free rows" $group \
                [microns $target_x] [microns $target_y]]
            continue
        }
        lassign $best distance gate_y gate_slot flop_y flop_slot
        # Moved: more than a micron off its point
        if {$distance > $dbu} {
            incr moved
            puts [format "spares: %s moved %.2f um from its lattice point at %.2f %.2f" $group \
                [microns $distance] [microns $target_x] [microns $target_y]]
        }

        # Gates and their tie cells, the inputs spread over the ties in turn
        set counts {}
        lassign $gate_slot x - orient
        set ties {}
        set input 0
        foreach master $gate_row {
            set name [spare_name $group $master]
            set inst [odb::dbInst_create $block $master $name]
            $inst setOrient $orient
            $inst setLocation $x $gate_y
            $inst setPlacementStatus FIRM
            lappend held $inst
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
                set iterm [$inst findITerm [$mterm getName]]
                if {[$mterm getIoType] eq "OUTPUT" && $master eq $tie_master} {
                    set net [odb::dbNet_create $block "${spare_prefix}${group}_tie_[llength $ties]"]
                    $iterm connect $net
                    lappend held $net
                    lappend ties $net
                } elseif {[$mterm getIoType] eq "INPUT"} {
                    $iterm connect [lindex $ties [expr {$input % [llength $ties]}]]
                    incr input
                }
            }
            lappend record [list $name [$master getName] $x $gate_y [dict get $def_orients $orient] $group]
            incr x [$master getWidth]
        }

        # Flop slots, held by a blockage until the flops are made
        lassign $flop_slot x - orient
        odb::dbBlockage_create $block $x $flop_y [expr {$x + $flop_width}] [expr {$flop_y + $row_height}]
        take $x $flop_y [expr {$x + $flop_width}] [expr {$flop_y + $row_height}]
        foreach master $flop_row {
            set name [spare_name $group $master]
            lappend record [list $name [$master getName] $x $flop_y [dict get $def_orients $orient] $group]
            incr x [$master getWidth]
        }
        lassign $gate_slot x
        take $x $gate_y [expr {$x + $gate_width}] [expr {$gate_y + $row_height}]
        incr placed
    }
}

# Supplies first: a dont_touch instance takes no new connection, its supply pins
# included, and the same holds for a dont_touch net.
global_connect
foreach object $held {
    $object setDoNotTouch 1
}

# Record of every spare and its slot, read by the flop step and by the spare check
set file [open $flow_dir/spares.tsv w]
puts $file "name\tmaster\tx\ty\torient\tgroup"
foreach entry $record {
    puts $file [join $entry \t]
}
close $file
puts [format "spares: %d groups of %d gates, %d flops and %d tie cells on a %d x %d lattice, %d moved, %d dropped%s" \
    $placed [llength $gates] [llength $flops] [expr {$gate_ties + $flop_ties}] $columns $lines $moved \
    [llength $dropped] [expr {[llength $dropped] ? " ([join $dropped {, }])" : ""}]]
