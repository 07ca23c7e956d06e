# Setup slack by path class

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/settings.tcl

proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# Take the inputs
# Read CLASS_DB as a database, or else CLASS_DEF as a DEF with its netlist.
# Wires come from CLASS_SPEF, else from the global routes (CLASS_WIRES set
# to global_route), else from placement. Set CLASS_CLOCKS to ideal to time
# the clocks as before the tree is built.
set output [required_env CLASS_OUTPUT]
set spef [env_or CLASS_SPEF ""]
set clocks [env_or CLASS_CLOCKS propagated]

# Read the design at the slow corner
foreach lib $slow_libs {
    read_liberty $lib
}
if {[env_or CLASS_DB ""] ne ""} {
    read_db $::env(CLASS_DB)
} else {
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    read_def [required_env CLASS_DEF]
}
set ::clock_tree_built [expr {$clocks ne "ideal"}]
read_sdc $func_sdc
source $flow_dir/parasitics.tcl
if {$spef ne ""} {
    read_spef $spef
    set wires "extracted ($spef)"
} elseif {[env_or CLASS_WIRES placement] eq "global_route"} {
    estimate_parasitics -global_routing
    set wires "estimated from the global routes"
} else {
    estimate_parasitics -placement
    set wires "estimated from placement"
}

# Define the path classes
proc registers {pattern} {
    return [get_pins -quiet $pattern/CLK]
}
proc ends {pattern} {
    return [get_pins -quiet $pattern/D]
}
set macros [get_cells -quiet -filter "ref_name =~ fakeregfile_*" *]
set macro_inputs [get_pins -quiet -of_objects $macros -filter "direction == input"]
set macro_clocks [get_pins -quiet -of_objects $macros -filter "is_clock"]

proc port_list {patterns direction} {
    set found {}
    foreach pattern $patterns {
        foreach port [get_ports -quiet $pattern] {
            if {[get_property $port direction] eq $direction} {
                lappend found $port
            }
        }
    }
    return $found
}

# List each class as a name, its start points and its end points
# Use "any" for an open side. An empty list gives no path and fails the run.
set classes [list \
    [list "store match into the tracker" [registers u_tracker.store_*] [ends u_tracker.*]] \
    [list "tracker phase, any start" any [ends u_tracker.phase*]] \
    [list "event counters of u_regs" any [ends u_regs.g_counter*]] \
    [list "egress turn mask" any [ends u_egress.turn_mask*]] \
    [list "ingress correction" any [ends u_ingress.*]] \
    [list "register-file inputs" any $macro_inputs] \
    [list "register-file outputs" $macro_clocks any] \
    [list "west inputs, L2 controller" [port_list {l2_*} input] any] \
    [list "west outputs, L2 controller" any [port_list {l2_*} output]] \
    [list "west inputs, load-store unit" [port_list {lsu_*} input] any] \
    [list "west outputs, load-store unit" any [port_list {lsu_*} output]] \
    [list "east inputs, mesh stop" [port_list {mesh_*} input] any] \
    [list "east outputs, mesh stop" any [port_list {mesh_*} output]] \
    [list "all paths" any any]]

# Count the data cells and SLVT cells on one path
# Leave out clock buffers, clock gates and the two registers.
proc path_cells {path_end} {
    set cells {}
    foreach pin [[$path_end path] pins] {
        set inst [$pin instance]
        if {$inst eq "NULL"} {
            continue
        }
        set name [get_full_name $inst]
        if {$name eq "" || [string match clkbuf* $name] || [string match clkload* $name]
            || [string match *gate.u_cell $name] || $name in $cells} {
            continue
        }
        lappend cells $name
    }
    set data {}
    foreach name $cells {
        set master [get_property [get_cells $name] ref_name]
        if {[regexp {^(SDF|DFF|fakeregfile)} $master]} {
            continue
        }
        lappend data $master
    }
    set slvt [llength [lsearch -all $data *_SL]]
    return [list [llength $data] $slvt]
}

# Find the worst slack and failing ends of one class
proc class_slacks {from to} {
    if {![llength $from] || ![llength $to]} {
        return {}
    }
    set selection [list -path_delay max]
    if {$from ne "any"} {
        lappend selection -from $from
    }
    if {$to ne "any"} {
        lappend selection -to $to
    }
    with_output_to_variable text [concat report_checks $selection -format end -digits 1 \
        -group_path_count 100000 -endpoint_path_count 1]
    set worst {}
    set failing 0
    foreach line [split $text "\n"] {
        if {[regexp {^(\S+)\s.*\s(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> end slack]} {
            if {$worst eq "" || $slack < [lindex $worst 0]} {
                set worst [list $slack $end]
            }
            if {$slack < 0} {
                incr failing
            }
        }
    }
    set shape {- -}
    set paths [find_timing_paths {*}$selection -group_path_count 1]
    if {[llength $paths]} {
        set shape [path_cells [lindex $paths 0]]
    }
    return [list {*}$worst $failing {*}$shape]
}

# Write the report
set out [open $output w]
puts $out "Setup slack by path class, $variant outline, slow corner, functional mode"
puts $out "Wires: $wires. Clocks: $clocks."
puts $out ""
puts $out "Cells and SLVT: data cells of the worst path, and how many of them are SLVT."
puts $out ""
puts $out [format "%-32s %9s %6s %6s %5s  %s" "class" "slack ps" "fail" "cells" "SLVT" "worst end"]
set missing {}
foreach class $classes {
    lassign $class name from to
    lassign [class_slacks $from $to] slack end failing cells slvt
    if {$slack eq ""} {
        lappend missing $name
        puts $out [format "%-32s %9s %6s %6s %5s  %s" $name "none" "-" "-" "-" "no path found"]
        continue
    }
    puts $out [format "%-32s %9.1f %6d %6s %5s  %s" $name $slack $failing $cells $slvt $end]
}
close $out
if {[llength $missing]} {
    puts "path classes: FAIL, no path in [join $missing {, }]"
    exit 1
}
puts "path classes: wrote $output"
