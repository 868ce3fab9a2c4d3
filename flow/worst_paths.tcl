# Worst paths of the final layout with the sign-off's extracted parasitics, one mode and corner
# a session: setup at SS by clock pair, interface and SRAM, hold at FF
source flow/stage.tcl
set corner $::env(PATHS_CORNER)
set mode $::env(PATHS_MODE)
set out [open $::env(PATHS_OUT) w]

set ::clock_tree_built 1
foreach lib [concat [dict get [list SS $slow_libs FF $fast_libs] $corner] $macro_libs] {
    read_liberty $lib
}
read_db $flow_dir/15_final.odb
read_spef $::env(PATHS_SPEF)
read_sdc [dict get [list func $func_sdc shift $shift_sdc] $mode]
set_propagated_clock [all_clocks]

# The worst of the paths that the filters give, whatever its path group; with registers_only,
# the worst whose start and end are not ports
proc worst {title side args} {
    set registers_only [expr {[lindex $args 0] eq "registers_only"}]
    if {$registers_only} {
        set args [lrange $args 1 end]
    }
    set ends [find_timing_paths -path_delay $side -group_path_count 1000 -endpoint_path_count 1 \
        -sort_by_slack {*}$args]
    set chosen ""
    foreach end $ends {
        set start [get_property $end startpoint]
        set finish [get_property $end endpoint]
        if {!$registers_only || (![$start is_top_level_port] && ![$finish is_top_level_port])} {
            set chosen $end
            break
        }
    }
    if {$chosen eq ""} {
        puts $::out "== $title: no path"
        return
    }
    puts $::out "== $title"
    with_output_to_variable text {
        sta::report_path_ends [list $chosen]
    }
    puts $::out $text
}

if {$corner eq "SS" && $mode eq "func"} {
    set clocks {clk_samp clk_half clk_qtr}
    foreach launch $clocks {
        foreach capture $clocks {
            worst "$launch to $capture" max registers_only -from [get_clocks $launch] \
                -to [get_clocks $capture]
        }
    }
    worst "hclk to clk_qtr" max registers_only -from [get_clocks hclk] -to [get_clocks clk_qtr]
    worst "clk_qtr to hclk" max registers_only -from [get_clocks clk_qtr] -to [get_clocks hclk]
    worst "sample bus in" max -from [get_ports {samp_data[*] samp_valid}]
    worst "div_sync in" max -from [get_ports div_sync]
    worst "AHB in" max -from [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
    worst "AHB out" max -to [get_ports {hreadyout hresp hrdata[*]}]
    worst "trigger and records out" max -to [get_ports {trig_valid trig_pos[*] trig_src[*] rec_valid rec_data[*]}]
    worst "rec_ready in" max -from [get_ports rec_ready]
}

# SRAM data, address and enable pins by macro, without the clocks
set sram_inputs {}
set sram_outputs {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set master [[$inst getMaster] getName]
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        if {[$iterm isOutputSignal]} {
            dict lappend sram_outputs $master $pin
        } elseif {[$iterm isInputSignal]} {
            dict lappend sram_inputs $master $pin
        }
    }
}

foreach master [lsort [dict keys $sram_inputs]] {
    if {$corner eq "SS" && $mode eq "func"} {
        worst "from a $master output" max -through [dict get $sram_outputs $master]
        worst "into a $master input" max -to [dict get $sram_inputs $master]
    } else {
        worst "$mode hold into a $master input" min -to [dict get $sram_inputs $master]
    }
}
if {$corner ne "SS" || $mode ne "func"} {
    worst "$mode hold" min
}
close $out
