# Spare groups against the critical cones

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/settings.tcl

proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc fail {text} {
    puts "spare cones $::variant: FAIL, $text"
    exit 1
}

# Take the inputs
# CONES_DB is the final database and CONES_SPEF the sign-off's SS parasitics
# of the same layout. CONES_LIST receives the cells of each path for the
# picture (PICTURE_CONES), CONES_OUTPUT the report.
set output [required_env CONES_OUTPUT]
set list_file [required_env CONES_LIST]
set db_file [required_env CONES_DB]
set spef [required_env CONES_SPEF]
set threshold [env_or CONES_SLACK_PS 60]
set max_paths [env_or CONES_MAX_PATHS 200]
if {![string is double -strict $threshold]} {
    fail "CONES_SLACK_PS is not a number: $threshold"
}
if {![string is integer -strict $max_paths] || $max_paths < 1} {
    fail "CONES_MAX_PATHS is not a positive count: $max_paths"
}
file delete $output $list_file
foreach file [concat $slow_libs [list $db_file $func_sdc $spef]] {
    if {![file isfile $file] || ![file readable $file]} {
        fail "cannot read $file"
    }
}

# Read the design at the slow corner
# Reject a SPEF that does not belong to the layout. One of another layout
# leaves many drivers annotated on only some of their pins, and an empty one
# leaves most drivers bare. Unconnected outputs (spares, register-file
# ports) and input ports are never annotated, so a few bare drivers are
# accepted.
foreach lib $slow_libs {
    if {[catch {read_liberty $lib} message]} {
        fail "cannot read $lib: $message"
    }
}
if {[catch {read_db $db_file} message]} {
    fail "cannot read $db_file: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL" || $block eq ""} {
    fail "$db_file holds no design"
}
set ::clock_tree_built 1
if {[catch {read_sdc $func_sdc} message]} {
    fail "cannot read $func_sdc: $message"
}
source $flow_dir/parasitics.tcl
if {[catch {read_spef $spef} message]} {
    fail "cannot read $spef: $message"
}
with_output_to_variable annotation {report_parasitic_annotation}
set unannotated 0
set partial 0
regexp {Found ([0-9]+) unannotated drivers} $annotation -> unannotated
regexp {Found ([0-9]+) partially unannotated drivers} $annotation -> partial
set signal_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        incr signal_nets
    }
}
if {$unannotated > $signal_nets / 2} {
    fail "$spef leaves $unannotated of about $signal_nets drivers without parasitics"
}
if {$partial > $signal_nets / 100} {
    fail "$spef does not match $db_file: $partial drivers have parasitics on only some of their pins"
}
set microns [expr {double([$block getDbUnitsPerMicron])}]

# Find the spare groups
# Include the tie cell in the group box.
set group_cells [dict create]
set group_box [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^spare_g([0-9]+)_} [$inst getName] -> number]} {
        continue
    }
    set group "g$number"
    set box [$inst getBBox]
    set cell [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    dict lappend group_cells $group $cell
    if {[dict exists $group_box $group]} {
        lassign [dict get $group_box $group] x0 y0 x1 y1
        set cell [list [expr {min($x0, [lindex $cell 0])}] [expr {min($y0, [lindex $cell 1])}] \
            [expr {max($x1, [lindex $cell 2])}] [expr {max($y1, [lindex $cell 3])}]]
    }
    dict set group_box $group $cell
}
set groups [lsort -dictionary [dict keys $group_box]]
if {![llength $groups]} {
    fail "no spare cell (spare_gNN_*) in $db_file"
}
set spare_count 0
foreach group $groups {
    incr spare_count [llength [dict get $group_cells $group]]
}

# Take the worst setup path of each critical end
# Search every path group (clk, fclk, recovery and gated clocks) and count
# all ends below CONES_SLACK_PS, but build the cones from the worst
# CONES_MAX_PATHS only.
set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $threshold -sort_by_slack]
set found {}
set seen [dict create]
foreach end $ends {
    set endpoint [get_full_name [get_property $end endpoint]]
    set slack [expr {[$end slack] * 1e12}]
    if {[dict exists $seen $endpoint] || $slack >= $threshold} {
        continue
    }
    dict set seen $endpoint 1
    lappend found [list $slack $endpoint $end]
}
set found [lsort -real -index 0 $found]
set critical_ends [llength $found]
if {!$critical_ends} {
    fail "no setup path with less than $threshold ps of slack"
}
set taken [lrange $found 0 [expr {$max_paths - 1}]]

# Collect the standard cells of each path
# Keep both registers of a path in its cone and leave out ports and
# register files.
set paths {}
set cone [dict create]
set macro_cells [dict create]
set spares_on_paths [dict create]
set rank 0
foreach path $taken {
    lassign $path slack endpoint end
    incr rank
    set cells {}
    foreach point [get_property $end points] {
        set pin [get_property $point pin]
        if {[$pin is_top_level_port]} {
            continue
        }
        set inst [sta::sta_to_db_inst [$pin instance]]
        set name [$inst getName]
        if {[lindex $cells end] eq $name} {
            continue
        }
        if {[[$inst getMaster] isBlock]} {
            dict set macro_cells $name 1
            continue
        }
        if {[string match spare_g* $name]} {
            dict set spares_on_paths $name 1
        }
        lappend cells $name
        if {![dict exists $cone $name]} {
            set box [$inst getBBox]
            dict set cone $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    lappend paths [list $rank $slack $endpoint $cells]
}
set cone_count [dict size $cone]
if {!$cone_count} {
    fail "the critical paths hold no standard cell"
}

# Measure the gap between two boxes
# Return zero, in microns, where the boxes touch or overlap.
proc gap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    set dx [expr {max(0, $bx0 - $ax1, $ax0 - $bx1)}]
    set dy [expr {max(0, $by0 - $ay1, $ay0 - $by1)}]
    return [expr {hypot($dx, $dy) / $::microns}]
}

# Find the nearest group of each cone cell
# Count the cone cells with a spare cell within 5 and 10 um, for each group
# and for all groups together.
set reaches {5 10}
set nearest_group [dict create]
set group_nearest [dict create]
set group_within [dict create]
set within [dict create 5 0 10 0]
foreach group $groups {
    dict set group_nearest $group {}
    dict set group_within $group [dict create 5 0 10 0]
}
dict for {name box} $cone {
    set best {}
    set near [dict create 5 0 10 0]
    foreach group $groups {
        set distance [gap $box [dict get $group_box $group]]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $group]
        }
        set current [dict get $group_nearest $group]
        if {$current eq "" || $distance < [lindex $current 0]} {
            dict set group_nearest $group [list $distance $name]
        }
        if {$distance > 10} {
            continue
        }
        set cell_gap {}
        foreach cell [dict get $group_cells $group] {
            set d [gap $box $cell]
            if {$cell_gap eq "" || $d < $cell_gap} {
                set cell_gap $d
            }
        }
        foreach reach $reaches {
            if {$cell_gap <= $reach} {
                dict set near $reach 1
                dict set group_within $group $reach [expr {[dict get $group_within $group $reach] + 1}]
            }
        }
    }
    dict set nearest_group $name $best
    foreach reach $reaches {
        if {[dict get $near $reach]} {
            dict incr within $reach
        }
    }
}

# Format shares and names
proc share {count total} {
    return [format "%.0f%%" [expr {100.0 * $count / $total}]]
}
proc short {name} {
    set name [string map {\\ {}} $name]
    return [expr {[string length $name] > 44 ? "...[string range $name end-40 end]" : $name}]
}

# Write the list for the picture
set out [open $list_file w]
puts $out "# Critical timing cones, $variant outline: the standard cells of the worst setup path"
puts $out "# of each end below $threshold ps at SS, from $db_file and $spef."
puts $out "# One line a cell of a path, each path from start to end: instance, slack of the path in ps, rank of the path."
foreach path $paths {
    lassign $path rank slack endpoint cells
    foreach name $cells {
        puts $out [format "%s %.2f %d" $name $slack $rank]
    }
}
close $out

# Write the report
set distances [lsort -real [lmap group $groups {lindex [dict get $group_nearest $group] 0}]]
set median [lindex $distances [expr {[llength $distances] / 2}]]
set worst_slack [lindex $paths 0 1]
set out [open $output w]
puts $out "Spare groups against the critical timing cones, $variant outline"
puts $out "Slow corner, functional mode, propagated clocks. Database $db_file,"
puts $out "extracted wires $spef"
puts $out "($unannotated drivers without parasitics, $partial with some)."
puts $out ""
puts $out [format "Critical ends (setup slack below %s ps): %d, worst %.1f ps at %s" \
    $threshold $critical_ends $worst_slack [short [lindex $paths 0 2]]]
if {$critical_ends > [llength $paths]} {
    puts $out "  only the worst [llength $paths] paths are taken (CONES_MAX_PATHS)"
}
puts $out "Critical cells (standard cells on those paths, registers included): $cone_count"
if {[dict size $macro_cells]} {
    puts $out "  register files on the paths, not counted: [dict size $macro_cells]"
}
puts $out "  spare cells on the paths: [dict size $spares_on_paths][expr {[dict size $spares_on_paths] ? " ([join [dict keys $spares_on_paths] {, }])" : ""}]"
puts $out "Spare groups: [llength $groups], $spare_count cells"
foreach reach $reaches {
    puts $out [format "Critical cells within %2d um of a spare cell: %5d of %d (%s)" \
        $reach [dict get $within $reach] $cone_count [share [dict get $within $reach] $cone_count]]
}
puts $out [format "Gap from a group's box to the nearest critical cell: %.1f to %.1f um, median %.1f um" \
    [lindex $distances 0] [lindex $distances end] $median]
puts $out ""
puts $out "Spare groups: gap from the group's box to the nearest critical cell, and the"
puts $out "critical cells within 5 and 10 um of any of the group's spare cells"
puts $out [format "%-5s %6s %15s %8s %6s %6s  %s" group cells "centre x,y um" "gap um" "5 um" "10 um" "nearest critical cell"]
foreach group $groups {
    lassign [dict get $group_box $group] x0 y0 x1 y1
    lassign [dict get $group_nearest $group] distance name
    puts $out [format "%-5s %6d %7.1f,%-7.1f %8.1f %6d %6d  %s" $group [llength [dict get $group_cells $group]] \
        [expr {($x0 + $x1) / 2 / $microns}] [expr {($y0 + $y1) / 2 / $microns}] $distance \
        [dict get $group_within $group 5] [dict get $group_within $group 10] [short $name]]
}
puts $out ""
puts $out "The 10 worst paths: gap from their cells to the nearest spare group's box, the"
puts $out "nearest of all cells (and its group) and the farthest cell's gap"
puts $out [format "%4s %8s %5s %15s %9s  %s" rank "slack ps" cells "nearest um" "farthest" "end"]
foreach path [lrange $paths 0 9] {
    lassign $path rank slack endpoint cells
    set nearest {}
    set farthest 0
    foreach name $cells {
        lassign [dict get $nearest_group $name] distance group
        if {$nearest eq "" || $distance < [lindex $nearest 0]} {
            set nearest [list $distance $group]
        }
        set farthest [expr {max($farthest, $distance)}]
    }
    puts $out [format "%4d %8.1f %5d %9.1f (%s) %9.1f  %s" $rank $slack [llength $cells] \
        {*}$nearest $farthest [short $endpoint]]
}
puts $out ""
set summary [format "spare cones %s: %d critical ends below %s ps (worst %.1f ps), %d cells; groups %.1f to %.1f um from the cones (median %.1f); %d cells within 5 um and %d within 10 um of a spare" \
    $variant $critical_ends $threshold $worst_slack $cone_count [lindex $distances 0] [lindex $distances end] $median \
    [dict get $within 5] [dict get $within 10]]
puts $out $summary
close $out
puts "cones: wrote $output and $list_file"
puts $summary
