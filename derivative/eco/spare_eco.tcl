# Metal-only change of release 2.1: the gates of derivative/eco/spare_patch.tcl made from
# free spare cells of release 2.0's final database. No cell is added, removed, moved or
# resized. The database is written with the wiring of every net whose pins changed
# removed, for the routing session that follows.
source flow/settings.tcl
set_thread_count $threads
source derivative/eco/spare_patch.tcl

set start $::env(ECO_START)
set out_dir $::env(ECO_OUT)
file mkdir $out_dir

foreach lib [concat $slow_libs $macro_libs] {
    read_liberty $lib
}
read_db $start
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Registers by their RTL name, without the suffix of synthesis
set registers [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set cut [string first "\$" $name]
    if {$cut > 0 && [$inst findITerm QN] ne "NULL"} {
        dict set registers [string map {\\ {}} [string range $name 0 [expr {$cut - 1}]]] $inst
    }
}

proc register {name} {
    if {![dict exists $::registers $name]} {
        error "no register $name in the database"
    }
    return [dict get $::registers $name]
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "[$inst getName]/$pin has no net"
    }
    return $net
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "net [$net getName] has no driving cell"
}

# The pin of a register's D logic that takes the register's own value: a pin of the cell
# that drives D, on the QN net or on the output of an inverter of it
proc feedback_pin {name} {
    set inst [register $name]
    set qn [pin_net $inst QN]
    set logic [[driver_of [pin_net $inst D]] getInst]
    set found {}
    foreach iterm [$logic getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        if {$net eq $qn} {
            lappend found $iterm
            continue
        }
        set driver [[driver_of $net] getInst]
        if {[string match INV* [[$driver getMaster] getName]] && [pin_net $driver A] eq $qn} {
            lappend found $iterm
        }
    }
    if {[llength $found] != 1} {
        error "$name: [llength $found] pins of [$logic getName] take the register's value, expected 1"
    }
    return [lindex $found 0]
}

proc source_net {source} {
    lassign $source kind name
    if {$kind ne "gate"} {
        return [dict get $::start_nets $source]
    }
    return [dict get $::gate_nets $name]
}

proc start_net {source} {
    lassign $source kind name
    switch $kind {
        qn { return [pin_net [register $name] QN] }
        d { return [pin_net [register $name] D] }
        feedback { return [[feedback_pin $name] getNet] }
    }
    error "unknown source $source"
}

proc load_pin {load} {
    return [dict get $::start_loads $load]
}

proc start_load {load} {
    lassign $load kind name
    switch $kind {
        d { return [[register $name] findITerm D] }
        feedback { return [feedback_pin $name] }
    }
    error "unknown load $load"
}

# A pin moved to another net; dont_touch on either net is lifted for the move only
proc move_pin {iterm net} {
    set old [$iterm getNet]
    set held {}
    foreach each [list $old $net] {
        if {$each ne "NULL" && [$each isDoNotTouch]} {
            $each setDoNotTouch 0
            lappend held $each
        }
    }
    $iterm disconnect
    $iterm connect $net
    foreach each $held {
        $each setDoNotTouch 1
    }
}

proc centre {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_centre {net} {
    return [centre [driver_of $net]]
}

# Free spares: cells under the spare prefix whose outputs have no net
set free [dict create]
foreach inst [$block getInsts] {
    if {![string match "${spare_prefix}*" [$inst getName]]} continue
    set master [[$inst getMaster] getName]
    if {[string match TIE* $master]} continue
    set open 1
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set open 0
        }
    }
    if {$open} {
        dict lappend free $master $inst
    }
}

# Nets and pins before the change
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    return [lsort $pins]
}

set pins_before [dict create]
foreach net [$block getNets] {
    dict set pins_before [$net getName] [net_pins $net]
}

# Every net and load pin as release 2.0 has them, before the first edit
set start_nets [dict create]
set start_loads [dict create]
foreach {gate cell inputs} $eco_gates {
    dict for {pin source} $inputs {
        if {[lindex $source 0] ne "gate"} {
            dict set start_nets $source [start_net $source]
        }
    }
}
dict for {gate load} $eco_loads {
    dict set start_loads $load [start_load $load]
}

# Gates in the order given: each from the free spare nearest to the pins it joins
set gate_nets [dict create]
set table {}
foreach {gate cell inputs} $eco_gates {
    set master ${cell}_ASAP7_75t_L
    set points {}
    dict for {pin source} $inputs {
        lappend points [net_centre [source_net $source]]
    }
    if {[dict exists $eco_loads $gate]} {
        lappend points [centre [load_pin [dict get $eco_loads $gate]]]
    }
    set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]

    if {![dict exists $free $master] || [llength [dict get $free $master]] == 0} {
        error "no free $master left for $gate"
    }
    set best {}
    set best_distance {}
    foreach inst [dict get $free $master] {
        set box [$inst getBBox]
        set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $best]

    # Inputs from their tie nets to the functional nets. Spare gates are dont_touch, so
    # that no repair uses them, and are so again once connected.
    $best setDoNotTouch 0
    dict for {pin source} $inputs {
        set net [source_net $source]
        set iterm [$best findITerm $pin]
        move_pin $iterm $net
        lappend table [list [$best getName] $master $pin [$net getName]]
    }

    # Output on a new net, which takes over the load pin
    set output [odb::dbNet_create $block eco_$gate]
    $output setSigType SIGNAL
    foreach iterm [$best getITerms] {
        if {[$iterm isOutputSignal]} {
            move_pin $iterm $output
            lappend table [list [$best getName] $master [[$iterm getMTerm] getName] eco_$gate]
        }
    }
    $best setDoNotTouch 1
    dict set gate_nets $gate $output
    if {[dict exists $eco_loads $gate]} {
        move_pin [load_pin [dict get $eco_loads $gate]] $output
    }
    puts [format "eco: %-18s %-20s %-28s %6.1f um from the pins it joins" $gate $master [$best getName] \
        [expr {double($best_distance) / $dbu}]]
}

# Changed nets: new ones, those that lost a pin and those wired on M5 and below are routed
# again in full. A net with wiring above M5 that only gained pins keeps its wiring and gets
# a branch to the new pins, and one that lost a pin stops the stage.
set top_layer [[[ord::get_db] getTech] findLayer M5]
set full {}
set branch {}
foreach net [$block getNets] {
    set name [$net getName]
    set pins [net_pins $net]
    if {![dict exists $pins_before $name]} {
        lappend full $name
        continue
    }
    set before [dict get $pins_before $name]
    if {$pins eq $before} continue
    set lost [lmap pin $before { expr {$pin in $pins ? [continue] : $pin} }]
    set gained [lmap pin $pins { expr {$pin in $before ? [continue] : $pin} }]
    set above {}
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set itr [odb::new_dbWireShapeItr]
        set shape [odb::dbShape]
        odb::dbWireShapeItr_begin $itr $wire
        while {[odb::dbWireShapeItr_next $itr $shape]} {
            if {[$shape isVia]} continue
            set layer [$shape getTechLayer]
            if {[$layer getRoutingLevel] > [$top_layer getRoutingLevel]} {
                lappend above [$layer getName]
            }
        }
        odb::delete_dbWireShapeItr $itr
    }
    if {[llength $above] && [llength $lost]} {
        error "$name lost [join $lost] and has wiring on [lsort -unique $above], which must stay"
    }
    if {[llength $above]} {
        lappend branch [list $name $gained]
    } else {
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        lappend full $name
    }
}
puts "eco: [expr {[llength $eco_gates] / 3}] gates, [llength $table] spare pins, [llength $full] nets routed in full, [llength $branch] nets branched"

# Patch table, lists of the changed nets, and the database for routing
set file [open $out_dir/patch.tsv w]
puts $file "spare\tcell\tpin\tnet"
foreach row $table {
    puts $file [join $row \t]
}
close $file
set file [open $out_dir/full_nets.txt w]
puts $file [join $full \n]
close $file
set file [open $out_dir/branch_nets.txt w]
foreach entry $branch {
    puts $file [join $entry \t]
}
close $file
write_def $out_dir/patched.def
write_db $out_dir/patched.odb
