# ECO placement, clock and scan

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] settings_route.tcl]
source [file join [file dirname [info script]] settings_eco.tcl]
read_db $eco_results/1_patch.odb
set block [ord::get_db_block]
set db [ord::get_db]
set ::clock_tree_built 1
read_timing
source $rc_script
set patch [read_patch $eco_patch]

# Collect the new cells
set new_cells {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    dict set new_cells [$inst getName] $inst
  }
}
puts "eco_place: [dict size $new_cells] new cells to place"

# Find the buffered copies of old nets that new cells read
# The patch names an old net by its driver, yet the layout may carry it to its loads through repair
# buffers. Any copy serves, so a new cell reads the copy that passes nearest.
set quiet_pins {CLK SCD SCE RESET_B}
set copies {}
dict for {name inst} $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || [[$iterm getMTerm] getName] in $quiet_pins} {
      continue
    }
    if {[net_driver $net] eq "NULL" || [dict exists $new_cells [[[net_driver $net] getInst] getName]]} {
      continue
    }
    set tree [dict keys [tree_nets $net]]
    if {[llength $tree] > 1} {
      set points {}
      foreach copy $tree {
        foreach other [$copy getITerms] {
          if {![dict exists $new_cells [[$other getInst] getName]]} {
            lappend points [center [$other getInst]]
          }
        }
      }
      dict set copies $name [[$iterm getMTerm] getName] [list $tree $points]
    }
  }
}
puts "eco_place: [llength [concat {*}[dict values $copies]]] new input pins read old nets that have buffered copies"

proc nearest_point {points x y} {
  set best {}
  set best_distance inf
  foreach point $points {
    lassign $point point_x point_y
    set distance [expr {abs($point_x - $x) + abs($point_y - $y)}]
    if {$distance < $best_distance} {
      set best $point
      set best_distance $distance
    }
  }
  return $best
}

# Pull each new cell to the centroid of its neighbours
# Placed neighbours pull from the first pass, new ones from the pass after they got a place. Each net pulls
# with the same weight, shared among its other pins. Old cells on the input side pull weakly, so that a new
# cone gathers at the pins that it drives and only the old nets that it reads run far, where one buffer can
# carry them. A pin on a buffered net is pulled by the nearest pin of the net's copies once the cell has a
# place.
set estimate {}
for {set pass 0} {$pass < $centroid_passes} {incr pass} {
  set next {}
  dict for {name inst} $new_cells {
    set sum_x 0.0
    set sum_y 0.0
    set weight 0.0
    set tree_points {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      set pin [[$iterm getMTerm] getName]
      if {$net eq "NULL" || $pin in $quiet_pins || [$net getSigType] ni {SIGNAL}} {
        continue
      }
      set input [$iterm isInputSignal]
      if {[dict exists $copies $name $pin]} {
        set points [lindex [dict get $copies $name $pin] 1]
        if {[dict exists $estimate $name]} {
          lassign [nearest_point $points {*}[dict get $estimate $name]] x y
          set sum_x [expr {$sum_x + $source_pull * $x}]
          set sum_y [expr {$sum_y + $source_pull * $y}]
          set weight [expr {$weight + $source_pull}]
        } else {
          lappend tree_points {*}$points
        }
        continue
      }
      set others [$net getITerms]
      if {[llength $others] > $pull_net_limit} {
        continue
      }
      set share [expr {1.0 / max(1, [llength $others] - 1)}]
      foreach other $others {
        set neighbour [$other getInst]
        if {$neighbour eq $inst || [[$other getMTerm] getName] in $quiet_pins} {
          continue
        }
        set pull $share
        if {[dict exists $new_cells [$neighbour getName]]} {
          if {![dict exists $estimate [$neighbour getName]]} {
            continue
          }
          lassign [dict get $estimate [$neighbour getName]] x y
        } else {
          lassign [center $neighbour] x y
          if {$input} {
            set pull [expr {$share * $source_pull}]
          }
        }
        set sum_x [expr {$sum_x + $pull * $x}]
        set sum_y [expr {$sum_y + $pull * $y}]
        set weight [expr {$weight + $pull}]
      }
    }
    if {$weight == 0} {
      foreach point $tree_points {
        lassign $point x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        set weight [expr {$weight + 1.0}]
      }
    }
    if {$weight > 0} {
      dict set next $name [list [expr {round($sum_x / $weight)}] [expr {round($sum_y / $weight)}]]
    }
  }
  set estimate $next
}
dict for {name inst} $new_cells {
  if {![dict exists $estimate $name]} {
    error "eco_place: $name has no placed neighbour to follow"
  }
  lassign [dict get $estimate $name] x y
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# Legalize the new cells around the old ones
# The fill comes out first and goes back where no new cell stands.
set fill [lift_fill]
set held [hold_cells $new_cells]
detailed_placement
release_cells $held
dict for {name inst} $new_cells {
  lassign [center $inst] x y
  lassign [dict get $estimate $name] want_x want_y
  puts [format "eco_place: %s placed %.1f um from its centroid" $name [ord::dbu_to_microns [expr {abs($x - $want_x) + abs($y - $want_y)}]]]
}

# Read the nearest copy of each buffered net
# A copy takes a new load while it stays under the fanout limit.
set moved_pins 0
dict for {name pins} $copies {
  set inst [dict get $new_cells $name]
  lassign [center $inst] x y
  dict for {pin item} $pins {
    set iterm [$inst findITerm $pin]
    set best [$iterm getNet]
    set best_reach [net_reach $best $x $y $inst]
    foreach copy [lindex $item 0] {
      if {[llength [net_loads $copy]] >= $max_fanout} {
        continue
      }
      set reach [net_reach $copy $x $y $inst]
      if {$reach < $best_reach} {
        set best $copy
        set best_reach $reach
      }
    }
    if {$best ne [$iterm getNet]} {
      eco_connect $iterm $best
      incr moved_pins
    }
  }
}
puts "eco_place: $moved_pins new input pins moved to a nearer copy of their net"

# Carry far loads on new buffers
# A net of the change whose new loads lie far from its driver gets a buffer beside the driver for them, so
# that a small old gate does not drive a long new wire and its old loads keep their timing.
set far_reach [ord::microns_to_dbu $far_load_reach]
set far_buffers {}
set change_nets {}
dict for {name inst} $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![$net isSpecial]} {
      dict set change_nets [$net getName] $net
    }
  }
}
foreach name [lsort [dict keys $change_nets]] {
  set net [dict get $change_nets $name]
  set driver [net_driver $net]
  if {$driver eq "NULL" || [is_buffer_master [[$driver getInst] getMaster]]} {
    continue
  }
  lassign [center [$driver getInst]] driver_x driver_y
  set far {}
  foreach iterm [net_loads $net] {
    set inst [$iterm getInst]
    if {![dict exists $new_cells [$inst getName]] || [[$iterm getMTerm] getName] in $quiet_pins} {
      continue
    }
    lassign [center $inst] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $far_reach} {
      lappend far $iterm
    }
  }
  if {[llength $far] == 0} {
    continue
  }
  set index [llength $far_buffers]
  set buffer [odb::dbInst_create $block [$db findMaster $far_buffer_cell] $far_buffer_prefix$index]
  set branch [odb::dbNet_create $block $far_net_prefix$index]
  eco_connect [$buffer findITerm A] $net
  eco_connect [$buffer findITerm X] $branch
  foreach iterm $far {
    eco_connect $iterm $branch
  }
  set master [$buffer getMaster]
  $buffer setLocation [expr {$driver_x - [$master getWidth] / 2}] [expr {$driver_y - [$master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  lappend far_buffers $buffer
}
puts "eco_place: [llength $far_buffers] buffers carry far loads of the change"

# Sort the new registers by clock branch
set branches {}
set registers {}
foreach register [dict get $patch registers] {
  set inst [find_inst [dict get $register name]]
  set clock [dict get $register clock]
  set gate [expr {[dict exists $clock gate] ? [dict get $clock gate] : "null"}]
  if {$gate eq "null"} {
    set gate ""
  }
  dict lappend branches [list [dict get $clock port] $gate] $inst
  lappend registers $inst
}

# Hang the new clock sinks on new leaf buffers
# A branch's leaf nets are those that drive old flops. The new leaf buffers are fed from the nets that
# feed the old leaf buffers, which keeps the new sinks at the depth and latency of their neighbours.
set new_buffers {}
dict for {branch sinks} $branches {
  lassign $branch port gate
  if {$gate ne ""} {
    set root [[[find_inst $gate] findITerm GCLK] getNet]
  } else {
    set root [[$block findBTerm $port] getNet]
  }
  set leaves {}
  foreach net [dict keys [tree_nets $root]] {
    foreach iterm [net_loads $net] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "CLK" && [is_sequential [$inst getMaster]] && $inst ni $registers} {
        lappend leaves $net
        break
      }
    }
  }
  set feeds {}
  foreach leaf $leaves {
    set driver [net_driver $leaf]
    if {$leaf eq $root || $driver eq "NULL"} {
      set feed $leaf
    } else {
      set feed [input_net [$driver getInst]]
    }
    if {$feed ne "NULL" && $feed ni $feeds} {
      lappend feeds $feed
    }
  }
  set master [common_driver [lmap leaf $leaves {expr {$leaf eq $root ? [continue] : $leaf}}]]
  if {$master eq ""} {
    set master $small_clock_buffer
  }
  set name [expr {$gate ne "" ? $gate : $port}]
  puts "eco_place: [llength $sinks] new sinks of $name, [llength $leaves] old leaf nets fed by [llength $feeds] nets"
  lappend new_buffers {*}[hang_groups [neighbour_groups $sinks $group_size] CLK $feeds $master \
    $clock_buffer_prefix $clock_net_prefix CLOCK]
}

# Hang the new scan enable pins on new buffers
# Only nets of the tree that carry scan enable in its own polarity can feed them.
set scan_net [[$block findBTerm $scan_enable] getNet]
set scan_tree [tree_nets $scan_net 1]
set feeds {}
set drivers {}
dict for {net place} $scan_tree {
  lassign $place depth polarity
  if {$polarity == 1} {
    lappend feeds $net
    if {$net ne $scan_net} {
      lappend drivers $net
    }
  }
}
set master [common_driver $drivers]
lappend new_buffers {*}[hang_groups [neighbour_groups $registers $group_size] SCE $feeds $master \
  $scan_buffer_prefix $scan_net_prefix SIGNAL]

# Hang the new reset pins on new buffers of their reset tree
set resets {}
foreach inst $registers {
  dict lappend resets [[$inst findITerm RESET_B] getNet] $inst
}
dict for {root loads} $resets {
  set tree [dict keys [tree_nets $root]]
  set master [common_driver [lmap net $tree {expr {$net eq $root ? [continue] : $net}}]]
  if {$master eq ""} {
    set master $small_clock_buffer
  }
  puts "eco_place: [llength $loads] new reset pins on [$root getName], whose tree has [llength $tree] nets"
  lappend new_buffers {*}[hang_groups [neighbour_groups $loads $group_size] RESET_B $tree $master \
    $reset_buffer_prefix $reset_net_prefix SIGNAL]
}

# Walk a scan chain from its input port
# Each step follows a net through buffers, delay cells and inverter pairs to the one scan input that it
# reaches in its own polarity.
proc scan_reach {net} {
  global scan_out_port
  set found {}
  set queue [list $net 1]
  set seen {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue net polarity]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[string match "$scan_out_port\\\[*" [$bterm getName]] && $polarity} {
        lappend found $bterm
      }
    }
    foreach iterm [net_loads $net] {
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock]} {
        continue
      }
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        if {$polarity} {
          lappend found $iterm
        }
        continue
      }
      set next $polarity
      if {[is_inverter_master $master]} {
        set next [expr {1 - $polarity}]
      } elseif {![is_buffer_master $master]} {
        continue
      }
      set output [output_iterm [$iterm getInst]]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend queue [$output getNet] $next
      }
    }
  }
  return $found
}

proc chain_flops {index} {
  global block scan_in_port scan_out_port
  set net [[$block findBTerm "$scan_in_port\[$index\]"] getNet]
  set flops {}
  while 1 {
    set found [scan_reach $net]
    if {[llength $found] != 1} {
      error "eco_place: chain $index branches or breaks after [llength $flops] flops, at [lmap item $found {expr {[string match *BTerm* $item] ? [$item getName] : "[[$item getInst] getName]/SCD"}}]"
    }
    set next [lindex $found 0]
    if {[string match *BTerm* $next]} {
      if {[$next getName] ne "$scan_out_port\[$index\]"} {
        error "eco_place: chain $index ends on [$next getName]"
      }
      return $flops
    }
    lappend flops [$next getInst]
    set net [[[$next getInst] findITerm Q] getNet]
  }
}

proc distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc port_center {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Join the new registers to the chains of their clock
# A new flop goes between the two neighbours of a chain where it adds the least wire, and a later new
# flop may go next to an earlier one. The last flop of a chain stays last, so no chain end changes.
set chains {}
for {set index 0} {$index <= $fabric_chain} {incr index} {
  dict set chains $index [chain_flops $index]
}
set old_lengths [lmap index [dict keys $chains] {llength [dict get $chains $index]}]
foreach inst $registers {
  set port [lindex [dict keys $branches] [lsearch -index 1 -exact [lmap {branch sinks} $branches {list $branch [expr {$inst in $sinks}]}] 1]]
  set port [lindex $port 0]
  set choices [expr {$port eq "fabric_clk" ? [list $fabric_chain] : [lsearch -all -inline -not -exact [dict keys $chains] $fabric_chain]}]
  set here [center $inst]
  set best {}
  foreach index $choices {
    set flops [dict get $chains $index]
    set before [port_center "$scan_in_port\[$index\]"]
    set position 0
    foreach flop $flops {
      set there [center $flop]
      set cost [expr {[distance $before $here] + [distance $here $there] - [distance $before $there]}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $index $position]
      }
      set before $there
      incr position
    }
  }
  lassign $best cost index position
  set flops [dict get $chains $index]
  set follower [lindex $flops $position]
  set scan_data [$follower findITerm SCD]
  eco_connect [$inst findITerm SCD] [$scan_data getNet]
  eco_connect $scan_data [[$inst findITerm Q] getNet]
  dict set chains $index [linsert $flops $position $inst]
  puts [format "eco_place: %s joins chain %d before %s, %.1f um more wire" [$inst getName] $index \
    [$follower getName] [ord::dbu_to_microns $cost]]
}

# Check the chains and report their lengths
foreach index [dict keys $chains] old $old_lengths {
  set flops [chain_flops $index]
  if {[llength $flops] != [llength [dict get $chains $index]]} {
    error "eco_place: chain $index holds [llength $flops] flops where [llength [dict get $chains $index]] were joined"
  }
  set last [lindex $flops end]
  if {[string match *${sync_first_stage}* [$last getName]]} {
    error "eco_place: chain $index ends on a synchronizer first stage, [$last getName]"
  }
  puts "eco_place: chain $index holds [llength $flops] flops ($old before), last [$last getName]"
}

# Legalize the new buffers
foreach inst [concat $new_buffers $far_buffers] {
  dict set new_cells [$inst getName] $inst
}
set held [hold_cells $new_cells]
detailed_placement
release_cells $held

# Put back the fill
lassign [restore_fill $fill [dict values $new_cells]] kept dropped
puts "eco_place: $kept fill cells put back, $dropped gave way to new cells"
check_placement -verbose
check_supplies

# Make sure every net of a new cell is routed again
dict for {name inst} $new_cells {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      eco_touch [$iterm getNet]
    }
  }
}
puts "eco_place: [dict size $::touched_nets] nets touched, [dict size $new_cells] new cells placed"

write_db $eco_results/2_place.odb
