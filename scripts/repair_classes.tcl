# Repair cells by class

# Read the settings and the routed layout
# A database is read as it is, a DEF with the kit's LEFs. Anything that
# cannot be read fails the report.
if {[catch {
    set flow_dir [file join [file dirname [file dirname [file normalize [info script]]]] flow]
    source $flow_dir/settings.tcl
    set layout_file [required_env REPAIR_LAYOUT]
    set output_dir [required_env REPAIR_OUTPUT]
    file mkdir $output_dir
    if {![file readable $layout_file]} {
        error "cannot read $layout_file"
    }
    if {[file extension $layout_file] eq ".odb"} {
        read_db $layout_file
    } else {
        read_lef $tech_lef
        foreach lef [concat $cell_lefs $macro_lefs] {
            read_lef $lef
        }
        read_def $layout_file
    }
    set block [ord::get_db_block]
    if {$block eq "NULL"} {
        error "no design in $layout_file"
    }
    set sdc_handle [open $func_sdc]
    set clock_ports [regexp -all -inline -line {^\s*create_clock\s.*\[get_ports\s+\{?\s*(\w+)} [read $sdc_handle]]
    close $sdc_handle
    set clock_ports [lmap {line port} $clock_ports {set port}]
    if {[llength $clock_ports] == 0} {
        error "$func_sdc creates no clock on a port"
    }

    # Ports that every mode holds constant start no timed path
    set constant_ports {}
    set mode_count 0
    foreach sdc [list $func_sdc $shift_sdc] {
        set sdc_handle [open $sdc]
        set constants [regexp -all -inline -line {^\s*set_case_analysis\s+\S+\s+\[get_ports\s+\{?\s*(\w+)} \
            [read $sdc_handle]]
        close $sdc_handle
        foreach {line port} $constants {
            dict incr constant_count $port
        }
        incr mode_count
    }
    if {[info exists constant_count]} {
        dict for {port count} $constant_count {
            if {$count == $mode_count} {
                lappend constant_ports $port
            }
        }
    }
} message]} {
    puts "repair classes: FAIL, the inputs could not be read: $message"
    exit 2
}
puts "repair classes: $layout_file, clocks $clock_ports, constant in every mode: $constant_ports"

# Cell kinds by master name
# Hold repair uses buffers and the kit's delay cells (HB), which pass a
# signal on like any buffer.
proc cell_kind {master} {
    set name [$master getName]
    if {[$master isBlock]} {
        return macro
    }
    switch -regexp -- $name {
        {^(BUF|HB)} { return buffer }
        {^(INV|CKINV)} { return inverter }
        {^ICG} { return gate }
        {^(SDF|DFF|DHL|DLL)} { return flop }
        {^(TAPCELL|FILLER|DECAP)} { return physical }
        {^TIE} { return tie }
        default { return logic }
    }
}

# Collect cells, pins and nets
set die [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
array set kind_cache {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {![info exists kind_cache($master_name)]} {
        set kind_cache($master_name) [cell_kind $master]
        set area_cache($master_name) [expr {[ord::dbu_to_microns [$master getWidth]] \
            * [ord::dbu_to_microns [$master getHeight]]}]
    }
    set kind $kind_cache($master_name)
    if {$kind eq "physical"} {
        continue
    }
    set name [$inst getName]
    set kind_of($name) $kind
    set master_of($name) $master_name
    set area_of($name) $area_cache($master_name)
    lassign [$inst getOrigin] x y
    set place_of($name) [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    set inputs_of($name) {}
    set outputs_of($name) {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set net_name [$net getName]
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isOutputSignal]} {
            lappend outputs_of($name) $pin $net_name
            set driver($net_name) [list $name $pin]
        } elseif {[$iterm isInputSignal]} {
            lappend inputs_of($name) $pin $net_name
            lappend loads($net_name) [list $name $pin]
        }
    }
}

# Place each port on an edge
proc edge_of {box die_box} {
    lassign $box x0 y0 x1 y1
    lassign $die_box left bottom right top
    set x [expr {($x0 + $x1) / 2.0}]
    set y [expr {($y0 + $y1) / 2.0}]
    set distances [list west [expr {$x - $left}] east [expr {$right - $x}] \
        south [expr {$y - $bottom}] north [expr {$top - $y}]]
    set best ""
    foreach {edge distance} $distances {
        if {$best eq "" || $distance < $best_distance} {
            set best $edge
            set best_distance $distance
        }
    }
    return $best
}

foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        continue
    }
    set port [$bterm getName]
    set box [$bterm getBBox]
    set edge_of_port($port) [edge_of [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $die_box]
    if {[$bterm getIoType] eq "INPUT"} {
        set driver([$net getName]) [list PORT $port]
    } else {
        lappend loads([$net getName]) [list PORT $port]
    }
}
puts "repair classes: [array size kind_of] cells, [array size edge_of_port] ports"

proc pin_net {name pin} {
    foreach {inputs_pin net} $::inputs_of($name) {
        if {$inputs_pin eq $pin} {
            return $net
        }
    }
    return ""
}

proc single_input {name} {
    return [lindex $::inputs_of($name) 1]
}

proc single_output {name} {
    return [lindex $::outputs_of($name) 1]
}

proc unit_of {name} {
    set dot [string first . $name]
    return [expr {$dot > 0 ? [string range $name 0 [expr {$dot - 1}]] : "(flat)"}]
}

# Trace the clock trees
# Each register's clock, its leaf net and the last gate above it give the
# clock relation of a launch and capture pair.
foreach clock $clock_ports {
    if {![info exists edge_of_port($clock)]} {
        puts "repair classes: FAIL, no clock port $clock"
        exit 2
    }
    set bterm [$block findBTerm $clock]
    set pending [list [list [[$bterm getNet] getName] ""]]
    while {[llength $pending] > 0} {
        set pending [lassign $pending item]
        lassign $item net gate
        if {[info exists clock_seen($net)]} {
            continue
        }
        set clock_seen($net) 1
        if {![info exists loads($net)]} {
            continue
        }
        foreach load $loads($net) {
            lassign $load name pin
            if {$name eq "PORT"} {
                continue
            }
            switch -- $kind_of($name) {
                buffer - inverter {
                    lappend pending [list [single_output $name] $gate]
                }
                gate {
                    if {$pin eq "CLK"} {
                        set domain_of($name) $clock
                        lappend pending [list [single_output $name] $name]
                    }
                }
                flop {
                    if {$pin eq "CLK"} {
                        set domain_of($name) $clock
                        set gate_of($name) $gate
                        set leaf_of($name) $net
                    }
                }
                macro {
                    set domain_of($name) $clock
                    set gate_of($name) $gate
                    set leaf_of($name) $net
                }
            }
        }
    }
}

# Every register must sit on a clock tree
set unclocked {}
foreach name [array names kind_of] {
    if {$kind_of($name) in {flop macro} && ![info exists domain_of($name)]} {
        lappend unclocked $name
    }
}
if {[llength $unclocked] > 0} {
    puts "repair classes: FAIL, [llength $unclocked] registers reached by no clock port: [lrange $unclocked 0 9]"
    exit 2
}

# Pin groups of the register files
array set rf_groups {
    raddr_in "read address" ren_in "read enable" waddr_in "write address"
    wen_in "write enable" wdata_in "write data" wmask_in "write mask"
}

proc rf_group {pin} {
    regsub {\[\d+\]$} $pin "" base
    if {[info exists ::rf_groups($base)]} {
        return $::rf_groups($base)
    }
    return $base
}

# Endpoints ahead of a net
# Buffers and inverters keep the logic depth, other gates add one level.
# Returns the endpoints as {kind name pin} lists, only those of the least
# depth when nearest is set. A cone cut at the limit is counted.
set cut_cones 0

proc endpoints_of {start_net nearest limit} {
    set frontier [list $start_net]
    set found {}
    set visits 0
    array set seen {}
    while {[llength $frontier] > 0} {
        set level $frontier
        set frontier {}
        for {set index 0} {$index < [llength $level]} {incr index} {
            set net [lindex $level $index]
            if {[info exists seen($net)]} {
                continue
            }
            if {[incr visits] > $limit} {
                incr ::cut_cones
                return $found
            }
            set seen($net) 1
            if {![info exists ::loads($net)]} {
                continue
            }
            foreach load $::loads($net) {
                lassign $load name pin
                if {$name eq "PORT"} {
                    lappend found [list port $pin $pin]
                    continue
                }
                switch -- $::kind_of($name) {
                    buffer - inverter {
                        lappend level [single_output $name]
                    }
                    logic {
                        foreach {output_pin output_net} $::outputs_of($name) {
                            lappend frontier $output_net
                        }
                    }
                    tie {
                    }
                    default {
                        lappend found [list $::kind_of($name) $name $pin]
                    }
                }
            }
        }
        if {$nearest && [llength $found] > 0} {
            break
        }
    }
    return $found
}

# Startpoints behind a net
# Walks back through buffers and inverters to the driver, and through logic
# to the registers and ports of its cone. Returns the startpoints as
# {kind name} lists, and whether the walk passed through logic.
proc startpoints_of {start_net limit} {
    set pending [list $start_net]
    set found {}
    set through_logic 0
    array set seen {}
    for {set index 0} {$index < [llength $pending]} {incr index} {
        set net [lindex $pending $index]
        if {[info exists seen($net)] || ![info exists ::driver($net)]} {
            continue
        }
        if {$index > $limit} {
            incr ::cut_cones
            break
        }
        set seen($net) 1
        lassign $::driver($net) name pin
        if {$name eq "PORT"} {
            lappend found [list port $pin]
            continue
        }
        switch -- $::kind_of($name) {
            buffer - inverter {
                lappend pending [single_input $name]
            }
            logic {
                set through_logic 1
                foreach {input_pin input_net} $::inputs_of($name) {
                    lappend pending $input_net
                }
            }
            tie {
            }
            default {
                lappend found [list $::kind_of($name) $name]
            }
        }
    }
    return [list $found $through_logic]
}

# Clock relation of a launch and a capture register
proc clock_relation {launch capture} {
    foreach name [list $launch $capture] {
        if {![info exists ::domain_of($name)]} {
            return "no clock"
        }
    }
    if {$::domain_of($launch) ne $::domain_of($capture)} {
        return "other clock"
    }
    if {$::leaf_of($launch) eq $::leaf_of($capture)} {
        return "same leaf net"
    }
    set launch_gate $::gate_of($launch)
    set capture_gate $::gate_of($capture)
    if {$launch_gate eq $capture_gate} {
        return [expr {$launch_gate eq "" ? "both ungated, other leaves" : "same gate, other leaves"}]
    }
    if {$launch_gate eq ""} {
        return "capture gated only"
    }
    if {$capture_gate eq ""} {
        return "launch gated only"
    }
    return "other gates"
}

proc distance {first second} {
    lassign $::place_of($first) x0 y0
    lassign $::place_of($second) x1 y1
    return [expr {abs($x0 - $x1) + abs($y0 - $y1)}]
}

# Tallies
proc accumulate {name key amount} {
    upvar $name values
    dict set values $key [expr {([dict exists $values $key] ? [dict get $values $key] : 0.0) + $amount}]
}

foreach tally {hold_chains hold_cell_count hold_area hold_shared port_chains port_cells port_area
               relation_chains link_count link_length
               prefix_count prefix_area setup_count setup_area setup_shared input_count input_area} {
    set $tally [dict create]
}

# Group the hold cells into chains
# A chain is headed by the hold cell nearest its driver, reached back
# through buffers and inverters.
set hold_cells [lsort -dictionary [array names kind_of hold*]]
set unclassified {}
foreach name $hold_cells {
    if {$kind_of($name) ni {buffer inverter}} {
        lappend unclassified "$name ($master_of($name) is no buffer)"
        continue
    }
    set head $name
    set net [single_input $name]
    while {[info exists driver($net)]} {
        lassign $driver($net) upstream pin
        if {$upstream eq "PORT" || $kind_of($upstream) ni {buffer inverter}} {
            break
        }
        if {[string match hold* $upstream]} {
            set head $upstream
        }
        set net [single_input $upstream]
    }
    lappend chain_cells($head) $name
}
puts "repair classes: [llength $hold_cells] hold cells in [array size chain_cells] chains"

# Classify each hold chain
# The sink decides first: register-file pins, scan pins and resets are
# classes of their own. Otherwise a port behind the chain, at any depth of
# its cone, makes it an input path, since the inputs' minimum delay is 0.
# Registers behind it give the clocks of a functional path.
proc sink_type {endpoint} {
    lassign $endpoint kind name pin
    switch -- $kind {
        port { return "output port" }
        macro { return "register file, [rf_group $pin]" }
        gate {
            return [expr {$pin eq "SE" ? "scan enable" : "clock gate enable"}]
        }
        flop {
            switch -- $pin {
                SI { return "scan input" }
                SE { return "scan enable" }
                RESETN - SETN { return "reset" }
                default { return "data" }
            }
        }
    }
    return "$kind $pin"
}

set sink_order {"register file" "reset" "scan enable" "scan input" "clock gate enable" "data" "output port"}

proc sink_rank {type} {
    set rank 0
    foreach prefix $::sink_order {
        if {[string match "$prefix*" $type]} {
            return $rank
        }
        incr rank
    }
    return $rank
}

foreach head [lsort -dictionary [array names chain_cells]] {
    set endpoints [endpoints_of [single_output $head] 1 4000]
    set types {}
    foreach endpoint $endpoints {
        set type [sink_type $endpoint]
        if {$type ni $types} {
            lappend types $type
        }
    }
    set types [lsort -command {apply {{a b} {expr {[sink_rank $a] - [sink_rank $b]}}}} $types]
    set sink [lindex $types 0]
    lassign [startpoints_of [single_input $head] 4000] starts through_logic
    set ports {}
    set registers {}
    foreach start $starts {
        lassign $start kind name
        if {$kind eq "port"} {
            if {$name ni $clock_ports && $name ni $constant_ports} {
                lappend ports $name
            }
        } elseif {$kind in {flop macro}} {
            lappend registers $name
        }
    }
    set domains {}
    foreach name $registers {
        if {[info exists domain_of($name)] && $domain_of($name) ni $domains} {
            lappend domains $domain_of($name)
        }
    }
    set capture_domain ""
    foreach endpoint $endpoints {
        lassign $endpoint kind name pin
        if {$kind ne "port" && [info exists domain_of($name)]} {
            set capture_domain $domain_of($name)
            break
        }
    }

    set class ""
    if {$sink eq "" || [llength $starts] == 0} {
        set class ""
    } elseif {[llength $ports] > 0 && $sink eq "scan input"} {
        set class "scan-in port to first flop"
    } elseif {[llength $ports] > 0} {
        set edges [join [lsort -unique [lmap port $ports {set edge_of_port($port)}]] /]
        set route [expr {$through_logic ? "through logic to" : "to"}]
        set class "input port ($edges) $route [expr {$sink eq "data" ? "flop" : $sink}]"
    } elseif {[string match "register file*" $sink] || $sink in {"scan input" "scan enable" "reset"}} {
        set class [expr {$sink eq "scan input" ? "scan link" : $sink}]
    } elseif {$sink eq "output port"} {
        set class "register to output port"
    } elseif {[llength $domains] == 0 || $capture_domain eq ""} {
        set class ""
    } elseif {$capture_domain in $domains} {
        set class "[expr {$sink eq "data" ? "register" : $sink}] in $capture_domain"
    } else {
        set class "crossing, [join $domains /] to $capture_domain"
    }
    if {$class eq ""} {
        set sinks [expr {[llength $types] > 0 ? [join $types {, }] : "none"}]
        lappend unclassified "[join $chain_cells($head) { }] (sinks: $sinks, startpoints: [llength $starts])"
        continue
    }
    set chain_area 0.0
    foreach name $chain_cells($head) {
        set chain_area [expr {$chain_area + $area_of($name)}]
    }
    dict incr hold_chains $class
    dict incr hold_cell_count $class [llength $chain_cells($head)]
    accumulate hold_area $class $chain_area
    if {[llength $types] > 1} {
        dict incr hold_shared $class
    }
    foreach port [lsort -unique [lmap port $ports {regsub {\[\d+\]$} $port ""}]] {
        dict incr port_chains $port
        dict incr port_cells $port [llength $chain_cells($head)]
        accumulate port_area $port $chain_area
    }

    # Record the clock relation of a chain between two registers
    if {[llength $registers] == 1 && [llength $ports] == 0} {
        set launch [lindex $registers 0]
        foreach endpoint $endpoints {
            lassign $endpoint kind capture pin
            if {$kind in {flop macro}} {
                dict incr relation_chains [list $class [clock_relation $launch $capture]]
                break
            }
        }
    }
}

puts "repair classes: [array size chain_cells] chains classified, [llength $unclassified] not"

# Follow every scan link
# A link joins a flop's output to the next flop's SI through buffers and
# inverters, and counts as repaired when a hold cell lies on it.
foreach name [array names kind_of] {
    if {$kind_of($name) ne "flop"} {
        continue
    }
    set net [pin_net $name SI]
    if {$net eq ""} {
        continue
    }
    set holds 0
    set upstream PORT
    while {[info exists driver($net)]} {
        lassign $driver($net) upstream pin
        if {$upstream eq "PORT" || $kind_of($upstream) ni {buffer inverter}} {
            break
        }
        incr holds [string match hold* $upstream]
        set net [single_input $upstream]
    }
    if {![info exists driver($net)] || $upstream eq "PORT" || $kind_of($upstream) ne "flop"} {
        continue
    }
    set relation [clock_relation $upstream $name]
    set key [list $relation [expr {$holds > 0}]]
    dict incr link_count $key
    accumulate link_length $key [distance $upstream $name]
}

# Class of what a repair cell drives
# The unit that holds most of the register pins in its fan-out cone, the
# edge of the output ports it reaches, or the scan enable tree.
proc drive_class {name} {
    set counts [dict create]
    foreach {pin net} $::outputs_of($name) {
        foreach endpoint [endpoints_of $net 0 20000] {
            lassign $endpoint kind target pin
            if {$kind eq "port"} {
                dict incr counts "output port ($::edge_of_port($target))"
            } elseif {$pin eq "SE"} {
                dict incr counts "scan enable"
            } else {
                dict incr counts [unit_of $target]
            }
        }
    }
    if {[dict size $counts] == 0} {
        return [list "" 0]
    }
    set best ""
    dict for {class count} $counts {
        if {$best eq "" || $count > $best_count} {
            set best $class
            set best_count $count
        }
    }
    return [list $best [expr {[dict size $counts] > 1}]]
}

set link_total 0
dict for {key count} $link_count {
    incr link_total $count
}
puts "repair classes: $link_total scan links followed"

# Count the inserted cells by name
# Names follow the step that inserted them. Cells that keep an RTL or a
# synthesis name are left out, as are the taps and fill.
set prefixes {
    hold "hold repair"
    rebuffer "setup repair" split "setup repair" clone "setup repair" remap "setup repair"
    load_slew "slew and load repair" max_length "slew and load repair" wire "slew and load repair"
    fanout "slew and load repair" max_cap "slew and load repair"
    input "port buffers" output "port buffers"
    clkbuf "clock tree" clkload "clock tree"
    scan_out_buffer "scan chains"
    spare "spare and tie cells"
}
set other_inserted {}
foreach name [lsort -dictionary [array names kind_of]] {
    if {[string match {_*_} $name] || [string first . $name] > 0} {
        continue
    }
    if {[regexp {^(.+)_input\d*$} $name -> port] && [info exists edge_of_port($port)]} {
        set prefix input
    } elseif {[string match spare_g* $name]} {
        set prefix spare
    } elseif {[regexp {^(.+)_root$} $name -> port] && $port in $clock_ports} {
        set prefix clkbuf
    } elseif {![regexp {^([A-Za-z_]+?)_?\d+$} $name -> prefix] && ![regexp {^([A-Za-z]+)} $name -> prefix]} {
        set prefix $name
    }
    if {![dict exists $prefixes $prefix]} {
        if {[regexp {^clkbuf} $name]} {
            set prefix clkbuf
        } else {
            lappend other_inserted $name
            continue
        }
    }
    dict incr prefix_count $prefix
    accumulate prefix_area $prefix $area_of($name)

    # Setup repair by what it drives
    if {[dict get $prefixes $prefix] eq "setup repair"} {
        lassign [drive_class $name] class shared
        if {$class eq ""} {
            set class "no endpoint"
        }
        dict incr setup_count $class
        accumulate setup_area $class $area_of($name)
        if {$shared} {
            dict incr setup_shared $class
        }
    }

    # Port buffers by edge
    # Hold repair can place its cells between a port and its buffer.
    if {$prefix eq "input"} {
        set port_flag ""
        set net [single_input $name]
        while {[info exists driver($net)]} {
            lassign $driver($net) port_flag port
            if {$port_flag eq "PORT" || $kind_of($port_flag) ni {buffer inverter}} {
                break
            }
            set net [single_input $port_flag]
        }
        if {$port_flag eq "PORT"} {
            set edge $edge_of_port($port)
        } else {
            set edge "no port"
        }
        dict incr input_count $edge
        accumulate input_area $edge $area_of($name)
    }
}

puts "repair classes: [array size kind_of] cells sorted by name"

# Write the report
proc dict_value {dictionary key {default 0}} {
    return [expr {[dict exists $dictionary $key] ? [dict get $dictionary $key] : $default}]
}

proc sorted_keys {dictionary} {
    set pairs {}
    dict for {key value} $dictionary {
        lappend pairs [list $key $value]
    }
    return [lmap pair [lsort -integer -decreasing -index 1 $pairs] {lindex $pair 0}]
}

set lines {}
lappend lines "Repair cells of the $variant outline" ""
lappend lines "Layout: $layout_file" ""

lappend lines "Inserted cells by name" ""
lappend lines [format "%-18s %-22s %7s %11s" Prefix Step Cells "Area (um2)"]
foreach {prefix step} $prefixes {
    if {[dict exists $prefix_count $prefix]} {
        lappend lines [format "%-18s %-22s %7d %11.2f" $prefix $step [dict get $prefix_count $prefix] \
            [dict get $prefix_area $prefix]]
    }
}
if {[llength $other_inserted] > 0} {
    lappend lines "Other names: [llength $other_inserted], [lrange $other_inserted 0 9]"
}

set hold_total 0
set hold_area_total 0.0
dict for {class count} $hold_cell_count {
    incr hold_total $count
    set hold_area_total [expr {$hold_area_total + [dict get $hold_area $class]}]
}
lappend lines "" "Hold repair by the endpoint that each chain serves" ""
lappend lines [format "%-48s %7s %7s %11s %6s %7s" Class Chains Cells "Area (um2)" Share Shared]
foreach class [sorted_keys $hold_cell_count] {
    set area [dict get $hold_area $class]
    lappend lines [format "%-48s %7d %7d %11.2f %5.1f%% %7d" $class [dict get $hold_chains $class] \
        [dict get $hold_cell_count $class] $area [expr {100.0 * $area / $hold_area_total}] \
        [dict_value $hold_shared $class]]
}
lappend lines [format "%-48s %7d %7d %11.2f" total [array size chain_cells] $hold_total $hold_area_total]
lappend lines "Shared counts the chains whose nearest endpoints are of several kinds, classed by the first of:"
lappend lines "[join $sink_order {, }]."

if {[dict size $port_chains] > 0} {
    lappend lines "" "Hold chains behind input ports, by port" ""
    lappend lines [format "%-24s %-6s %7s %7s %11s" Port Edge Chains Cells "Area (um2)"]
    foreach port [sorted_keys $port_cells] {
        set edge [expr {[info exists edge_of_port($port)] ? $edge_of_port($port) : $edge_of_port(${port}\[0\])}]
        lappend lines [format "%-24s %-6s %7d %7d %11.2f" $port $edge [dict get $port_chains $port] \
            [dict get $port_cells $port] [dict get $port_area $port]]
    }
    lappend lines "A chain whose cone holds ports of several buses counts for each."
}

if {[dict size $relation_chains] > 0} {
    lappend lines "" "Clock relation of the chains between two registers" ""
    lappend lines [format "%-48s %-28s %7s" Class Relation Chains]
    foreach key [lsort [dict keys $relation_chains]] {
        lassign $key class relation
        lappend lines [format "%-48s %-28s %7d" $class $relation [dict get $relation_chains $key]]
    }
}

if {[dict size $link_count] > 0} {
    lappend lines "" "Scan links by clock relation" ""
    lappend lines [format "%-28s %7s %9s %7s %14s %14s" Relation Links Repaired Share "Length, rep." "Length, other"]
    set relations [lsort -unique [lmap key [dict keys $link_count] {lindex $key 0}]]
    foreach relation $relations {
        set repaired [dict_value $link_count [list $relation 1]]
        set plain [dict_value $link_count [list $relation 0]]
        set all [expr {$repaired + $plain}]
        set repaired_length [expr {$repaired ? [dict get $link_length [list $relation 1]] / $repaired : 0.0}]
        set plain_length [expr {$plain ? [dict get $link_length [list $relation 0]] / $plain : 0.0}]
        lappend lines [format "%-28s %7d %9d %6.1f%% %11.1f um %11.1f um" $relation $all $repaired \
            [expr {100.0 * $repaired / $all}] $repaired_length $plain_length]
    }
    lappend lines "Lengths are mean Manhattan distances between the two flops."
}

set setup_total 0
if {[dict size $setup_count] > 0} {
    lappend lines "" "Setup repair by what the cells drive" ""
    lappend lines [format "%-28s %7s %11s %16s" Class Cells "Area (um2)" "Several classes"]
    foreach class [sorted_keys $setup_count] {
        incr setup_total [dict get $setup_count $class]
        lappend lines [format "%-28s %7d %11.2f %16d" $class [dict get $setup_count $class] \
            [dict get $setup_area $class] [dict_value $setup_shared $class]]
    }
    lappend lines "A cell counts for the class with the most register pins in its fan-out cone."
}

set input_total 0
if {[dict size $input_count] > 0} {
    lappend lines "" "Input port buffers by edge" ""
    lappend lines [format "%-10s %7s %11s" Edge Buffers "Area (um2)"]
    foreach edge [lsort [dict keys $input_count]] {
        incr input_total [dict get $input_count $edge]
        lappend lines [format "%-10s %7d %11.2f" $edge [dict get $input_count $edge] [dict get $input_area $edge]]
    }
}

lappend lines "" "Cones cut at the search limit: $cut_cones"
set passed 0
if {[llength $unclassified] > 0} {
    lappend lines "" "Unclassified hold cells, by chain" ""
    foreach entry $unclassified {
        lappend lines "  $entry"
    }
    set summary "repair classes $variant: FAIL, [llength $unclassified] hold chains unclassified: "
    append summary [join [lrange $unclassified 0 3] "; "]
} elseif {[llength $hold_cells] == 0} {
    set summary "repair classes $variant: FAIL, no hold cell found"
} else {
    set summary [format "repair classes %s: PASS, %d hold cells in %d chains classified (%.1f um2), %d setup repair cells, %d input buffers" \
        $variant $hold_total [array size chain_cells] $hold_area_total $setup_total $input_total]
    set passed 1
}
lappend lines "" $summary

set report_file [file join $output_dir repair_classes.rpt]
set out [open $report_file w]
puts $out [join $lines "\n"]
close $out
foreach line $lines {
    puts $line
}
exit [expr {$passed ? 0 : 1}]
