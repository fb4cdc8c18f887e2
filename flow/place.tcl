# Placement

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] checks.tcl]
set_thread_count $threads
read_db $results/5_grid.odb
foreach lib $libs(slow) {
  read_liberty $lib
}
read_layout_sdc $sdc_func
source $rc_script
set_routing_layers -signal $min_routing_layer-$max_routing_layer
check_macros

# Remove the synthesis buffers
# They were chosen before the cells had places, so repair builds them again from the placement. Port
# buffers stay, because every port needs one, and the names are listed because remove_buffers with no
# name strips every buffer.
set buffers {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![get_property [get_lib_cells */[$master getName]] is_buffer]} {
    continue
  }
  set at_port 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm getSigType] ni {POWER GROUND} && $net ne "NULL" && [llength [$net getBTerms]] > 0} {
      set at_port 1
    }
  }
  if {!$at_port} {
    lappend buffers [$inst getName]
  }
}
puts "place: removing [llength $buffers] synthesis buffers"
if {[llength $buffers] > 0} {
  remove_buffers {*}$buffers
}

# Keep repair off the SRAM outputs
# Nothing may sit between an SRAM output and its capture flip-flop, and the macro's output drives at most
# 64 fF. At 6.667 ns the timing-driven placement's repair put inverter pairs on some of these nets, which
# no buffer removal takes out, so the nets are closed to every repair of the flow from here on.
proc sram_output_nets {block} {
  set nets {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend nets [list $inst $iterm]
        }
      }
    }
  }
  return $nets
}
set sram_outputs [lmap item [sram_output_nets [ord::get_db_block]] {[lindex $item 1] getNet}]
foreach net $sram_outputs {
  $net setDoNotTouch 1
}
puts "place: [llength $sram_outputs] SRAM output nets closed to repair"

# Find the macros and the outline
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set strip_bottom [expr $strip_bottom_expr]
set east_left [expr {$die_width / 2.0 + $core_margin_x}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set name [string map {\\ ""} [$inst getName]]
    regexp {^u_[a-z_]+} $name unit
    regexp {u_bank[0-9]} $name unit
    set macro_box($unit) [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
  }
}
lassign $macro_box(u_target_fifo) fifo_left fifo_bottom fifo_right fifo_top
lassign $macro_box(u_adjacency_ram) adjacency_left adjacency_bottom adjacency_right adjacency_top
lassign $macro_box(u_bank0) bank0_left bank0_bottom
lassign $macro_box(u_bank3) bank3_left bank3_bottom bank3_right bank3_top
lassign $macro_box(u_bank2) bank2_left bank2_bottom bank2_right bank2_top
lassign $macro_box(u_bank1) bank1_left bank1_bottom bank1_right
set detector_bottom [expr {$bank3_top + $macro_halo}]

# Give each unit's logic the unit of the flip-flops it feeds
# Only flip-flops keep their unit's name in the flat netlist, so gates take the unit of the nearest
# flip-flop downstream, found by walking back from every flip-flop at once. The walk does not start from
# the units that only read others' registers, whose read multiplexers belong beside the registers read.
proc unit_of_cells {block readers} {
  set unit_of {}
  set frontier {}
  foreach inst [$block getInsts] {
    if {[regexp {^u_[a-z0-9_]+} [string map {\\ ""} [$inst getName]] unit] && ![[$inst getMaster] isBlock]} {
      dict set unit_of $inst $unit
      if {$unit ni $readers} {
        lappend frontier $inst
      }
    }
  }
  set seen_nets {}
  while {[llength $frontier] > 0} {
    set next {}
    foreach inst $frontier {
      set unit [dict get $unit_of $inst]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [dict exists $seen_nets $net]} {
          continue
        }
        dict set seen_nets $net 1
        foreach driver [$net getITerms] {
          set source [$driver getInst]
          if {[$driver isOutputSignal] && ![dict exists $unit_of $source] && ![[$source getMaster] isBlock]} {
            dict set unit_of $source $unit
            lappend next $source
          }
        }
      }
    }
    set frontier $next
  }
  return $unit_of
}

# Fence the units along the data flow for global placement
# The level's file gives the boxes. Each fence leaves the rows along an SRAM's pin edge free for its port
# rows. The fences hold only while the cells find their places, and are taken away before repair and
# legalization, which would push new buffers out of them.
set gap_center [expr {($bank2_right + $bank3_left) / 2.0}]
set channel_bottom [expr {$bank3_top + $macro_halo + $port_row_depth}]
set channel_top [expr {$bank1_bottom - $macro_halo - $port_row_depth}]
foreach {name value} $fence_edges {
  set $name [expr $value]
}
set fences [lmap {name units boxes} $fences {
  list $name $units [lmap box $boxes {lmap value $box {expr $value}}]
}]
set fences [concat {*}$fences]
set unit_of [unit_of_cells $block {u_csr u_cdc_handshake}]
foreach {name units boxes} $fences {
  set region [odb::dbRegion_create $block $name]
  foreach box $boxes {
    odb::dbBox_create $region {*}[lmap value $box {ord::microns_to_dbu $value}]
  }
  set area 0.0
  set members 0
  dict for {inst unit} $unit_of {
    if {$unit in $units} {
      $region addInst $inst
      set master [$inst getMaster]
      set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
      incr members
    }
  }
  puts [format "place: fence %s holds %d cells of %s, %.0f um2, in %s" $name $members $units $area \
    [join [lmap box $boxes {format "(%.0f, %.0f) to (%.0f, %.0f)" {*}$box}] ", "]]
}

# Place the cells with the pins free
global_placement -skip_io -density $place_density

# Place the pins near their cells
set placing 1
source [file join [file dirname [info script]] pin_place.tcl]

# Stitch the scan chains by location
source [file join [file dirname [info script]] scan_stitch.tcl]

# Buffer the ports
# Sign-off wants a buffer between every switching port and the logic, and synthesis leaves most ports
# without one. The scan inputs reach logic only once the chains are stitched, so the buffers go in now,
# and the second placement puts them next to their pins.
buffer_ports -inputs -outputs

# Place again for timing and routing
# The routability pass spreads the cells of congested places, which moves the FFT engine's west end into
# the bay west of banks 0 and 2 and takes the crowding out of the channel.
global_placement -timing_driven -routability_driven -density $place_density

# Take the fences away
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# Stand each SRAM's capture flip-flops at their pins
# Each flip-flop is moved beside its pin, outside the halo, where legalization finds it a site. Its net was
# closed to repair before the placement, so no buffer stands on the way.
set moved 0
foreach item [sram_output_nets $block] {
  lassign $item inst iterm
  set box [$inst getBBox]
  set row_y [expr {[$inst getOrient] eq "MX" ? [$box yMax] + [ord::microns_to_dbu $capture_reach] \
    : [$box yMin] - [ord::microns_to_dbu [expr {$capture_reach + $row_height}]]}]
  set pin_box [$iterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  foreach load [[$iterm getNet] getITerms] {
    if {[$load isInputSignal] && [[$load getMTerm] getName] eq "D"} {
      [$load getInst] setLocation $pin_x $row_y
      incr moved
    }
  }
}
puts "place: $moved SRAM capture flip-flops moved to their pins"

# Add the spare cells
source [file join [file dirname [info script]] spares.tcl]

# Group the ID tie cells
source [file join [file dirname [info script]] id_ties.tcl]

# Repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design

# Legalize
detailed_placement
check_placement -verbose
global_connect
check_supplies
check_constrained $results/6_place_unconstrained.rpt

# Report the placed design
report_worst_slack -max
report_tns

write_db $results/6_place.odb
write_def $results/6_place.def
write_verilog $results/6_place.v
