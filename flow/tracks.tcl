# Routing tracks

# Lay tracks at the LEF pitch of each layer
# The first track sits half a minimum width from the origin, which puts
# M1 and M3 on the cell pins and M4 on the register files' pins.
set tech [ord::get_db_tech]
foreach name {M1 M3 M4 M5 M6 M7 M8} {
    set layer [$tech findLayer $name]
    set pitch [ord::dbu_to_microns [$layer getPitch]]
    set offset [expr {[ord::dbu_to_microns [$layer getWidth]] / 2.0}]
    make_tracks $name -x_pitch $pitch -x_offset $offset -y_pitch $pitch -y_offset $offset
}

# Lay M2 tracks row by row
# M2 carries the rails on the row edges, so each row gets its own six
# tracks at the first-and-last pitch of the LEF rule, plus one on the rail.
set m2 [$tech findLayer M2]
set m2_pitch [ord::dbu_to_microns [$m2 getPitch]]
set m2_edge_pitch 0.045
set m2_tracks_in_row [expr {int(round(($row_height - 2 * $m2_edge_pitch) / $m2_pitch)) + 1}]
make_tracks M2 -x_pitch $m2_pitch -x_offset [expr {[ord::dbu_to_microns [$m2 getWidth]] / 2.0}] \
    -y_pitch $row_height -y_offset $row_height
set m2_grid [[ord::get_db_block] findTrackGrid $m2]
set die_height_dbu [[[ord::get_db_block] getDieArea] dy]
set row_dbu [ord::microns_to_dbu $row_height]
for {set track 0} {$track < $m2_tracks_in_row} {incr track} {
    set origin [ord::microns_to_dbu [expr {$m2_edge_pitch + $track * $m2_pitch}]]
    $m2_grid addGridPatternY $origin [expr {($die_height_dbu - $origin) / $row_dbu + 1}] $row_dbu
}
