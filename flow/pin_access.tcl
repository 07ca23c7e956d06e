# Register file pin access

# Keep M5 off the pin edge of each register file while routing
# A via dropped from M5 onto a pin takes an M4 pad that reaches past the
# pin towards the macro's own supply stripes, which end 0.024 um from it.
# With M5 kept off, the router leaves each pin on M4 and rises outside.
# The keep-outs are removed after routing, because they lie over straps.
proc add_pin_keepouts {} {
    global pin_keepout_reach
    set block [ord::get_db_block]
    set layer [[ord::get_db_tech] findLayer M5]
    set reach [ord::microns_to_dbu $pin_keepout_reach]
    set keepouts {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set pin [[$inst findITerm wclk] getBBox]
        if {[$pin xMin] - [$box xMin] < [$box xMax] - [$pin xMax]} {
            set edge [$box xMin]
        } else {
            set edge [$box xMax]
        }
        lappend keepouts [odb::dbObstruction_create $block $layer \
            [expr {$edge - $reach}] [$box yMin] [expr {$edge + $reach}] [$box yMax]]
    }
    puts "pin access: M5 kept off the pin edges of [llength $keepouts] register files"
    return $keepouts
}

proc remove_pin_keepouts {keepouts} {
    foreach keepout $keepouts {
        odb::dbObstruction_destroy $keepout
    }
}
