# Timing model of one corner

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set handoff_dir $layout_dir/handoff
set corner [required_env HANDOFF_CORNER]
puts "handoff: $corner model of the $variant outline"

# Read this corner alone
# With several corners loaded, a model takes clock-to-output times from
# the slow one, which would hide hold misses at the top level.
switch $corner {
    SS {set libs $slow_libs}
    TT {set libs $typical_libs}
    FF {set libs $fast_libs}
    default {error "unknown corner $corner"}
}
foreach lib $libs {
    read_liberty $lib
}
read_db $layout_dir/final.odb
read_sdc $handoff_dir/model.sdc

# Extract and write the parasitics, then time with them
extract_parasitics -ext_model_file $rc_rules
write_spef $handoff_dir/dme_$corner.spef
read_spef $handoff_dir/dme_$corner.spef

# Write the model
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_timing_model -library_name dme_$corner -cell_name dme $handoff_dir/dme_$corner.lib
puts "handoff: wrote dme_$corner.spef and dme_$corner.lib"
