# Layout picture

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl

# Read the design of the stage
# PICTURE_STAGE names it: placed by default, or final for the routed one.
set stage placed
if {[info exists ::env(PICTURE_STAGE)]} {
    set stage $::env(PICTURE_STAGE)
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $layout_dir/$stage.def
set block [ord::get_db_block]

# Name the picture
# PICTURE_FILE and PICTURE_RESOLUTION (um a pixel) give the small pictures
# that the records keep. Those leave out the text, which would cover the
# layout at that scale.
set picture [expr {$stage eq "placed" ? "$layout_dir/layout.png" : "$layout_dir/$stage.png"}]
if {[info exists ::env(PICTURE_FILE)]} {
    set picture $::env(PICTURE_FILE)
}
set resolution 0.1
if {[info exists ::env(PICTURE_RESOLUTION)]} {
    set resolution $::env(PICTURE_RESOLUTION)
}
set with_text [expr {$resolution <= 0.15}]

# Read the critical cones
# PICTURE_CONES names the cone list of scripts/spare_cones.tcl, one cell a
# line with the slack and rank of its path. With it, only the cones (red)
# and the spare groups (lime) are coloured, and the unit colours and signal
# wires are dropped because they would hide them.
set cones_file ""
if {[info exists ::env(PICTURE_CONES)] && $::env(PICTURE_CONES) ne ""} {
    set cones_file $::env(PICTURE_CONES)
}
set cones [dict create]
set cone_ends [dict create]
set cone_slacks {}
set cone_limit ""
if {$cones_file ne ""} {
    if {![file readable $cones_file]} {
        error "cannot read the cone list $cones_file"
    }
    set in [open $cones_file]
    while {[gets $in line] >= 0} {
        regexp {^#.* below (-?[0-9.]+) ps} $line -> cone_limit
        if {[string match "#*" $line] || [string trim $line] eq ""} {
            continue
        }
        if {![regexp {^(\S+)\s+(-?[0-9.]+)\s+([0-9]+)$} $line -> name slack rank]} {
            close $in
            error "$cones_file: cannot read the line \"$line\""
        }
        if {![dict exists $cones $name] || $rank < [dict get $cones $name]} {
            dict set cones $name $rank
        }
        dict set cone_ends $rank $name
        dict set cone_slacks $rank $slack
    }
    close $in
    if {![dict size $cones]} {
        error "$cones_file lists no cell"
    }
    # Refuse a cone list from another layout
    set missing [lmap name [dict keys $cones] {expr {[$block findInst $name] eq "NULL" ? $name : [continue]}}]
    if {[llength $missing]} {
        error "[llength $missing] cells of $cones_file are not in $layout_dir/$stage.def, such as\
            [lindex $missing 0]; make report-spare-cones again"
    }
}

# Colours
# Units take the viewer's highlight colours by index, and the legend gives
# each a text colour that reads on black. Logic of no single unit is drawn
# as the selection, and taps and end caps keep the plain outline.
set units {u_tracker u_ingress u_egress u_staging u_intake u_snoop u_l2_if u_regs}
set colours {
    u_tracker {0 #00FF00 green}
    u_ingress {2 #00FFFF cyan}
    u_egress  {1 #FFFF00 yellow}
    u_staging {3 #FF00FF magenta}
    u_intake  {8 #FFA500 orange}
    u_snoop   {4 #FF3030 red}
    u_l2_if   {7 #6070FF blue}
    u_regs    {12 #FFC0CB pink}
    clock     {13 #C08050 brown}
    repair    {11 #40B0B0 teal}
    spares    {10 #BFFF00 lime}
    shared    {- #C0C0F0 lavender}
    physical  {- #A0A0A0 grey}
    fill      {- #707070 "dark grey"}
}
set legend_text {
    clock     "clock tree"
    repair    "repair, no single unit"
    spares    "spare and tie cells"
    shared    "logic, no single unit"
    physical  "taps and end caps"
    fill      "fill, not drawn"
}

# Sort the cells
# A cell belongs to the first name of its hierarchy, and the reset
# synchronizers at the top level to no single unit. Cells with flat names
# (_12345_, hold*, rebuffer*, input*) wait for the search below.
set group_of [dict create]
set flat_cells {}
set macros {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    set type [$master getType]
    if {[$master isBlock]} {
        lappend macros $inst
    }
    if {[$master isFiller]} {
        dict set group_of $name fill
    } elseif {$type in {CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* $type]} {
        dict set group_of $name physical
    } elseif {[string match spare_g* $name]} {
        dict set group_of $name spares
    } elseif {[regexp {^([^.]+)\.} $name -> top_name]} {
        dict set group_of $name [expr {$top_name in $units ? $top_name : "shared"}]
    } else {
        lappend flat_cells $name
    }
}

# Link the cells through their signal nets
# The search does not cross clock nets or nets of more than 100 pins, such
# as scan enable and reset, because these join every unit in one step.
set clock_drivers [dict create]
foreach net [$block getNets] {
    set type [$net getSigType]
    if {$type in {POWER GROUND}} {
        continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
        set name [[$iterm getInst] getName]
        if {$type eq "CLOCK" && [$iterm isOutputSignal]} {
            dict set clock_drivers $name 1
        }
        lappend pins $name [$iterm isInputSignal]
    }
    if {$type eq "CLOCK" || [llength $pins] > 200} {
        continue
    }
    foreach {name input} $pins {
        lappend nets_of($name) $pins
    }
}

# Put flat cells that drive a clock net in the clock tree
foreach name $flat_cells {
    if {[dict exists $clock_drivers $name]} {
        dict set group_of $name clock
    }
}

# Give the other flat cells the unit of the nearest named cell
# The search runs from every named cell at once, one net a step. A cell
# reached from several units in the same step takes the one that reaches
# it through most of its input nets, then through most of all its nets,
# and stays with no single unit on a tie.
set frontier [dict keys $group_of]
set steps 0
while {[llength $frontier] > 0} {
    array unset inputs_from
    array unset nets_from
    foreach name $frontier {
        set group [dict get $group_of $name]
        if {$group ni $units || ![info exists nets_of($name)]} {
            continue
        }
        foreach pins $nets_of($name) {
            foreach {other input} $pins {
                if {[dict exists $group_of $other]} {
                    continue
                }
                dict incr nets_from($other) $group
                if {$input} {
                    dict incr inputs_from($other) $group
                }
            }
        }
    }
    set frontier [array names nets_from]
    foreach name $frontier {
        set counts [list $nets_from($name)]
        if {[info exists inputs_from($name)]} {
            set counts [linsert $counts 0 $inputs_from($name)]
        }
        set unit shared
        foreach count $counts {
            set ranked [lsort -stride 2 -index 1 -integer -decreasing $count]
            if {[llength $ranked] == 2 || [lindex $ranked 1] > [lindex $ranked 3]} {
                set unit [lindex $ranked 0]
                break
            }
        }
        dict set group_of $name $unit
    }
    if {[llength $frontier] > 0} {
        incr steps
    }
}

# Set apart the layout's own cells of no single unit
# Synthesis names its cells _12345_, so any other flat name comes from
# repair, port buffering or scan stitching.
foreach name $flat_cells {
    if {![dict exists $group_of $name]} {
        dict set group_of $name shared
    }
    if {[dict get $group_of $name] eq "shared" && ![regexp {^_[0-9]+_$} $name]} {
        dict set group_of $name repair
    }
}

# Fail on a design whose cell names give no unit
set unit_cells 0
foreach group [dict values $group_of] {
    if {$group in $units} {
        incr unit_cells
    }
}
if {$unit_cells == 0} {
    error "no cell of $layout_dir/$stage.def belongs to a unit"
}
puts "picture: the unit search reached the flat cells in $steps steps"

# Draw the picture
# Highlights need the viewer's window, so the drawing runs inside it.
proc draw_picture {} {
    global block variant stage picture resolution with_text units colours legend_text group_of macros layout_dir
    global cones_file cones cone_ends cone_slacks cone_limit

    # Collect the groups
    set members [dict create]
    dict for {name group} $group_of {
        dict lappend members $group $name
    }
    set macro_count [dict create]
    foreach inst $macros {
        dict incr macro_count [dict get $group_of [$inst getName]]
    }

    # Colour the cells
    # Colour only the cones and the spares when the cones are drawn
    set cone_index 4
    set cone_colour #FF3030
    if {$cones_file ne "" && ![dict exists $members spares]} {
        error "no spare cell in $layout_dir/$stage.def"
    }
    if {$cones_file ne ""} {
        foreach name [dict get $members spares] {
            gui::highlight_inst $name [lindex [dict get $colours spares] 0]
        }
        foreach name [dict keys $cones] {
            gui::highlight_inst $name $cone_index
        }
    }
    dict for {group names} $members {
        if {$cones_file ne ""} {
            break
        }
        set index [lindex [dict get $colours $group] 0]
        if {$group eq "shared"} {
            gui::selection_add_insts [lmap name $names {$block findInst $name}]
        } elseif {$index ne "-"} {
            foreach name $names {
                gui::highlight_inst $name $index
            }
        }
    }

    # Name the register files
    set microns [expr {double([$block getDefUnits])}]
    if {$with_text} {
        foreach inst $macros {
            set label [$inst getName]
            if {[regexp {\.g_([a-z]+)\\?\[([0-9]+)\\?\]} $label -> kind index]} {
                set label "$kind $index"
            }
            set box [$inst getBBox]
            gui::add_label [expr {([$box xMin] + [$box xMax]) / 2 / $microns}] \
                [expr {([$box yMin] + [$box yMax]) / 2 / $microns}] $label center white 12
        }
    }

    # Name the spare groups and number the ends of the 10 worst paths
    # Put group names east of the cells and ranks west of the ends. Ends
    # within 3 um of each other share one label to avoid overlapping text.
    set spare_groups [dict create]
    if {$cones_file ne ""} {
        foreach name [dict get $members spares] {
            if {![regexp {^spare_(g[0-9]+)_} $name -> spare_group]} {
                continue
            }
            set box [[$block findInst $name] getBBox]
            set cell [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            if {[dict exists $spare_groups $spare_group]} {
                lassign [dict get $spare_groups $spare_group] x0 y0 x1 y1
                set cell [list [expr {min($x0, [lindex $cell 0])}] [expr {min($y0, [lindex $cell 1])}] \
                    [expr {max($x1, [lindex $cell 2])}] [expr {max($y1, [lindex $cell 3])}]]
            }
            dict set spare_groups $spare_group $cell
        }
    }
    if {$cones_file ne "" && $with_text} {
        dict for {spare_group box} $spare_groups {
            lassign $box x0 y0 x1 y1
            gui::add_label [expr {$x1 / $microns + 0.4}] [expr {($y0 + $y1) / 2 / $microns}] \
                [string range $spare_group 1 end] "left center" [lindex [dict get $colours spares] 1] 11
        }
        set end_labels {}
        foreach rank [lsort -integer [dict keys $cone_ends]] {
            if {$rank > 10} {
                break
            }
            set box [[$block findInst [dict get $cone_ends $rank]] getBBox]
            set x [expr {[$box xMin] / $microns - 0.3}]
            set y [expr {([$box yMin] + [$box yMax]) / 2 / $microns}]
            set joined 0
            for {set i 0} {$i < [llength $end_labels]} {incr i} {
                lassign [lindex $end_labels $i] lx ly text
                if {hypot($x - $lx, $y - $ly) < 3.0} {
                    lset end_labels $i [list $lx $ly "$text,$rank"]
                    set joined 1
                    break
                }
            }
            if {!$joined} {
                lappend end_labels [list $x $y $rank]
            }
        }
        foreach label $end_labels {
            lassign $label lx ly text
            gui::add_label $lx $ly $text "right center" white 12
        }
    }

    # Write the legend beside the die
    # The frame, a margin around the die and the legend to its east, is the
    # one that the congestion map draws at the same scale.
    set die [$block getDieArea]
    set width [expr {[$die xMax] / $microns}]
    set height [expr {[$die yMax] / $microns}]
    set margin 2.0
    set legend_width [expr {$with_text ? 32.0 : 0.0}]
    set x [expr {$width + 4.0}]
    set y [expr {$height - 1.0}]
    set line [expr {18 * $resolution}]
    if {$with_text} {
        set state [expr {$stage eq "placed" ? "placed" : "routed"}]
        if {[file tail $layout_dir] eq "eco"} {
            append state ", after the metal-only change"
        }
        gui::add_label $x $y "dme, $variant outline, $state" "top left" white 14
        set y [expr {$y - 2 * $line}]
    }
    if {$cones_file ne ""} {
        set slacks [lsort -real [dict values $cone_slacks]]
        set range [format "slack %.1f ps" [lindex $slacks 0]]
        append range [expr {$cone_limit ne "" ? " to below $cone_limit ps" : [format " to %.1f ps" [lindex $slacks end]]}]
        set legend [list \
            $cone_colour red [list "critical cones ([dict size $cones] cells)" \
                "   on the [dict size $cone_slacks] worst setup paths," "   $range"] \
            white white [list "ends of the 10 worst paths, by rank"] \
            [lindex [dict get $colours spares] 1] lime [list "spare groups ([dict size $spare_groups] groups," \
                "   [llength [dict get $members spares]] cells), by number"]]
        foreach {colour word lines} $legend {
            puts [format "picture: legend %-9s %s" $word [join [lmap text $lines {string trim $text}] " "]]
            if {$with_text} {
                foreach text $lines {
                    gui::add_label $x $y $text "top left" $colour 12
                    set y [expr {$y - $line}]
                }
            }
        }
    }
    foreach group [concat $units [dict keys $legend_text]] {
        if {$cones_file ne ""} {
            break
        }
        if {![dict exists $members $group]} {
            continue
        }
        set count [llength [dict get $members $group]]
        set macro_lines {}
        if {[dict exists $macro_count $group]} {
            set count [expr {$count - [dict get $macro_count $group]}]
            set macro_lines [list "   and [dict get $macro_count $group] register files"]
        }
        set name [expr {[dict exists $legend_text $group] ? [dict get $legend_text $group] : $group}]
        set lines [concat [list "$name ($count cells)"] $macro_lines]
        lassign [dict get $colours $group] index colour word
        puts [format "picture: legend %-9s %s" $word [join [lmap text $lines {string trim $text}] " "]]
        if {$with_text} {
            foreach text $lines {
                gui::add_label $x $y $text "top left" $colour 12
                set y [expr {$y - $line}]
            }
        }
    }

    # Save the die and the legend
    # Supply straps and fill would hide the cells, so they are not drawn.
    # With the cones, hide wires, pins and cell obstructions too. The
    # obstructions fill the register files in a pale green that is hard to
    # tell from the lime spares.
    set area [list -$margin -$margin [expr {$width + $legend_width + $margin}] [expr {$height + $margin}]]
    set cone_options {}
    if {$cones_file ne ""} {
        foreach control {Nets/Signal Nets/Clock Misc/Instances/Pins Misc/Instances/Blockages} {
            lappend cone_options -display_option [list $control false]
        }
    }
    save_image -area $area -resolution $resolution \
        -display_option {Nets/Power false} -display_option {Nets/Ground false} \
        -display_option {{Instances/Physical/Fill cell} false} \
        -display_option {Misc/Instances/Names false} {*}$cone_options $picture
}

# Check that the picture was written
# The viewer only warns when it cannot write the file.
file delete $picture
gui::show draw_picture false
if {![file exists $picture] || [file size $picture] == 0} {
    error "the viewer did not write $picture"
}
puts "picture: wrote $picture at $resolution um a pixel"
