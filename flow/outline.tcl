# Outline
# Plain Tcl, so that scripts outside the layout tool can read the sizes.

# Size the base core from the routed area
# Utilization counts cells, taps and macros over the core after routing.
# The routed area is that of run 2026-12-20-frozen-signoff, which the
# clock tree, hold and setup repair and the port buffers had grown by
# 525 um2 since global placement.
set target_utilization 42.0
set routed_area 7340.0
set layout_growth 525.0
set core_aspect 1.4

# Round the core to whole sites and rows
# Core widths are whole steps of 0.108 um, which both the site width and
# the M1 and M3 pitch divide, and heights are whole rows.
set site_step 0.108
set row_height 0.270
set core_margin 2.160
set planned_core [expr {$routed_area / ($target_utilization / 100.0)}]
set core_steps [expr {round(sqrt($planned_core / $core_aspect) / $site_step)}]
set core_rows [expr {round($planned_core / ($core_steps * $site_step) / $row_height)}]
set die_width [format %.3f [expr {$core_steps * $site_step + 2 * $core_margin}]]
set base_height [format %.3f [expr {$core_rows * $row_height + 2 * $core_margin}]]

# Give the strip to the north
# The strip outline loses whole rows, at least 8% of the base height.
set strip_share 0.08
set strip_rows [expr {int(ceil($strip_share * $base_height / $row_height - 1e-9))}]
set strip_height [format %.3f [expr {$base_height - $strip_rows * $row_height}]]

# Heights that both outlines share
set macro_limit [expr {0.90 * $base_height}]
set side_pin_limit [expr {0.80 * $base_height}]
