# Macro placement

set block [ord::get_db_block]

# Find the macros by master
proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return [lsort -command compare_names $found]
}

proc compare_names {a b} {
    string compare -nocase [$a getName] [$b getName]
}

set staging [instances_of $staging_master]
set intake [instances_of $intake_master]
if {[llength $staging] != 15 || [llength $intake] != 4} {
    error "expected 15 $staging_master and 4 $intake_master, found [llength $staging] and [llength $intake]"
}

# Compare the planned sizes with the LEF
foreach {macro size} [list [lindex $staging 0] $staging_size [lindex $intake 0] $intake_size] {
    set master [$macro getMaster]
    set lef_size [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
    if {abs([lindex $lef_size 0] - [lindex $size 0]) > 0.0005 || abs([lindex $lef_size 1] - [lindex $size 1]) > 0.0005} {
        error "[$master getName] is [join $lef_size { x }] um in its LEF, planned [join $size { x }] um"
    }
}

# Trace a macro's read data to the flit pins
# The read data reaches the flit register through the egress select, and
# the register drives mesh_tx_flit directly or through a buffer. The flit
# bits found give the macro's place in the line.
proc sequential {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        return 1
    }
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return [regexp {^(DFF|SDF|ICG|DHL|DLL)} [$master getName]]
}

proc output_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

proc flit_bits_of {macro} {
    set frontier {}
    foreach iterm [$macro getITerms] {
        if {[string match "rdata_out*" [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
            lappend frontier [$iterm getNet]
        }
    }
    set registers {}
    set seen [dict create]
    for {set depth 0} {$depth < 8 && [llength $frontier] > 0} {incr depth} {
        set next {}
        foreach net $frontier {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {[dict exists $seen [$inst getName]]} {
                    continue
                }
                dict set seen [$inst getName] 1
                if {[sequential $inst]} {
                    lappend registers $inst
                } else {
                    lappend next {*}[output_nets $inst]
                }
            }
        }
        set frontier $next
    }
    set bits {}
    foreach register $registers {
        set frontier [output_nets $register]
        for {set depth 0} {$depth < 3 && [llength $frontier] > 0} {incr depth} {
            set next {}
            foreach net $frontier {
                foreach bterm [$net getBTerms] {
                    if {[regexp {^mesh_tx_flit\[(\d+)\]$} [$bterm getName] -> bit]} {
                        lappend bits $bit
                    }
                }
                foreach iterm [$net getITerms] {
                    set inst [$iterm getInst]
                    if {[$iterm isInputSignal] && ![sequential $inst]
                        && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                        lappend next {*}[output_nets $inst]
                    }
                }
            }
            set frontier $next
        }
    }
    return [lsort -integer $bits]
}

# Rank the staging macros by their flit bits
# The two macros of the side word reach header bits (below 64) or, for
# flags alone, no flit pin at all. The thirteen line macros follow in the
# order of their line bits.
set ranked {}
foreach macro $staging {
    set bits [flit_bits_of $macro]
    if {[llength $bits] == 0} {
        lappend ranked [list -1 $macro none none]
    } else {
        set median [lindex $bits [expr {[llength $bits] / 2}]]
        lappend ranked [list $median $macro [lindex $bits 0] [lindex $bits end]]
    }
}
set ranked [lsort -integer -index 0 $ranked]
set side_count 0
foreach entry $ranked {
    if {[lindex $entry 0] < 64} {
        incr side_count
    }
}
if {$side_count != 2} {
    error "expected 2 side-word macros among the staging macros, found $side_count"
}

# Place the staging macros
# Row r holds ranks 3r to 3r+2. Line macros fill each row from the west, and
# the side-word macros take the east end of the bottom row, next to the
# egress that writes them. All face east, towards the egress.
set macro_width [ord::dbu_to_microns [[[lindex $staging 0] getMaster] getWidth]]
set macro_height [ord::dbu_to_microns [[[lindex $staging 0] getMaster] getHeight]]
set line_macros [lrange $ranked 2 end]
set side_macros [lrange $ranked 0 1]
set row_members [list [concat [lrange $line_macros 0 0] $side_macros]]
for {set row 1} {$row < 5} {incr row} {
    set first [expr {3 * $row - 2}]
    lappend row_members [lrange $line_macros $first [expr {$first + 2}]]
}
set staging_rows {}
for {set row 0} {$row < 5} {incr row} {
    set y [expr {$staging_bottom + $row * $staging_row_pitch}]
    lappend staging_rows $y
    foreach entry [lindex $row_members $row] x $staging_columns {
        set macro [lindex $entry 1]
        place_macro -macro_name [$macro getName] -location [list $x $y] -orientation $staging_orient -exact
        $macro setPlacementStatus FIRM
        puts [format "staging row %d column x %.3f: %s, flit bits %s to %s" \
            $row $x [$macro getName] [lindex $entry 2] [lindex $entry 3]]
    }
}

# Place the intake macros
foreach macro $intake place $intake_places {
    lassign $place x y orient
    place_macro -macro_name [$macro getName] -location [list $x $y] -orientation $orient -exact
    $macro setPlacementStatus FIRM
    puts [format "intake (%.3f, %.3f) %s: %s" $x $y $orient [$macro getName]]
}

# Keep cells out of the channels between stacked macros
# Soft blockages leave M2 and M4 free across each column between its
# macros, since over the macros only M6 runs east to west.
set placed [concat $staging $intake]
foreach lower $placed {
    set below [$lower getBBox]
    foreach upper $placed {
        set above [$upper getBBox]
        set gap [expr {[$above yMin] - [$below yMax]}]
        if {[$above xMin] == [$below xMin] && $gap > 0 && $gap < [ord::microns_to_dbu $staging_row_pitch]} {
            create_blockage -soft -region [list \
                [expr {[ord::dbu_to_microns [$below xMin]] - $halo_x}] [ord::dbu_to_microns [$below yMax]] \
                [expr {[ord::dbu_to_microns [$below xMax]] + $halo_x}] [ord::dbu_to_microns [$above yMin]]]
        }
    }
}

# Check the macro places
set limit [ord::microns_to_dbu $macro_limit]
set core [$block getCoreArea]
foreach macro [concat $staging $intake] {
    set box [$macro getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "[$macro getName] is not inside the core"
    }
    if {[$box yMax] > $limit} {
        error "[$macro getName] reaches above [format %.3f $macro_limit] um"
    }
}
puts "macros: [llength $staging] staging and [llength $intake] intake placed, all below [format %.3f $macro_limit] um"
