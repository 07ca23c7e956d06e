# Layout settings
# Lengths in microns. Every stage sources this file first.

# Run
proc required_env {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "environment variable $name is not set"
    }
    return $::env($name)
}

set variant [required_env LAYOUT_VARIANT]
set layout_dir [required_env LAYOUT_DIR]
set threads [required_env THREADS]
set seed 1
set_thread_count $threads

# Kit
set tech_lef [required_env TECH_LEF]
set cell_lefs [required_env CELL_LEFS]
set macro_lefs [required_env MACRO_LEFS]
set slow_libs [concat [required_env SLOW_LIBS] [required_env MACRO_LIBS]]
set fast_libs [concat [required_env FAST_LIBS] [required_env MACRO_LIBS]]
set typical_libs [concat [required_env TYPICAL_LIBS] [required_env MACRO_LIBS]]
set rc_script [file join [required_env PLATFORM_DIR] setRC.tcl]
set rc_rules [file join [required_env PLATFORM_DIR] rcx_patterns.rules]
set func_sdc [required_env FUNC_SDC]
set shift_sdc [required_env SHIFT_SDC]
set dont_use_cells [required_env DONT_USE_CELLS]
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_L

# Outline
# The sizes come from flow/outline.tcl. The strip outline gives the top
# rows, at least 8% of the base height, to the block to the north and keeps
# everything else.
source [file join [file dirname [file normalize [info script]]] outline.tcl]
if {$variant eq "base"} {
    set die_height $base_height
} elseif {$variant eq "strip"} {
    set die_height $strip_height
} else {
    error "unknown outline $variant"
}
set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$die_width - $core_margin}]
set core_top [expr {$die_height - $core_margin}]
set core_width [expr {$core_right - $core_left}]
set base_core_height [expr {$base_height - 2 * $core_margin}]

# Power grid
# M5 and M6 straps cover the whole core and the macros, M7 joins M6 to the
# M8 straps, and the M8 straps are the supply pins. Pitches are for a
# VDD and VSS pair, and offsets count from the core's lower left corner.
# The register files draw most of the current, and only M5 reaches their
# M4 supply stripes, so M5 and M7 run at a quarter of the M6 pitch. M6
# keeps its pitch because the side pins are placed clear of its straps.
# At other M5 offsets the grid leaves out the M4 vias of straps that
# overhang the stripes at a staging macro's edge.
set rail_width 0.018
set m5_strap {width 0.312 pitch 2.700 offset 0.594}
set m6_strap {width 0.288 pitch 10.800 offset 2.700}
set m7_strap {width 0.288 pitch 2.700 offset 2.700}
set m8_strap {width 1.600 pitch 5.400 offset 4.000}
set m6_m7_cut_pitch {0.340 0.080}
set m7_m8_cut_pitch 0.080

# Macro halos and keep-outs
set halo_x 1.080
set halo_y 0.540

# Register files
# Sizes from their LEF, which the macro stage compares.
set staging_master fakeregfile_32x46
set staging_size {6.080 16.800}
set intake_master fakeregfile_128x64
set intake_size {8.360 33.600}
set macro_y_step 0.048

# Intake macros
# One row along the top of the west side, up to the macro limit, on the
# M4 tracks. The macros face each other in pairs across 5.72 um channels
# that hold their pins.
set intake_bottom [expr {$macro_y_step * floor(($macro_limit - [lindex $intake_size 1]) / $macro_y_step)}]
set intake_places {}
foreach {offset orient} {0.000 MY 14.080 R0 22.440 MY 36.520 R0} {
    lappend intake_places [list [format %.3f [expr {$core_left + $offset}]] [format %.3f $intake_bottom] $orient]
}

# Staging macros
# Five rows of three columns, all facing east, with 8 um between columns.
# The first column keeps the share of the core width to its west that it
# had in the first closed outline (run 2026-12-20-frozen-signoff), on the
# same phase of the M5 strap pattern. The row pitch grows with the core
# height, which widens the channels between rows, under soft blockages,
# for M2 and M4 across the columns.
set staging_orient MY
set staging_bottom 4.320
set staging_west_share 0.4689
set staging_column_pitch 14.080
set staging_row_share 0.17271
set m5_pitch [dict get $m5_strap pitch]
set m5_phase 1.080
set first_column [expr {$core_left + $m5_phase
    + $m5_pitch * round(($staging_west_share * $core_width - $m5_phase) / $m5_pitch)}]
set staging_columns {}
for {set column 0} {$column < 3} {incr column} {
    lappend staging_columns [format %.3f [expr {$first_column + $column * $staging_column_pitch}]]
}
set staging_row_pitch [expr {$macro_y_step * round($staging_row_share * $base_core_height / $macro_y_step)}]

# Span of the full M5 pattern
# From one strap pitch west of the first column's halo to one east of the
# last column's.
set m5_dense_span_left [expr {[lindex $staging_columns 0] - $halo_x - $m5_pitch}]
set m5_dense_span_right [expr {[lindex $staging_columns end] + [lindex $staging_size 0] + $halo_x + $m5_pitch}]

# Pins
# The line band holds the header and the 576 line bits on the west and east
# edges in flit order from the bottom, so each granule is one slice. The
# 246 control pins of the west edge sit above it at the same pitch, the 69
# of the east edge spread over the same band, and all of them stay below
# the intake macros.
set side_pin_layers {M4 M6}
set end_pin_layer M5
set pin_length 0.200
set line_band_bottom 2.700
set control_band_top [expr {$intake_bottom - 0.900}]
set control_band_bottom [expr {$line_band_bottom + ($control_band_top - $line_band_bottom) * 640 / 886.0}]
set north_pin_span {0.25 0.75}
set south_scan_span {0.04 0.96}

# Taps
set tap_distance 25

# Routing
set signal_layers M2-M7
set clock_layers M4-M7
set top_signal_layer M7
# Global routing holds back a share of each layer's tracks for the
# detailed router. M2 to M4 carry the cells' pin access and keep a quarter,
# and M5 and M7 keep less. M6 is the only layer across the staging macros,
# where it has 9 tracks a gcell. Every write data bit crosses its own
# macro and every read data bit the columns east of it, and at some of the
# macros' edges that takes 8 of them, so M6 keeps one.
set layer_adjustments {M2 0.25 M3 0.25 M4 0.25 M5 0.15 M6 0.10 M7 0.15}

# Placement
# Cells fill about 30% of the core outside the macros and halos. At a
# target density of 0.60 the tracker's match logic packed into one block
# in the west and overflowed vertical tracks there while a third of the
# core stayed empty, so the target is 1.5 times the average.
set place_density 0.45

# Global placement pads every cell by one site on each side. The tracker's
# match logic still overflowed vertical tracks at the target density.
set place_padding 1
set port_buffer BUFx2_ASAP7_75t_L

# Spare cells
# Each group holds what a small metal-only change needs. The kit has no
# two-input mux, so an AND-OR gate and an inverter stand in for one. The
# groups follow the registers after global placement, and their number is
# the larger of what keeps every register within the reach of a group's
# centre and what makes the spares the given share of the cells. The reach
# is 18 um, which keeps registers within 20 um of a group's nearest cell.
# Repair and the clock tree add about a fifth to the cells counted at
# global placement, so 2.4% of those is 2% of the final cells.
set spare_gates {
    INVx2_ASAP7_75t_L inv 2
    BUFx2_ASAP7_75t_L buf 2
    NAND2x1_ASAP7_75t_L nand2 2
    NOR2x1_ASAP7_75t_L nor2 2
    AO21x1_ASAP7_75t_L ao21 1
    AO22x1_ASAP7_75t_L ao22 1
    OA21x2_ASAP7_75t_L oa21 1
    OA22x2_ASAP7_75t_L oa22 1
}
set spare_flop SDFHx1_ASAP7_75t_L
set spare_flops_per_group 2
set spare_fclk_flops 2
set spare_tie TIELOx1_ASAP7_75t_L
set spare_reach 18.0
set spare_share 0.024

# Keep the groups of the release that this one replaces, 48 in each
# outline, so that a change planned on that release finds as many. The
# share alone gave the strip 47 once the gated netlist had fewer cells.
set spare_min_groups 48

# Hold the spare flops against repair, or free them
# The tree builder stops on a flop that may not be touched, and the chains
# are stitched and ordered through the flops' pins, so those steps free them.
proc hold_spare_flops {state} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match spare_g*_flop* [$inst getName]]} {
            $inst setDoNotTouch $state
        }
    }
}

# Clock tree
# Port registers must sit within 30 ps of the mean clock arrival at every
# corner, and the skew limit leaves room for routing within that. Clock
# pins may see at most 60 ps of slew at the typical corner. The tree aims
# 50 ps at the register pins and holds every clock net to 60 ps, both at
# the slow corner. Times in ps.
# Each leaf takes as many registers as its buffer drives within the 50 ps
# aim, at most 64. At 0.25 to 0.29 registers per um2 (100 to 115 in a
# 20 um square) that is about 16 registers over some 40 um, in both
# outlines. A fixed leaf size or span given to the tree builder split the
# leaves further, into four to nine registers, and added buffers (run
# 2026-12-21-power-recovery). The root is a BUFx16f in both outlines,
# where the builder had picked an x8 for the strip, 55 ps slow. The tree
# takes LVT buffers only. Left to choose, the builder built the base's
# tree of SLVT buffers and the strip's of LVT, which put the outlines
# 22 ps apart and gave the base 7 uW more leakage.
set port_register_limit 30
set clock_max_skew 25
set clock_max_slew 50
set clock_net_max_slew 60
set clock_root_buffer BUFx4_ASAP7_75t_L
set clock_tree_root BUFx16f_ASAP7_75t_L
set clock_tree_cells {BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L
    BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}

# Repair after the tree
# The hold margin covers part of the change from estimated to extracted
# wires. The repair on the routed design holds the full margin, so the
# earlier stages pad less: at 10 ps here and 8 ps on the global routes
# they added about 340 hold cells in the base that extraction showed
# were not needed (run 2026-12-21-power-recovery).
set cts_setup_margin 0
set cts_hold_margin 4

# Hold repair may use the kit's delay cells, which the synthesis list bars
# with the other weak cells. About 1,600 inputs with no minimum delay and
# the register files' 50 ps of hold need up to three buffer delays each, and
# a delay cell gives more delay for its area than a buffer does.
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# Global route
# Every round against overflow runs, rather than ending once two rounds
# gain little.
set congestion_iterations 50
set groute_setup_margin 0
set groute_hold_margin 4

# Detailed route and fill
# M5 keep-outs reach this far to either side of the register files' pin
# edges while routing.
set pin_keepout_reach 0.100

# Fillers of both threshold flavours, so that each row keeps its implant
# layers continuous. Decap cells carry M1 shapes that routed wires could
# meet, so they are not used.
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# ECO on the routed design
# Margins on extracted wires. The hold margin also covers the 4 to 6 ps by
# which flat timing at the top level reads hold inside a block worse than
# the block's own timing does.
set eco_rounds 3
set eco_setup_margin 10
set eco_hold_margin 10

# Leakage recovery
# An SLVT cell goes back to LVT when every path through it keeps more than
# the floor in every mode and corner after the swap. The passes start with
# the cells of most slack, so that a path of many SLVT cells gives them up
# a few at a time. Where the design starts below the floor, the floor is
# its slack less the tolerance, since a swap changes its neighbours' loads.
set recover_slack 20
set recover_tolerance 0.5
set recover_bounds {150 100 70 45 20}
