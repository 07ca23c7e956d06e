# Pin placement

set block [ord::get_db_block]
set die [$block getDieArea]
set die_right [ord::dbu_to_microns [$die xMax]]
set die_top [ord::dbu_to_microns [$die yMax]]

# Collect the tracks of each pin layer
# Side pins take horizontal tracks and end pins vertical ones. A track that
# an M6 strap of the grid covers is left out, so that no wire from a pin
# starts against a strap.
proc layer_tracks {name direction} {
    set layer [[ord::get_db_tech] findLayer $name]
    set grid [[ord::get_db_block] findTrackGrid $layer]
    if {$direction eq "y"} {
        set tracks [$grid getGridY]
    } else {
        set tracks [$grid getGridX]
    }
    return [lsort -integer -unique $tracks]
}

proc strap_bands {name} {
    set bands {}
    set margin [[[ord::get_db_tech] findLayer $name] getSpacing]
    foreach net_name {VDD VSS} {
        set net [[ord::get_db_block] findNet $net_name]
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {![$wire isVia] && [[$wire getTechLayer] getName] eq $name} {
                    lappend bands [list [expr {[$wire yMin] - $margin}] [expr {[$wire yMax] + $margin}]]
                }
            }
        }
    }
    return $bands
}

set free_tracks [dict create]
foreach layer $side_pin_layers {
    set bands [strap_bands $layer]
    set usable {}
    foreach track [layer_tracks $layer y] {
        set clear 1
        foreach band $bands {
            if {$track >= [lindex $band 0] && $track <= [lindex $band 1]} {
                set clear 0
                break
            }
        }
        if {$clear} {
            lappend usable $track
        }
    }
    dict set free_tracks $layer $usable
}
dict set free_tracks $end_pin_layer [layer_tracks $end_pin_layer x]

# Take the free track nearest to a wanted coordinate
# Tracks are claimed per edge, so a west pin and its east partner can share
# a height.
set claimed [dict create]
proc claim_track {edge layer wanted} {
    global free_tracks claimed
    set tracks [dict get $free_tracks $layer]
    set target [ord::microns_to_dbu $wanted]
    set low 0
    set high [expr {[llength $tracks] - 1}]
    while {$low < $high} {
        set middle [expr {($low + $high) / 2}]
        if {[lindex $tracks $middle] < $target} {
            set low [expr {$middle + 1}]
        } else {
            set high $middle
        }
    }
    for {set step 0} {$step < [llength $tracks]} {incr step} {
        foreach index [list [expr {$low + $step}] [expr {$low - $step - 1}]] {
            if {$index < 0 || $index >= [llength $tracks]} {
                continue
            }
            set track [lindex $tracks $index]
            if {![dict exists $claimed $edge $layer $track]} {
                dict set claimed $edge $layer $track 1
                return [ord::dbu_to_microns $track]
            }
        }
    }
    error "no free $layer track on the $edge edge near $wanted um"
}

# Put a pin on an edge at a track
# Every pin is a stub of pin_length into the die, as wide as its layer.
proc put_pin {name edge layer along} {
    global pin_length die_right die_top
    if {[[ord::get_db_block] findBTerm $name] eq "NULL"} {
        error "port $name is not in the netlist"
    }
    set width [ord::dbu_to_microns [[[ord::get_db_tech] findLayer $layer] getWidth]]
    set half [expr {$pin_length / 2.0}]
    switch $edge {
        west {set location [list $half $along]; set size [list $pin_length $width]}
        east {set location [list [expr {$die_right - $half}] $along]; set size [list $pin_length $width]}
        south {set location [list $along $half]; set size [list $width $pin_length]}
        north {set location [list $along [expr {$die_top - $half}]]; set size [list $width $pin_length]}
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
}

proc bus_bits {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# Place the line band
# Flit bit f leaves on mesh_tx_flit[f] at the height where it enters on the
# west edge (l2_in_hdr for the header, l2_in_line[f-64] for the line), in
# flit order from the bottom, so each 72-bit granule forms one slice.
set step [expr {($control_band_bottom - $line_band_bottom) / 640.0}]
for {set flit 0} {$flit < 640} {incr flit} {
    set layer [lindex $side_pin_layers [expr {$flit % 2}]]
    set y [claim_track west $layer [expr {$line_band_bottom + ($flit + 0.5) * $step}]]
    if {[dict exists $claimed east $layer [ord::microns_to_dbu $y]]} {
        error "east track at $y um already taken"
    }
    dict set claimed east $layer [ord::microns_to_dbu $y] 1
    if {$flit < 64} {
        put_pin "l2_in_hdr\[$flit\]" west $layer $y
    } else {
        put_pin "l2_in_line\[[expr {$flit - 64}]\]" west $layer $y
    }
    put_pin "mesh_tx_flit\[$flit\]" east $layer $y
}
puts "pins: line band of 640 bits on the west and east edges"

# Place the control band of the west and east edges
# The hint pins come last, at the top, next to the intake macros.
set west_control [concat l2_in_valid l2_wb_credit l2_req_valid l2_req_op [bus_bits l2_req_tag 5] \
    [bus_bits l2_req_addr 42] l2_upd_valid [bus_bits l2_upd_op 2] [bus_bits l2_upd_tag 5] \
    [bus_bits l2_upd_addr 42] l2_st_hit l2_fill_hit l2_snp_valid l2_snp_hit [bus_bits l2_snp_id 4] \
    l2_ready lsu_st_valid [bus_bits lsu_st_addr 42] \
    lsu_fill_valid [bus_bits lsu_fill_addr 42] lsu_hint_ready lsu_hint_valid [bus_bits lsu_hint 48]]
set east_control [concat mesh_tx_valid mesh_tx_credit mesh_credit_ready mesh_snp_credit mesh_stop_ready mesh_snp_valid \
    [bus_bits mesh_snp_id 4] [bus_bits mesh_snp_addr 42] mesh_ack_valid [bus_bits mesh_ack 16]]
foreach {edge names} [list west $west_control east $east_control] {
    set step [expr {($control_band_top - $control_band_bottom) / [llength $names]}]
    set index 0
    foreach name $names {
        set layer [lindex $side_pin_layers [expr {$index % 2}]]
        set y [claim_track $edge $layer [expr {$control_band_bottom + ($index + 0.5) * $step}]]
        put_pin $name $edge $layer $y
        incr index
    }
    puts "pins: [llength $names] control pins on the $edge edge"
}

# Place the north edge
# The strip outline moves these pins down with the edge, at the same x.
set north [concat ahb_hsel [bus_bits ahb_htrans 2] ahb_hwrite [bus_bits ahb_hsize 3] ahb_hready \
    [bus_bits ahb_haddr 8] [bus_bits ahb_hwdata 32] ahb_hreadyout ahb_hresp [bus_bits ahb_hrdata 32] irq]
lassign $north_pin_span start end
set step [expr {($end - $start) * $die_width / [llength $north]}]
set index 0
foreach name $north {
    set x [claim_track north $end_pin_layer [expr {$start * $die_width + ($index + 0.5) * $step}]]
    put_pin $name north $end_pin_layer $x
    incr index
}
puts "pins: [llength $north] pins on the north edge"

# Place the clocks, resets and test pins at the south centre
set centre [expr {$die_width / 2.0}]
foreach {name offset} {clk 0 fclk 1.080 rst_n -2.160 frst_n 2.160 test_mode -3.240 scan_en 3.240} {
    set x [claim_track south $end_pin_layer [expr {$centre + $offset}]]
    put_pin $name south $end_pin_layer $x
}

# Place the scan pins
# Chain i takes the i-th sixteenth of the clk flops from the west, going up
# one half of its strip and down the other, so it starts at scan_in[i] and
# ends at scan_out[i] below that strip. The fclk chain ends beside fclk.
lassign $south_scan_span start end
set strip [expr {($end - $start) * $die_width / 16.0}]
for {set chain 0} {$chain < 16} {incr chain} {
    set left [expr {$start * $die_width + $chain * $strip}]
    put_pin "scan_in\[$chain\]" south $end_pin_layer [claim_track south $end_pin_layer [expr {$left + 0.25 * $strip}]]
    put_pin "scan_out\[$chain\]" south $end_pin_layer [claim_track south $end_pin_layer [expr {$left + 0.75 * $strip}]]
}
put_pin "scan_in\[16\]" south $end_pin_layer [claim_track south $end_pin_layer [expr {$centre + 4.320}]]
put_pin "scan_out\[16\]" south $end_pin_layer [claim_track south $end_pin_layer [expr {$centre + 5.400}]]

# Check that every signal port has a place
set unplaced 0
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        puts "unplaced port [$bterm getName]"
        incr unplaced
    }
}
if {$unplaced > 0} {
    error "$unplaced ports have no place"
}
puts "pins: all [llength [$block getBTerms]] ports placed"
