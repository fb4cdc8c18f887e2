# Routed layout picture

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

# Draw the signal routing
# The supply grid and the instance names would cover the wires at this size, so both are left out.
puts "layout_picture: drawing the routing of $def"
save_image -width $width -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} $picture
puts "layout_picture: generated $picture from $def"
