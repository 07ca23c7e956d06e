# Power grid

# Connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Lay rails and straps over the whole core
# The M8 straps are the block's supply pins. They stop below 0.90 of the
# base height, counted from the bottom of the core, so the strip outline
# keeps every one of them, and the top band is fed through M5 and M6.
define_pdn_grid -name core -voltage_domains CORE -pins M8 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach {layer strap} [list M6 $m6_strap M7 $m7_strap] {
    add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] \
        -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}

# Lay M5 at its full pitch only across the staging columns
# Every other M5 pair runs over the whole core. The pairs between them run
# only across the staging columns, whose register files draw most of the
# current, so that the standard cells to the west keep more vertical
# tracks. Together they repeat the full pattern there.
set m5_pitch [dict get $m5_strap pitch]
set m5_width [dict get $m5_strap width]
set m5_offset [dict get $m5_strap offset]
set m5_spacing [expr {$m5_pitch / 2.0 - $m5_width}]
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing \
    -pitch [expr {2 * $m5_pitch}] -offset $m5_offset
set dense_pairs 0
set dense_offset [expr {$m5_offset + $m5_pitch}]
while {$core_left + $dense_offset + 2 * $m5_pitch < $m5_dense_span_left} {
    set dense_offset [expr {$dense_offset + 2 * $m5_pitch}]
}
while {$core_left + $dense_offset + 2 * $m5_pitch * $dense_pairs < $m5_dense_span_right} {
    incr dense_pairs
}
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing \
    -pitch [expr {2 * $m5_pitch}] -offset $dense_offset -number_of_straps $dense_pairs
set m8_pitch [dict get $m8_strap pitch]
set m8_offset [dict get $m8_strap offset]
set m8_width [dict get $m8_strap width]
set m8_room [expr {$macro_limit - $core_bottom - $m8_offset - $m8_pitch / 2.0 - $m8_width}]
set m8_pairs [expr {int(floor($m8_room / $m8_pitch)) + 1}]
add_pdn_stripe -grid core -layer M8 -width $m8_width -pitch $m8_pitch -offset $m8_offset \
    -number_of_straps $m8_pairs

# Join the layers
# V6 and V7 cuts take a wider pitch than the grid's default to keep the
# 45 nm cut spacing of the rule deck. The rail vias to M5 take at most two
# cuts across a strap, so that their M3 and M4 pads stay narrow under the
# wide M5 straps and leave the M3 tracks free.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5} -max_columns 2
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch $m7_m8_cut_pitch

# Reach the register files from M5
# Their supply pins are M4 stripes under the core's M5 straps.
define_pdn_grid -name macros -macro -cells [list $staging_master $intake_master] -voltage_domains CORE \
    -halo [list $halo_x $halo_y $halo_x $halo_y]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
puts [format "grid: %d more M5 pairs from x %.3f um" $dense_pairs [expr {$core_left + $dense_offset}]]
puts "grid: $m8_pairs pairs of M8 supply straps below [format %.3f $macro_limit] um"
