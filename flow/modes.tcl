# Timing modes after the clock tree

# Read both modes with the tree in place
# The port delays follow the tree from here on, and scan shift is timed in
# scenes of its own so that repairs see its hold paths.
set ::clock_tree_built 1
read_sdc -mode func $func_sdc
read_sdc -mode shift $shift_sdc
define_scene shift_slow -mode shift -liberty $slow_libs
define_scene shift_fast -mode shift -liberty $fast_libs
set_mode func
