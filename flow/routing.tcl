# Routing resources

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment

# Hold back M6 over the staging macros
# Only M6 crosses a staging column over its macros, so part of its capacity
# there is withheld to push the crossings into the channels between rows,
# where M2 and M4 cross too.
set staging_cell [[ord::get_db] findMaster $staging_master]
set macro_width [ord::dbu_to_microns [$staging_cell getWidth]]
set macro_height [ord::dbu_to_microns [$staging_cell getHeight]]
foreach x $staging_columns {
    for {set row 0} {$row < 5} {incr row} {
        set y [expr {$staging_bottom + $row * $staging_row_pitch}]
        set_global_routing_region_adjustment [list $x $y [expr {$x + $macro_width}] [expr {$y + $macro_height}]] \
            -layer M6 -adjustment $staging_m6_adjustment
    }
}
