# Routing of release 2.1's changed nets on M5 and below, in a scratch session from the
# patched DEF. Every other net is made special, its wiring turned into special wiring, so
# that the router sees it as fixed and cannot move it. A net with wiring above M5 that only
# gained pins keeps its wiring too: the new pins and its old pin nearest to them go on a
# branch net, which owns the old wiring in this session and which the splice adds to the
# net. The router reports the old wiring against the net's other pins, which stay on the
# held net; those reports name a branch and its own net. Only the changed nets' and
# branches' new wiring is taken from this session.
source flow/settings.tcl
set_thread_count $threads

set eco_dir $::env(ECO_OUT)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $eco_dir/patched.def
set block [ord::get_db_block]

proc read_lines {path} {
    set file [open $path]
    set lines [split [string trim [read $file]] \n]
    close $file
    return $lines
}

# Wiring of a net moved to special wiring of a net, the same or another
proc hold_wiring {net owner} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0
    }
    set swire [odb::dbSWire_create $owner ROUTED]
    set itr [odb::new_dbWireShapeItr]
    set shape [odb::dbShape]
    set count 0
    odb::dbWireShapeItr_begin $itr $wire
    while {[odb::dbWireShapeItr_next $itr $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            odb::dbSBox_create $swire $via $x $y NONE
        } else {
            odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr count
    }
    odb::delete_dbWireShapeItr $itr
    odb::dbWire_destroy $wire
    return $count
}

set full [dict create]
foreach name [read_lines $eco_dir/full_nets.txt] {
    dict set full $name 1
}

# Branches
set branches [dict create]
foreach line [read_lines $eco_dir/branch_nets.txt] {
    lassign [split $line \t] name gained
    set net [$block findNet $name]
    set branch [odb::dbNet_create $block eco_branch_[dict size $branches]]
    $branch setSigType SIGNAL
    set xs {}
    set ys {}
    foreach pin $gained {
        set cut [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$cut - 1}]]]
        set iterm [$inst findITerm [string range $pin [expr {$cut + 1}] end]]
        $iterm disconnect
        $iterm connect $branch
        set box [$inst getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set nearest {}
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
            set nearest $iterm
            set nearest_distance $distance
        }
    }
    $nearest disconnect
    $nearest connect $branch
    hold_wiring $net $branch
    $net setSpecial
    dict set branches [$branch getName] $name
}

# Every other net held
set held 0
set shapes 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $full [$net getName]] || [dict exists $branches [$net getName]]} continue
    incr shapes [hold_wiring $net $net]
    $net setSpecial
    incr held
}
puts "eco route: $held nets held with $shapes shapes, [dict size $full] routed in full, [dict size $branches] branches"

set file [open $eco_dir/branches.txt w]
dict for {branch name} $branches {
    puts $file "$branch\t$name"
}
close $file

# Changed nets and branches on M5 and below
set bottom_layer [lindex [split $signal_layers -] 0]
set_routing_layers -signal $bottom_layer-M5
global_route -verbose
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer M5 \
    -output_drc $eco_dir/route_drc.rpt -verbose 1
write_def $eco_dir/routed.def
