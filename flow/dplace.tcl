# Detailed placement stage

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
puts "dplace: $variant outline"

# Read the global placement
foreach lib $slow_libs {
    read_liberty $lib
}
read_db $layout_dir/gplace.odb
read_sdc $func_sdc
source $flow_dir/parasitics.tcl
set_dont_use $dont_use_cells
source $flow_dir/routing.tcl

# Buffer the inputs
# The buffer tool leaves out inputs under case analysis, such as scan_en
# in the functional mode, so those get theirs by hand. Their names leave
# out the brackets of a bus port, which the extracted parasitics write
# escaped, so that the power analysis no longer found the instance.
source $flow_dir/port_buffers.tcl
buffer_ports -inputs -buffer_cell $port_buffer
foreach port [unbuffered_inputs] {
    set name [string map {[ _ ] _} $port]
    insert_buffer -buffer_cell $port_buffer -net [get_nets -of_objects [get_ports $port]] \
        -buffer_name ${name}_input -net_name ${name}_input
    puts "dplace: buffered input $port by hand"
}
puts "dplace: [keep_input_buffers] input buffers kept from later repairs"

# Repair slew, load and fanout
# This also gives scan_en its buffer tree, now that the chains are in.
estimate_parasitics -placement
repair_design

# Legalize
detailed_placement
check_placement -verbose
global_connect
source $flow_dir/supply_check.tcl

# Check that every legal cell reaches the grid
foreach net_name {VDD VSS} {
    check_power_grid -net $net_name
}

# Report timing at the slow corner
# Clocks are still ideal, so setup slack here counts data paths, scan flops,
# clock gates, derates and uncertainty, without the tree.
estimate_parasitics -placement
set timing_report $layout_dir/timing.rpt
report_worst_slack -max -digits 1 > $timing_report
report_tns -digits 1 >> $timing_report
report_design_area >> $timing_report
report_checks -path_delay max -format end -group_path_count 20 -sort_by_slack -digits 1 >> $timing_report
report_checks -path_delay max -group_path_count 5 -sort_by_slack \
    -fields {capacitance slew fanout} -digits 1 >> $timing_report
puts "dplace: [exec grep -m1 {worst slack} $timing_report]"

write_db $layout_dir/placed.odb
write_def $layout_dir/placed.def
write_verilog $layout_dir/placed.v
puts "dplace: wrote placed.odb, placed.def and placed.v in $layout_dir"

# Route globally for the congestion figures
source $flow_dir/congestion.tcl
