# Floorplan

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

# Read the kit and the netlist
read_lef $tech_lef
foreach lef $lefs {
  read_lef $lef
}
foreach lib $libs(slow) {
  read_liberty $lib
}
read_verilog $netlist
link_design $design
set block [ord::get_db_block]

# Sum the macro and cell areas
set macro_area 0.0
set netlist_cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set netlist_cell_area [expr {$netlist_cell_area + $area}]
  }
}
puts [format "floorplan: macros %.0f um2, netlist cells %.0f um2, outline sized for %.0f um2 of cells" \
  $macro_area $netlist_cell_area $logic_area_um2]

# Derive the outline
if {$outline eq "L"} {
  # Solve the box for the height at which the inset L holds the cells and macros at the target
  # utilization
  set core_l_area [expr {($logic_area_um2 + $macro_area) / $utilization}]
  set quad_a [expr {0.75 * $aspect_ratio}]
  set quad_b [expr {-2.0 * ($aspect_ratio * $core_margin_y + $core_margin_x)}]
  set quad_c [expr {4.0 * $core_margin_x * $core_margin_y - $core_l_area}]
  set height [expr {(-$quad_b + sqrt($quad_b * $quad_b - 4.0 * $quad_a * $quad_c)) / (2.0 * $quad_a)}]

  # Snap the notch corner to the row and site grid
  # Half the box is a whole number of rows and sites, so the core's edges and the notch's inner edges all
  # fall on rows and sites.
  set half_height [expr {round($height / 2.0 / $row_height) * $row_height}]
  set half_width [expr {round($aspect_ratio * $half_height / $site_width) * $site_width}]
  set die_width [expr {2.0 * $half_width}]
  set die_height [expr {2.0 * $half_height}]
  set core_polygon [list \
    [expr {$half_width + $core_margin_x}] $core_margin_y \
    [expr {$die_width - $core_margin_x}] $core_margin_y \
    [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}] \
    $core_margin_x [expr {$die_height - $core_margin_y}] \
    $core_margin_x [expr {$half_height + $core_margin_y}] \
    [expr {$half_width + $core_margin_x}] [expr {$half_height + $core_margin_y}]]
  set core_area [expr {($die_width - 2 * $core_margin_x) * ($die_height - 2 * $core_margin_y) \
    - $half_width * $half_height}]
  puts [format "floorplan: box %.2f x %.2f um, notch %.2f x %.2f um, core %.0f um2, utilization %.1f%%" \
    $die_width $die_height $half_width $half_height $core_area \
    [expr {100.0 * ($logic_area_um2 + $macro_area) / $core_area}]]
} else {
  # Take the whole number of rows nearest the height at which the box width holds the cells and macros
  # at the target utilization
  set die_width $box_width
  set core_width [expr {$die_width - 2 * $core_margin_x}]
  set height [expr {($logic_area_um2 + $macro_area) / $utilization / $core_width}]
  set rows [expr {round($height / $row_height)}]
  set die_height [expr {$rows * $row_height + 2 * $core_margin_y}]
  set core_right [expr {$die_width - $core_margin_x}]
  set core_top [expr {$die_height - $core_margin_y}]
  set core_polygon [list $core_margin_x $core_margin_y $core_right $core_margin_y $core_right $core_top \
    $core_margin_x $core_top]
  set core_area [expr {$core_width * $rows * $row_height}]
  puts [format "floorplan: box %.2f x %.2f um, %d rows, core %.0f um2 against %.0f um2 asked, utilization %.2f%%" \
    $die_width $die_height $rows $core_area [expr {$core_width * $height}] \
    [expr {100.0 * ($logic_area_um2 + $macro_area) / $core_area}]]
}

# Create the box
# The die is the whole box. On the L, the rows follow the L and the notch is blocked, since with the L as
# the die polygon the router reads the notch as a blockage and marks every pin on its inner edges as a
# short.
initialize_floorplan -die_area [list 0 0 $die_width 0 $die_width $die_height 0 $die_height] \
  -core_area $core_polygon -site $site

# Make tracks on the cell grid
foreach layer $signal_layers {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
foreach {layer offset pitch} $top_metal_tracks {
  make_tracks $layer -x_offset $offset -x_pitch $pitch -y_offset $offset -y_pitch $pitch
}

# Block the notch on every layer
# The obstruction stops short of the inner edges to leave the pins there their spacing.
if {$outline eq "L"} {
  set notch [list 0 0 [ord::microns_to_dbu [expr {$half_width - $notch_clearance}]] \
    [ord::microns_to_dbu [expr {$half_height - $notch_clearance}]]]
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
      odb::dbObstruction_create $block $layer {*}$notch
    }
  }
  odb::dbBlockage_create $block {*}$notch
}

write_db $results/1_floorplan.odb
