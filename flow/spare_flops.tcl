# Spare scan flops and their tie cells, in the slots held since global placement
set block [ord::get_db_block]
set db [ord::get_db]

# Slots of the record that are still empty
set slots {}
set file [open $flow_dir/spares.tsv]
gets $file
while {[gets $file line] >= 0} {
    lassign [split $line \t] name master x y orient group
    if {[$block findInst $name] ne "NULL"} continue
    dict lappend slots $group [list $name $master $x $y $orient]
}
close $file

# The flops are not dont_touch, because the tree builder stops on a dont_touch
# flop (ODB-0370) even though its clock pin is on no clock net.
set orients {N R0 FS MX FN MY S R180}
set held {}
set flops 0
dict for {group entries} $slots {
    lassign [lindex $entries 0] - - x y
    set found 0
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {[$box yMin] == $y && [$box xMin] <= $x && $x < [$box xMax]} {
            odb::dbBlockage_destroy $blockage
            incr found
        }
    }
    # Only the held row may be empty: a gate of the record missing by now is an error.
    set stray [lsearch -all -inline -not -index 3 $entries $y]
    if {$found != 1 || [llength $stray]} {
        error "spares: group $group has [llength $stray] cells off its held row and $found blockages on it"
    }

    set ties {}
    set input 0
    foreach entry $entries {
        lassign $entry name master_name x y orient
        set master [$db findMaster $master_name]
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient [dict get $orients $orient]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
            set iterm [$inst findITerm [$mterm getName]]
            if {[$mterm getIoType] eq "OUTPUT" && $master_name eq $spare_tie} {
                set net [odb::dbNet_create $block "${spare_prefix}${group}_tie_[regsub {.*_} $name {}]"]
                $iterm connect $net
                lappend ties $net
                lappend held $inst $net
            } elseif {[$mterm getIoType] eq "INPUT"} {
                $iterm connect [lindex $ties [expr {$input % [llength $ties]}]]
                incr input
            }
        }
        if {[$master isSequential]} {
            incr flops
        }
    }
}

global_connect
foreach object $held {
    $object setDoNotTouch 1
}
puts "spares: $flops flops in [dict size $slots] groups, clock, data and scan pins tied low"
