# Metal-only change: protocol error interrupt

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set change_dir $layout_dir/eco
file mkdir $change_dir
puts "change: $variant outline"

# Read the routed design in both modes and corners
source $flow_dir/corners.tcl
read_db $layout_dir/final.odb
source $flow_dir/modes.tcl
source $flow_dir/parasitics.tcl
source $flow_dir/routing.tcl
source $flow_dir/pin_access.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# Find cells by their netlist names
set by_name [dict create]
foreach inst [$block getInsts] {
    dict set by_name [string map {\\ {}} [$inst getName]] $inst
}

proc cell {name} {
    global by_name
    if {![dict exists $by_name $name]} {
        error "change: no cell $name in the routed design"
    }
    return [dict get $by_name $name]
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "change: [$inst getName]/$pin is not connected"
    }
    return $net
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# Follow a net back through buffers and inverters
# Returns the first net that another kind of cell, a flop or a port drives,
# and the count of inversions on the way.
proc source_of {net} {
    set parity 0
    for {set depth 0} {$depth < 16} {incr depth} {
        set inst [driver $net]
        if {$inst eq ""} {
            break
        }
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB)} $master]} {
            set net [pin_net $inst A]
        } elseif {[regexp {^INV} $master]} {
            set net [pin_net $inst A]
            set parity [expr {1 - $parity}]
        } else {
            break
        }
    }
    return [list $net $parity]
}

# Find the gate behind a register's data pin
proc data_gate {register pattern} {
    lassign [source_of [pin_net $register D]] net parity
    set gate [driver $net]
    if {$gate eq "" || $parity != 0 || ![regexp $pattern [[$gate getMaster] getName]]} {
        error "change: [$register getName]/D does not come from a $pattern gate"
    }
    return $gate
}

# Sort a gate's inputs by what they carry
# Each input is named by the first of the given nets (true polarity) that
# it follows, or left as other.
proc classify_inputs {gate sources} {
    set classes [dict create]
    foreach iterm [$gate getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set pin [[$iterm getMTerm] getName]
        lassign [source_of [$iterm getNet]] net parity
        set class other
        foreach {name source source_parity} $sources {
            if {$net eq $source && $parity == $source_parity} {
                set class $name
                break
            }
        }
        dict set classes $pin $class
    }
    return $classes
}

# Anchors in the present logic
# CTRL bit 2 loads as (reset & !enable & bit) | (reset & enable & data), so
# its data gate gives the synchronized reset and the write enable of CTRL
# in both polarities. The enable's complement is an OR of the inverted
# address decode and the inverted write strobe, which gives the decode.
set control_bit [cell {u_regs.control[2]$_SDFFE_PP0P_}]
set data_bit [cell {u_regs.access_data[2]$_DFFE_PP_}]
set reset_source [pin_net [cell u_core_reset.u_bypass] Y]
set control_gate [data_gate $control_bit {^AO33}]
set classes [classify_inputs $control_gate [list \
    reset $reset_source 0 \
    bit [pin_net $control_bit QN] 1 \
    data [pin_net $data_bit QN] 1]]
puts "change: CTRL bit 2 loads through [$control_gate getName], inputs $classes"
foreach group {A B} {
    set members [dict filter $classes key ${group}*]
    set values [dict values $members]
    if {[lsearch $values reset] < 0 || [llength [lsearch -all $values other]] != 1} {
        error "change: group $group of [$control_gate getName] is not reset, enable and one register"
    }
    set enable_pin [lindex [dict keys [dict filter $members value other]] 0]
    if {[lsearch $values data] >= 0} {
        set enable [pin_net $control_gate $enable_pin]
    } elseif {[lsearch $values bit] >= 0} {
        set enable_low [pin_net $control_gate $enable_pin]
    }
    set reset_pin [lindex [dict keys [dict filter $members value reset]] 0]
    set reset [pin_net $control_gate $reset_pin]
}
if {![info exists enable] || ![info exists enable_low]} {
    error "change: the write enable of CTRL was not found"
}

set decode ""
set enable_gate [driver [lindex [source_of $enable_low] 0]]
foreach iterm [$enable_gate getITerms] {
    if {[$iterm isInputSignal]} {
        lassign [source_of [$iterm getNet]] net parity
        set gate [driver $net]
        if {$parity == 1 && $gate ne "" && [regexp {^AND} [[$gate getMaster] getName]]} {
            set decode $net
        }
    }
}
if {$decode eq ""} {
    error "change: the address decode of CTRL was not found behind [$enable_gate getName]"
}
puts "change: reset [$reset getName], enable [$enable getName] and [$enable_low getName], decode [$decode getName]"

# Read data bit 3 loads as (value & valid) | (held & !valid)
set read_bit [cell {u_regs.read_data[3]$_DFFE_PP_}]
set valid [cell {u_regs.access_valid$_SDFF_PP0_}]
set read_gate [data_gate $read_bit {^AO32}]
set classes [classify_inputs $read_gate [list valid [pin_net $valid QN] 1]]
set value_pins [dict keys [dict filter [dict filter $classes key A*] value other]]
if {[llength $value_pins] != 1} {
    error "change: the read value of bit 3 was not found at [$read_gate getName], inputs $classes"
}
set value_pin [lindex $value_pins 0]
set read_value [pin_net $read_gate $value_pin]
puts "change: read bit 3 loads through [$read_gate getName], value [$read_value getName] on $value_pin"

set interrupt [cell {u_regs.irq_core$_SDFF_PP0_}]
set interrupt_next [pin_net $interrupt D]
set answer_low [pin_net [cell {u_regs.prot_answer$_SDFF_PP0_}] QN]
set ack_low [pin_net [cell {u_regs.prot_ack$_SDFF_PP0_}] QN]
set data_low [pin_net [cell {u_regs.access_data[3]$_DFFE_PP_}] QN]

# Take the nearest free spare of a kind
set used {}
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc nearest_spare {kind near} {
    global block used
    set x 0
    set y 0
    foreach inst $near {
        lassign [centre $inst] cx cy
        incr x $cx
        incr y $cy
    }
    set x [expr {$x / [llength $near]}]
    set y [expr {$y / [llength $near]}]
    set best ""
    set best_distance Inf
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![regexp "^spare_g\\d+_$kind\\d+\$" $name] || $name in $used} {
            continue
        }
        if {$kind eq "flop" && [clock_port $inst] ne "clk"} {
            continue
        }
        lassign [centre $inst] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "change: no free spare $kind"
    }
    lappend used [$best getName]
    puts [format "change: %s, %.1f um from its loads" [$best getName] [expr {$best_distance / 1000.0}]]
    return $best
}

# Name the clock port behind a flop
proc clock_port {inst} {
    set root [lindex [source_of [pin_net $inst CLK]] 0]
    foreach bterm [$root getBTerms] {
        return [$bterm getName]
    }
    return ""
}

# Connect a spare's pin, or give its output a new net
set touched {}
proc hook {inst pin net} {
    global touched
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $iterm disconnect
        lappend touched $old
    }
    $iterm connect $net
    lappend touched $net
}

proc new_net {name} {
    global block
    set net [odb::dbNet_create $block $name]
    return $net
}

# Start an incremental global route before the edits
global_route -start_incremental

# Free the spares that the change uses
# They come free of repair's hold only for the edits.
set flop [nearest_spare flop [list $control_bit]]
set near_control [list $control_bit $flop]
set bit_inverter [nearest_spare inv $near_control]
set data_inverter [nearest_spare inv [list [cell {u_regs.access_data[3]$_DFFE_PP_}] $flop]]
set mux [nearest_spare ao22 $near_control]
set reset_and [nearest_spare oa21 $near_control]
set read_or [nearest_spare ao21 [list $read_gate $flop]]
set error_or [nearest_spare nand2 [list $interrupt]]
set error_enable [nearest_spare oa22 [list $interrupt $flop]]
set interrupt_or [nearest_spare ao21 [list $interrupt]]
set spares [list $flop $bit_inverter $data_inverter $mux $reset_and $read_or $error_or $error_enable $interrupt_or]
set tie_nets {}
foreach inst $spares {
    $inst setDoNotTouch 0
    regexp {^spare_g\d+} [$inst getName] group
    set tie_net [$block findNet ${group}_tie_low]
    $tie_net setDoNotTouch 0
    lappend tie_nets $tie_net
}

# CTRL bit 3
# The spare flop loads (reset & enable & data) | (reset & !enable & bit).
set bit [new_net eco_prot_irq_enable]
set data [new_net eco_prot_irq_data]
set choice [new_net eco_prot_irq_choice]
set next [new_net eco_prot_irq_next]
hook $bit_inverter A [pin_net $flop QN]
hook $bit_inverter Y $bit
hook $data_inverter A $data_low
hook $data_inverter Y $data
hook $mux A1 $enable
hook $mux A2 $data
hook $mux B1 $enable_low
hook $mux B2 $bit
hook $mux Y $choice
hook $reset_and A1 $choice
hook $reset_and B $reset
hook $reset_and Y $next
hook $flop D $next

# Read of CTRL bit 3
set read_next [new_net eco_prot_irq_read]
hook $read_or A1 $decode
hook $read_or A2 $bit
hook $read_or B $read_value
hook $read_or Y $read_next
hook $read_gate $value_pin $read_next

# Interrupt term
# irq_core loads its old term, or reset & enable & (ANSWER | ACK).
set error_any [new_net eco_prot_irq_error]
set error_term [new_net eco_prot_irq_term]
set interrupt_new [new_net eco_prot_irq_next_irq]
hook $error_or A $answer_low
hook $error_or B $ack_low
hook $error_or Y $error_any
hook $error_enable A1 $error_any
hook $error_enable B1 $bit
hook $error_enable Y $error_term
hook $interrupt_or A1 $reset
hook $interrupt_or A2 $error_term
hook $interrupt_or B $interrupt_next
hook $interrupt_or Y $interrupt_new
hook $interrupt D $interrupt_new

foreach inst $spares {
    $inst setDoNotTouch 1
}
foreach tie_net $tie_nets {
    $tie_net setDoNotTouch 1
}

# Route the changed nets again
set touched [lsort -unique $touched]
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
set keepouts [add_pin_keepouts]
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -or_seed $seed \
    {*}[split [required_env CHANGE_ROUTE_ARGS]]
remove_pin_keepouts $keepouts
puts "change: [llength $spares] spares used, [llength $touched] nets routed again"

# Check the routed change
set drc_file $change_dir/final_drc.rpt
source $flow_dir/route_check.tcl
check_antennas
global_connect
source $flow_dir/supply_check.tcl

# Write the changed design and the list of spares that it uses
write_db $change_dir/final.odb
write_def $change_dir/final.def
write_verilog -remove_cells $fill_cells $change_dir/final.v
# The chains are those of the layout before the change. The listing is
# written anew, not copied, so that it carries this stage's date and make
# does not run the stage again for it.
set source [open $layout_dir/scan_chains.txt r]
set chains [read $source]
close $source
set target [open $change_dir/scan_chains.txt w]
puts -nonewline $target $chains
close $target
set listing [open $change_dir/spares_used.txt w]
puts $listing "# spare, net that it drives"
foreach inst $spares {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            puts $listing "[$inst getName] [[$iterm getNet] getName]"
        }
    }
}
close $listing
puts "change: wrote final.odb, final.def, final.v and spares_used.txt in $change_dir"

# Report the new paths and the final timing
set extract_options [list -ext_model_file $rc_rules]
extract_parasitics {*}$extract_options -for_timing
set report [open $change_dir/paths.rpt w]
puts $report "# Paths of the change at both corners, on extracted wires"
close $report
foreach endpoint [list [$flop getName]/D [$read_bit getName]/D [$interrupt getName]/D] {
    report_checks -path_delay max -to [get_pins $endpoint] -format full_clock_expanded >> $change_dir/paths.rpt
    report_checks -path_delay min -to [get_pins $endpoint] -format full_clock_expanded >> $change_dir/paths.rpt
}
report_checks -path_delay max -from [get_pins [$interrupt getName]/CLK] -format full_clock_expanded >> $change_dir/paths.rpt
set report_file $change_dir/final.rpt
file delete $report_file
source $flow_dir/timing_report.tcl
