# Leakage recovery stage

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
puts "recover: $variant outline"

# Read the repaired design in both modes and corners
source $flow_dir/corners.tcl
read_db $layout_dir/repaired.odb
source $flow_dir/modes.tcl
source $flow_dir/parasitics.tcl
set_dont_use $dont_use_cells
source $flow_dir/routing.tcl

# Time the routed design on extracted wires
# A swap between threshold flavours keeps the cell's outline and pins, so
# the wires and their parasitics stay as they are.
set extract_options [list -ext_model_file $rc_rules]
extract_parasitics {*}$extract_options -for_timing

# Worst setup slack over the modes
# Each mode is timed at both corners, and a cell's slack is the worst over
# its pins, so it counts every path through the cell.
set timed_modes {func shift}

proc worst_setup {} {
    set worst ""
    foreach mode $::timed_modes {
        set_mode $mode
        set slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    set_mode func
    return $worst
}

proc worst_hold {} {
    set worst ""
    foreach mode $::timed_modes {
        set_mode $mode
        set slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    set_mode func
    return $worst
}

proc cell_slacks {names} {
    set slacks [dict create]
    foreach mode $::timed_modes {
        set_mode $mode
        foreach name $names {
            set worst [expr {[dict exists $slacks $name] ? [dict get $slacks $name] : 1e9}]
            foreach pin [get_pins -quiet -of_objects [get_cells $name]] {
                set slack [get_property $pin slack_max]
                if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
                    set worst $slack
                }
            }
            dict set slacks $name $worst
        }
    }
    set_mode func
    return $slacks
}

proc leakage_uw {} {
    set total 0.0
    foreach inst [get_cells *] {
        set master [get_property $inst ref_name]
        if {[string match fakeregfile* $master] || [is_physical $master]} {
            continue
        }
        set total [expr {$total + [lindex [sta::instance_power $inst [sta::cmd_scene]] 2]}]
    }
    return [expr {$total * 1e6}]
}

proc is_physical {master} {
    return [regexp {^(FILLER|TAPCELL|DECAP)} $master]
}

proc slvt_count {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match *_ASAP7_75t_SL $master] && ![is_physical $master]} {
            incr count
        }
    }
    return $count
}

# Leave the clock network, spares and fixed cells alone
# Clock cells set the insertion delay that the tree was balanced for, and
# the spares must stay as the metal-only changes expect them.
set block [ord::get_db_block]
set candidates {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {![string match *_ASAP7_75t_SL $master] || [is_physical $master]} {
        continue
    }
    if {[$inst isDoNotTouch] || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
        continue
    }
    if {[string match clkbuf* $name] || [string match spare_* $name] || [string match ICG* $master]} {
        continue
    }
    set lvt [[ord::get_db] findMaster [regsub {_SL$} $master {_L}]]
    if {$lvt eq "NULL"} {
        continue
    }
    lappend candidates $name
}

set start_setup [worst_setup]
set start_hold [worst_hold]
set start_leakage [leakage_uw]
set start_slvt [slvt_count]
set floor [expr {min($recover_slack, $start_setup - $recover_tolerance)}]
puts [format "recover: before, setup %.1f ps, hold %.1f ps, leakage %.1f uW at the slow corner, %d SLVT cells, %d may swap" \
    $start_setup $start_hold $start_leakage $start_slvt [llength $candidates]]

# Swap SLVT cells to LVT in passes of falling slack
# Each pass swaps the cells whose worst path keeps more than its bound,
# times the design again, and takes back the swaps on paths that fell
# below the floor. A swap also changes the load on its neighbours, so
# each later round takes back the swaps within a wider band above it. The early passes take the cells with most slack, so
# that paths with many SLVT cells lose them a few at a time.
set swapped {}
foreach bound $recover_bounds {
    set bound [expr {max($bound, $floor)}]
    set slacks [cell_slacks $candidates]
    set chosen {}
    foreach name $candidates {
        if {[dict get $slacks $name] > $bound} {
            lappend chosen $name
        }
    }
    foreach name $chosen {
        set inst [$block findInst $name]
        set master [[$inst getMaster] getName]
        replace_cell [get_cells $name] [get_lib_cells [regsub {_SL$} $master {_L}]]
    }
    set taken_back 0
    for {set round 0} {$round < 10} {incr round} {
        if {[worst_setup] >= $floor} {
            break
        }
        set after [cell_slacks $chosen]
        set kept {}
        set limit [expr {$floor + 2.0 * $round}]
        foreach name $chosen {
            if {[dict get $after $name] < $limit} {
                set inst [$block findInst $name]
                set master [[$inst getMaster] getName]
                replace_cell [get_cells $name] [get_lib_cells [regsub {_L$} $master {_SL}]]
                incr taken_back
            } else {
                lappend kept $name
            }
        }
        set chosen $kept
    }
    if {[worst_setup] < $floor} {
        error "recovery pass at $bound ps leaves setup at [worst_setup] ps, under the floor of $floor ps"
    }
    set swapped [concat $swapped $chosen]
    set candidates [lmap name $candidates {expr {$name in $chosen ? [continue] : $name}}]
    puts [format "recover: pass above %.0f ps swapped %d cells and took back %d, setup %.1f ps" \
        $bound [llength $chosen] $taken_back [worst_setup]]
}

# Check hold, slew and load after the swaps
# LVT cells are slower, so hold can only gain, but their weaker drive can
# break a slew or load limit. A swap whose net breaks one is taken back.
proc limit_pins {} {
    set pins {}
    with_output_to_variable text {report_check_types -max_slew -max_capacitance -violators}
    foreach line [split $text \n] {
        if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> pin]} {
            lappend pins $pin
        }
    }
    return $pins
}

set taken_back 0
foreach pin_name [limit_pins] {
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
        set pin [get_ports -quiet $pin_name]
    }
    if {$pin eq ""} {
        error "cannot find the pin $pin_name of the limit report"
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        set name [get_full_name [get_cells -of_objects $driver]]
        if {$name in $swapped} {
            set master [get_property [get_cells $name] ref_name]
            replace_cell [get_cells $name] [get_lib_cells [regsub {_L$} $master {_SL}]]
            incr taken_back
        }
    }
}
puts "recover: took back $taken_back swaps on nets over a slew limit"

set end_setup [worst_setup]
set end_hold [worst_hold]
set end_leakage [leakage_uw]
set end_slvt [slvt_count]
puts [format "recover: after, setup %.1f ps, hold %.1f ps, leakage %.1f uW at the slow corner, %d SLVT cells" \
    $end_setup $end_hold $end_leakage $end_slvt]
if {$end_hold < $start_hold - 0.5 && $end_hold < $eco_hold_margin} {
    error "hold fell from $start_hold to $end_hold ps after the swaps"
}
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Write the swaps for the final stage
# Extraction drops the router's patches from the session's database, so
# the final stage applies the swaps to the repaired database as it was
# written.
set handle [open $layout_dir/recover_swaps.txt w]
foreach name $swapped {
    puts $handle "$name [get_property [get_cells $name] ref_name]"
}
close $handle
puts "recover: wrote [llength $swapped] swaps to $layout_dir/recover_swaps.txt"
