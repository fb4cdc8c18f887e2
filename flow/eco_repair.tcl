# ECO timing repair

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] settings_route.tcl]
source [file join [file dirname [info script]] settings_eco.tcl]
read_db $eco_results/3_route.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_timing
set_dont_use $dont_use_cells
source $rc_script
set_routing_layers -signal $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Find what fails on the extracted layout
# Every path counts, old ones too, since the new wires run beside old ones.
proc failures {stage} {
  global eco_results eco_setup_margin
  time_extracted 4_repair
  report_figures $stage
  set setup 0
  set hold 0
  foreach scene [sta::scenes] {
    set setup [expr {$setup || [sta::worst_slack_scene $scene max] < $eco_setup_margin * 1e-9}]
    set hold [expr {$hold || [sta::worst_slack_scene $scene min] < 0}]
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $eco_results/4_repair_limits.rpt
  set limits [count_lines $eco_results/4_repair_limits.rpt *VIOLATED*]
  puts "$stage: setup [expr {$setup ? "under the margin" : "met"}], hold [expr {$hold ? "fails" : "met"}], $limits slew, capacitance and fanout violations"
  return [list $setup $hold $limits]
}

# Collect the cells that may move
# The patch's gates and registers and every cell of the ECO's own prefix may be sized and moved. Old cells
# stay where they are.
set patch [read_patch $eco_patch]
set movable {}
foreach item [concat [dict get $patch cells] [dict get $patch registers]] {
  set inst [find_inst [dict get $item name]]
  dict set movable [$inst getName] $inst
}
foreach inst [$block getInsts] {
  if {[string match $eco_prefix* [$inst getName]]} {
    dict set movable [$inst getName] $inst
  }
}
puts "eco_repair: [dict size $movable] new cells may be sized and moved"

# Keep the new tree buffers
# Repair would otherwise take out or resize the leaf buffers that keep the new sinks under the fanout limit.
set tree_buffers {}
foreach prefix [list $clock_buffer_prefix $scan_buffer_prefix $reset_buffer_prefix] {
  foreach inst [$block getInsts] {
    if {[string match $prefix* [$inst getName]]} {
      lappend tree_buffers [$inst getName]
    }
  }
}
set_dont_touch [get_cells $tree_buffers]

proc live_cells {names} {
  set cells {}
  foreach name [dict keys $names] {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst ne "NULL"} {
      lappend cells $inst
    }
  }
  return $cells
}

for {set round 0} {$round < $repair_rounds} {incr round} {
  lassign [failures eco_repair] setup hold limits
  if {!$setup && !$hold && $limits == 0} {
    break
  }

  # Repair with every placed cell held
  # Only the repair's own cells are placed and legalized, and the fill gives way to them alone.
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }
  set fill [lift_fill]
  set held [hold_cells $movable]
  global_route -start_incremental
  if {$limits > 0} {
    repair_design
  }
  if {$setup} {
    repair_timing -setup -setup_margin $eco_setup_margin
  }
  if {$hold} {
    repair_timing -hold -hold_margin $eco_hold_margin
  }

  # Name the repair cells
  set index [llength [lsearch -all -glob [dict keys $before] ${repair_prefix}*]]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
      if {[[$inst getMaster] getName] ne [dict get $before $name]} {
        puts "eco_repair: resized $name from [dict get $before $name] to [[$inst getMaster] getName]"
      }
      continue
    }
    $inst rename $repair_prefix$index
    dict set movable [$inst getName] $inst
    incr index
  }
  puts "eco_repair: [expr {$index - [llength [lsearch -all -glob [dict keys $before] ${repair_prefix}*]]}] repair cells added in round $round"

  detailed_placement
  release_cells $held
  lassign [restore_fill $fill [live_cells $movable]] kept dropped
  puts "eco_repair: $kept fill cells put back, $dropped gave way to repair cells"
  check_placement -verbose
  global_route -end_incremental

  # Route the repaired nets in detail
  set rerouted [llength [open_nets]]
  puts "eco_repair: $rerouted nets to route in round $round"
  detailed_route -output_drc $eco_results/4_repair_drc.rpt -droute_time_limit $droute_time_limit -verbose 1
  for {set antenna_round 0} {$antenna_round < $antenna_rounds} {incr antenna_round} {
    if {[check_antennas -report_file $eco_results/4_repair_antennas.rpt] == 0} {
      break
    }
    global_route -start_incremental
    repair_antennas $antenna_diode -ratio_margin $antenna_ratio_margin
    global_route -end_incremental
    detailed_route -output_drc $eco_results/4_repair_drc.rpt -droute_time_limit $droute_time_limit -verbose 1
  }
}
if {$round == $repair_rounds} {
  lassign [failures eco_repair] setup hold limits
}

# Check the wiring
detailed_route -check_only -output_drc $eco_results/4_repair_check.rpt
puts "eco_repair: [count_lines $eco_results/4_repair_check.rpt {violation type:*}] router violations left"
puts "eco_repair: [check_antennas -report_file $eco_results/4_repair_antennas.rpt] antenna violations left"
global_connect
check_supplies

write_db $eco_results/4_repair.odb
