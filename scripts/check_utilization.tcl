# Utilization check

# Read the settings and the final layout
# Anything that cannot be read is a failed check, never a skipped one.
if {[catch {
    set flow_dir [file join [file dirname [file dirname [file normalize [info script]]]] flow]
    source $flow_dir/settings.tcl
    set def_file [required_env CHECK_DEF]
    set output_dir [required_env CHECK_OUTPUT]
    file mkdir $output_dir
    if {![file readable $def_file]} {
        error "cannot read $def_file"
    }
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    read_def $def_file
    set block [ord::get_db_block]
    if {$block eq "NULL"} {
        error "no design in $def_file"
    }
} message]} {
    puts "utilization: FAIL, the inputs could not be read: $message"
    exit 2
}
puts "utilization: $def_file against the $variant settings"

# Sum the areas by kind
# Cells, spare cells with their tie cells, taps and macros count. Fill and
# other spacers do not.
set kinds {cells spares taps macros fill}
set areas [dict create cells 0.0 spares 0.0 taps 0.0 macros 0.0 fill 0.0]
set counts [dict create cells 0 spares 0 taps 0 macros 0 fill 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {[$master isBlock]} {
        set kind macros
    } elseif {$type in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST ENDCAP_TOPLEFT ENDCAP_TOPRIGHT
                        ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT} || [string match TAPCELL* [$master getName]]} {
        set kind taps
    } elseif {$type eq "CORE_SPACER" || [string match FILLER* [$master getName]]} {
        set kind fill
    } elseif {[string match spare_g* [$inst getName]]} {
        set kind spares
    } else {
        set kind cells
    }
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    dict set areas $kind [expr {[dict get $areas $kind] + $area}]
    dict incr counts $kind
}
set core [$block getCoreArea]
set core_width [ord::dbu_to_microns [$core dx]]
set core_height [ord::dbu_to_microns [$core dy]]
set core_area [expr {$core_width * $core_height}]
if {$core_area <= 0} {
    puts "utilization: FAIL, the layout has no core area"
    exit 1
}
set used [expr {[dict get $areas cells] + [dict get $areas spares] + [dict get $areas taps] + [dict get $areas macros]}]
set utilization [expr {100.0 * $used / $core_area}]

# Compare with release 1.1
# The outline, not a utilization target, bounds the 1.2 GHz grade, so the
# figure is set beside release 1.1's layout of the same outline (run
# 2026-12-21-release-1.1). A layout whose core is not the outline's own
# fails.
set release_1_1 [dict create base 42.7 strip 46.2]
set planned_width [expr {$core_right - $core_left}]
set planned_height [expr {$core_top - $core_bottom}]
set misses {}
if {abs($core_width - $planned_width) > 0.001 || abs($core_height - $planned_height) > 0.001} {
    lappend misses [format "the core is %.3f x %.3f um, the %s outline's is %.3f x %.3f um" \
        $core_width $core_height $variant $planned_width $planned_height]
}
if {$utilization >= 100.0} {
    lappend misses [format "%.1f%% of the core is used" $utilization]
}
set before [dict get $release_1_1 $variant]
set ok [expr {[llength $misses] == 0}]

# Write the report
set report_file [file join $output_dir utilization.rpt]
set out [open $report_file w]
puts $out "Utilization of the $variant outline"
puts $out ""
puts $out "Layout: $def_file"
puts $out [format "Core: %.3f x %.3f um, %.1f um2" $core_width $core_height $core_area]
puts $out ""
puts $out [format "%-8s %7s %10s %7s" Kind Count "Area (um2)" Share]
foreach kind $kinds {
    set area [dict get $areas $kind]
    puts $out [format "%-8s %7d %10.1f %6.1f%%" $kind [dict get $counts $kind] $area [expr {100.0 * $area / $core_area}]]
}
puts $out ""
puts $out [format "Utilization (cells, spares, taps and macros over the core): %.1f%%" $utilization]
puts $out [format "Release 1.1, same outline: %.1f%%" $before]
if {$ok} {
    set summary [format "utilization %s: PASS, %.1f%% of the core, release 1.1 %.1f%%" \
        $variant $utilization $before]
} else {
    set summary "utilization $variant: FAIL, [join $misses {; }]"
}
puts $out ""
puts $out $summary
close $out

foreach kind $kinds {
    puts [format "utilization: %-6s %6d, %8.1f um2" $kind [dict get $counts $kind] [dict get $areas $kind]]
}
puts $summary
exit [expr {$ok ? 0 : 1}]
