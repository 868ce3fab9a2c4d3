# Paths between the clocks at one corner, with and without the timing exceptions, for checks/crossings.py
source checks/corner.tcl
open_corner_stage

# Exceptions are recorded while the constraints are read and applied only after the
# crossings have been timed without them, so that a crossing that an exception removes
# still shows how many endpoints it had.
set exception_commands {set_false_path set_multicycle_path set_max_delay set_min_delay set_clock_groups}
set exceptions {}
foreach command $exception_commands {
    rename ::$command ::sdc_$command
    proc ::$command {args} "lappend ::exceptions \[list $command \$args\]"
}
read_corner_constraints
foreach command $exception_commands {
    rename ::$command {}
    rename ::sdc_$command ::$command
}
set session [open $out_dir/session.txt w]
puts $session [describe_session]
close $session
puts "crossings: [describe_session], [llength $exceptions] exceptions"

set synchronous {clk_samp clk_half clk_qtr}
set bridge {hclk clk_qtr}
set side [expr {$corner eq "slow" ? "max" : "min"}]
set clock_names [lmap clock [all_clocks] { get_name $clock }]
foreach name [concat $synchronous $bridge] {
    if {$name ni $clock_names} {
        error "clock $name is not declared in $check_sdc"
    }
}

# Worst path to each endpoint: {endpoint {slack startpoint kind pin}}
proc path_ends {from to} {
    set found {}
    foreach end [find_timing_paths -from $from -to $to -path_delay $::side -group_path_count 10000000 \
            -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set endpoint [get_full_name [get_property $end endpoint]]
        set slack [get_property $end slack]
        if {[$end is_path_delay]} {
            set kind path_delay
        } elseif {[$end is_output_delay]} {
            set kind output
        } elseif {[$end is_gated_clock]} {
            set kind gating
        } else {
            set kind check
        }
        if {![dict exists $found $endpoint] || $slack < [lindex [dict get $found $endpoint] 0]} {
            dict set found $endpoint [list $slack [get_full_name [get_property $end startpoint]] $kind \
                [get_property $end endpoint]]
        }
    }
    return $found
}

# Register clock pins by clock. all_registers -clock keeps the divided clocks' registers
# under clk_samp too, since it counts the master, so each pin's own clocks decide.
set registers_of {}
foreach pin [all_registers -clock_pins] {
    foreach clock [get_property $pin clocks] {
        dict lappend registers_of [get_name $clock] $pin
    }
}

proc clock_registers {clock} {
    if {![dict exists $::registers_of $clock]} {
        return {}
    }
    dict get $::registers_of $clock
}

# One line for each launch and capture clock: all endpoints, and those reached from registers
proc time_pairs {phase pairs channel} {
    foreach {launch capture} $pairs {
        set ends [path_ends [get_clocks $launch] [get_clocks $capture]]
        set from_registers {}
        if {[llength [clock_registers $launch]]} {
            dict for {endpoint values} [path_ends [clock_registers $launch] [get_clocks $capture]] {
                if {[lindex $values 2] ne "output"} {
                    dict set from_registers $endpoint $values
                }
            }
        }
        set kinds {}
        set worst ""
        dict for {endpoint values} $ends {
            lassign $values slack start kind
            dict incr kinds $kind
            if {$worst eq "" || $slack < [lindex $worst 0]} {
                set worst [list $slack $start $endpoint]
            }
        }
        if {$worst eq ""} {
            set worst {{} {} {}}
        }
        set register_worst ""
        dict for {endpoint values} $from_registers {
            lassign $values slack start
            if {$register_worst eq "" || $slack < [lindex $register_worst 0]} {
                set register_worst [list $slack $start $endpoint]
            }
        }
        if {$register_worst eq ""} {
            set register_worst {{} {} {}}
        }
        set kind_counts [join [lmap {kind count} $kinds { string cat $kind : $count }] ,]
        puts $channel [join [list $phase $launch $capture $::side [dict size $ends] [dict size $from_registers] \
            {*}$worst {*}$register_worst $kind_counts] \t]
    }
}

set synchronous_pairs {}
foreach launch $synchronous {
    foreach capture $synchronous {
        lappend synchronous_pairs $launch $capture
    }
}
set bridge_pairs [list hclk clk_qtr clk_qtr hclk]

set pairs_file [open $out_dir/pairs.tsv w]
puts $pairs_file [join {phase launch capture side endpoints from_registers worst_slack worst_start worst_end
    register_slack register_start register_end kinds} \t]
time_pairs bare $synchronous_pairs $pairs_file

# Clock pairs that each exception names, read before it is applied
proc object_words {words} {
    lmap word $words {
        if {[llength $word] && [sta::is_object [lindex $word 0]]} {
            lmap object $word { string cat [sta::object_type $object] : [get_full_name $object] }
        } else {
            set word
        }
    }
}

proc clocks_of {objects role} {
    set names {}
    set others {}
    foreach object $objects {
        if {[sta::is_object $object]} {
            if {[sta::object_type $object] eq "Clock"} {
                lappend names [get_name $object]
            } else {
                lappend others $object
            }
        } elseif {[llength [get_clocks -quiet $object]]} {
            lappend names {*}[lmap clock [get_clocks $object] { get_name $clock }]
        } else {
            lappend others $object
        }
    }
    # Pins, ports and cells name their clocks through the paths that start or end there.
    if {[llength $others]} {
        set option [expr {$role eq "from" ? "-from" : "-to"}]
        foreach end [find_timing_paths $option $others -path_delay min_max -group_path_count 1000000 \
                -endpoint_path_count 16] {
            set clock [get_property $end [expr {$role eq "from" ? "startpoint_clock" : "endpoint_clock"}]]
            if {$clock ne "" && $clock ne "NULL"} {
                lappend names [get_name $clock]
            }
        }
    }
    lsort -unique $names
}

set exceptions_file [open $out_dir/exceptions.tsv w]
puts $exceptions_file [join {index command sides pairs through words} \t]
set index 0
foreach exception $exceptions {
    lassign $exception command words
    incr index
    set sides {}
    set from $clock_names
    set to $clock_names
    set through {}
    set groups {}
    set rest $words
    while {[llength $rest]} {
        set rest [lassign $rest word]
        switch -- $word {
            -setup - -hold { lappend sides [string range $word 1 end] }
            -from - -rise_from - -fall_from { set rest [lassign $rest objects]; set from [clocks_of $objects from] }
            -to - -rise_to - -fall_to { set rest [lassign $rest objects]; set to [clocks_of $objects to] }
            -through - -rise_through - -fall_through { set rest [lassign $rest objects]; lappend through {*}[object_words $objects] }
            -group { set rest [lassign $rest objects]; lappend groups [clocks_of $objects from] }
            -name - -comment { set rest [lrange $rest 1 end] }
        }
    }
    set pairs {}
    foreach launch $from {
        foreach capture $to {
            lappend pairs $launch>$capture
        }
    }
    # Clock groups part each group from the others
    if {$command eq "set_clock_groups"} {
        if {[llength $groups] == 1} {
            lappend groups [lmap name $clock_names { expr {$name in [lindex $groups 0] ? [continue] : $name} }]
        }
        set pairs {}
        foreach group $groups {
            foreach other $groups {
                if {$other eq $group} continue
                foreach launch $group {
                    foreach capture $other {
                        lappend pairs $launch>$capture
                    }
                }
            }
        }
    }
    if {$command eq "set_max_delay"} {
        set sides setup
    } elseif {$command eq "set_min_delay"} {
        set sides hold
    } elseif {![llength $sides]} {
        set sides {setup hold}
    }
    puts $exceptions_file [join [list $index $command [join $sides ,] [join [lsort -unique $pairs] ,] \
        [join $through ,] [object_words $words]] \t]
}
close $exceptions_file

# The crossings as constrained
foreach exception $exceptions {
    lassign $exception command words
    $command {*}$words
}
time_pairs constrained [concat $synchronous_pairs $bridge_pairs] $pairs_file
close $pairs_file

# Clock pins that no clock reaches, and data pins that nothing times
check_setup -verbose -no_clock -unconstrained_endpoints -generated_clocks -multiple_clock > $out_dir/check_setup.txt

# Bridge capture registers and the register inputs behind them. The flops have inverted
# outputs, so the search goes on through buffers and inverters.
proc registers_behind {instance} {
    set found {}
    set work [list $instance]
    set seen {}
    while {[llength $work]} {
        set work [lassign $work current]
        foreach output [get_pins -of_objects $current -filter "direction == output"] {
            foreach load [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
                set cell [$load instance]
                set name [get_full_name $cell]
                # Every register pin counts: the next stage can take the net on its scan
                # input and again on its D input behind an inverter.
                if {[dict exists $::register_cells $name]} {
                    lappend found [get_full_name $load]
                    continue
                }
                if {[dict exists $seen $name]} continue
                dict set seen $name 1
                if {[llength [get_pins -of_objects $cell -filter "direction == input"]] == 1} {
                    lappend work $cell
                }
            }
        }
    }
    return $found
}

set register_cells {}
foreach cell [all_registers -cells] {
    dict set register_cells [get_full_name $cell] 1
}

set bridge_file [open $out_dir/bridge.tsv w]
puts $bridge_file [join {launch capture endpoint slack startpoint kind loads} \t]
foreach {launch capture} $bridge_pairs {
    dict for {endpoint values} [path_ends [get_clocks $launch] [get_clocks $capture]] {
        lassign $values slack start kind pin
        set loads {}
        if {$kind ne "output"} {
            set loads [registers_behind [$pin instance]]
        }
        puts $bridge_file [join [list $launch $capture $endpoint $slack $start $kind [join $loads ,]] \t]
    }
}
close $bridge_file
puts "crossings: wrote $out_dir/pairs.tsv, exceptions.tsv, bridge.tsv and check_setup.txt"
