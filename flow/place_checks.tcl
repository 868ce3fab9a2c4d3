# Constraints, macros and supplies of a placed stage; any fault stops the run
source flow/stage.tcl
set stage $::env(FLOW_STAGE)
open_stage $stage

set block [ord::get_db_block]
set faults {}

# Every endpoint constrained
if {![check_setup -unconstrained_endpoints -verbose]} {
    lappend faults "unconstrained endpoints (listed above)"
}

# Macros fixed, inside the core, on the row and track grid, apart from each other
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
foreach macro $macros {
    set name [$macro getName]
    set box [$macro getBBox]
    if {[$macro getPlacementStatus] ni {FIRM LOCKED}} {
        lappend faults "macro $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "macro $name leaves the core"
    }
    lassign [$macro getOrigin] x y
    set dx [expr {[microns [expr {$x - [$core xMin]}]] / $grid_x}]
    set dy [expr {[microns [expr {$y - [$core yMin]}]] / $grid_y}]
    if {abs($dx - round($dx)) > 1e-3 || abs($dy - round($dy)) > 1e-3} {
        lappend faults "macro $name is off the macro grid"
    }
    foreach other $macros {
        if {$other eq $macro} continue
        set them [$other getBBox]
        if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
            lappend faults "macro $name overlaps [$other getName]"
        }
    }
}

# Every supply pin on its net, and each net's shapes joined to its pins
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        set want [dict get {POWER VDD GROUND VSS SIGNAL {} CLOCK {} ANALOG {} RESET {} TIEOFF {} SCAN {}} $type]
        if {$want eq ""} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ne $want} {
            lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is not on $want"
        }
    }
}
set legal [expr {$stage ni {7_global 8_stitch}}]
foreach net {VDD VSS} {
    set options [expr {$legal ? {} : {-floorplanning}}]
    if {[catch {check_power_grid -net $net {*}$options}]} {
        lappend faults "$net grid is not joined"
    }
}

if {[llength $faults]} {
    puts "place checks: [llength $faults] faults"
    foreach fault [lrange $faults 0 49] {
        puts "  $fault"
    }
    error "place checks failed on $stage"
}
puts "place checks: $stage clean ([llength $macros] macros)"
