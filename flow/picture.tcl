# Layout picture

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl

# Read the design of the stage
# PICTURE_STAGE names it: placed by default, or final for the routed one.
set stage placed
if {[info exists ::env(PICTURE_STAGE)]} {
    set stage $::env(PICTURE_STAGE)
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $layout_dir/$stage.def

# Draw cells, macros and pins
# The supply nets would hide the cells at this size, so they are left out.
# PICTURE_FILE and PICTURE_RESOLUTION (um a pixel) give the small pictures
# that the records keep.
set picture [expr {$stage eq "placed" ? "$layout_dir/layout.png" : "$layout_dir/$stage.png"}]
if {[info exists ::env(PICTURE_FILE)]} {
    set picture $::env(PICTURE_FILE)
}
set resolution 0.1
if {[info exists ::env(PICTURE_RESOLUTION)]} {
    set resolution $::env(PICTURE_RESOLUTION)
}
save_image -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -resolution $resolution $picture
puts "picture: wrote $picture"
