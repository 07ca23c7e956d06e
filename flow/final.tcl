# Final stage

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
puts "final: $variant outline"

# Read the repaired design in both modes and corners
source $flow_dir/corners.tcl
read_db $layout_dir/repaired.odb
source $flow_dir/modes.tcl
source $flow_dir/parasitics.tcl
source $flow_dir/routing.tcl

# Apply the swaps of the recovery stage
set handle [open $layout_dir/recover_swaps.txt]
set count 0
foreach line [split [read $handle] \n] {
    if {[llength $line] == 0} {
        continue
    }
    lassign $line name master
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL" || [[ord::get_db] findMaster $master] eq "NULL"} {
        error "cannot apply the swap $line"
    }
    replace_cell [get_cells $name] [get_lib_cells $master]
    incr count
}
close $handle
puts "final: applied $count swaps"

# Count what is left
set drc_file $layout_dir/final_drc.rpt
source $flow_dir/route_check.tcl
source $flow_dir/port_buffers.tcl
set unbuffered [unbuffered_inputs]
puts "final: [llength $unbuffered] inputs without a buffer of their own: [lrange $unbuffered 0 9]"

# Write the final database, DEF and netlist
# They are written before extraction, which drops the router's patches.
write_db $layout_dir/final.odb
write_def $layout_dir/final.def
write_verilog -remove_cells $fill_cells $layout_dir/final.v
puts "final: wrote final.odb, final.def and final.v in $layout_dir"

# Report the final timing and clock tree
extract_parasitics -ext_model_file $rc_rules -for_timing
set report_file $layout_dir/final.rpt
file delete $report_file
source $flow_dir/timing_report.tcl
set report_file $layout_dir/final_clocks.rpt
source $flow_dir/clock_report.tcl
