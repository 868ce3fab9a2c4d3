# Rows cut around the macros, then taps and end caps
source flow/stage.tcl
open_stage 3_macros

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# Clock divider beside the clock pins
# The divided clocks start one flop and one mux after the clk_samp pin, so these cells
# sit in the top row right under it, stepped past any tap in the way.
set block [ord::get_db_block]
set pin_box [[$block findBTerm clk_samp] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set top_row [lindex [lsort -integer -decreasing -command {apply {{a b} {
    expr {[lindex [$a getOrigin] 1] - [lindex [$b getOrigin] 1]}
}}} [$block getRows]] 0]
foreach row [$block getRows] {
    lassign [$row getOrigin] row_x row_y
    set box [$row getBBox]
    if {$row_y == [lindex [$top_row getOrigin] 1] && [$box xMin] <= $pin_x && $pin_x < [$box xMax]} {
        set top_row $row
    }
}
lassign [$top_row getOrigin] row_x y
set site_width [[$top_row getSite] getWidth]
set x [expr {$row_x + ($pin_x - $row_x) / $site_width * $site_width}]
set taken [lmap inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE" || [[$inst getBBox] yMin] != $y} continue
    list [[$inst getBBox] xMin] [[$inst getBBox] xMax]
}]
foreach name $divider_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "taps: no divider cell $name"
    }
    set width [[$inst getMaster] getWidth]
    foreach span [lsort -integer -index 0 $taken] {
        lassign $span low high
        if {$x < $high && $low < $x + $width} {
            set x $high
        }
    }
    $inst setOrient [$top_row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set x [expr {$x + $width}]
}

save_stage 4_taps
