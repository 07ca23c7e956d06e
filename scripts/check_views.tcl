# Views check timing sessions

proc required_env {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "environment variable $name is not set"
    }
    return $::env($name)
}

set step [required_env CHECK_STEP]
set corner [required_env CHECK_CORNER]
set output [required_env CHECK_OUTPUT]
set libs [required_env CHECK_LIBS]

# Write each port's worst setup and hold slack in ps
# An input whose fanout reaches no timing end is written as none, since the
# timer gives such a port a slack against a required time of zero.
proc write_port_slacks {file} {
    set out [open $file w]
    foreach port [lsort -dictionary -index 0 [lmap port [get_ports *] {list [get_full_name $port] $port}]] {
        lassign $port name object
        set direction [get_property $object direction]
        if {$direction ni {input output}} continue
        set pin [sta::get_port_pin $object]
        if {$direction eq "input" && ![llength [get_fanout -from $pin -endpoints_only]]} {
            puts $out "$name\t$direction\tnone\tnone"
            continue
        }
        puts $out "$name\t$direction\t[get_property $object slack_max]\t[get_property $object slack_min]"
    }
    close $out
}

# Read the libraries
foreach lib $libs {
    read_liberty $lib
}

if {$step eq "flat"} {
    # Read the block flat, with its parasitics and the specification's constraints
    puts "views: flat timing of the block at $corner"
    read_verilog [required_env CHECK_NETLIST]
    link_design dme
    read_spef [required_env CHECK_SPEF]
    set ::clock_tree_built 1
    read_sdc [required_env CHECK_SDC]
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    write_port_slacks $output/flat_$corner.tsv

    # Join the block's constraints as the timer holds them into one line each
    write_sdc -no_timestamp $output/block_$corner.sdc
    set source [open $output/block_$corner.sdc]
    set commands {}
    set line ""
    while {[gets $source part] >= 0} {
        append line $part
        if {[string index $line end] eq "\\"} {
            set line [string range $line 0 end-1]
            continue
        }
        lappend commands $line
        set line ""
    }
    close $source

    # Write the top-level constraints
    # The budgets count from the clock arrival at the block's reference
    # register, late for -max and early for -min. At the top that register
    # is inside the model, so each delay is moved by that arrival. Lines
    # that name inner pins or cells and the path exceptions stay behind,
    # since the model already holds them.
    set kept {create_clock set_clock_uncertainty set_propagated_clock set_case_analysis
        set_driving_cell set_load set_timing_derate}
    set left {current_design set_max_delay set_min_delay set_false_path set_multicycle_path
        set_disable_timing set_clock_groups}
    set target [open $output/top_$corner.sdc w]
    set budgets [open $output/budgets_$corner.tsv w]
    set dropped 0
    set moved 0
    foreach command $commands {
        set words [lindex [regexp -inline {^\S+} [string trim $command]] 0]
        if {$words eq "" || [string index $words 0] eq "#"} continue
        if {$words in $kept} {
            if {[regexp {get_pins|get_cells|get_nets} $command] && ![regexp {get_lib_cells} $command]} {
                incr dropped
                continue
            }
            puts $target $command
        } elseif {$words in {set_input_delay set_output_delay}} {
            set pattern {^(\S+) (\S+) -clock \[get_clocks \{(\S+)\}\] -(min|max) -add_delay (?:-reference_pin \[get_pins \{(.+)\}\] )?\[get_ports \{(\S+)\}\]$}
            if {![regexp $pattern $command -> kind delay clock side reference port]} {
                error "cannot read the budget line: $command"
            }
            if {$reference ne ""} {
                set arrival [get_property [get_pins $reference] arrival_${side}_rise]
                set delay [expr {$kind eq "set_input_delay" ? $delay + $arrival : $delay - $arrival}]
                incr moved
            }
            puts $target [format "%s %.4f -clock \[get_clocks {%s}\] -%s -add_delay \[get_ports {%s}\]" \
                $kind $delay $clock $side $port]
            puts $budgets "$port\t$clock"
        } elseif {$words in $left} {
            incr dropped
        } else {
            error "cannot place this line of the block's constraints at the top: $command"
        }
    }
    close $target
    close $budgets
    puts "views: wrote top_$corner.sdc with $moved delays moved to the reference arrival and $dropped inner lines left out"
} elseif {$step eq "top"} {
    # Read the model in the small top netlist
    puts "views: top-level timing of the model at $corner"
    read_verilog [required_env CHECK_TOP_NETLIST]
    link_design dme_top
    read_sdc $output/top_$corner.sdc
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    write_port_slacks $output/top_$corner.tsv
} else {
    error "unknown step $step"
}
puts "views: $step timing at $corner done"
