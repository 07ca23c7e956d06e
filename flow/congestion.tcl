# Congestion figures

set block [ord::get_db_block]
if {![info exists congestion_stage]} {
    set congestion_stage congestion
}
set report_file $layout_dir/$congestion_stage.rpt

# Route globally and keep the router's table of layers
# A stage that must end without overflow sets congestion_route_options
# without -allow_congestion.
if {![info exists congestion_route_options]} {
    set congestion_route_options -allow_congestion
}
tee -variable route_log [list global_route {*}$congestion_route_options -verbose \
    -congestion_report_file $layout_dir/${congestion_stage}_overflow.rpt]

# Read the overflow of the last round
# Edges over the capacity that the layer adjustments leave still have free
# tracks. Edges short of tracks are overflow that detailed routing cannot
# take.
set short_edges ""
set adjusted_edges 0
foreach line [split $route_log "\n"] {
    regexp {(\d+) edges short of tracks} $line -> short_edges
    regexp {(\d+) gcell edges exceed the adjusted capacity} $line -> adjusted_edges
}
if {$short_edges eq ""} {
    error "the global route gave no overflow count"
}
set overflow_line "Overflow: $short_edges gcell edges short of tracks, $adjusted_edges over the adjusted capacity with free tracks"
puts "congestion: $overflow_line"

set table {}
set in_table 0
foreach line [split $route_log "\n"] {
    if {[string match "*Final congestion report*" $line]} {
        set in_table 1
        continue
    }
    if {$in_table} {
        lappend table $line
        if {[string match "Total*" $line]} {
            break
        }
    }
}
if {[llength $table] == 0} {
    error "the global route gave no table of layers"
}

# Count free M6 tracks
# A track under an M6 strap of the grid, or within a spacing of it, is
# not free for signals.
set m6 [[ord::get_db_tech] findLayer M6]
set spacing [$m6 getSpacing]
set straps {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M6"} {
                lappend straps [list [expr {[$wire yMin] - $spacing}] [expr {[$wire yMax] + $spacing}]]
            }
        }
    }
}
set m6_tracks [lsort -integer -unique [[$block findTrackGrid $m6] getGridY]]

proc free_tracks {low high} {
    global m6_tracks straps
    set count 0
    foreach track $m6_tracks {
        if {$track < $low || $track >= $high} {
            continue
        }
        set free 1
        foreach strap $straps {
            if {$track >= [lindex $strap 0] && $track <= [lindex $strap 1]} {
                set free 0
                break
            }
        }
        incr count $free
    }
    return $count
}

# Read the M6 routes from the guides
# Guides are boxes of whole gcells, and the most common M6 box height is
# the gcell size. The file stays for the picture of the stage.
write_guides $layout_dir/$congestion_stage.guide
set guides [open $layout_dir/$congestion_stage.guide]
set m6_boxes {}
set net_name ""
while {[gets $guides line] >= 0} {
    if {[llength $line] == 1 && $line ni {( )}} {
        set net_name $line
    } elseif {[llength $line] == 5 && [lindex $line 4] eq "M6"} {
        lappend m6_boxes [concat [list $net_name] [lrange $line 0 3]]
    }
}
close $guides
set heights [dict create]
foreach box $m6_boxes {
    dict incr heights [expr {[lindex $box 4] - [lindex $box 2]}]
}
set gcell 0
set most 0
dict for {height count} $heights {
    if {$count > $most} {
        set most $count
        set gcell $height
    }
}
if {$gcell == 0} {
    error "the global route left no M6 guides"
}

# Measure M6 use over the staging macros
# Each net with an M6 guide in a gcell takes one track there. Use is the
# sum over the gcells that lie over the macros of a column, where only M6
# runs east to west, over the free tracks of those gcells.
set staging_cell [[ord::get_db] findMaster $staging_master]
set macro_width [$staging_cell getWidth]
set macro_height [$staging_cell getHeight]
set row_tracks [dict create]
for {set macro_row 0} {$macro_row < 5} {incr macro_row} {
    set bottom [ord::microns_to_dbu [expr {$staging_bottom + $macro_row * $staging_row_pitch}]]
    for {set row [expr {($bottom + $gcell - 1) / $gcell}]} {($row + 1) * $gcell <= $bottom + $macro_height} {incr row} {
        dict set row_tracks $row [free_tracks [expr {$row * $gcell}] [expr {($row + 1) * $gcell}]]
    }
}
set column_lines {}
set worst 0.0
foreach x $staging_columns {
    set left [ord::microns_to_dbu $x]
    set right [expr {$left + $macro_width}]
    set first_column [expr {($left + $gcell - 1) / $gcell}]
    set last_column [expr {$right / $gcell - 1}]
    set taken [dict create]
    foreach box $m6_boxes {
        lassign $box net_name x1 y1 x2 y2
        for {set column [expr {max($x1 / $gcell, $first_column)}]} {$column <= min(($x2 - 1) / $gcell, $last_column)} {incr column} {
            for {set row [expr {$y1 / $gcell}]} {$row <= ($y2 - 1) / $gcell} {incr row} {
                if {[dict exists $row_tracks $row]} {
                    dict set taken "$column $row $net_name" 1
                }
            }
        }
    }
    set capacity 0
    dict for {row tracks} $row_tracks {
        incr capacity [expr {($last_column - $first_column + 1) * $tracks}]
    }
    set demand [dict size $taken]
    set use [expr {100.0 * $demand / $capacity}]
    set worst [expr {max($worst, $use)}]
    lappend column_lines [format "M6 over the macros of the staging column at x %.3f um: %d of %d free gcell tracks, %.1f %%" \
        $x $demand $capacity $use]
}

# Write the report
set out [open $report_file w]
puts $out "Global route of the $variant outline"
puts $out ""
puts $out [join $table "\n"]
puts $out ""
puts $out $overflow_line
puts $out ""
puts $out [join $column_lines "\n"]
puts $out [format "M6 use over the staging macros, worst column: %.1f %%" $worst]
close $out
foreach line $column_lines {
    puts "congestion: $line"
}
puts "congestion: wrote $report_file"

# Draw the congestion map
set guide_file $layout_dir/$congestion_stage.guide
set map_file $layout_dir/$congestion_stage.png
source $flow_dir/congestion_map.tcl
