# Floorplan and scan check

set results {}
proc verdict {name ok detail} {
    global results
    lappend results $ok
    puts [format "%s %s: %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
}

# Read the settings and the placed design
# Anything that cannot be read is a failed check, never a skipped one.
if {[catch {
    set flow_dir [file join [file dirname [file dirname [file normalize [info script]]]] flow]
    source $flow_dir/settings.tcl
    set def_file [required_env CHECK_DEF]
    set check_stage [required_env CHECK_STAGE]
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    read_def $def_file
    set block [ord::get_db_block]
    if {$block eq "NULL"} {
        error "no design in $def_file"
    }
    set chains_file [required_env CHECK_CHAINS]
    set handle [open $chains_file]
    set chain_text [read $handle]
    close $handle
} message]} {
    puts "FAIL input: $message"
    puts "floorplan check: the inputs could not be read"
    exit 2
}
puts "check: $def_file against the $variant settings"

set tech [ord::get_db_tech]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {dbu} {
    return [format %.3f [ord::dbu_to_microns $dbu]]
}
set macro_limit_dbu [ord::microns_to_dbu $macro_limit]
set side_limit_dbu [ord::microns_to_dbu $side_pin_limit]

# Die and core
set wanted_height [ord::microns_to_dbu $die_height]
set wanted_width [ord::microns_to_dbu $die_width]
verdict outline [expr {[$die xMin] == 0 && [$die yMin] == 0 && [$die xMax] == $wanted_width
    && [$die yMax] == $wanted_height}] "die [um [$die dx]] x [um [$die dy]] um, settings [format {%.3f x %.3f} $die_width $die_height] um"

# Utilization
# Cells, taps and macros over the core. The strip outline keeps the cells
# of the base, so its target grows with the loss of core area.
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER}} {
        continue
    }
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {100.0 * $used / $core_area}]
set target [expr {$target_utilization * $base_core_height / ($core_top - $core_bottom)}]
if {$check_stage ne "final"} {
    set target [expr {$target - 100.0 * $layout_growth / ($core_area / double([$block getDbUnitsPerMicron]) ** 2)}]
}
verdict utilization [expr {abs($utilization - $target) <= 2.0}] \
    [format "%.1f %% of the core at stage %s, target %.1f %% within 2 points" $utilization $check_stage $target]

# Macros
# Staging macros stand in the planned columns and rows, intake macros in
# their planned places, all inside the core, on the manufacturing grid,
# below the macro limit and in the planned orientation.
set grid [$tech getManufacturingGrid]
set staging {}
set intake {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {$name eq $staging_master} {
        lappend staging $inst
    } elseif {$name eq $intake_master} {
        lappend intake $inst
    }
}
verdict macro_count [expr {[llength $staging] == 15 && [llength $intake] == 4}] \
    "[llength $staging] $staging_master and [llength $intake] $intake_master"

set misses {}
set rows {}
for {set row 0} {$row < 5} {incr row} {
    lappend rows [ord::microns_to_dbu [expr {$staging_bottom + $row * $staging_row_pitch}]]
}
set columns {}
foreach x $staging_columns {
    lappend columns [ord::microns_to_dbu $x]
}
set intake_at {}
foreach place $intake_places {
    lassign $place x y orient
    lappend intake_at "[ord::microns_to_dbu $x] [ord::microns_to_dbu $y]" $orient
}
set boxes {}
foreach inst [concat $staging $intake] {
    set box [$inst getBBox]
    set name [$inst getName]
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax]
        || [$box yMax] > [$core yMax]} {
        lappend misses "$name outside the core"
    }
    if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
        lappend misses "$name off the manufacturing grid"
    }
    if {[$box yMax] > $macro_limit_dbu} {
        lappend misses "$name reaches [um [$box yMax]] um, above [format %.3f $macro_limit] um"
    }
    if {![string match FIRM [$inst getPlacementStatus]] && ![string match *FIXED* [$inst getPlacementStatus]]} {
        lappend misses "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[[$inst getMaster] getName] eq $staging_master} {
        if {[$inst getOrient] ne $staging_orient} {
            lappend misses "$name is [$inst getOrient], planned $staging_orient"
        }
        if {[$box xMin] ni $columns || [$box yMin] ni $rows} {
            lappend misses "$name at ([um [$box xMin]], [um [$box yMin]]) is off the planned columns and rows"
        }
    } else {
        set corner "[$box xMin] [$box yMin]"
        if {![dict exists $intake_at $corner]} {
            lappend misses "$name at ([um [$box xMin]], [um [$box yMin]]) is off the planned intake places"
        } elseif {[dict get $intake_at $corner] ne [$inst getOrient]} {
            lappend misses "$name is [$inst getOrient], planned [dict get $intake_at $corner]"
        }
    }
}
foreach first $boxes {
    foreach second $boxes {
        if {[lindex $first 0] >= [lindex $second 0]} {
            continue
        }
        if {[lindex $first 1] < [lindex $second 3] && [lindex $second 1] < [lindex $first 3]
            && [lindex $first 2] < [lindex $second 4] && [lindex $second 2] < [lindex $first 4]} {
            lappend misses "[lindex $first 0] overlaps [lindex $second 0]"
        }
    }
}
verdict macros [expr {[llength $misses] == 0}] \
    [expr {[llength $misses] ? [join $misses "; "] : "[llength $boxes] macros inside the core, on the grid, below [format %.3f $macro_limit] um, as planned"}]

# Keep-outs between stacked macros
# Each pair of macros stacked in a column, staging or intake, needs a soft
# blockage over the whole channel between them.
set soft {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        set box [$blockage getBBox]
        lappend soft [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set channels 0
set open {}
foreach lower $boxes {
    foreach upper $boxes {
        if {[lindex $lower 1] != [lindex $upper 1] || [lindex $upper 2] <= [lindex $lower 4]} {
            continue
        }
        if {[lindex $upper 2] - [lindex $lower 4] > [ord::microns_to_dbu $staging_row_pitch]} {
            continue
        }
        incr channels
        set covered 0
        foreach box $soft {
            if {[lindex $box 0] <= [lindex $lower 1] && [lindex $box 2] >= [lindex $lower 3]
                && [lindex $box 1] <= [lindex $lower 4] && [lindex $box 3] >= [lindex $upper 2]} {
                set covered 1
            }
        }
        if {!$covered} {
            lappend open "[lindex $lower 0] to [lindex $upper 0]"
        }
    }
}
set wanted [expr {4 * [llength $staging_columns]}]
foreach lower $intake_places {
    foreach upper $intake_places {
        if {[lindex $lower 0] == [lindex $upper 0] && [lindex $upper 1] > [lindex $lower 1]
            && [lindex $upper 1] - [lindex $lower 1] < 40.0} {
            incr wanted
        }
    }
}
verdict keepouts [expr {$channels == $wanted && [llength $open] == 0}] \
    [expr {[llength $open] ? "no soft blockage between [join $open {, }]" : "$channels channels between stacked macros under soft blockages, $wanted planned"}]

# Pin sides
# West and east pins stay below the side pin limit of the base outline,
# and each line bit leaves at the height at which it enters.
proc side_of {name} {
    if {[regexp {^(l2_|lsu_)} $name]} {
        return west
    }
    if {[regexp {^mesh_} $name]} {
        return east
    }
    if {[regexp {^(ahb_|irq$)} $name]} {
        return north
    }
    if {[regexp {^(clk|fclk|rst_n|frst_n|scan_en|test_mode|scan_in\[\d+\]|scan_out\[\d+\])$} $name]} {
        return south
    }
    return ""
}
set misses {}
set heights [dict create]
set counted 0
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set side [side_of $name]
    set pins [$bterm getBPins]
    if {$side eq "" || [llength $pins] == 0} {
        lappend misses "$name has no planned side or no pin"
        continue
    }
    incr counted
    foreach pin $pins {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            switch $side {
                west {set ok [expr {[$box xMin] == [$die xMin]}]}
                east {set ok [expr {[$box xMax] == [$die xMax]}]}
                north {set ok [expr {[$box yMax] == [$die yMax]}]}
                south {set ok [expr {[$box yMin] == [$die yMin]}]}
            }
            if {!$ok} {
                lappend misses "$name is not on the $side edge"
            }
            if {$side in {west east} && [$box yMax] > $side_limit_dbu} {
                lappend misses "$name reaches [um [$box yMax]] um, above [format %.3f $side_pin_limit] um"
            }
            if {[[$box getTechLayer] getRoutingLevel] > [[$tech findLayer $top_signal_layer] getRoutingLevel]} {
                lappend misses "$name is on $layer, above $top_signal_layer"
            }
            dict set heights $name [list [$box yMin] [$box yMax] $layer]
        }
    }
}
set unpaired 0
for {set bit 0} {$bit < 640} {incr bit} {
    set west [expr {$bit < 64 ? "l2_in_hdr\[$bit\]" : "l2_in_line\[[expr {$bit - 64}]\]"}]
    set east "mesh_tx_flit\[$bit\]"
    if {![dict exists $heights $west] || ![dict exists $heights $east]
        || [dict get $heights $west] ne [dict get $heights $east]} {
        incr unpaired
    }
}
if {$unpaired > 0} {
    lappend misses "$unpaired line bits leave at another height or layer than they enter"
}
verdict pins [expr {[llength $misses] == 0}] \
    [expr {[llength $misses] ? [join [lrange $misses 0 9] "; "] : "$counted ports on their sides, west and east below [format %.3f $side_pin_limit] um, 640 line bits straight across"}]

# Routing layers
# Signals stop at the top signal layer, in the settings and in any wire.
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
set misses {}
foreach range [list $signal_layers $clock_layers] {
    set highest [lindex [split $range -] 1]
    if {[[$tech findLayer $highest] getRoutingLevel] > $top_level} {
        lappend misses "settings route up to $highest"
    }
}
set decoder [odb::dbWireDecoder]
set wire_steps [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT \
    $::odb::dbWireDecoder_VWIRE $::odb::dbWireDecoder_POINT]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
        continue
    }
    $decoder begin [$net getWire]
    while {[set step [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        if {$step ni $wire_steps} {
            continue
        }
        set layer [$decoder getLayer]
        if {[$layer getRoutingLevel] > $top_level} {
            lappend misses "[$net getName] has wire on [$layer getName]"
            break
        }
    }
}
verdict routing_layers [expr {[llength $misses] == 0}] \
    [expr {[llength $misses] ? [join [lrange $misses 0 9] "; "] : "signal layers $signal_layers, clock layers $clock_layers, no wire above $top_signal_layer"}]

# Supply pins
# Every supply pin is an M8 strap below the macro limit of the base outline.
set misses {}
set straps 0
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        lappend misses "no net $net_name"
        continue
    }
    foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                incr straps
                if {[[$box getTechLayer] getName] ne "M8"} {
                    lappend misses "$net_name pin on [[$box getTechLayer] getName]"
                }
                if {[$box yMax] > $macro_limit_dbu} {
                    lappend misses "$net_name pin reaches [um [$box yMax]] um"
                }
            }
        }
    }
}
if {$straps == 0} {
    lappend misses "no supply pins"
}
verdict supply_pins [expr {[llength $misses] == 0}] \
    [expr {[llength $misses] ? [join [lrange $misses 0 9] "; "] : "$straps M8 supply pins, all below [format %.3f $macro_limit] um"}]

# Scan chains
# The listing must match the stitched netlist: 16 chains on clk and one on
# fclk, each from its scan_in port through QN to SI links to its scan_out
# port, with every scan flop in exactly one chain, no chain crossing a
# clock and none ending on a flop fed from the other clock, such as a
# synchronizer's first stage.
proc driver_of {net} {
    if {$net eq "NULL"} {
        return ""
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc clock_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$cell findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$cell findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

proc first_stage {inst} {
    set clock [clock_of $inst]
    set frontier [list [[$inst findITerm D] getNet]]
    set seen [dict create]
    for {set depth 0} {$depth < 8 && [llength $frontier] > 0} {incr depth} {
        set next {}
        foreach net $frontier {
            if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
                continue
            }
            dict set seen [$net getName] 1
            set driver [driver_of $net]
            if {$driver eq ""} {
                continue
            }
            set cell [$driver getInst]
            if {[regexp {^(SDF|DFF)} [[$cell getMaster] getName]]} {
                if {[clock_of $cell] ne $clock} {
                    return 1
                }
            } elseif {![[$cell getMaster] isBlock]} {
                foreach input [$cell getITerms] {
                    if {[$input isInputSignal]} {
                        lappend next [$input getNet]
                    }
                }
            }
        }
        set frontier $next
    }
    return 0
}

proc reaches_port {net port} {
    # Follow every buffer and inverter branch, since a chain's last QN also
    # feeds the logic
    set frontier [list $net]
    for {set depth 0} {$depth < 8 && [llength $frontier] > 0} {incr depth} {
        set next {}
        foreach net $frontier {
            if {$net eq "NULL"} {
                continue
            }
            foreach bterm [$net getBTerms] {
                if {[$bterm getName] eq $port} {
                    return 1
                }
            }
            foreach iterm [$net getITerms] {
                set cell [$iterm getInst]
                if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV)} [[$cell getMaster] getName]]} {
                    lappend next [[$cell findITerm Y] getNet]
                }
            }
        }
        set frontier $next
    }
    return 0
}

proc source_of {iterm} {
    # Walk back through buffers and inverters that the repairs put on chain
    # links. An inverter only flips the polarity of the link, which the scan
    # shift simulation allows for.
    set net [$iterm getNet]
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        set cell [$driver getInst]
        if {![regexp {^(BUF|HB|INV|CKINV)} [[$cell getMaster] getName]]} {
            return "[$cell getName]/[[$driver getMTerm] getName]"
        }
        set net [[$cell findITerm A] getNet]
    }
    return ""
}

set by_name [dict create]
foreach inst [$block getInsts] {
    dict set by_name [string map {\\ {}} [$inst getName]] $inst
}
set misses {}
set chains [dict create]
set current ""
foreach line [split $chain_text "\n"] {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
        continue
    }
    if {[lindex $line 0] eq "chain"} {
        set current [lindex $line 1]
        dict set chains $current [list [lindex $line 2] [lindex $line 3] [lindex $line 4] [lindex $line 5] {}]
        continue
    }
    if {$current eq ""} {
        lappend misses "flop listed before any chain"
        break
    }
    if {![regexp {^\d+ (\S+)$} $line -> member]} {
        lappend misses "unreadable line '$line'"
        continue
    }
    set entry [dict get $chains $current]
    lset entry 4 [concat [lindex $entry 4] [list $member]]
    dict set chains $current $entry
}
set clock_count [dict create clk 0 fclk 0]
set in_chains [dict create]
dict for {index entry} $chains {
    lassign $entry clock scan_in scan_out length members
    if {[llength $members] != $length || $length == 0} {
        lappend misses "chain $index lists [llength $members] flops for a length of $length"
    }
    dict incr clock_count $clock
    set previous $scan_in
    foreach name $members {
        set inst [expr {[dict exists $by_name $name] ? [dict get $by_name $name] : "NULL"}]
        if {$inst eq "NULL" || ![string match SDF* [[$inst getMaster] getName]]} {
            lappend misses "chain $index: $name is not a scan flop of the design"
            set previous ""
            continue
        }
        if {[dict exists $in_chains [$inst getName]]} {
            lappend misses "$name is in two chains"
        }
        dict set in_chains [$inst getName] $index
        if {[clock_of $inst] ne $clock} {
            lappend misses "chain $index on $clock holds $name on '[clock_of $inst]'"
        }
        set source [source_of [$inst findITerm SI]]
        if {$source ne $previous} {
            lappend misses "chain $index: $name takes SI from '$source', listed after '$previous'"
        }
        set previous "[$inst getName]/QN"
    }
    set last [lindex $members end]
    if {[dict exists $by_name $last]} {
        set last [dict get $by_name $last]
        if {![reaches_port [[$last findITerm QN] getNet] $scan_out]} {
            lappend misses "chain $index does not end on $scan_out"
        }
        if {[first_stage $last]} {
            lappend misses "chain $index ends on [$last getName], which is fed from the other clock"
        }
    }
}
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        incr scan_flops
        if {![dict exists $in_chains [$inst getName]]} {
            lappend misses "[$inst getName] is in no chain"
        }
    }
}
if {[dict get $clock_count clk] != 16 || [dict get $clock_count fclk] != 1 || [dict size $chains] != 17} {
    lappend misses "[dict size $chains] chains, [dict get $clock_count clk] on clk and [dict get $clock_count fclk] on fclk"
}
verdict scan_chains [expr {[llength $misses] == 0}] \
    [expr {[llength $misses] ? [join [lrange $misses 0 9] "; "] : "16 chains on clk and 1 on fclk hold all $scan_flops scan flops, stitched as listed"}]

# Verdict
set failed [llength [lsearch -all $results 0]]
set total [llength $results]
if {$failed > 0} {
    puts "floorplan check: $failed of $total checks fail"
    exit 1
}
puts "floorplan check: all $total checks pass"
exit 0
