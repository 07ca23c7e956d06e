# Dewberry-DME synthesis
# Run by tools/tools.mk, which passes the design and the kit through the
# environment.

set out $env(SYNTH_DIR)
set_thread_count $env(THREADS)

# Read the slow corner, macros last
foreach lib $env(SYNTH_LIBS) {
    read_liberty $lib
}

# Read the layers and cell sizes for the wire estimate
read_lef {*}$env(SYNTH_LEFS)

# Bar flops without a scan twin, latches and scan flops
# The layout swaps every flop for its scan twin, so only flops that have
# one may be used. The reset synchronizers keep the asynchronous-reset flop.
set_dont_use $env(DONT_USE_CELLS)
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# Keep every register under its RTL name
# Registers that are constant or equal from reset stay, so that the
# register-by-register proofs against the RTL can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the RTL
set parameters {}
foreach value $env(SYNTH_PARAMETERS) {
    lappend parameters -parameter $value
}
read_rtl -top $env(SYNTH_TOP) {*}$parameters {*}$env(SYNTH_FILES)

# Read the functional constraints
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# Build the netlist and the stages that guide the equivalence proof
# A change made after the layout follows the operators and polarities of
# the frozen design's run, so that its netlist can be proved against that
# layout.
set like {}
if {[info exists env(SYNTH_LIKE)] && $env(SYNTH_LIKE) ne ""} {
    set like [list -like $env(SYNTH_LIKE)]
}
synthesize -stages $out/stages {*}$like

# Write reports
report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
report_self_check > $out/self_check.txt
write_register_record $out/registers.tsv
report_choices > $out/choices.txt

# Write the netlist
write_netlist $out/dme.v
