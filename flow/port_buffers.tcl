# Port buffers

# Find the inputs that meet logic without a buffer
# Every input that switches must drive exactly one buffer, clocks aside,
# which the tree gives a buffer of its own.
proc unbuffered_inputs {} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] in {clk fclk}} {
            continue
        }
        set loads [$net getITerms]
        if {[llength $loads] == 0} {
            continue
        }
        set first [[lindex $loads 0] getInst]
        if {[llength $loads] > 1 || ![regexp {^BUF} [[$first getMaster] getName]]} {
            lappend found [$bterm getName]
        }
    }
    return $found
}

# Keep each input's buffer through later repairs
# Setup repair otherwise rebuilds the logic behind an input and can leave
# the port driving gates again.
proc keep_input_buffers {} {
    set kept 0
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] in {clk fclk}} {
            continue
        }
        foreach iterm [$net getITerms] {
            [$iterm getInst] setDoNotTouch 1
            incr kept
        }
    }
    return $kept
}
