# Scan chains stitched by location, one clock domain to a chain
source flow/stage.tcl
open_stage 7_global

set block [ord::get_db_block]

# Scan flops by domain
# Registers of the divided clocks also count as registers of clk_samp, their master,
# so clk_samp takes what no other clock claims.
set domain_of {}
foreach clock {clk_half clk_qtr hclk} {
    foreach register [all_registers -clock $clock -edge_triggered] {
        set name [[sta::sta_to_db_inst $register] getName]
        if {[dict exists $domain_of $name]} {
            error "scan stitch: $name is clocked by both [dict get $domain_of $name] and $clock"
        }
        dict set domain_of $name $clock
    }
}
set members {}
foreach clock $scan_domain_order {
    dict set members $clock {}
}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    set clock [expr {[dict exists $domain_of $name] ? [dict get $domain_of $name] : "clk_samp"}]
    dict lappend members $clock $inst
}

# Chains shared out by flop count, at least one for each domain that has flops
set total 0
dict for {clock flops} $members {
    incr total [llength $flops]
}
set shares {}
set remainders {}
set given 0
dict for {clock flops} $members {
    if {![llength $flops]} continue
    set exact [expr {double($scan_chains) * [llength $flops] / $total}]
    set count [expr {max(1, int($exact))}]
    dict set shares $clock $count
    dict set remainders $clock [expr {$exact - $count}]
    incr given $count
}
while {$given < $scan_chains} {
    set clock [lindex [lsort -real -decreasing -stride 2 -index 1 $remainders] 0]
    dict incr shares $clock
    dict set remainders $clock [expr {[dict get $remainders $clock] - 1}]
    incr given
}
while {$given > $scan_chains} {
    set clock [lindex [lsort -integer -decreasing -stride 2 -index 1 $shares] 0]
    dict incr shares $clock -1
    incr given -1
}

proc location_x {inst} {
    lindex [$inst getLocation] 0
}
proc location_y {inst} {
    lindex [$inst getLocation] 1
}

# Chains of one domain: vertical strips of equal count, each climbing its west half
# and coming back down its east half, so that both ends lie near the south scan pins.
set chains {}
dict for {clock count} $shares {
    set flops [lsort -integer -command {apply {{a b} {expr {[location_x $a] - [location_x $b]}}}} [dict get $members $clock]]
    set size [llength $flops]
    for {set strip 0} {$strip < $count} {incr strip} {
        set first [expr {$size * $strip / $count}]
        set last [expr {$size * ($strip + 1) / $count - 1}]
        set group [lrange $flops $first $last]
        set middle [expr {[llength $group] / 2}]
        set up [lsort -command {apply {{a b} {expr {[location_y $a] - [location_y $b]}}}} [lrange $group 0 [expr {$middle - 1}]]]
        set down [lsort -command {apply {{a b} {expr {[location_y $b] - [location_y $a]}}}} [lrange $group $middle end]]
        set order [concat $up $down]
        # A chain must not end on a synchronizer's first stage, whose output would then
        # reach scan_out as well as the second stage.
        if {[string match $scan_no_end [[lindex $order end] getName]]} {
            set order [concat [lrange $order 0 end-2] [lindex $order end] [lindex $order end-1]]
        }
        lappend chains [list $clock $order]
    }
}

# Chain numbers by domain in a fixed order, west to east within a domain. The hclk
# chain is always the last, which the functional constraints rely on.
set ordered {}
foreach clock $scan_domain_order {
    set own [lsearch -all -inline -index 0 $chains $clock]
    lappend ordered {*}[lsort -command {apply {{a b} {
        expr {[location_x [lindex $a 1 0]] - [location_x [lindex $b 1 0]]}
    }}} $own]
}
set chains $ordered
if {[lindex $chains end 0] ne "hclk"} {
    error "scan stitch: the last chain must hold the hclk flops"
}

# Connect scan_in -> SI .. QN -> SI .. QN -> scan_out
proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan stitch: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# The tie cell, and any buffers after it, that drove a scan output in the netlist
proc remove_dangling {net} {
    if {[llength [$net getBTerms]]} return
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
    }
    set inputs {}
    foreach iterm [$net getITerms] {
        set driver [$iterm getInst]
        foreach pin [$driver getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
                lappend inputs [$pin getNet]
            }
        }
        odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
    foreach input [lsort -unique $inputs] {
        remove_dangling $input
    }
}

set index 0
foreach chain $chains {
    lassign $chain clock flops
    set previous [port_net $block "scan_in\[$index\]"]
    foreach flop $flops {
        [$flop findITerm SI] connect $previous
        set previous [[$flop findITerm QN] getNet]
    }
    # The scan output leaves its tie cell and joins the last flop's QN.
    set output [$block findBTerm "scan_out\[$index\]"]
    set tied [$output getNet]
    $output disconnect
    $output connect $previous
    if {$tied ne "NULL"} {
        remove_dangling $tied
    }
    puts [format "scan stitch: chain %2d %-8s %4d flops" $index $clock [llength $flops]]
    incr index
}

save_stage 8_stitch
write_def $flow_dir/8_stitch.def
