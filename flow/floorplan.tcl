# Die and core of the frozen outline
source flow/stage.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_libraries
read_verilog $netlist
link_design $design
read_sdc $func_sdc

# Cell and macro area
set block [ord::get_db_block]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}

set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

puts [format "floorplan: cells and macros %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um, starting utilisation %.1f%%" \
    $cell_area $core_width $core_height $die_width $die_height [expr {100 * $cell_area / ($core_width * $core_height)}]]
save_stage 1_floorplan
