# Clock tree report
# Writes to $report_file. The clock-pin slew is the worst over the corners
# that the session has loaded.

set block [ord::get_db_block]

# Find the registers behind the ports of an edge
# Ports are registered at the pins, so a register lies within a few cells
# of its port, forward from an input and backward from an output.
proc is_register {inst} {
    set master [$inst getMaster]
    return [expr {![$master isBlock] && [regexp {^(SDF|DFF)} [$master getName]]}]
}

proc port_registers {patterns} {
    set found [dict create]
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        set wanted 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set wanted 1
            }
        }
        if {!$wanted || [$bterm getNet] eq "NULL"} {
            continue
        }
        set forward [expr {[$bterm getIoType] eq "INPUT"}]
        set frontier [list [$bterm getNet]]
        set seen [dict create]
        for {set depth 0} {$depth < 6 && [llength $frontier] > 0} {incr depth} {
            set next {}
            foreach net $frontier {
                foreach iterm [$net getITerms] {
                    if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
                        continue
                    }
                    set inst [$iterm getInst]
                    if {[dict exists $seen [$inst getName]] || [[$inst getMaster] isBlock]} {
                        continue
                    }
                    dict set seen [$inst getName] 1
                    if {[is_register $inst]} {
                        dict set found [$inst getName] 1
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
    return [dict keys $found]
}

# Read a clock pin's arrival at a corner, midway between early and late
proc clock_arrival {pin clock corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    return ""
}

# Measure the offsets of a group of clock pins from the mean
proc offsets {pins clock corner mean} {
    set low ""
    set high ""
    set worst_pin ""
    set worst 0.0
    foreach pin $pins {
        set arrival [clock_arrival $pin $clock $corner]
        if {$arrival eq ""} {
            continue
        }
        set offset [expr {$arrival - $mean}]
        if {$low eq "" || $offset < $low} {
            set low $offset
        }
        if {$high eq "" || $offset > $high} {
            set high $offset
        }
        if {abs($offset) >= abs($worst)} {
            set worst $offset
            set worst_pin $pin
        }
    }
    if {$low eq ""} {
        error "no clock arrival found at [llength $pins] pins of $clock"
    }
    return [list $low $high $worst $worst_pin]
}

set port_groups {
    west {l2_* lsu_*}
    east {mesh_*}
    north {ahb_* irq}
    south {scan_in* scan_out*}
}
set corners [lmap scene [sta::scenes] {$scene name}]
set out [open $report_file w]
puts $out "Clock tree of the $variant outline"
puts $out ""

# Compare the port registers and the register files with the mean arrival
set macro_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        foreach pin {rclk wclk} {
            lappend macro_pins "[$inst getName]/$pin"
        }
    }
}
set worst_port 0.0
foreach corner $corners {
    if {[string match shift* $corner]} {
        continue
    }
    foreach clock {clk fclk} {
        set mean [mean_clock_arrival $clock $corner]
        puts $out [format "%s %s: mean register clock arrival %.1f ps" $corner $clock $mean]
        foreach {edge patterns} $port_groups {
            set pins {}
            foreach register [port_registers $patterns] {
                set pin "$register/CLK"
                if {[clock_arrival $pin $clock $corner] ne ""} {
                    lappend pins $pin
                }
            }
            if {[llength $pins] == 0} {
                continue
            }
            lassign [offsets $pins $clock $corner $mean] low high worst worst_pin
            set worst_port [expr {max($worst_port, abs($worst))}]
            puts $out [format "  %-5s port registers: %4d, offset %+.1f to %+.1f ps, worst %+.1f at %s" \
                $edge [llength $pins] $low $high $worst $worst_pin]
        }
        if {$clock eq "clk"} {
            lassign [offsets $macro_pins $clock $corner $mean] low high worst worst_pin
            puts $out [format "  register file clock pins: %d, offset %+.1f to %+.1f ps" [llength $macro_pins] $low $high]
        }
    }
}
puts $out [format "Worst port register offset from the mean: %.1f ps (limit %.1f ps)" $worst_port $port_register_limit]
puts "clocks: worst port register offset [format %.1f $worst_port] ps"

# Find the worst clock-pin slew
set worst_slew 0.0
set worst_slew_pin ""
foreach pin [get_pins -hierarchical */CLK] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst_slew} {
        set worst_slew $slew
        set worst_slew_pin [get_full_name $pin]
    }
}
puts $out [format "Worst register clock-pin slew over %s: %.1f ps at %s" [join $corners ", "] $worst_slew $worst_slew_pin]
puts "clocks: worst register clock-pin slew [format %.1f $worst_slew] ps"

# Measure the scan enable tree
# scan_en reaches every scan flop and clock gate through a buffer tree.
set frontier [list [[$block findBTerm scan_en] getNet]]
set enable_buffers 0
set enable_depth 0
set enable_fanout 0
set enable_pins 0
while {[llength $frontier] > 0} {
    set next {}
    foreach net $frontier {
        set loads 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            incr loads
            set inst [$iterm getInst]
            if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                incr enable_buffers
                lappend next [[$inst findITerm Y] getNet]
            } else {
                incr enable_pins
            }
        }
        set enable_fanout [expr {max($enable_fanout, $loads)}]
    }
    if {[llength $next] > 0} {
        incr enable_depth
    }
    set frontier $next
}
set worst_enable_slew 0.0
foreach pin [get_pins */SE] {
    set worst_enable_slew [expr {max($worst_enable_slew, [get_property $pin slew_max])}]
}
puts $out [format "scan_en tree: %d buffers in %d levels, at most %d loads a net, %d enable pins, worst slew %.1f ps" \
    $enable_buffers $enable_depth $enable_fanout $enable_pins $worst_enable_slew]

# Count the tree's cells
set tree_cells [dict create]
foreach inst [$block getInsts] {
    if {[string match clkbuf_* [$inst getName]] || [string match clkinv_* [$inst getName]]} {
        dict incr tree_cells [[$inst getMaster] getName]
    }
}
puts $out "Clock tree cells: [join [lmap {master count} $tree_cells {list $master $count}] {, }]"
puts $out ""
close $out

# Add the latency and skew reports
report_clock_latency >> $report_file
report_clock_skew >> $report_file
puts "clocks: wrote $report_file"
