# Spare cell groups

set block [ord::get_db_block]
set db [ord::get_db]
set site_width [[lindex [$block getRows] 0] getSpacing]
set dbu [$block getDbUnitsPerMicron]

proc spare_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Find the net behind a clock pin before the tree
proc spare_clock_net {inst} {
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
        return ""
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            return [[[$iterm getInst] findITerm CLK] getNet]
        }
    }
    return $net
}

# Collect the registers and count the cells
set clk_net [[$block findBTerm clk] getNet]
set fclk_net [[$block findBTerm fclk] getNet]
set registers {}
set fclk_registers {}
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] eq $tap_master} {
        continue
    }
    incr cells
    if {[regexp {^(SDF|DFF)} [$master getName]]} {
        set point [spare_centre $inst]
        lappend registers $point
        if {[spare_clock_net $inst] eq $fclk_net} {
            lappend fclk_registers $point
        }
    }
}
set register_count [llength $registers]
if {$register_count == 0 || [llength $fclk_registers] == 0} {
    error "spares: found $register_count registers and [llength $fclk_registers] on fclk"
}

# Size the set
set group_size $spare_flops_per_group
foreach {master kind count} $spare_gates {
    incr group_size $count
}
set groups [expr {max($spare_min_groups, int(ceil($spare_share * $cells / $group_size)))}]
puts "spares: $cells cells and $register_count registers, at least $groups groups of $group_size spares"

# Cluster the registers
# Lloyd's k-means from a farthest-point start puts the groups where the
# registers are dense. The count grows until every register is within the
# reach of a centre.
proc spare_nearest {point centres} {
    lassign $point x y
    set best 0
    set best_distance Inf
    set index 0
    foreach centre $centres {
        lassign $centre cx cy
        set distance [expr {hypot($x - $cx, $y - $cy)}]
        if {$distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
        incr index
    }
    return [list $best $best_distance]
}

proc spare_clusters {points count} {
    set sum_x 0.0
    set sum_y 0.0
    foreach point $points {
        lassign $point x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set mean [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
    set centres [list [lindex $points [lindex [spare_nearest $mean $points] 0]]]
    set distances {}
    foreach point $points {
        lappend distances [lindex [spare_nearest $point $centres] 1]
    }
    while {[llength $centres] < $count} {
        set far 0
        set far_distance -1
        set index 0
        foreach distance $distances {
            if {$distance > $far_distance} {
                set far $index
                set far_distance $distance
            }
            incr index
        }
        set centre [lindex $points $far]
        lappend centres $centre
        lassign $centre cx cy
        set index 0
        foreach point $points distance $distances {
            lassign $point x y
            set new [expr {hypot($x - $cx, $y - $cy)}]
            if {$new < $distance} {
                lset distances $index $new
            }
            incr index
        }
    }
    for {set round 0} {$round < 30} {incr round} {
        set sums [lrepeat $count {0.0 0.0 0}]
        foreach point $points {
            lassign $point x y
            set index [lindex [spare_nearest $point $centres] 0]
            lassign [lindex $sums $index] sx sy n
            lset sums $index [list [expr {$sx + $x}] [expr {$sy + $y}] [expr {$n + 1}]]
        }
        set moved 0.0
        set next {}
        foreach sum $sums centre $centres {
            lassign $sum sx sy n
            if {$n == 0} {
                lappend next $centre
                continue
            }
            set new [list [expr {$sx / $n}] [expr {$sy / $n}]]
            set moved [expr {max($moved, hypot([lindex $new 0] - [lindex $centre 0], [lindex $new 1] - [lindex $centre 1]))}]
            lappend next $new
        }
        set centres $next
        if {$moved < 1.0} {
            break
        }
    }
    set worst 0.0
    foreach point $points {
        set worst [expr {max($worst, [lindex [spare_nearest $point $centres] 1])}]
    }
    return [list $centres $worst]
}

set reach [expr {$spare_reach * $dbu}]
while 1 {
    lassign [spare_clusters $registers $groups] centres worst
    puts [format "spares: %d groups reach every register within %.1f um" $groups [expr {$worst / $dbu}]]
    if {$worst <= $reach} {
        break
    }
    incr groups
}

# Name the groups from the south-west, row by row of 20 um
set keyed {}
foreach centre $centres {
    lassign $centre x y
    lappend keyed [list [expr {int($y / (20.0 * $dbu))}] $x $centre]
}
set centres {}
foreach entry [lsort -index 0 -integer [lsort -index 1 -real $keyed]] {
    lappend centres [lindex $entry 2]
}

# Pick the groups that hold the fclk spares
# They are the groups nearest the fabric registers' mean, one flop each.
set sum_x 0.0
set sum_y 0.0
foreach point $fclk_registers {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
}
set fclk_mean [list [expr {$sum_x / [llength $fclk_registers]}] [expr {$sum_y / [llength $fclk_registers]}]]
set by_distance {}
set index 0
foreach centre $centres {
    lappend by_distance [list $index [expr {hypot([lindex $centre 0] - [lindex $fclk_mean 0], [lindex $centre 1] - [lindex $fclk_mean 1])}]]
    incr index
}
set fclk_groups {}
foreach entry [lrange [lsort -real -index 1 $by_distance] 0 [expr {$spare_fclk_flops - 1}]] {
    lappend fclk_groups [lindex $entry 0]
}

# Collect what the rows already hold
# Fixed cells, placement blockages of both kinds and the spares placed so
# far are kept out. The other cells are not legal yet, and the detailed
# placer moves them around the spares.
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list $row [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set taken [dict create]
proc spare_take {row_index x_min x_max} {
    global taken
    dict lappend taken $row_index [list $x_min $x_max]
}
proc spare_mark_box {x_min y_min x_max y_max} {
    global rows
    set index 0
    foreach entry $rows {
        lassign $entry row rx_min ry_min rx_max ry_max
        if {$y_min < $ry_max && $y_max > $ry_min && $x_min < $rx_max && $x_max > $rx_min} {
            spare_take $index $x_min $x_max
        }
        incr index
    }
}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
        set box [$inst getBBox]
        spare_mark_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    spare_mark_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Find the free place nearest a point for a cell of this width
# A site is left free on each side of a spare, as global placement pads
# every cell.
proc spare_slot {x y width} {
    global rows taken site_width
    set gap $site_width
    set best ""
    set best_cost Inf
    set index 0
    foreach entry $rows {
        lassign $entry row rx_min ry_min rx_max ry_max
        set dy [expr {abs(($ry_min + $ry_max) / 2.0 - $y)}]
        if {$dy >= $best_cost} {
            incr index
            continue
        }
        set intervals {}
        if {[dict exists $taken $index]} {
            set intervals [lsort -integer -index 0 [dict get $taken $index]]
        }
        set start $rx_min
        foreach interval [concat $intervals [list [list $rx_max $rx_max]]] {
            lassign $interval taken_min taken_max
            set low [expr {$start + ($start > $rx_min ? $gap : 0)}]
            set high [expr {$taken_min - ($taken_min < $rx_max ? $gap : 0) - $width}]
            if {$high >= $low} {
                set want [expr {round($x - $width / 2.0)}]
                set place [expr {min(max($want, $low), $high)}]
                set place [expr {$rx_min + $site_width * int(ceil(double($place - $rx_min) / $site_width))}]
                if {$place > $high} {
                    incr place -$site_width
                }
                if {$place >= $low} {
                    set cost [expr {$dy + abs($place + $width / 2.0 - $x)}]
                    if {$cost < $best_cost} {
                        set best [list $index $place $ry_min]
                        set best_cost $cost
                    }
                }
            }
            set start [expr {max($start, $taken_max)}]
        }
        incr index
    }
    if {$best eq ""} {
        error [format "spares: no free place near (%.1f, %.1f) um" [expr {$x / $::dbu}] [expr {$y / $::dbu}]]
    }
    return $best
}

# Place and connect one spare
proc spare_place {name master_name x y} {
    global block db rows
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "spares: no cell $master_name"
    }
    lassign [spare_slot $x $y [$master getWidth]] row_index place row_y
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient [[lindex [lindex $rows $row_index] 0] getOrient]
    $inst setLocation $place $row_y
    $inst setPlacementStatus FIRM
    spare_take $row_index $place [expr {$place + [$master getWidth]}]
    return $inst
}

# Build the groups
# Every input is tied low by the group's tie cell, and no output is
# connected. The flops' scan pins are stitched into the chains next.
set scan_enable [[$block findBTerm scan_en] getNet]
set spare_area 0.0
set spare_count 0
set placed_points {}
set index 0
foreach centre $centres {
    lassign $centre x y
    set group [format "spare_g%02d" $index]
    set tie [spare_place ${group}_tie $spare_tie $x $y]
    set tie_net [odb::dbNet_create $block ${group}_tie_low]
    foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal]} {
            $iterm connect $tie_net
        }
    }
    set members {}
    for {set flop 0} {$flop < $spare_flops_per_group} {incr flop} {
        set inst [spare_place ${group}_flop$flop $spare_flop $x $y]
        [$inst findITerm D] connect $tie_net
        [$inst findITerm SE] connect $scan_enable
        if {$flop == 0 && $index in $fclk_groups} {
            [$inst findITerm CLK] connect $fclk_net
        } else {
            [$inst findITerm CLK] connect $clk_net
        }
        lappend members $inst
    }
    foreach {master kind count} $spare_gates {
        for {set number 0} {$number < $count} {incr number} {
            set inst [spare_place ${group}_$kind$number $master $x $y]
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect $tie_net
                }
            }
            lappend members $inst
        }
    }
    # Keep repair off the gates, the tie cell and its net
    foreach inst [concat [list $tie] $members] {
        if {![string match *_flop* [$inst getName]]} {
            $inst setDoNotTouch 1
        }
    }
    $tie_net setDoNotTouch 1

    foreach inst $members {
        set master [$inst getMaster]
        set spare_area [expr {$spare_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        incr spare_count
        lappend placed_points [spare_centre $inst]
    }
    incr index
}

# Report the set and its reach
set worst 0.0
foreach point $registers {
    set worst [expr {max($worst, [lindex [spare_nearest $point $placed_points] 1])}]
}
puts [format "spares: %d groups, %d spare cells and %d tie cells, %.1f um2, %.2f%% of %d cells" \
    $index $spare_count $index $spare_area [expr {100.0 * $spare_count / $cells}] $cells]
puts [format "spares: every register within %.1f um of a spare cell" [expr {$worst / $dbu}]]
puts "spares: fclk flops in groups [lsort -integer $fclk_groups]"
