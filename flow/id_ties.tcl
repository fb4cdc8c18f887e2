# ID tie cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the ID ties and the read data flops
set ties {}
set anchor_x {}
set anchor_y {}
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {[string match $id_ties $name] && [string match sg13g2_tie* [[$inst getMaster] getName]]} {
    regexp {g_bit\[(\d+)\]} $name -> bit
    lappend ties [list $bit $inst]
  } elseif {[string match $id_anchor $name] && [[$inst getMaster] findMTerm CLK] ne "NULL"} {
    set box [$inst getBBox]
    lappend anchor_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    lappend anchor_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  }
}
if {[llength $ties] != $id_bits} {
  error "id_ties: [llength $ties] ID tie cells match $id_ties, where $id_bits are due"
}
if {[llength $anchor_x] == 0} {
  error "id_ties: no flip-flop matches $id_anchor"
}

# Take the read data flop nearest their centroid
# The centroid itself can fall in a macro or its halo where the flops sit on both sides.
set mean_x [expr {[tcl::mathop::+ {*}$anchor_x] / [llength $anchor_x]}]
set mean_y [expr {[tcl::mathop::+ {*}$anchor_y] / [llength $anchor_y]}]
set nearest inf
foreach x $anchor_x y $anchor_y {
  set distance [expr {hypot($x - $mean_x, $y - $mean_y)}]
  if {$distance < $nearest} {
    set center_x $x
    set center_y $y
    set nearest $distance
  }
}

# Measure where global placement left them
set xs {}
set ys {}
foreach item $ties {
  lassign [[lindex $item 1] getLocation] x y
  lappend xs $x
  lappend ys $y
}
set spread_x [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($dbu)}]
set spread_y [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]

# Lay the ties in bit order around the read data flops
# Rows of id_columns bits put every tie within a few sites of ties of the other level.
set tie_width [[[lindex $ties 0 1] getMaster] getWidth]
set row_height_dbu [expr {round($row_height * $dbu)}]
set rows [expr {($id_bits + $id_columns - 1) / $id_columns}]
set left [expr {round($center_x - $id_columns * $tie_width / 2.0)}]
set bottom [expr {round($center_y - $rows * $row_height_dbu / 2.0)}]
set high 0
set names {}
set nets {}
foreach item [lsort -integer -index 0 $ties] {
  lassign $item bit inst
  $inst setLocation [expr {$left + ($bit % $id_columns) * $tie_width}] \
    [expr {$bottom + ($bit / $id_columns) * $row_height_dbu}]
  $inst setPlacementStatus PLACED
  lappend names [$inst getName]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [[$iterm getNet] getName]
    }
  }
  if {[string match *tiehi [[$inst getMaster] getName]]} {
    incr high
  }
}

# Keep the ties and their nets through repair
# Repair otherwise merges and moves tie cells, and a placement without this kept 8 of the 32.
set_dont_touch [get_cells $names]
set_dont_touch [get_nets $nets]
puts [format "id_ties: %d ties (%d high, %d low) spread over %.1f x %.1f um after global placement" \
  $id_bits $high [expr {$id_bits - $high}] $spread_x $spread_y]
puts [format "id_ties: group of %.1f x %.1f um at (%.1f, %.1f) um, %.1f um from the centroid of %d read data flops" \
  [expr {$id_columns * $tie_width / double($dbu)}] [expr {$rows * $row_height}] [expr {$center_x / $dbu}] \
  [expr {$center_y / $dbu}] [expr {$nearest / $dbu}] [llength $anchor_x]]
