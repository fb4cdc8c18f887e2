# Peak table report

source [file join [file dirname [info script]] .. flow settings.tcl]
set_thread_count $threads
set stage $::env(REPORT_STAGE)
read_db $results/$stage.odb
foreach lib $libs(slow) {
  read_liberty $lib
}
read_sdc $sdc_func
source $rc_script
set_routing_layers -signal $min_routing_layer-$max_routing_layer
estimate_parasitics -placement

# Collect the table's cells
# Synthesis keeps hierarchical names on registers and clock gates only, so the table is taken as those
# cells and the logic in their data and enable fan-in, up to the next register, macro or port.
set block [ord::get_db_block]
set members {}
set ports {}
array set member {}
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {![regexp "(^|\[./\])$peak_table_instance\[./\]" $name]} {
    continue
  }
  set member([$inst getId]) 1
  lappend members $inst
  if {[regexp "$read_data_register\\\[" $name -> port] && [$inst findITerm D] ne "NULL"} {
    lappend endpoints($port) $inst
    lappend ports $port
  }
}
set named [llength $members]
set queue $members
while {[llength $queue] > 0} {
  set queue [lassign $queue inst]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" \
      || [[$iterm getMTerm] getName] in {CLK SCD SCE RESET_B SET_B}} {
      continue
    }
    foreach driver [[$iterm getNet] getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set source [$driver getInst]
      set master [$source getMaster]
      if {[info exists member([$source getId])] || [$master isBlock] || [$master findMTerm CLK] ne "NULL"} {
        continue
      }
      set member([$source getId]) 1
      lappend members $source
      lappend queue $source
    }
  }
}

# Measure the cells
set xs {}
set ys {}
set left inf
set bottom inf
set right -inf
set top -inf
set area 0.0
foreach inst $members {
  set box [$inst getBBox]
  set left [expr {min($left, [ord::dbu_to_microns [$box xMin]])}]
  set bottom [expr {min($bottom, [ord::dbu_to_microns [$box yMin]])}]
  set right [expr {max($right, [ord::dbu_to_microns [$box xMax]])}]
  set top [expr {max($top, [ord::dbu_to_microns [$box yMax]])}]
  set area [expr {$area + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
  lappend xs [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  lappend ys [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}
if {[llength $members] == 0} {
  error "peak_table: no cell of $peak_table_instance in $stage"
}

# Report the footprint
# A few cells drawn far out by their neighbours stretch the bounding box, so the box that holds the
# middle 90% of the cells along each axis is given as well.
set box_area [expr {($right - $left) * ($top - $bottom)}]
puts [format "peak_table: %d cells (%d named), %.0f um2, in a %.0f x %.0f um box from (%.0f, %.0f), %.0f%% full" \
  [llength $members] $named $area [expr {$right - $left}] [expr {$top - $bottom}] $left $bottom \
  [expr {100.0 * $area / $box_area}]]
set xs [lsort -real $xs]
set ys [lsort -real $ys]
set low [expr {int(0.05 * [llength $xs])}]
set high [expr {int(0.95 * [llength $xs])}]
set core_width [expr {[lindex $xs $high] - [lindex $xs $low]}]
set core_height [expr {[lindex $ys $high] - [lindex $ys $low]}]
puts [format "peak_table: 90%% of the cells in a %.0f x %.0f um box from (%.0f, %.0f), %.0f%% full" \
  $core_width $core_height [lindex $xs $low] [lindex $ys $low] \
  [expr {100.0 * 0.9 * $area / ($core_width * $core_height)}]]

# Report the worst setup slack of each read port
set ports [lsort -integer -unique $ports]
if {[llength $ports] == 0} {
  error "peak_table: no $read_data_register register found"
}
foreach port $ports {
  set worst inf
  set worst_name ""
  foreach inst $endpoints($port) {
    set slack [get_property [get_pins "[$inst getName]/D"] slack_max]
    if {$slack < $worst} {
      set worst $slack
      set worst_name [$inst getName]
    }
  }
  puts [format "peak_table: read port R%d, %d data registers, worst setup slack %.3f ns at %s" \
    $port [llength $endpoints($port)] $worst $worst_name]
  report_checks -path_delay max -to [get_pins "$worst_name/D"] -format full_clock_expanded \
    > $results/${stage}_peak_table_R$port.rpt
}
