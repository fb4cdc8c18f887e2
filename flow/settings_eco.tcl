# ECO settings

# Run
# The stages read release 1.0's results from the flow folder and write their own into the ECO folder.
set eco_results $::env(ECO_RESULTS_DIR)
set eco_patch $::env(ECO_PATCH_JSON)
set base_def $results/final.def

# The layout tool starts without Tcl's package path, so the JSON reader of tcllib is looked up here.
set tcl_package_dirs {/usr/share/tcltk /usr/lib/tcltk /usr/share/tcl8.6}

# Names of new cells
# Every cell that the ECO adds, other than the patch's own gates and registers, starts with one of these,
# so that the frozen layout's exceptions can name them by pattern. The patch names its own gates with the
# same first part.
set eco_prefix eco1_
set clock_buffer_prefix eco1_clkbuf_
set clock_net_prefix eco1_clknet_
set scan_buffer_prefix eco1_sebuf_
set scan_net_prefix eco1_senet_
set reset_buffer_prefix eco1_rstbuf_
set reset_net_prefix eco1_rstnet_
set far_buffer_prefix eco1_farbuf_
set far_net_prefix eco1_farnet_
set tie_prefix eco1_tie_
set tie_net_prefix eco1_tienet_
set repair_prefix eco1_repair_
set fill_prefix eco1_fill_

# Placement of new cells
# Each new cell goes to the centroid of the pins that it connects to. Nets with more pins than this, and
# clock, scan enable and reset nets, do not pull.
set pull_net_limit 24
set centroid_passes 30
set source_pull 0.1

# Loads of the change further than this from their driver go on a buffer beside it
set far_load_reach 120
set far_buffer_cell sg13g2_buf_4

# Trees
# New sinks hang in groups of at most the kit's fanout limit on new leaf buffers of the tree's own cell.
set group_size $max_fanout

# Timing
# Sign-off scales the extracted capacitance to max RC at the slow corner and to min RC at the fast one.
# The ECO times with the same spread, since its new long wires would otherwise read up to 0.5 ns better
# than sign-off reads them.
set rc_spread {slow 1.12 fast 0.88}

# Repair
# Setup is repaired to a margin above the 0.05 ns by which this timer still read the ECO better than
# sign-off, on any path that fails it after the incremental route, and hold to a little above zero.
set eco_setup_margin 0.15
set eco_hold_margin 0.02
set repair_rounds 2
set antenna_rounds 3

# Routes of a net that gains or loses a pin
# The wire and the guides both go, so that the incremental global route plans the net afresh and the
# detailed router draws it again.
set ::touched_nets {}
proc eco_touch {net} {
  if {$net eq "NULL"} {
    return
  }
  dict set ::touched_nets [$net getName] 1
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  $net clearGuides
}

proc eco_connect {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    eco_touch $old
  }
  $iterm connect $net
  eco_touch $net
}

proc eco_disconnect {iterm} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    eco_touch $old
  }
}

# Extract the layout and give each corner its own spread of capacitance
# Both modes share a corner's parasitics. The SPEF files are only passed to the timer.
proc time_extracted {stage} {
  global rcx_rules eco_results rc_spread corners
  extract_parasitics -ext_model_file $rcx_rules
  set raw $eco_results/${stage}_extracted.spef
  write_spef $raw
  set channel [open $raw]
  set text [read $channel]
  close $channel
  foreach corner $corners {
    set file $eco_results/${stage}_$corner.spef
    set channel [open $file w]
    puts -nonewline $channel [regsub {\*C_UNIT 1 PF} $text "*C_UNIT [dict get $rc_spread $corner] PF"]
    close $channel
    foreach scene [list $corner shift_$corner] {
      read_spef -corner $scene $file
    }
    file delete $file
  }
  file delete $raw
}

# Signal nets that have pins to join and no wire
proc open_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend nets $net
    }
  }
  return $nets
}

# Database form of a name
# The database keeps the brackets of a flat name escaped, as read from the netlist, so a name of the patch
# gets the same escapes.
proc db_name {name} {
  if {[string first "\\\[" $name] >= 0} {
    return $name
  }
  return [string map {\[ \\\[ \] \\\]} $name]
}

proc find_inst {name} {
  return [[ord::get_db_block] findInst [db_name $name]]
}

# Net driven by an existing output pin, given as INST/PIN
proc driver_net {reference} {
  set block [ord::get_db_block]
  set split [string last / $reference]
  set name [string range $reference 0 [expr {$split - 1}]]
  set pin [string range $reference [expr {$split + 1}] end]
  set inst [find_inst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name for the driver $reference"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: $name has no pin $pin"
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "eco1_net_[$inst getId]_$pin"]
    eco_connect $iterm $net
  }
  return $net
}

# Read the patch
proc read_patch {file} {
  global tcl_package_dirs
  lappend ::auto_path {*}$tcl_package_dirs
  package require json
  set channel [open $file]
  set patch [json::json2dict [read $channel]]
  close $channel
  foreach key {nets cells registers endpoints} {
    if {![dict exists $patch $key] || [dict get $patch $key] eq "null"} {
      dict set patch $key {}
    }
  }
  return $patch
}

# Cell kinds
proc is_fill {inst} {
  return [[$inst getMaster] isFiller]
}

proc is_sequential {master} {
  return [expr {[$master findMTerm CLK] ne "NULL"}]
}

proc is_buffer_master {master} {
  set lib_cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
  return [expr {$lib_cell ne "" && [get_property $lib_cell is_buffer]}]
}

proc is_inverter_master {master} {
  set lib_cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
  return [expr {$lib_cell ne "" && [get_property $lib_cell is_inverter]}]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Hold the old cells in place
# Every placed cell but fill is locked, so that only the cells still unplaced or listed as movable are
# legalized. The old states are returned for release_cells.
proc hold_cells {movable} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_fill $inst] || [dict exists $movable [$inst getName]]} {
      continue
    }
    set status [$inst getPlacementStatus]
    if {$status in {NONE UNPLACED}} {
      continue
    }
    lappend held $inst $status
    $inst setPlacementStatus LOCKED
  }
  return $held
}

proc release_cells {held} {
  foreach {inst status} $held {
    $inst setPlacementStatus $status
  }
}

# Take the fill out, keeping a list of it
proc lift_fill {} {
  set fill {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_fill $inst]} {
      lappend fill [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
  }
  remove_fillers
  return $fill
}

# Put back the fill that no new cell overlaps, then fill the gaps
# Old fill cells keep their names and places, so the layout outside the change stays as it was.
proc restore_fill {fill cells} {
  global fill_cells fill_prefix
  set block [ord::get_db_block]
  set db [ord::get_db]
  set taken {}
  foreach inst $cells {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set kept 0
  set dropped 0
  foreach item $fill {
    lassign $item name master x y orient
    set width [[$db findMaster $master] getWidth]
    set clear 1
    if {[dict exists $taken $y]} {
      foreach span [dict get $taken $y] {
        lassign $span low high
        if {$x < $high && $low < $x + $width} {
          set clear 0
          break
        }
      }
    }
    if {!$clear} {
      incr dropped
      continue
    }
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    $inst setSourceType DIST
    incr kept
  }
  filler_placement -prefix $fill_prefix $fill_cells
  global_connect
  return [list $kept $dropped]
}

# Walk a buffer tree from its root net
# Returns a dict from each net to {depth polarity}; inverters flip the polarity when crossing is allowed.
proc tree_nets {root {cross_inverters 0}} {
  set nets [dict create $root {0 1}]
  set queue [list $root]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    lassign [dict get $nets $net] depth polarity
    foreach iterm [net_loads $net] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        continue
      }
      set flip 0
      if {[is_buffer_master $master]} {
        set flip 0
      } elseif {$cross_inverters && [is_inverter_master $master]} {
        set flip 1
      } else {
        continue
      }
      set output [output_iterm $inst]
      if {$output eq "NULL" || [$output getNet] eq "NULL" || [dict exists $nets [$output getNet]]} {
        continue
      }
      set next [$output getNet]
      dict set nets $next [list [expr {$depth + 1}] [expr {$flip ? 1 - $polarity : $polarity}]]
      lappend queue $next
    }
  }
  return $nets
}

# Split cells into groups of neighbours
# The cell farthest from the others' centroid starts a group and takes its nearest neighbours, so that a
# group stays compact.
proc neighbour_groups {insts size} {
  set left $insts
  set groups {}
  while {[llength $left] > 0} {
    set count [llength $left]
    set groups_left [expr {($count + $size - 1) / $size}]
    set take [expr {($count + $groups_left - 1) / $groups_left}]
    set sum_x 0
    set sum_y 0
    foreach inst $left {
      lassign [center $inst] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set mid_x [expr {$sum_x / $count}]
    set mid_y [expr {$sum_y / $count}]
    set seed ""
    set far -1
    foreach inst $left {
      lassign [center $inst] x y
      set distance [expr {abs($x - $mid_x) + abs($y - $mid_y)}]
      if {$distance > $far} {
        set far $distance
        set seed $inst
      }
    }
    lassign [center $seed] seed_x seed_y
    set ranked {}
    foreach inst $left {
      lassign [center $inst] x y
      lappend ranked [list $inst [expr {abs($x - $seed_x) + abs($y - $seed_y)}]]
    }
    set group {}
    foreach item [lrange [lsort -integer -index 1 $ranked] 0 [expr {$take - 1}]] {
      lappend group [lindex $item 0]
    }
    lappend groups $group
    set left [lmap inst $left {if {$inst in $group} continue; set inst}]
  }
  return $groups
}

proc group_center {insts} {
  set sum_x 0
  set sum_y 0
  foreach inst $insts {
    lassign [center $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
}

# Distance from a point to the nearest placed pin of a net, other than those of one cell
proc net_reach {net x y {skip ""}} {
  set best inf
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $skip || [$inst getPlacementStatus] in {NONE UNPLACED}} {
      continue
    }
    lassign [center $inst] load_x load_y
    set best [expr {min($best, abs($load_x - $x) + abs($load_y - $y))}]
  }
  return $best
}

# Hang groups of loads on new buffers of a tree
# Each group gets a buffer at its centroid, fed from the candidate net that passes nearest. A candidate
# takes new buffers while it stays under the fanout limit. Returns the new buffers.
proc hang_groups {groups pin candidates master prefix net_prefix sig_type} {
  global max_fanout
  set block [ord::get_db_block]
  set db [ord::get_db]
  set buffers {}
  set index [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] ${prefix}*]]
  foreach group $groups {
    lassign [group_center $group] x y
    set best ""
    set best_reach inf
    foreach net $candidates {
      if {[llength [net_loads $net]] >= $max_fanout} {
        continue
      }
      set reach [net_reach $net $x $y]
      if {$reach < $best_reach} {
        set best $net
        set best_reach $reach
      }
    }
    if {$best eq ""} {
      error "eco: no net of the tree has a free place under the fanout limit for [llength $group] loads"
    }
    set buffer [odb::dbInst_create $block [$db findMaster $master] $prefix$index]
    set branch [odb::dbNet_create $block $net_prefix$index]
    $branch setSigType $sig_type
    set output [output_iterm $buffer]
    eco_connect $output $branch
    foreach iterm [$buffer getITerms] {
      if {[$iterm isInputSignal]} {
        eco_connect $iterm $best
      }
    }
    foreach inst $group {
      eco_connect [$inst findITerm $pin] $branch
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts [format "eco: %s (%s) drives %d %s pins from %s, %.1f um from its nearest load" [$buffer getName] $master \
      [llength $group] $pin [$best getName] [ord::dbu_to_microns $best_reach]]
    lappend buffers $buffer
    incr index
  }
  return $buffers
}

# Most common master among the drivers of some nets
proc common_driver {nets} {
  set count {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict incr count [[[$iterm getInst] getMaster] getName]
      }
    }
  }
  set best ""
  set most 0
  foreach {master number} $count {
    if {$number > $most} {
      set best $master
      set most $number
    }
  }
  return $best
}

# Figures of the change against release 1.0's final DEF
# The DEF's components are compared by name: added, removed, moved and resized, fill apart.
proc report_changes {stage def} {
  set block [ord::get_db_block]
  set channel [open $def]
  set inside 0
  set base {}
  while {[gets $channel line] >= 0} {
    if {!$inside} {
      set inside [string match "COMPONENTS *" $line]
      continue
    }
    if {[string match "END COMPONENTS*" $line]} {
      break
    }
    if {[regexp {^\s*-\s+(\S+)\s+(\S+).*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} $line -> name master x y orient]} {
      dict set base $name [list $master $x $y $orient]
    }
  }
  close $channel
  set def_orient {R0 N R90 W R180 S R270 E MY FN MX FS MXR90 FW MYR90 FE}
  set counts [dict create added 0 removed 0 moved 0 resized 0 fill_added 0 fill_removed 0]
  set seen {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set fill [is_fill $inst]
    if {![dict exists $base $name]} {
      dict incr counts [expr {$fill ? "fill_added" : "added"}]
      continue
    }
    dict set seen $name 1
    lassign [dict get $base $name] master x y orient
    lassign [$inst getLocation] now_x now_y
    set now_orient [dict get $def_orient [$inst getOrient]]
    if {$now_x != $x || $now_y != $y || $now_orient ne $orient} {
      dict incr counts moved
      puts "$stage: moved [$inst getName] from $x $y $orient to $now_x $now_y $now_orient"
    }
    if {[[$inst getMaster] getName] ne $master} {
      dict incr counts resized
      puts "$stage: resized [$inst getName] from $master to [[$inst getMaster] getName]"
    }
  }
  dict for {name item} $base {
    if {![dict exists $seen $name]} {
      dict incr counts [expr {[string match *fill* [lindex $item 0]] ? "fill_removed" : "removed"}]
    }
  }
  puts [format "%s: against release 1.0, %d cells added, %d removed, %d moved, %d resized; fill %d added, %d removed" \
    $stage {*}[dict values $counts]]
  return $counts
}
