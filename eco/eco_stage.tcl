# Shared steps of the ECO stages: the nets that an edit touches, and placement with
# every cell of the start held where it stands
source flow/stage.tcl

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

# Nets and cells before an edit
proc take_snapshot {} {
    set block [ord::get_db_block]
    set ::snapshot_nets [dict create]
    foreach net [$block getNets] {
        dict set ::snapshot_nets [$net getName] [net_pins $net]
    }
    set ::snapshot_insts [dict create]
    foreach inst [$block getInsts] {
        dict set ::snapshot_insts [$inst getName] \
            [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
    }
}

proc new_insts {} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $::snapshot_insts [$inst getName]]} {
            lappend names [$inst getName]
        }
    }
    return $names
}

proc removed_insts {} {
    set block [ord::get_db_block]
    set names {}
    dict for {name place} $::snapshot_insts {
        if {[$block findInst $name] eq "NULL"} {
            lappend names $name
        }
    }
    return $names
}

proc moved_insts {} {
    set block [ord::get_db_block]
    set names {}
    dict for {name place} $::snapshot_insts {
        set inst [$block findInst $name]
        if {$inst ne "NULL" && [list [$inst getLocation] [$inst getOrient]] ne [lrange $place 0 1]} {
            lappend names $name
        }
    }
    return $names
}

proc resized_insts {} {
    set block [ord::get_db_block]
    set names {}
    dict for {name place} $::snapshot_insts {
        set inst [$block findInst $name]
        if {$inst ne "NULL" && [[$inst getMaster] getName] ne [lindex $place 2]} {
            lappend names $name
        }
    }
    return $names
}

# Signal nets that are new, or whose pins changed or moved since the snapshot
proc touched_nets {} {
    set moved [dict create]
    foreach name [concat [new_insts] [moved_insts] [resized_insts]] {
        dict set moved $name 1
    }
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK}} continue
        set name [$net getName]
        set pins [net_pins $net]
        if {![dict exists $::snapshot_nets $name] || [dict get $::snapshot_nets $name] ne $pins} {
            lappend nets $net
            continue
        }
        foreach pin $pins {
            if {[dict exists $moved [lindex [split $pin /] 0]]} {
                lappend nets $net
                break
            }
        }
    }
    return $nets
}

# Detailed placement that moves only the cells added since the snapshot. Every other
# placed cell is held FIRM for the legaliser and set back to PLACED afterwards.
proc place_new_cells {} {
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $::snapshot_insts [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus FIRM
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    set moved [moved_insts]
    if {[llength $moved]} {
        error "placement moved [llength $moved] cells of the start, such as [lrange $moved 0 4]"
    }
}

# Wires of the touched nets go, so that the router lays them again from the new guides
proc clear_wires {nets} {
    set cleared 0
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr cleared
        }
    }
    return $cleared
}

proc route_touched {report} {
    lassign [split $::signal_layers -] bottom_layer top_layer
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -output_drc $report -verbose 1
}

proc report_slack {label} {
    puts [format "%s: worst setup %.2f ps, worst hold %.2f ps" $label [worst_slack -max] [worst_slack -min]]
}
