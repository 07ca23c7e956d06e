# Route check

# Count the design rule markers and wiring faults of the routed design
# The checker writes its markers to $drc_file, and the counts go to the
# log for the run record.
drt::check_drc -output_file $drc_file
set handle [open $drc_file]
set markers [regexp -all -line {^violation type} [read $handle]]
close $handle
set wiring_faults [check_wiring]
puts "route check: $markers design rule markers, $wiring_faults wiring faults"
