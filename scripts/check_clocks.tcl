# Clock tree measurement

# Ports that are not registered at the pins, so they have no port registers
set unregistered_ports {clk fclk rst_n frst_n scan_en test_mode}

# Read the settings and the final layout
# Anything that cannot be read is a failed check, never a skipped one.
if {[catch {
    set flow_dir [file join [file dirname [file dirname [file normalize [info script]]]] flow]
    source $flow_dir/settings.tcl
    set step [required_env CLOCKS_STEP]
    set def_file [required_env CHECK_DEF]
    set spef_file [required_env CLOCKS_SPEF]
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    if {$step eq "measure"} {
        set corner [required_env CLOCKS_CORNER]
        set mode [required_env CLOCKS_MODE]
        set results_file [required_env CLOCKS_RESULTS]
        set libs [dict get [dict create SS $slow_libs TT $typical_libs FF $fast_libs] $corner]
        set sdc [dict get [dict create func $func_sdc shift $shift_sdc] $mode]
        foreach lib $libs {
            read_liberty $lib
        }
    }
    read_def $def_file
    if {[ord::get_db_block] eq "NULL"} {
        error "no design in $def_file"
    }
} message]} {
    puts "clocks: FAIL, the inputs could not be read: $message"
    exit 2
}

# Extract the parasitics once for every corner
# The kit has one set of extraction rules, so one extraction serves all
# three corners.
if {$step eq "extract"} {
    puts "clocks: extracting $def_file with $rc_rules"
    extract_parasitics -ext_model_file $rc_rules
    write_spef $spef_file
    if {![file exists $spef_file]} {
        puts "clocks: FAIL, the extraction wrote no parasitics"
        exit 1
    }
    puts "clocks: wrote $spef_file"
    exit 0
}

# Time the layout in one mode at one corner
if {[catch {
    puts "clocks: $mode mode at $corner, parasitics from $spef_file"
    read_spef $spef_file
    set ::clock_tree_built 1
    read_sdc $sdc
} message]} {
    puts "clocks: FAIL, the timing inputs could not be read: $message"
    exit 2
}

# Check that the parasitics belong to this layout
# Parasitics of another layout leave loaded nets without annotation.
# Drivers without loads, such as unread inputs, have no wire to extract.
proc loads_of {name} {
    set block [ord::get_db_block]
    set slash [string last / $name]
    if {$slash < 0} {
        set bterm [$block findBTerm $name]
        set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    } else {
        set inst_name [string range $name 0 [expr {$slash - 1}]]
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
        }
        set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $name [expr {$slash + 1}] end]]}]
        set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
    }
    if {$net eq "NULL"} {
        return 0
    }
    set loads 0
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            incr loads
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    return $loads
}

with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
set unloaded 0
foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
        continue
    }
    if {[loads_of $name] == 0} {
        incr unloaded
    } else {
        lappend unannotated $name
    }
}
puts "clocks: [llength $unannotated] loaded drivers without parasitics, $unloaded drivers without loads"

# Sort the clock pins
# The tree's sinks are the flip-flops. Clock gates and register files are
# reported apart and left out of the mean.
set sinks [dict create]
set gates [dict create]
set macros [dict create]
set unclocked 0
proc add_pin {group_name pin} {
    upvar $group_name group
    global unclocked
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
        incr unclocked
        return
    }
    dict lappend group [get_name [lindex $clocks 0]] $pin
}
foreach pin [all_registers -clock_pins] {
    if {![string match fakeregfile* [[[$pin instance] cell] name]]} {
        add_pin sinks $pin
    }
}
foreach pin [get_pins -hierarchical */CLK] {
    if {[string match ICG* [[[$pin instance] cell] name]]} {
        add_pin gates $pin
    }
}
foreach pin [concat [get_pins -hierarchical */rclk] [get_pins -hierarchical */wclk]] {
    add_pin macros $pin
}

# Read a pin's clock arrival, midway between early and late
proc arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq "" || $early eq "INF" || $late eq "-INF"} {
        return ""
    }
    return [expr {($early + $late) / 2.0}]
}

# Find the port registers
# Every data port is registered at the pins, so its registers lie a few
# buffers forward from an input and backward from an output.
proc is_flop {inst} {
    return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

set port_registers [dict create]
set port_count 0
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getName] in $unregistered_ports || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    incr port_count
    set forward [expr {[$bterm getIoType] eq "INPUT"}]
    set frontier [list $net]
    set seen [dict create]
    for {set depth 0} {$depth < 8 && [llength $frontier] > 0} {incr depth} {
        set next {}
        foreach net $frontier {
            foreach iterm [$net getITerms] {
                if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set name [$inst getName]
                if {[dict exists $seen $name] || [[$inst getMaster] isBlock]} {
                    continue
                }
                dict set seen $name 1
                if {[is_flop $inst]} {
                    dict set port_registers [string map {\\ {}} $name] 1
                    continue
                }
                foreach other [$inst getITerms] {
                    set wanted [expr {$forward ? [$other isOutputSignal] : [$other isInputSignal]}]
                    if {$wanted && [$other getNet] ne "NULL"} {
                        lappend next [$other getNet]
                    }
                }
            }
        }
        set frontier $next
    }
}
puts "clocks: [dict size $port_registers] registers at $port_count data and scan ports"

# Measure each clock
set out [open $results_file w]
puts $out "limit port_register $port_register_limit"
if {$unclocked > 0} {
    puts $out "error $unclocked clock pins see no clock or more than one"
}
if {[llength $unannotated] > 0} {
    puts $out "error [llength $unannotated] loaded nets lack parasitics from $spef_file, first at [lindex $unannotated 0]"
}
foreach clock [lsort [dict keys $sinks]] {
    set times {}
    set missing 0
    foreach pin [dict get $sinks $clock] {
        set time [arrival $pin]
        if {$time eq ""} {
            incr missing
            continue
        }
        lappend times [get_full_name [$pin instance]] $time
    }
    if {[llength $times] == 0} {
        puts $out "error $clock has no clock arrival at its [llength [dict get $sinks $clock]] registers"
        continue
    }
    if {$missing > 0} {
        puts $out "error $clock reaches $missing of its registers with no arrival"
    }
    set values [dict values $times]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts $out [format "insertion %s %d %.2f %.2f %.2f" $clock [llength $values] $low $mean $high]

    # Spread of the port registers around the mean
    set count 0
    set worst 0.0
    set worst_pin ""
    set lowest ""
    set highest ""
    dict for {name time} $times {
        if {![dict exists $port_registers $name]} {
            continue
        }
        incr count
        set offset [expr {$time - $mean}]
        if {$lowest eq "" || $offset < $lowest} {
            set lowest $offset
        }
        if {$highest eq "" || $offset > $highest} {
            set highest $offset
        }
        if {abs($offset) > abs($worst)} {
            set worst $offset
            set worst_pin $name
        }
    }
    if {$count > 0} {
        puts $out [format "ports %s %d %.2f %.2f %.2f %s" $clock $count $lowest $highest $worst $worst_pin]
    } else {
        puts $out "ports $clock 0"
    }

    # Clock gates and register files, for the record
    foreach {kind group} [list gates $gates macros $macros] {
        if {![dict exists $group $clock]} {
            continue
        }
        set group_times {}
        foreach pin [dict get $group $clock] {
            set time [arrival $pin]
            if {$time ne ""} {
                lappend group_times $time
            }
        }
        if {[llength $group_times] > 0} {
            puts $out [format "%s %s %d %.2f %.2f" $kind $clock [llength $group_times] \
                [tcl::mathfunc::min {*}$group_times] [tcl::mathfunc::max {*}$group_times]]
        }
    }

    # Worst slew at any clock pin of the clock
    set worst_slew 0.0
    set worst_slew_pin ""
    foreach group [list $sinks $gates $macros] {
        if {![dict exists $group $clock]} {
            continue
        }
        foreach pin [dict get $group $clock] {
            set slew [get_property $pin slew_max]
            if {$slew ne "" && $slew > $worst_slew} {
                set worst_slew $slew
                set worst_slew_pin [get_full_name $pin]
            }
        }
    }
    puts $out [format "slew %s %.2f %s" $clock $worst_slew $worst_slew_pin]
}
close $out
puts "clocks: wrote $results_file"
exit 0
