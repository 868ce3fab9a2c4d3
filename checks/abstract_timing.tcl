# Boundary slacks at one corner, of the routed block or of its Liberty view in a wrapper
source flow/stage.tcl
set_thread_count $::env(VIEWS_THREADS)
set side $::env(ABSTRACT_SIDE)
set corner $::env(ABSTRACT_CORNER)
set out_dir $::env(ABSTRACT_DIR)
file mkdir $out_dir

# Setup at SS, hold at FF
set libraries [dict get [list ss $slow_libs ff $fast_libs] $corner]
set path_delay [dict get {ss max ff min} $corner]

if {$side eq "flat"} {
    set ::clock_tree_built 1
    foreach lib [concat $libraries $macro_libs] {
        read_liberty $lib
    }
    read_db $flow_dir/15_final.odb
    read_spef $::env(VIEWS_DIR)/ozona_trg.spef
    read_sdc $func_sdc
    set_propagated_clock [all_clocks]

    # Constraints and clock roots for the wrapper: a generated clock hangs on the port
    # of the clock that reaches the flops behind it.
    write_sdc -map_hpins $out_dir/func.sdc
    set roots [open $out_dir/clocks.tsv w]
    puts $roots "clock\troot\tmaster\tperiod_ps\trise_ps\tfall_ps"
    foreach clock [all_clocks] {
        set master [get_name $clock]
        if {[$clock is_generated]} {
            set masters {}
            foreach pin [get_fanin -to [get_property $clock sources] -startpoints_only] {
                foreach found [get_property $pin clocks] {
                    if {![$found is_generated]} {
                        dict set masters [get_name $found] 1
                    }
                }
            }
            if {[dict size $masters] != 1} {
                error "generated clock [get_name $clock] has masters {[dict keys $masters]}, not one"
            }
            set master [dict keys $masters]
        }
        set root [get_full_name [get_property [get_clocks $master] sources]]
        lassign [$clock waveform] rise fall
        puts $roots [join [list [get_name $clock] $root $master [sta::time_sta_ui [$clock period]] \
            [sta::time_sta_ui $rise] [sta::time_sta_ui $fall]] \t]
    }
    close $roots
} else {
    # The kit's cells for the port drivers of the constraints
    foreach lib $libraries {
        read_liberty $lib
    }
    read_liberty $::env(ABSTRACT_LIBERTY)
    read_verilog $::env(ABSTRACT_NETLIST)
    link_design ozona_trg_wrapper
    read_sdc $::env(ABSTRACT_SDC)
}

# Interfaces by port. The clocks, resets and mode pins belong to none.
set interfaces {
    sample_bus    in  {samp_data[*] samp_valid}
    div_sync      in  {div_sync}
    ahb_in        in  {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}
    ahb_out       out {hreadyout hresp hrdata[*]}
    trigger       out {trig_valid trig_pos[*] trig_src[*]}
    record_out    out {rec_valid rec_data[*]}
    record_ready  in  {rec_ready}
    scan_in       in  {scan_in[*]}
    scan_out      out {scan_out[*]}
}
set untimed {clk_samp hclk rst_n hresetn test_mode scan_en}

set listed $untimed
foreach {name direction patterns} $interfaces {
    foreach port [get_ports $patterns] {
        lappend listed [get_full_name $port]
    }
}
foreach port [concat [all_inputs] [all_outputs]] {
    if {[get_full_name $port] ni $listed} {
        error "port [get_full_name $port] belongs to no interface"
    }
}

# Worst path of every port and clock pair. The model side times only the pairs that
# the flat side found, because the view relates every arc to its clock pin and so
# cannot tell which of the clocks on that pin launches or captures.
if {$side eq "model"} {
    set pairs {}
    set flat [open $::env(ABSTRACT_PAIRS)]
    gets $flat
    while {[gets $flat line] >= 0} {
        lassign [split $line \t] interface port launch capture
        if {$launch ne "none"} {
            dict lappend pairs $port [list $launch $capture]
        }
    }
    close $flat
}

# Startpoint, endpoint, clocks, slack and reconvergence credit of each reported path
proc path_fields {text} {
    set found {}
    set pending ""
    foreach line [split $text \n] {
        if {[regexp {^(Startpoint|Endpoint): (\S+)(.*)$} $line -> which name rest]} {
            set pending [expr {$which eq "Startpoint" ? "launch" : "capture"}]
            set [expr {$which eq "Startpoint" ? "start" : "end"}] $name
            set line $rest
        }
        if {$pending ne "" && [regexp {clocked by (\S+)\)} $line -> clock]} {
            set $pending $clock
            set pending ""
        }
        if {[regexp {^ +(-?[0-9.]+) +-?[0-9.]+ +clock reconvergence pessimism} $line -> value]} {
            set crpr $value
        }
        if {[regexp {^ +(-?[0-9.]+) +slack \((MET|VIOLATED)\)} $line -> slack]} {
            if {![info exists crpr]} {
                set crpr 0.000
            }
            lappend found [list $start $end $launch $capture $slack $crpr]
            unset -nocomplain start end launch capture crpr
        }
    }
    if {[regexp -all -line {^Startpoint: } $text] != [llength $found]} {
        error "could not read every path of the report:\n$text"
    }
    return $found
}

set report [open $out_dir/slacks.tsv w]
puts $report "interface\tport\tlaunch\tcapture\tslack_ps\tcrpr_ps\tstartpoint\tendpoint"
foreach {name direction patterns} $interfaces {
    foreach port [get_ports $patterns] {
        set port_name [get_full_name $port]
        if {$side eq "flat"} {
            set others [lmap clock [all_clocks] { get_name $clock }]
        } else {
            set others {}
            foreach pair [expr {[dict exists $pairs $port_name] ? [dict get $pairs $port_name] : {}}] {
                lappend others [lindex $pair [expr {$direction eq "in" ? 1 : 0}]]
            }
        }
        set queries {}
        foreach other $others {
            if {$direction eq "in"} {
                lappend queries [list -from $port -to [get_clocks $other]]
            } else {
                lappend queries [list -from [get_clocks $other] -to $port]
            }
        }
        set paths 0
        foreach query $queries {
            with_output_to_variable text {
                report_checks {*}$query -path_delay $path_delay -format full -digits 3
            }
            foreach path [path_fields $text] {
                lassign $path start end launch capture slack crpr
                puts $report [join [list $name $port_name $launch $capture $slack $crpr $start $end] \t]
                incr paths
            }
        }
        if {!$paths} {
            puts $report [join [list $name $port_name none none - - - -] \t]
        }
    }
}
close $report
