# Layout picture

source [file join [file dirname [info script]] .. flow settings.tcl]
set def $::env(PICTURE_DEF)
set picture $::env(PICTURE_PNG)
set width 800

# Read the layout
read_lef $tech_lef
foreach lef $lefs {
  read_lef $lef
}
read_def $def

# Draw it without routing detail
# Signal wires hide the floorplan at this size, so only cells, macros, pins and the grid are drawn.
puts "layout_picture: drawing $def"
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Nets/Clock" visible false
gui::set_display_controls "Misc/Instances/names" visible false
save_image -width $width -display_option {Nets/Power false} -display_option {Nets/Ground false} $picture
puts "layout_picture: wrote $picture"
