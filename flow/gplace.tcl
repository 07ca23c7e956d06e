# Global placement stage

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
puts "gplace: $variant outline"

# Read the floorplan
foreach lib $slow_libs {
    read_liberty $lib
}
read_db $layout_dir/floorplan.odb
read_sdc $func_sdc
source $flow_dir/parasitics.tcl
set_dont_use $dont_use_cells
source $flow_dir/routing.tcl

# Place the cells for timing and routability
global_placement -timing_driven -routability_driven -density $place_density \
    -pad_left $place_padding -pad_right $place_padding -random_seed $seed
estimate_parasitics -placement
report_worst_slack -max -digits 1

# Place the spare cell groups among the registers
source $flow_dir/spares.tcl

# Stitch the scan chains by location
source $flow_dir/scan_stitch.tcl
hold_spare_flops 1
global_connect
source $flow_dir/supply_check.tcl

write_db $layout_dir/gplace.odb
puts "gplace: wrote $layout_dir/gplace.odb"
