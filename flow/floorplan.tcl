# Floorplan stage

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set netlist [required_env NETLIST]
puts "floorplan: $variant outline from $netlist"

# Read the kit and the netlist
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib $slow_libs {
    read_liberty $lib
}
read_verilog $netlist
link_design dme

# Size the netlist
# Utilization counts cells, taps and macros over the core. The scan swap
# comes later in this stage, so its growth is counted here already.
set db [ord::get_db]
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^DFF([HL])QNx(\d)_(ASAP7_75t_\w+)$} [$master getName] -> edge drive suffix]} {
        set twin [$db findMaster "SDF${edge}x${drive}_$suffix"]
        if {$twin ne "NULL"} {
            set scan_growth [expr {$scan_growth + [ord::dbu_to_microns [$twin getWidth]] * $row_height - $area}]
        }
    }
}
puts [format "floorplan: cells %.1f um2, scan growth %.1f um2, macros %.1f um2" $cell_area $scan_growth $macro_area]

# Lay out the die, core and rows
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_left $core_bottom $core_right $core_top]
source $flow_dir/tracks.tcl
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um, %d rows" \
    $die_width $die_height [expr {$core_right - $core_left}] [expr {$core_top - $core_bottom}] \
    [llength [$block getRows]]]

# Place the macros
source $flow_dir/macros.tcl

# Insert taps
# Rows are cut around the macros with the halo, and taps are put at a
# distance that leaves every cell within 30 um of one along both wells.
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
    -halo_width_x $halo_x -halo_width_y $halo_y
set taps 0
set tap_area 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tap_master} {
        incr taps
        set tap_area [expr {$tap_area + [ord::dbu_to_microns [[$inst getMaster] getWidth]] * $row_height}]
    }
}
puts [format "floorplan: %d taps, %.1f um2" $taps $tap_area]

# Build the power grid
source $flow_dir/grid.tcl

# Place the pins
source $flow_dir/pins.tcl

# Swap in the scan flops
source $flow_dir/scan_swap.tcl

# Report the utilization
set used [expr {$cell_area + $scan_growth + $tap_area + $macro_area}]
set utilization [expr {100.0 * $used / $core_area}]
set wanted_core [expr {$used / ($target_utilization / 100.0)}]
set wanted_width [expr {sqrt($wanted_core / 1.4) + 2 * $core_margin}]
puts [format "floorplan: utilization %.1f %% of a %.1f um2 core" $utilization $core_area]
puts [format "floorplan: at %.0f %% the netlist asks for a die of %.1f x %.1f um" \
    $target_utilization $wanted_width [expr {1.4 * ($wanted_width - 2 * $core_margin) + 2 * $core_margin}]]

write_db $layout_dir/floorplan.odb
puts "floorplan: wrote $layout_dir/floorplan.odb"
