# Scan chain stitching

set db [ord::get_db]
set block [ord::get_db_block]

# Find the clock port behind a clock pin
# The clock reaches the flops through clock gates and, after a tree,
# through buffers and inverters. Anything else in the way is an error.
set clock_roots [dict create]
proc clock_root {iterm} {
    global clock_roots
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} {
            return ""
        }
        set name [$net getName]
        if {[dict exists $clock_roots $name]} {
            return [dict get $clock_roots $name]
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                dict set clock_roots $name [$bterm getName]
                return [$bterm getName]
            }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# Sort the scan flops by clock
# A flop whose data comes from a flop of the other clock, straight or
# through logic, is the first stage of a synchronizer or a capture register
# of held crossing data, and no chain may end on it.
proc foreign_source {inst clock} {
    set frontier [list [[$inst findITerm D] getNet]]
    set seen [dict create]
    for {set depth 0} {$depth < 8 && [llength $frontier] > 0} {incr depth} {
        set next {}
        foreach net $frontier {
            if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
                continue
            }
            dict set seen [$net getName] 1
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} {
                    continue
                }
                set driver [$iterm getInst]
                set master [[$driver getMaster] getName]
                if {[regexp {^(SDF|DFF)} $master]} {
                    if {[clock_root [$driver findITerm CLK]] ne $clock} {
                        return 1
                    }
                } elseif {![[$driver getMaster] isBlock]} {
                    foreach input [$driver getITerms] {
                        if {[$input isInputSignal]} {
                            lappend next [$input getNet]
                        }
                    }
                }
            }
        }
        set frontier $next
    }
    return 0
}

set chains_by_clock [dict create clk {} fclk {}]
set first_stages [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFL* $master]} {
        error "[$inst getName] is a falling-edge scan flop, and the chains have no lockup latches"
    }
    if {![string match SDFH* $master]} {
        continue
    }
    set clock [clock_root [$inst findITerm CLK]]
    if {![dict exists $chains_by_clock $clock]} {
        error "scan flop [$inst getName] is clocked from '$clock', not from clk or fclk"
    }
    dict lappend chains_by_clock $clock $inst
    if {[foreign_source $inst $clock]} {
        dict set first_stages [$inst getName] 1
    }
}
puts "scan: [llength [dict get $chains_by_clock clk]] flops on clk, [llength [dict get $chains_by_clock fclk]] on fclk, [dict size $first_stages] flops fed from the other clock"

# Order a chain up one half of its strip and down the other
proc centre_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc order_strip {insts} {
    set placed {}
    foreach inst $insts {
        lappend placed [concat $inst [centre_of $inst]]
    }
    set placed [lsort -integer -index 1 $placed]
    set half [expr {[llength $placed] / 2}]
    set up [lsort -integer -index 2 [lrange $placed 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 2 [lrange $placed $half end]]
    set order {}
    foreach entry [concat $up $down] {
        lappend order [lindex $entry 0]
    }
    return $order
}

# Split the clk flops into 16 strips from the west
set chains {}
set by_x {}
foreach inst [dict get $chains_by_clock clk] {
    lappend by_x [concat $inst [centre_of $inst]]
}
set by_x [lsort -integer -index 1 $by_x]
set total [llength $by_x]
set start 0
for {set chain 0} {$chain < 16} {incr chain} {
    set end [expr {($chain + 1) * $total / 16}]
    set members {}
    foreach entry [lrange $by_x $start [expr {$end - 1}]] {
        lappend members [lindex $entry 0]
    }
    lappend chains [list $chain clk [order_strip $members]]
    set start $end
}
lappend chains [list 16 fclk [order_strip [dict get $chains_by_clock fclk]]]

# Keep flops fed from the other clock off the chain ends
set ordered {}
foreach chain $chains {
    lassign $chain index clock members
    if {[llength $members] == 0} {
        error "scan chain $index on $clock has no flops"
    }
    set last [expr {[llength $members] - 1}]
    set spare $last
    while {$spare >= 0 && [dict exists $first_stages [[lindex $members $spare] getName]]} {
        incr spare -1
    }
    if {$spare < 0} {
        error "scan chain $index holds only flops fed from the other clock"
    }
    if {$spare != $last} {
        set moved [lindex $members $spare]
        set members [concat [lreplace $members $spare $spare] [list $moved]]
    }
    lappend ordered [list $index $clock $members]
}

# Connect the chains
# Each scan flop has only QN, so every stage inverts what it passes on. The
# last flop drives scan_out through a buffer, and the tie cells and buffers
# that held the port low until now are removed.
proc port_of {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "port $name is not in the netlist"
    }
    return $bterm
}

proc output_net_of {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_link"]
        $iterm connect $net
    }
    return $net
}

proc remove_dead_drivers {net} {
    set nets [list $net]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        if {[llength [$net getBTerms]] > 0} {
            continue
        }
        set driver ""
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads > 0} {
            continue
        }
        if {$driver ne "" && [regexp {^(TIE|BUF|INV|HB)} [[$driver getMaster] getName]]} {
            foreach iterm [$driver getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    set input [$iterm getNet]
                    $iterm disconnect
                    lappend nets $input
                }
            }
            odb::dbInst_destroy $driver
        }
        if {[llength [$net getITerms]] == 0} {
            odb::dbNet_destroy $net
        }
    }
}

set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
foreach chain $ordered {
    lassign $chain index clock members
    set scan_in [port_of "scan_in\[$index\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in_$index"]
        $scan_in connect $net
    }
    foreach inst $members {
        [$inst findITerm SI] connect $net
        set net [output_net_of $inst]
    }

    set scan_out [port_of "scan_out\[$index\]"]
    set out_net [$scan_out getNet]
    if {$out_net eq "NULL"} {
        set out_net [odb::dbNet_create $block "scan_out_$index"]
        $scan_out connect $out_net
    }
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set tie [$iterm getInst]
            if {![regexp {^(TIE|BUF|INV|HB)} [[$tie getMaster] getName]]} {
                error "scan_out\[$index\] is driven by [$tie getName], not by a tie"
            }
            $iterm disconnect
            set inputs {}
            foreach input [$tie getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    lappend inputs [$input getNet]
                    $input disconnect
                }
            }
            odb::dbInst_destroy $tie
            foreach input $inputs {
                remove_dead_drivers $input
            }
        }
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out_net
    $buffer setLocation {*}[[lindex $members end] getLocation]
    $buffer setPlacementStatus PLACED
}

# Write the chain listing
# The clock tree stage orders each chain again and writes the listing of
# the final layout, which the scan shift simulation reads: one header line a chain, then its
# flops from scan_in to scan_out, named as in the netlist without the
# database's escapes.
set listing [open $layout_dir/gplace_chains.txt w]
puts $listing "# chain clock scan_in scan_out length, then position and flop from scan_in on"
puts $listing "# every stage inverts, since the scan flops have only QN"
foreach chain $ordered {
    lassign $chain index clock members
    puts $listing "chain $index $clock scan_in\[$index\] scan_out\[$index\] [llength $members]"
    set position 0
    foreach inst $members {
        puts $listing "$position [string map {\\ {}} [$inst getName]]"
        incr position
    }
    puts "scan: chain $index on $clock, [llength $members] flops"
}
close $listing
