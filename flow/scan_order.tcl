# Scan chain order within the clock tree leaves

# Read the chains of global placement
# Each chain keeps its flops, ports and path. Only the order changes.
set block [ord::get_db_block]
set flops [dict create]
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        dict set flops [string map {\\ {}} [$inst getName]] $inst
    }
}
set handle [open $layout_dir/gplace_chains.txt]
set chains {}
set members {}
while {[gets $handle line] >= 0} {
    if {[string match "#*" $line]} {
        continue
    }
    if {[lindex $line 0] eq "chain"} {
        if {[info exists header]} {
            lappend chains [list $header $members]
        }
        set header [lrange $line 1 end]
        set members {}
        continue
    }
    if {![dict exists $flops [lindex $line 1]]} {
        error "scan flop [lindex $line 1] of the chain listing is not in the design"
    }
    lappend members [dict get $flops [lindex $line 1]]
}
lappend chains [list $header $members]
close $handle

# Find a flop's leaf clock net
proc leaf_of {inst} {
    return [[[$inst findITerm CLK] getNet] getName]
}

# Group each chain by leaf
# Groups follow the chain's path by the mean place of their flops in it,
# and keep their flops in path order, so a link crosses between leaves only
# where the path leaves a group for good.
proc order_by_leaf {members} {
    set groups [dict create]
    set position 0
    foreach inst $members {
        dict lappend groups [leaf_of $inst] [list $position $inst]
        incr position
    }
    set ranked {}
    dict for {leaf entries} $groups {
        set sum 0
        foreach entry $entries {
            incr sum [lindex $entry 0]
        }
        lappend ranked [list [expr {double($sum) / [llength $entries]}] $entries]
    }
    set order {}
    foreach group [lsort -real -index 0 $ranked] {
        foreach entry [lindex $group 1] {
            lappend order [lindex $entry 1]
        }
    }
    return $order
}

proc links_across_leaves {members} {
    set count 0
    for {set index 1} {$index < [llength $members]} {incr index} {
        if {[leaf_of [lindex $members $index]] ne [leaf_of [lindex $members [expr {$index - 1}]]]} {
            incr count
        }
    }
    return $count
}

# Restitch each chain
# Each flop hands its scan data on through the net that reached its old
# successor, buffered or not, and the last flop stays last, so it still
# drives scan_out and no chain ends on the first stage of a crossing.
set before 0
set after 0
set listing [open $layout_dir/scan_chains.txt w]
puts $listing "# chain clock scan_in scan_out length, then position and flop from scan_in on"
puts $listing "# every stage inverts, since the scan flops have only QN"
puts $listing "# ordered by clock tree leaf after the tree was built"
foreach chain $chains {
    lassign $chain header members
    lassign $header index clock scan_in scan_out length
    set head [[[lindex $members 0] findITerm SI] getNet]
    set links [dict create]
    for {set position 1} {$position < [llength $members]} {incr position} {
        set previous [lindex $members [expr {$position - 1}]]
        dict set links [$previous getName] [[[lindex $members $position] findITerm SI] getNet]
    }
    set last [lindex $members end]
    set order [order_by_leaf $members]
    set at [lsearch -exact $order $last]
    set order [concat [lreplace $order $at $at] [list $last]]
    incr before [links_across_leaves $members]
    incr after [links_across_leaves $order]

    set net $head
    foreach inst $order {
        set pin [$inst findITerm SI]
        $pin disconnect
        $pin connect $net
        if {$inst ne $last} {
            set net [dict get $links [$inst getName]]
        }
    }

    puts $listing "chain $index $clock $scan_in $scan_out [llength $order]"
    set position 0
    foreach inst $order {
        puts $listing "$position [string map {\\ {}} [$inst getName]]"
        incr position
    }
}
close $listing
puts "scan order: $before links between leaves before, $after after, in [llength $chains] chains"
