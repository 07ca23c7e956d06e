# Clock tree stage

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
puts "cts: $variant outline"

# Read the placed design at both corners
source $flow_dir/corners.tcl
read_db $layout_dir/placed.odb
read_sdc -mode func $func_sdc
source $flow_dir/parasitics.tcl
set_dont_use $dont_use_cells
source $flow_dir/routing.tcl

# Bound the slew on every clock net
# The tree aims -max_slew at register pins only. The transition limit also
# holds the nets up to the clock gates, whose pins reached 76 ps at the slow
# corner without it.
set_max_transition -clock_path $clock_net_max_slew [all_clocks]

# Build the trees of clk and fclk
# The register files' clock pins stay on clk while the tree is built. The
# tree builder gives them leaf buffers of their own on the register
# branches and balances them with the flops, whereas hanging the pins on
# finished leaves afterwards overloads those leaves with 50 fF each.
# The tree is built without regard to the data paths. Built for timing,
# it gave registers on late paths leaves of their own, which halved the
# leaves' size and added two levels in the base outline. Clock gates are
# copied where their registers lie apart, as those of a tracker entry do,
# so that each copy drives a leaf of its own rather than a subtree.
estimate_parasitics -placement
hold_spare_flops 0
clock_tree_synthesis -max_skew $clock_max_skew -max_slew $clock_max_slew -no_timing -clone_clock_gates \
    -root_buf $clock_tree_root -buf_list $clock_tree_cells

# Give a clock a buffer where the builder left it without a tree
source $flow_dir/clock_nets.tcl

# Order the scan chains within the leaves
# Links between flops of different leaves or clock gates see up to 120 ps
# of skew in shift, and took most of the hold repair of the chains.
source $flow_dir/scan_order.tcl
hold_spare_flops 1

# Time both modes on the tree
source $flow_dir/modes.tcl
estimate_parasitics -placement
puts "cts: after the tree"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair setup, then hold with a margin
repair_timing -setup -setup_margin $cts_setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $cts_hold_margin
set_dont_use $hold_cells

# Legalize
detailed_placement
check_placement -verbose
global_connect
source $flow_dir/supply_check.tcl

# Report the tree and the timing
estimate_parasitics -placement
set report_file $layout_dir/cts.rpt
source $flow_dir/clock_report.tcl
source $flow_dir/timing_report.tcl

write_db $layout_dir/cts.odb
puts "cts: wrote $layout_dir/cts.odb"
