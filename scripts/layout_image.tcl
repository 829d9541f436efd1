# Layout picture

source [file dirname [info script]]/../flow/settings.tcl

set def_file $layout_dir/3_place.def
if {[info exists ::env(LAYOUT_IMAGE_DEF)]} {
  set def_file $::env(LAYOUT_IMAGE_DEF)
}
set image_file [file rootname $def_file].png
if {[info exists ::env(LAYOUT_IMAGE)]} {
  set image_file $::env(LAYOUT_IMAGE)
}

set image_width 800
if {[info exists ::env(LAYOUT_IMAGE_WIDTH)]} {
  set image_width $::env(LAYOUT_IMAGE_WIDTH)
}

# Read the layout
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $def_file

# Draw cells, macros, pins and blockages without the supply wires
save_image -width $image_width -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $image_file
puts "wrote $image_file"
