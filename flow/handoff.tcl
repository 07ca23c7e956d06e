# Hand-off views

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set handoff_dir $layout_dir/handoff
file mkdir $handoff_dir
puts "handoff: $variant outline into $handoff_dir"

# Read the final design in both modes
source $flow_dir/corners.tcl
read_db $layout_dir/final.odb
source $flow_dir/modes.tcl

# Write the constraints of each mode
# The written files hold the reference pins that the port delays count
# from in this layout.
write_sdc -mode func $handoff_dir/dme.sdc
write_sdc -mode shift $handoff_dir/dme_shift.sdc

# Write the constraints for the timing models
# They leave out every driving cell. A model counts a port's driving cell
# into its arcs, which makes hold at the top read better than flat timing
# for the clock ports and the data ports alike, and the written lines name
# the slow library, which the other corners' sessions do not hold.
set source [open $handoff_dir/dme.sdc]
set target [open $handoff_dir/model.sdc w]
set dropped {}
while {[gets $source line] >= 0} {
    if {[regexp {^set_driving_cell .*\[get_ports \{([^\}]+)\}\]$} $line -> port]} {
        lappend dropped $port
        continue
    }
    puts $target $line
}
close $source
close $target
if {"clk" ni $dropped || "fclk" ni $dropped} {
    error "dme.sdc gives no driving cell for clk and fclk, so the model constraints may be stale"
}
puts "handoff: model.sdc leaves out the driving cells of [llength $dropped] ports"

# Write the abstract and the netlist
# Each layer that the block uses is obstructed over the whole die. Shape
# by shape, the abstract left gaps on M1 to M7 between the register files,
# where the chip could have routed across the block.
write_abstract_lef -bloat_occupied_layers $handoff_dir/dme.lef

# Take the supply layer out of the obstructions
# The bloat covers M8 too, where the block has only its supply straps, and
# an obstruction there would stop the chip's M9 vias from landing on them.
set handle [open $handoff_dir/dme.lef]
set lef [read $handle]
close $handle
set above_signals {}
foreach layer {M8 M9} {
    set pattern "\n    LAYER $layer ;\n(     RECT \[^\n\]*\n)+"
    if {[regsub -all $pattern $lef "\n" lef]} {
        lappend above_signals $layer
    }
}
set handle [open $handoff_dir/dme.lef w]
puts -nonewline $handle $lef
close $handle
puts "handoff: obstructions above $top_signal_layer taken out on [llength $above_signals] layers"
write_verilog -remove_cells $fill_cells $handoff_dir/dme.v
puts "handoff: wrote dme.sdc, dme_shift.sdc, model.sdc, dme.lef and dme.v"
