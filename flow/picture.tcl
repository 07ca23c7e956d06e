# Layout picture

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl

# Read the placed design
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $layout_dir/placed.def

# Draw cells, macros and pins
# The supply nets would hide the cells at this size, so they are left out.
save_image -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -resolution 0.1 $layout_dir/layout.png
puts "picture: wrote $layout_dir/layout.png"
