# Spare cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Count the logic cells
set logic_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE" && ![regexp $non_logic_cells [$master getName]]} {
    incr logic_cells
  }
}

# Share the clusters among the units
# Whole clusters go by the largest remainders, so that the units' clusters add up to the total.
set cluster_cells [expr {[llength $spare_kinds] / 2 * $spare_copies}]
set clusters [expr {max(1, round($spare_fraction * $logic_cells / $cluster_cells))}]
set table_cells [tcl::mathop::+ {*}[dict values $unit_cells]]
set shares {}
set remainders {}
dict for {unit cells} $unit_cells {
  set exact [expr {double($clusters) * $cells / $table_cells}]
  dict set shares $unit [expr {int($exact)}]
  lappend remainders [list $unit [expr {$exact - int($exact)}]]
}
set left [expr {$clusters - [tcl::mathop::+ {*}[dict values $shares]]}]
foreach item [lrange [lsort -real -decreasing -index 1 $remainders] 0 [expr {$left - 1}]] {
  dict incr shares [lindex $item 0]
}
puts "spares: $clusters clusters of $cluster_cells cells for $logic_cells logic cells"

# Collect each unit's flip-flops
foreach unit [dict keys $unit_cells] {
  set flop_x($unit) {}
  set flop_y($unit) {}
  set flop_inst($unit) {}
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm CLK] eq "NULL" || [$master findMTerm Q] eq "NULL"} {
    continue
  }
  set name [string map {\\ ""} [$inst getName]]
  if {[regexp {^(u_[a-z0-9_]+)\.} $name -> unit] && [dict exists $unit_cells $unit]} {
    set box [$inst getBBox]
    lappend flop_x($unit) [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend flop_y($unit) [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend flop_inst($unit) $inst
  }
}

# Spread points over a unit's flip-flops
# The points are k-means centers, each replaced by the index of its nearest flip-flop, so that no cluster
# lands in a macro, its halo or the notch.
proc cluster_points {xs ys count} {
  set total [llength $xs]
  set count [expr {min($count, $total)}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]

  # Start from equal slices along the longer side
  set order [lsort -integer -indices [expr {$width >= $height ? $xs : $ys}]]
  set centers {}
  for {set index 0} {$index < $count} {incr index} {
    set slice [lrange $order [expr {$index * $total / $count}] [expr {($index + 1) * $total / $count - 1}]]
    set sum_x 0.0
    set sum_y 0.0
    foreach point $slice {
      set sum_x [expr {$sum_x + [lindex $xs $point]}]
      set sum_y [expr {$sum_y + [lindex $ys $point]}]
    }
    lappend centers [list [expr {$sum_x / [llength $slice]}] [expr {$sum_y / [llength $slice]}]]
  }

  # Move each center to the mean of its flip-flops
  for {set round 0} {$round < 20} {incr round} {
    set sums [lrepeat $count {0.0 0.0 0}]
    foreach x $xs y $ys {
      set best 0
      set best_distance inf
      set index 0
      foreach center $centers {
        lassign $center center_x center_y
        set distance [expr {($x - $center_x) ** 2 + ($y - $center_y) ** 2}]
        if {$distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      lassign [lindex $sums $best] sum_x sum_y members
      lset sums $best [list [expr {$sum_x + $x}] [expr {$sum_y + $y}] [expr {$members + 1}]]
    }
    set moved {}
    foreach center $centers sum $sums {
      lassign $sum sum_x sum_y members
      if {$members > 0} {
        set center [list [expr {$sum_x / $members}] [expr {$sum_y / $members}]]
      }
      lappend moved $center
    }
    if {$moved eq $centers} {
      break
    }
    set centers $moved
  }

  # Give each center's nearest flip-flop
  set nearest {}
  foreach center $centers {
    lassign $center center_x center_y
    set best_distance inf
    set index 0
    foreach x $xs y $ys {
      set distance [expr {($x - $center_x) ** 2 + ($y - $center_y) ** 2}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lappend nearest $best
  }
  return $nearest
}

# Build the clusters
# Every input is tied low, outputs stay open, and the cells of a cluster are laid in a few short rows
# around its flip-flop for detailed placement to legalize. A cluster joins that flip-flop's placement
# region, if it has one, since the legalizer would push it out otherwise.
# No spare flip-flop is added. It would need a clock from the tree, a place on a scan chain and a held
# reset to pass sign-off, and a flop that repair may not touch stops the tree builder.
set tie_master [[ord::get_db] findMaster $spare_tie]
set row_height_dbu [expr {round($row_height * $dbu)}]
set spare_names {}
set tie_nets {}
dict for {unit count} $shares {
  if {$count == 0} {
    continue
  }
  if {[llength $flop_x($unit)] == 0} {
    error "spares: no flip-flop of $unit to place its clusters over"
  }
  set short [regsub {^u_} $unit ""]
  set cluster 0
  foreach flop [cluster_points $flop_x($unit) $flop_y($unit) $count] {
    set point_x [lindex $flop_x($unit) $flop]
    set point_y [lindex $flop_y($unit) $flop]
    set region [[lindex $flop_inst($unit) $flop] getRegion]
    set prefix spare_${short}_$cluster

    # Create the spares and their ties
    set cells {}
    set inputs {}
    for {set copy 0} {$copy < $spare_copies} {incr copy} {
      foreach {kind master_name} $spare_kinds {
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] ${prefix}_${kind}_$copy]
        lappend cells $inst
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            lappend inputs $iterm
          }
        }
      }
    }
    set ties [expr {([llength $inputs] + $spare_tie_fanout - 1) / $spare_tie_fanout}]
    for {set tie 0} {$tie < $ties} {incr tie} {
      set inst [odb::dbInst_create $block $tie_master ${prefix}_tie_$tie]
      set net [odb::dbNet_create $block ${prefix}_low_$tie]
      [$inst findITerm L_LO] connect $net
      set first [expr {$tie * $spare_tie_fanout}]
      foreach iterm [lrange $inputs $first [expr {$first + $spare_tie_fanout - 1}]] {
        $iterm connect $net
      }
      set cells [linsert $cells [expr {$tie * [llength $cells] / $ties}] $inst]
      lappend tie_nets [$net getName]
    }

    # Lay the cluster around its point
    set width 0
    foreach inst $cells {
      set width [expr {$width + [[$inst getMaster] getWidth]}]
    }
    set rows [expr {int(ceil(double($width) / ($spare_row_width * $dbu)))}]
    set row_width [expr {$width / $rows}]
    set x [expr {round($point_x - $row_width / 2.0)}]
    set y [expr {round($point_y - $rows * $row_height_dbu / 2.0)}]
    set used 0
    foreach inst $cells {
      if {$used >= $row_width} {
        set x [expr {$x - $used}]
        set y [expr {$y + $row_height_dbu}]
        set used 0
      }
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      if {$region ne "NULL"} {
        $region addInst $inst
      }
      set step [[$inst getMaster] getWidth]
      set x [expr {$x + $step}]
      incr used $step
      lappend spare_names [$inst getName]
    }
    puts [format "spares: %s cluster %d at (%.1f, %.1f) um, %d cells and %d ties" $unit $cluster \
      [expr {$point_x / $dbu}] [expr {$point_y / $dbu}] [expr {[llength $cells] - $ties}] $ties]
    incr cluster
  }
}

# Keep the spares through repair
set_dont_touch [get_cells $spare_names]
set_dont_touch [get_nets $tie_nets]
puts "spares: [expr {[llength $spare_names] - [llength $tie_nets]}] spares and [llength $tie_nets] ties held through repair"
