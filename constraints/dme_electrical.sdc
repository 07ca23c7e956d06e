# Dewberry-DME drivers, loads and derates
# Read by every mode. Times in ps, capacitances in fF.

# Drive every input, clocks included, from the neighbours' port buffer
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

# Load the west and east outputs
set_load 5 [get_ports -filter "direction == output" {l2_* lsu_* mesh_*}]

# Load the north and south outputs
set_load 10 [get_ports -filter "direction == output" {ahb_* irq scan_out*}]

# Derate cells and nets for on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register files have a typical view only, so their delays carry
# twice the derate of the standard cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_*]
