# Deskew register files in a centre column, record SRAMs in the north-east
source flow/stage.tcl
open_stage 2_pins

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]

proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [$inst getName]
        }
    }
    lsort -dictionary $found
}

proc snap_down {value origin step} {
    expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}
}

proc put_macro {name x y orientation} {
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
    puts [format "macros: %s at %.3f %.3f %s" $name $x $y $orientation]
}

set deskew [macros_of fakeregfile_128x64]
set records [macros_of $record_macro]
if {[llength $deskew] != 3 || [llength $records] != $record_count} {
    error "macros: expected 3 deskew and $record_count record SRAMs, found [llength $deskew] and [llength $records]"
}
set deskew_master [[ord::get_db] findMaster fakeregfile_128x64]
set record_master [[ord::get_db] findMaster $record_macro]
set deskew_width [microns [$deskew_master getWidth]]
set deskew_height [microns [$deskew_master getHeight]]
set record_width [microns [$record_master getWidth]]
set record_height [microns [$record_master getHeight]]

# Record SRAMs: two columns against the north and east core edges, each stacked down
# from the north edge, pins west. The east column's pins face the channel, where its
# drivers sit.
set east_x [snap_down [expr {$core_right - $record_width}] $core_left $grid_x]
set west_x [snap_down [expr {$east_x - $macro_channel - $record_width}] $core_left $grid_x]
set column_count [expr {$record_count / 2}]
set column_records $records
foreach x [list $west_x $east_x] {
    set y $core_top
    foreach name [lrange $column_records 0 [expr {$column_count - 1}]] {
        set y [snap_down [expr {$y - $record_height}] $core_bottom $grid_y]
        put_macro $name $x $y $record_orientation
    }
    set column_records [lrange $column_records $column_count end]
}

# Deskew register files: one per trio band, trio 0 south, in a column at the centre
# unless that would leave less than a channel to the record SRAMs.
set centre_x [expr {($core_left + $core_right - $deskew_width) / 2}]
set deskew_x [snap_down [expr {min($centre_x, $west_x - $macro_channel - $deskew_width)}] $core_left $grid_x]
set band_height [expr {($core_top - $core_bottom) / 3}]
foreach name $deskew trio {0 1 2} {
    set y [expr {$core_bottom + ($trio + 0.5) * $band_height - $deskew_height / 2}]
    put_macro $name $deskew_x [snap_down $y $core_bottom $grid_y] $deskew_orientation
}

save_stage 3_macros
