# Clock roots without a tree

# Buffer every clock port that still drives its sinks directly
# The tree builder may leave a clock of ten sinks or fewer unbuilt, and
# each port must drive exactly one buffer.
foreach clock_port {clk fclk} {
    set net [[[ord::get_db_block] findBTerm $clock_port] getNet]
    set sinks [llength [$net getITerms]]
    set direct 0
    foreach iterm [$net getITerms] {
        if {![regexp {^(BUF|INV|CKINV)} [[[$iterm getInst] getMaster] getName]]} {
            incr direct
        }
    }
    if {$direct > 0 || $sinks > 1} {
        insert_buffer -buffer_cell $clock_root_buffer -net [get_nets [$net getName]] \
            -buffer_name ${clock_port}_root -net_name ${clock_port}_root
        puts "clock nets: $clock_port drove $sinks pins, now through one buffer"
    }
}
