# Global route stage

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
puts "groute: $variant outline"

# Read the clock tree in both modes and corners
source $flow_dir/corners.tcl
read_db $layout_dir/cts.odb
source $flow_dir/modes.tcl
source $flow_dir/parasitics.tcl
set_dont_use $dont_use_cells
source $flow_dir/routing.tcl

# Route globally
global_route -congestion_iterations $congestion_iterations
estimate_parasitics -global_routing
puts "groute: on the first global route"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair on the global routes
repair_design
repair_timing -setup -setup_margin $groute_setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $groute_hold_margin
set_dont_use $hold_cells
detailed_placement
check_placement -verbose
global_connect
source $flow_dir/supply_check.tcl

# Route again with the repairs for the congestion figures and the guides
set congestion_stage groute_congestion
set congestion_route_options [list -congestion_iterations $congestion_iterations]
source $flow_dir/congestion.tcl

# Stop on overflow
# Detailed routing cannot make up for gcell edges that are short of tracks.
if {$short_edges > 0} {
    error "the global route leaves $short_edges gcell edges short of tracks"
}

# Report the timing on the final global routes
estimate_parasitics -global_routing
set report_file $layout_dir/groute.rpt
file delete $report_file
source $flow_dir/timing_report.tcl

write_db $layout_dir/groute.odb
write_def $layout_dir/groute.def
puts "groute: wrote groute.odb and groute.def in $layout_dir"
