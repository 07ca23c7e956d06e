# Timing report
# Appends to $report_file and prints the headline figures.

# Count cells and the SLVT share
# Fillers and taps are left out of the count.
set cells 0
set slvt 0
set area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [$master isBlock]} {
        continue
    }
    incr cells
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
}
set slvt_share [expr {100.0 * $slvt / $cells}]

# Sum the failing ends of a scene
# Returns the worst slack, the total negative slack and the failing ends.
proc end_slacks {arguments} {
    with_output_to_variable text [concat report_checks $arguments -format end -digits 3]
    set slacks {}
    foreach line [split $text "\n"] {
        if {[regexp {\s(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> slack]} {
            lappend slacks $slack
        }
    }
    return $slacks
}

proc scene_slacks {scene side} {
    set worst [tcl::mathfunc::min {*}[end_slacks [list -scenes $scene -path_delay $side -group_path_count 1]]]
    set failing [end_slacks [list -scenes $scene -path_delay $side -slack_max 0 \
        -group_path_count 1000000 -endpoint_path_count 1]]
    set total [expr {[llength $failing] ? [tcl::mathop::+ {*}$failing] : 0.0}]
    return [list $worst $total [llength $failing]]
}

# Write the summary of each scene
set out [open $report_file a]
puts $out "Timing of the $variant outline"
puts $out ""
set summary [format "cells %d (SLVT %.1f %%), cell area %.1f um2" $cells $slvt_share $area]
puts $out $summary
puts "timing: $summary"
foreach scene [sta::scenes] {
    set name [$scene name]
    lassign [scene_slacks $name max] setup_wns setup_tns setup_failing
    lassign [scene_slacks $name min] hold_wns hold_tns hold_failing
    set line [format "%-10s setup WNS %8.1f ps, TNS %9.1f ps, %4d ends; hold WNS %7.1f ps, TNS %8.1f ps, %4d ends" \
        $name $setup_wns $setup_tns $setup_failing $hold_wns $hold_tns $hold_failing]
    puts $out $line
    puts "timing: $line"
}
puts $out ""
close $out

# Add the worst ends of each scene and the worst paths
foreach scene [sta::scenes] {
    set name [$scene name]
    report_checks -scenes $name -path_delay max -format end -group_path_count 10 -digits 1 >> $report_file
    report_checks -scenes $name -path_delay min -format end -group_path_count 10 -digits 1 >> $report_file
}
report_checks -path_delay max -group_path_count 3 -fields {capacitance slew fanout} -digits 1 >> $report_file
report_checks -path_delay min -group_path_count 3 -fields {capacitance slew fanout} -digits 1 >> $report_file

# Add the limits that fail
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file
report_design_area >> $report_file
puts "timing: wrote $report_file"
