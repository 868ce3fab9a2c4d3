# Flops to their scan twins, before placement
# ASAP7's scan flops have only QN, like the plain DFFHQN they replace, so every
# connection carries over and only SI and SE are new.
source flow/stage.tcl
open_stage 5_power

set block [ord::get_db_block]
set db [ord::get_db]

# scan_en reaches every SE pin
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

proc kept_out {name} {
    foreach pattern $::scan_keep_out {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

set swapped 0
set skipped {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(DFFHQNx\d)_ASAP7_75t_(\w+)$} $master_name -> base flavour]} continue
    set name [$inst getName]
    if {[kept_out $name]} {
        lappend skipped $name
        continue
    }
    set twin [$db findMaster [dict get $scan_twins $base]_ASAP7_75t_$flavour]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}
global_connect

puts "scan swap: $swapped flops swapped, [llength $skipped] kept out: [join $skipped { }]"
save_stage 6_scan
