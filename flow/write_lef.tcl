# Abstract LEF

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads
set lef_file $::env(HANDOFF_DIR)/$level.lef
read_db $results/10_final.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]

# Write the pins
# The writer gives the pins their antenna figures, but it blocks each occupied layer over the whole box,
# TopMetal2 too, so its obstructions are replaced below.
write_abstract_lef -bloat_occupied_layers $lef_file.raw

# Split a box into rectangles around holes
proc free_rectangles {box holes} {
  lassign $box left bottom right top
  set xs [list $left $right]
  set ys [list $bottom $top]
  set clipped {}
  foreach hole $holes {
    lassign $hole x0 y0 x1 y1
    set x0 [expr {max($x0, $left)}]
    set y0 [expr {max($y0, $bottom)}]
    set x1 [expr {min($x1, $right)}]
    set y1 [expr {min($y1, $top)}]
    if {$x0 < $x1 && $y0 < $y1} {
      lappend clipped [list $x0 $y0 $x1 $y1]
      lappend xs $x0 $x1
      lappend ys $y0 $y1
    }
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]

  # Mark the covered cells
  set covered [dict create]
  foreach hole $clipped {
    lassign $hole x0 y0 x1 y1
    for {set i [lsearch -sorted -integer $xs $x0]} {[lindex $xs $i] < $x1} {incr i} {
      for {set j [lsearch -sorted -integer $ys $y0]} {[lindex $ys $j] < $y1} {incr j} {
        dict set covered $i,$j 1
      }
    }
  }

  # Join free cells into rows, then stack equal rows
  set rectangles {}
  set open [dict create]
  for {set j 0} {$j < [llength $ys] - 1} {incr j} {
    set y0 [lindex $ys $j]
    set y1 [lindex $ys [expr {$j + 1}]]
    set runs {}
    set start -1
    for {set i 0} {$i <= [llength $xs] - 1} {incr i} {
      set free [expr {$i < [llength $xs] - 1 && ![dict exists $covered $i,$j]}]
      if {$free && $start < 0} {
        set start $i
      } elseif {!$free && $start >= 0} {
        lappend runs [lindex $xs $start],[lindex $xs $i]
        set start -1
      }
    }
    set next [dict create]
    foreach run $runs {
      set bottom_y [expr {[dict exists $open $run] ? [dict get $open $run] : $y0}]
      dict set next $run $bottom_y
    }
    dict for {run bottom_y} $open {
      if {![dict exists $next $run]} {
        lappend rectangles [list {*}[split $run ,] $bottom_y $y0]
      }
    }
    set open $next
  }
  dict for {run bottom_y} $open {
    lappend rectangles [list {*}[split $run ,] $bottom_y [lindex $ys end]]
  }
  return [lmap rectangle $rectangles {
    lassign $rectangle x0 x1 y0 y1
    list $x0 $y0 $x1 $y1
  }]
}

# Collect the pin shapes with their spacing
set keepouts [dict create]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set space [$layer getSpacing]
      dict lappend keepouts [$layer getName] [list [expr {[$box xMin] - $space}] [expr {[$box yMin] - $space}] \
        [expr {[$box xMax] + $space}] [expr {[$box yMax] + $space}]]
    }
  }
}

# Collect the database's obstructions
# On the L they are the notch's, on every layer.
set obstructions [dict create]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  dict lappend obstructions [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Find the parts of the outline
if {$outline eq "L"} {
  set notch [lindex [dict get $obstructions TopMetal2] 0]
  lassign $notch notch_x0 notch_y0 notch_right notch_top
  puts [format "write_lef: notch %.2f x %.2f um on %d layers" [ord::dbu_to_microns $notch_right] \
    [ord::dbu_to_microns $notch_top] [dict size $obstructions]]

  # Stop at the inner edges
  # The strip between the notch obstruction and the inner edges stays open in front of the notch pins, as
  # it is in the database.
  set clearance [ord::microns_to_dbu $notch_clearance]
  set inner_x [expr {$notch_right + $clearance}]
  set inner_y [expr {$notch_top + $clearance}]
  set east_block [list $inner_x [$die yMin] [$die xMax] $inner_y]
  set north_strip [list [$die xMin] $inner_y [$die xMax] [$die yMax]]
  set parts [list $east_block $north_strip]

  # Outline the L
  # The overlap layer gives placers the L itself, so that another block can sit in the notch.
  set overlap [list $inner_x [$die yMin] [$die xMax] [$die yMin] [$die xMax] [$die yMax] [$die xMin] [$die yMax] \
    [$die xMin] $inner_y $inner_x $inner_y]
  set overlap_shape POLYGON
} else {
  puts [format "write_lef: rectangle %.2f x %.2f um" [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]]
  set parts [list [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]]
  set overlap [lindex $parts 0]
  set overlap_shape RECT
}

# Block the outline around the pins
# TopMetal2 is left to the chip.
foreach name [concat $signal_layers TopMetal1] {
  set holes [expr {[dict exists $keepouts $name] ? [dict get $keepouts $name] : {}}]
  foreach part $parts {
    foreach rectangle [free_rectangles $part $holes] {
      dict lappend obstructions $name $rectangle
    }
  }
  puts "write_lef: $name blocked by [llength [dict get $obstructions $name]] rectangles around [llength $holes] pin shapes"
}

# Replace the obstructions
set channel [open $lef_file.raw]
set text [read $channel]
close $channel
file delete $lef_file.raw
set start [string first "\n  OBS\n" $text]
if {$start < 0} {
  error "write_lef: no obstructions in the written abstract"
}
set lines [list [string range $text 0 [expr {$start - 1}]] "  OBS"]
foreach layer [$tech getLayers] {
  set name [$layer getName]
  if {![dict exists $obstructions $name]} {
    continue
  }
  lappend lines "    LAYER $name ;"
  foreach rectangle [dict get $obstructions $name] {
    lappend lines "      RECT [join [lmap value $rectangle {format %.3f [ord::dbu_to_microns $value]}]] ;"
  }
}
lappend lines "    LAYER OVERLAP ;" \
  "      $overlap_shape [join [lmap value $overlap {format %.3f [ord::dbu_to_microns $value]}]] ;" \
  "  END" "END $design" "END LIBRARY" ""
set channel [open $lef_file w]
puts -nonewline $channel [join $lines \n]
close $channel
puts "write_lef: $lef_file with [llength [$block getBTerms]] pins"
