# Congestion map
# Draws $map_file, a PNG of the global route's use of each gcell, from the
# guides in $guide_file. Each gcell shows its busiest layer: the nets whose
# guides cross its edge towards the next gcell in the layer's direction,
# over the tracks that the layer adjustment leaves there. Blue is empty,
# green half full, yellow 80 % and red full. Macros are grey where less
# than half full, and outlined in white.

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]

# Read the guides
set boxes {}
set handle [open $guide_file]
set net_name ""
while {[gets $handle line] >= 0} {
    if {[llength $line] == 1 && $line ni {( )}} {
        set net_name $line
    } elseif {[llength $line] == 5} {
        lappend boxes [concat [list $net_name] $line]
    }
}
close $handle

# Take the gcell size from the most common guide height
set heights [dict create]
foreach box $boxes {
    dict incr heights [expr {[lindex $box 4] - [lindex $box 2]}]
}
set gcell [lindex [lsort -stride 2 -index 1 -integer -decreasing $heights] 0]
set columns [expr {([$die xMax] + $gcell - 1) / $gcell}]
set rows [expr {([$die yMax] + $gcell - 1) / $gcell}]

# Count the nets that cross each gcell edge of a layer
# A guide crosses the edges between the gcells that it spans along its
# layer's direction. A net counts once at an edge, however many of its
# guides cross it, and the guides come net by net.
set horizontal [dict create]
foreach layer [$tech getLayers] {
    dict set horizontal [$layer getName] [expr {[$layer getDirection] eq "HORIZONTAL"}]
}
set current ""
foreach box $boxes {
    lassign $box net_name x1 y1 x2 y2 layer
    if {$net_name ne $current} {
        array unset guide_seen
        set current $net_name
    }
    set first_column [expr {$x1 / $gcell}]
    set last_column [expr {min($columns, ($x2 + $gcell - 1) / $gcell) - 1}]
    set first_row [expr {$y1 / $gcell}]
    set last_row [expr {min($rows, ($y2 + $gcell - 1) / $gcell) - 1}]
    if {[dict get $horizontal $layer]} {
        incr last_column -1
    } else {
        incr last_row -1
    }
    for {set column $first_column} {$column <= $last_column} {incr column} {
        for {set row $first_row} {$row <= $last_row} {incr row} {
            set key "$layer,$column,$row"
            if {![info exists guide_seen($key)]} {
                set guide_seen($key) 1
                incr crossings($key)
            }
        }
    }
}
array unset guide_seen

# Work out the tracks of each layer across a gcell edge
set tracks [dict create]
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getPitch] == 0} {
        continue
    }
    set held 0.0
    if {[dict exists $layer_adjustments [$layer getName]]} {
        set held [dict get $layer_adjustments [$layer getName]]
    }
    dict set tracks [$layer getName] \
        [expr {max(1.0, (1.0 - $held) * $gcell / [$layer getPitch])}]
}

# Find the busiest layer of each gcell
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set gcell_use($column,$row) 0.0
    }
}
foreach key [array names crossings] {
    lassign [split $key ,] layer column row
    if {![dict exists $tracks $layer]} {
        continue
    }
    set share [expr {$crossings($key) / [dict get $tracks $layer]}]
    if {$share > $gcell_use($column,$row)} {
        set gcell_use($column,$row) $share
    }
}

# Mark the macros
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        for {set column [expr {[$box xMin] / $gcell}]} {$column < [$box xMax] / $gcell} {incr column} {
            for {set row [expr {[$box yMin] / $gcell}]} {$row < [$box yMax] / $gcell} {incr row} {
                set macro_gcell($column,$row) 1
            }
        }
    }
}

# Colour a share of the tracks
proc share_colour {share} {
    set stops {{0.0 20 30 120} {0.5 40 170 60} {0.8 240 220 40} {1.0 220 30 30}}
    if {$share >= 1.0} {
        return [lrange [lindex $stops end] 1 3]
    }
    for {set index 1} {$index < [llength $stops]} {incr index} {
        lassign [lindex $stops [expr {$index - 1}]] low r1 g1 b1
        lassign [lindex $stops $index] high r2 g2 b2
        if {$share <= $high} {
            set t [expr {($share - $low) / ($high - $low)}]
            return [list [expr {int($r1 + $t * ($r2 - $r1))}] [expr {int($g1 + $t * ($g2 - $g1))}] \
                [expr {int($b1 + $t * ($b2 - $b1))}]]
        }
    }
}

# Lay out the frame
# The map has the frame and scale of the layout pictures: 0.1 um a pixel,
# a 2 um margin around the die and 32 um to its east for the colour scale,
# north up.
set map_resolution 0.1
set map_margin 2.0
set map_legend_width 32.0
set microns [expr {double([$block getDefUnits])}]
set map_die_width [expr {[$die xMax] / $microns}]
set map_die_height [expr {[$die yMax] / $microns}]
set map_width [expr {int(($map_die_width + $map_legend_width + 2 * $map_margin) / $map_resolution)}]
set map_height [expr {int(($map_die_height + 2 * $map_margin) / $map_resolution)}]
proc pixel_column {x} {
    return [expr {int(floor(($x + $::map_margin) / $::map_resolution))}]
}
proc pixel_row {y} {
    return [expr {int(floor(($::map_die_height + $::map_margin - $y) / $::map_resolution))}]
}

# Colour each gcell row
set black [binary format ccc 0 0 0]
set white [binary format ccc -1 -1 -1]
for {set row 0} {$row < $rows} {incr row} {
    set line {}
    for {set pixel 0} {$pixel < $map_width} {incr pixel} {
        set x [expr {-$map_margin + ($pixel + 0.5) * $map_resolution}]
        set column [expr {int(floor($x * $microns / $gcell))}]
        if {$x < 0 || $x >= $map_die_width || $column >= $columns} {
            lappend line $black
        } elseif {[info exists macro_gcell($column,$row)] && $gcell_use($column,$row) < 0.5} {
            lappend line [binary format ccc 150 150 150]
        } else {
            lappend line [binary format ccc {*}[share_colour $gcell_use($column,$row)]]
        }
    }
    set gcell_line($row) $line
}

# Find the macro outlines
set outlines {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set inside [expr {$map_resolution / 2}]
        lappend outlines [list [pixel_column [expr {[$box xMin] / $microns + $inside}]] \
            [pixel_column [expr {[$box xMax] / $microns - $inside}]] \
            [pixel_row [expr {[$box yMax] / $microns - $inside}]] \
            [pixel_row [expr {[$box yMin] / $microns + $inside}]]]
    }
}

# Place the colour scale
# A bar runs from empty at the bottom to full at the top, with the macro
# grey below it.
set scale_left [pixel_column [expr {$map_die_width + 4.0}]]
set scale_right [pixel_column [expr {$map_die_width + 7.0}]]
set scale_top [pixel_row [expr {$map_die_height - 1.0}]]
set scale_bottom [pixel_row [expr {$map_die_height - 31.0}]]
set grey_top [pixel_row [expr {$map_die_height - 32.0}]]
set grey_bottom [pixel_row [expr {$map_die_height - 35.0}]]

# Write the PNG
proc png_chunk {type data} {
    set body [binary format a4 $type]$data
    return [binary format I [string length $data]]$body[binary format I [zlib crc32 $body]]
}

set blank [lrepeat $map_width $black]
set pixels ""
for {set pixel_y 0} {$pixel_y < $map_height} {incr pixel_y} {
    set y [expr {$map_die_height + $map_margin - ($pixel_y + 0.5) * $map_resolution}]
    set row [expr {int(floor($y * $microns / $gcell))}]
    if {$y >= 0 && $y < $map_die_height && $row < $rows} {
        set line $gcell_line($row)
    } else {
        set line $blank
    }
    foreach outline $outlines {
        lassign $outline left right top bottom
        if {$pixel_y == $top || $pixel_y == $bottom} {
            set line [lreplace $line $left $right {*}[lrepeat [expr {$right - $left + 1}] $white]]
        } elseif {$pixel_y > $top && $pixel_y < $bottom} {
            lset line $left $white
            lset line $right $white
        }
    }
    if {$pixel_y >= $scale_top && $pixel_y <= $scale_bottom} {
        set share [expr {1.0 * ($scale_bottom - $pixel_y) / ($scale_bottom - $scale_top)}]
        set colour [binary format ccc {*}[share_colour $share]]
        set line [lreplace $line $scale_left $scale_right {*}[lrepeat [expr {$scale_right - $scale_left + 1}] $colour]]
    } elseif {$pixel_y >= $grey_top && $pixel_y <= $grey_bottom} {
        set colour [binary format ccc 150 150 150]
        set line [lreplace $line $scale_left $scale_right {*}[lrepeat [expr {$scale_right - $scale_left + 1}] $colour]]
    }
    append pixels [binary format c 0] [join $line ""]
}
set handle [open $map_file wb]
puts -nonewline $handle [binary format c8 {-119 80 78 71 13 10 26 10}]
puts -nonewline $handle [png_chunk IHDR [binary format IIccccc $map_width $map_height 8 2 0 0 0]]
puts -nonewline $handle [png_chunk IDAT [zlib compress $pixels 9]]
puts -nonewline $handle [png_chunk IEND ""]
close $handle

# Report the fullest gcells
set full 0
foreach key [array names gcell_use] {
    if {$gcell_use($key) >= 1.0} {
        incr full
    }
}
puts "congestion map: the bar east of the die runs from empty (blue) to full (red), and grey marks a macro"
puts [format "congestion map: %d x %d gcells of %.2f um, %d at or over their tracks, in %s" \
    $columns $rows [ord::dbu_to_microns $gcell] $full $map_file]
