# ECO stage

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
puts "eco: $variant outline"

# Read the routed design in both modes and corners
source $flow_dir/corners.tcl
read_db $layout_dir/route.odb
source $flow_dir/modes.tcl
source $flow_dir/parasitics.tcl
set_dont_use $dont_use_cells
source $flow_dir/routing.tcl
source $flow_dir/pin_access.tcl

# Free the rows for new and larger cells
remove_fillers

# Time the routed design on extracted wires
set extract_options [list -ext_model_file $rc_rules]
extract_parasitics {*}$extract_options -for_timing
puts "eco: before the repairs"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Repair setup, hold, slew and load on the routed design
# Each round legalizes, reroutes what it touched and extracts again, and
# a round that loses is taken back.
set keepouts [add_pin_keepouts]
unset_dont_use $hold_cells
lassign [split $signal_layers -] bottom_layer top_layer
repair_routed_timing -rounds $eco_rounds -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin \
    -extract_args $extract_options \
    -route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -or_seed $seed]

# Mend the markers that rerouting left
finish_route
remove_pin_keepouts $keepouts

# Fill the rows again
filler_placement $fill_cells
global_connect
check_placement -verbose
source $flow_dir/supply_check.tcl

# Write the repaired database for the recovery stage
write_db $layout_dir/repaired.odb
puts "eco: wrote $layout_dir/repaired.odb"

# Report the timing of the repaired design
extract_parasitics {*}$extract_options -for_timing
set report_file $layout_dir/repaired.rpt
file delete $report_file
source $flow_dir/timing_report.tcl
