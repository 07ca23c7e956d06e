# Power by cell class at one corner

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/settings.tcl

proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set corner [required_env POWER_CORNER]

proc say {text} {
    puts "power classes $::corner: $text"
    flush stdout
}

proc fail {text} {
    say "FAIL, $text"
    exit 1
}

# Sort masters into kinds
proc cell_kind {master} {
    switch -regexp -- $master {
        {^fakeregfile_} { return macro }
        {^(TAPCELL|FILLER)} { return physical }
        {^(BUF|HB)} { return buffer }
        {^(INV|CKINV)} { return inverter }
        {^ICG} { return gate }
        {^(SDF|DFF|ASYNC)} { return flop }
        {^TIE} { return tie }
        default { return logic }
    }
}

# Take the inputs
# POWER_ACTIVITY is the sign-off's activity file, or else POWER_VCD a dump
# whose design sits under POWER_VCD_SCOPE.
set db_file [required_env POWER_DB]
set spef [required_env POWER_SPEF]
set table_file [required_env POWER_TABLE]
set activity_file [env_or POWER_ACTIVITY ""]
set vcd_file [env_or POWER_VCD ""]
set vcd_scope [env_or POWER_VCD_SCOPE ""]
switch -- $corner {
    SS { set libs $slow_libs }
    TT { set libs $typical_libs }
    FF { set libs $fast_libs }
    default { fail "unknown corner $corner" }
}
if {($activity_file eq "") == ($vcd_file eq "")} {
    fail "give exactly one of POWER_ACTIVITY and POWER_VCD"
}
if {$vcd_file ne "" && $vcd_scope eq ""} {
    fail "POWER_VCD needs POWER_VCD_SCOPE"
}
file delete $table_file
foreach file [concat $libs [list $db_file $func_sdc $spef] $activity_file $vcd_file] {
    if {![file isfile $file] || ![file readable $file]} {
        fail "cannot read $file"
    }
}

# Read the design at this corner
foreach lib $libs {
    if {[catch {read_liberty $lib} message]} {
        fail "cannot read $lib: $message"
    }
}
if {[file extension $db_file] eq ".odb"} {
    set read_status [catch {read_db $db_file} message]
} else {
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    set read_status [catch {read_def $db_file} message]
}
if {$read_status} {
    fail "cannot read $db_file: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL" || $block eq ""} {
    fail "$db_file holds no design"
}
set ::clock_tree_built 1
if {[catch {read_sdc $func_sdc} message]} {
    fail "cannot read $func_sdc: $message"
}
set time_scale [sta::time_ui_sta 1.0]
set periods {}
foreach clock [all_clocks] {
    lappend periods [get_property $clock name] [format %.4g [expr {[get_property $clock period] * $time_scale * 1e9}]]
}
say "read $db_file with [llength $libs] Liberty files, clock periods (ns) $periods"

# Annotate the corner's parasitics
# Unconnected outputs (spares, register-file ports) and unused input ports
# are never annotated, so a few bare drivers are accepted.
if {[catch {read_spef $spef} message]} {
    fail "cannot read $spef: $message"
}
with_output_to_variable annotation {report_parasitic_annotation}
set unannotated 0
set partial 0
regexp {Found ([0-9]+) unannotated drivers} $annotation -> unannotated
regexp {Found ([0-9]+) partially unannotated drivers} $annotation -> partial
set signal_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        incr signal_nets
    }
}
if {$unannotated > $signal_nets / 10} {
    fail "$spef leaves $unannotated of about $signal_nets drivers without parasitics"
}
if {$partial > $signal_nets / 100} {
    fail "$spef does not match $db_file: $partial drivers have parasitics on only some of their pins"
}
say "read $spef, $unannotated of $signal_nets drivers bare"

# Set the workload's activity
# The activity file ends in a loop over the low-level setters, which take
# transitions per second. Where the timer lacks them, set_power_activity
# stands in, which takes transitions per user time unit.
if {[info commands ::sta::set_power_pin_activity] eq ""} {
    proc ::sta::set_power_pin_activity {pin density duty} {
        set_power_activity -pins $pin -density [expr {$density * $::time_scale}] -duty $duty
    }
}
if {[info commands ::sta::set_power_input_port_activity] eq ""} {
    proc ::sta::set_power_input_port_activity {port density duty} {
        set_power_activity -input_ports $port -density [expr {$density * $::time_scale}] -duty $duty
    }
}
if {$activity_file ne ""} {
    namespace eval ::so {}
    if {[catch {source $activity_file} message]} {
        fail "cannot apply $activity_file: $message"
    }
    set source "the workload of $activity_file"
} else {
    if {[catch {read_vcd -scope $vcd_scope $vcd_file} message]} {
        fail "cannot read $vcd_file: $message"
    }
    set source "the dump $vcd_file, scope $vcd_scope"
}

# Count the pins and ports by the origin of their activity
# Clock nets ahead of any gate take the rate of their clock's period,
# whatever the workload says.
set origins [dict create]
foreach inst [sta::network_leaf_instances] {
    if {[$inst liberty_cell] eq "NULL" || [cell_kind [get_property $inst ref_name]] eq "physical"} {
        continue
    }
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
            continue
        }
        dict incr origins [lindex [get_property $pin activity] 2]
    }
}
foreach port [get_ports -quiet *] {
    dict incr origins [lindex [get_property $port activity] 2]
}

# Fail where fewer than nine in ten pins have an activity of their own,
# since the timer would fill in the rest from its default input activity.
set annotated 0
set pins 0
dict for {origin count} $origins {
    incr pins $count
    if {$origin in {user vcd saif clock constant}} {
        incr annotated $count
    }
}
if {$annotated < 0.9 * $pins} {
    fail "only $annotated of $pins pins and ports take their activity from $source, a clock or a constant (by origin: $origins)"
}
say "applied $source, pins by origin: $origins"

# Trace the clock trees
# Start at each clock port and pass through buffers, inverters and clock
# gates. Flops and register files end a branch. A buffer that two clocks
# reach belongs to neither, and fails the report below.
set tree_clocks [dict create]
foreach clock {clk fclk} {
    set bterm [$block findBTerm $clock]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        fail "no clock port $clock in $db_file"
    }
    set pending [list [$bterm getNet]]
    set seen [dict create]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set name [$inst getName]
            set kind [cell_kind [[$inst getMaster] getName]]
            if {$kind in {buffer inverter} || ($kind eq "gate" && [[$iterm getMTerm] getName] eq "CLK")} {
                dict lappend tree_clocks $name $clock
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
    }
}

# Class each cell
# The trace decides the clock trees, the master the register files, gates,
# ties and flops, and the name the cells that the layout steps inserted.
# Every other cell must carry a name from synthesis (_123_) or the RTL
# hierarchy (u_unit.name), or the report fails. The buffers that the tree
# builder puts on the enables of the clock gates that it copies count with
# the clock gates.
set prefixes {
    hold "hold repair"
    rebuffer "setup repair" split "setup repair" clone "setup repair" remap "setup repair"
    load_slew "slew and load repair" max_length "slew and load repair" wire "slew and load repair"
    fanout "slew and load repair" max_cap "slew and load repair"
    input "port buffers" output "port buffers"
    scan_out_buffer "scan output buffers"
    clkgate_enable "clock gates"
}

# Ports by name, and as the layout names the buffers of bus ports, with
# underscores for the brackets
set ports [dict create]
foreach bterm [$block getBTerms] {
    dict set ports [$bterm getName] 1
    dict set ports [string map {[ _ ] _} [$bterm getName]] 1
}

proc cell_class {inst db_name name master} {
    set kind [cell_kind $master]
    set lib_cell [$inst liberty_cell]
    if {$kind eq "macro"} {
        return "register files"
    }
    if {$lib_cell eq "NULL"} {
        return "unknown (no Liberty cell)"
    }
    if {[dict exists $::tree_clocks $db_name]} {
        set clocks [lsort -unique [dict get $::tree_clocks $db_name]]
        if {[llength $clocks] > 1} {
            return "unknown (on the trees of [join $clocks { and }])"
        }
        if {$kind in {buffer inverter}} {
            return "[lindex $clocks 0] tree"
        }
    }
    if {$kind eq "gate"} {
        return "clock gates"
    }
    if {[string match spare_g* $name] || $kind eq "tie"} {
        return "spares and ties"
    }
    set sequential [get_property $lib_cell is_sequential]
    if {$kind eq "flop" && $sequential} {
        return flops
    }
    if {$sequential} {
        return "unknown (sequential master $master)"
    }
    if {[regexp {^(.+)_input\d*$} $name -> port] && [dict exists $::ports $port]} {
        return "port buffers"
    }
    if {[regexp {^([A-Za-z_]+?)_?\d+$} $name -> prefix] && [dict exists $::prefixes $prefix]} {
        return [dict get $::prefixes $prefix]
    }
    if {[regexp {^(clkbuf|clkload)} $name]} {
        return "unknown (clock tree name off the trees)"
    }
    if {[regexp {^_\d+_$} $name] || [string first . $name] > 0} {
        return "combinational logic"
    }
    return "unknown (no class for its name)"
}

# Time every cell with the workload's activity
set scene [sta::cmd_scene]
set rows {}
set flops {}
set physical 0
set unknown 0
foreach inst [sta::network_leaf_instances] {
    set master [get_property $inst ref_name]
    if {[cell_kind $master] eq "physical"} {
        incr physical
        continue
    }
    set name [get_full_name $inst]
    set class [cell_class $inst [[sta::sta_to_db_inst $inst] getName] $name $master]
    if {[string match unknown* $class]} {
        incr unknown
    }
    set flavour -
    regexp {_ASAP7_75t_(L|SL|R)$} $master -> flavour
    lassign [sta::instance_power $inst $scene] internal switching leakage
    if {$class eq "flops"} {
        lappend flops $inst
    }
    dict set rows $name [list $master $class $flavour $internal $switching $leakage]
}
say "[dict size $rows] cells classed, $physical physical cells left out, $unknown of no class"

# Find the power that clock edges cost in the flops
# Time each flop again with every pin but its clock held still at its
# workload duty, so that the state-dependent tables weigh as before. The
# internal power left is the clock pin's, and the rest of the first figure
# is the flops' other power. Every duty is read before the first change,
# because a read after a change propagates all activities anew.
set held {}
foreach inst $flops {
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL" || [get_property $pin is_clock]} {
            continue
        }
        lappend held $pin [lindex [get_property $pin activity] 1]
    }
}
foreach {pin duty} $held {
    set_power_activity -pins $pin -density 0 -duty $duty
}
set clock_pins [dict create]
foreach inst $flops {
    dict set clock_pins [get_full_name $inst] [lindex [sta::instance_power $inst $scene] 0]
}
say "[llength $flops] flops timed again with their data held"

# Write the table
set out [open $table_file w]
puts $out "# corner\t$corner"
puts $out "# layout\t$db_file"
puts $out "# parasitics\t$spef"
puts $out "# liberty\t$libs"
puts $out "# activity\t$source"
puts $out "# clocks\t$periods"
puts $out "# bare drivers\t$unannotated of $signal_nets"
puts $out "# pin origins\t$origins"
puts $out "# physical cells\t$physical"
if {$activity_file ne ""} {
    foreach clock {clk fclk} {
        if {[info exists ::so::activity($clock)]} {
            puts $out "# workload $clock\t[lindex $::so::activity($clock) 0]"
        }
    }
}
puts $out "instance\tmaster\tclass\tflavour\tinternal_w\tswitching_w\tleakage_w\tclock_pin_w"
dict for {name row} $rows {
    set clock_pin [expr {[dict exists $clock_pins $name] ? [dict get $clock_pins $name] : ""}]
    puts $out [join [list $name {*}$row $clock_pin] \t]
}
close $out
say "wrote $table_file"
