# Detailed route stage

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
puts "route: $variant outline"

# Read the global route in both modes and corners
source $flow_dir/corners.tcl
read_db $layout_dir/groute.odb
source $flow_dir/modes.tcl
source $flow_dir/parasitics.tcl
set_dont_use $dont_use_cells
source $flow_dir/routing.tcl

# Route in detail along the guides
source $flow_dir/pin_access.tcl
set keepouts [add_pin_keepouts]
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -or_seed $seed -output_drc $layout_dir/route_drc.rpt -verbose 1
remove_pin_keepouts $keepouts

# Fill the rows
# Fillers hold only the rails, so they go in after the wires.
filler_placement $fill_cells
global_connect
check_placement -verbose
source $flow_dir/supply_check.tcl

# Count what the router left
set drc_file $layout_dir/route_drc.rpt
source $flow_dir/route_check.tcl

write_db $layout_dir/route.odb
puts "route: wrote $layout_dir/route.odb"

# Report the timing on extracted wires
extract_parasitics -ext_model_file $rc_rules -for_timing
set report_file $layout_dir/route.rpt
file delete $report_file
source $flow_dir/timing_report.tcl
