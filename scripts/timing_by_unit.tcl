# Setup slack by unit

source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow checks.tcl]
source [file join [file dirname [info script]] .. flow settings_route.tcl]
set_thread_count $threads
set stage $::env(REPORT_STAGE)
read_db $results/$stage.odb

# Time the stage as the flow does
# Stages from the clock tree on have propagated clocks; the global route stage is timed on its routes,
# and a final layout on the extracted parasitics of its slow corner.
set ::clock_tree_built [expr {$stage ni {6_place}}]
read_timing
source $rc_script
set_routing_layers -signal $min_routing_layer-$max_routing_layer
if {[info exists ::env(REPORT_SPEF)]} {
  read_spef -corner slow $::env(REPORT_SPEF)
} elseif {$stage eq "8_grt"} {
  foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -allow_congestion
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
set prefix $results/${stage}_units

# Unit of an instance name
# The flat netlist keeps unit names on flip-flops, clock gates and macros alone.
proc unit_of {name} {
  if {[regexp {^\\?(u_[A-Za-z0-9_]+)[./]} $name -> unit]} {
    return $unit
  }
  return top
}

# Worst endpoint slack of each unit
set worst {}
set failing {}
foreach pin [get_pins -hierarchical */D] {
  set slack [get_property $pin slack_max]
  if {$slack eq "" || $slack eq "INF"} {
    continue
  }
  set unit [unit_of [get_full_name $pin]]
  if {![dict exists $worst $unit] || $slack < [lindex [dict get $worst $unit] 0]} {
    dict set worst $unit [list $slack [get_full_name $pin]]
  }
  if {$slack < 0} {
    dict incr failing $unit
  }
}
if {[dict size $worst] == 0} {
  error "timing_by_unit: no timed endpoint in $stage"
}
puts "timing_by_unit: $stage in func at the slow corner, worst setup slack by unit of the endpoint"
foreach {unit entry} [lsort -real -index {1 0} -stride 2 $worst] {
  set count [expr {[dict exists $failing $unit] ? [dict get $failing $unit] : 0}]
  puts [format "timing_by_unit: %-18s %7.3f ns, %4d failing, at %s" $unit [lindex $entry 0] $count [lindex $entry 1]]
}

# Ten worst path groups
# A group is the pair of launching and capturing units, and each group is shown by its worst path.
set paths [find_timing_paths -path_delay max -group_path_count 3000 -endpoint_path_count 1 -sort_by_slack]
set groups {}
foreach path $paths {
  set from [unit_of [get_full_name [get_property $path startpoint]]]
  set to [unit_of [get_full_name [get_property $path endpoint]]]
  if {[dict exists $groups "$from $to"]} {
    continue
  }
  dict set groups "$from $to" [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
  if {[dict size $groups] == 10} {
    break
  }
}
puts "timing_by_unit: ten worst path groups, from unit to unit"
dict for {pair entry} $groups {
  lassign $entry slack start end
  puts [format "timing_by_unit: %-36s %7.3f ns, %s to %s" [join $pair " to "] $slack $start $end]
}

# Read paths of each SRAM
# The clock lead is the capture flip-flop's clock arrival, one period on, less the SRAM clock pin's,
# both read off the functional path at the slow corner.
puts "timing_by_unit: SRAM read paths, clock pin through the data outputs to the capture row"
set period [get_property [get_clocks core_clk] period]
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set outputs [get_pins -quiet $name/*DOUT*]
  if {[llength $outputs] == 0} {
    error "timing_by_unit: $name has no data output pins"
  }
  set report $prefix.[string map {. _ \\ ""} $name].rpt
  report_checks -path_delay max -through $outputs -format full_clock_expanded -digits 3 > $report
  set channel [open $report]
  set text [read $channel]
  close $channel
  set path [lindex [regexp -all -inline {Startpoint:.*?Mode: func\n.*?slack[^\n]*} $text] 0]
  if {![regexp {([0-9.]+) \^ \S+/[AB]_CLK \(} $path -> launch]
    || ![regexp {([0-9.]+) \^ \S+/CLK \(sg13g2} $path -> capture]
    || ![regexp {(-?[0-9.]+)\s+slack} $path -> slack]} {
    error "timing_by_unit: cannot read the read path of $name in $report"
  }
  puts [format "timing_by_unit: %-32s read slack %6.3f ns, SRAM clock %5.3f ns, capture clock %5.3f ns, lead %5.3f ns" \
    $name $slack $launch [expr {$capture - $period}] [expr {$capture - $period - $launch}]]
}

# Loops of the back end
# The detector's sorted list merges one group a cycle against its own last value, and the assignment unit
# decides one candidate at a time from the table that it writes back.
foreach {label pattern} {
  "detector rank merge" {u_peak_detect.list_*}
  "assignment unit" {u_assign_unit.*}
} {
  set pins [get_pins -quiet -hierarchical $pattern/D]
  if {[llength $pins] == 0} {
    error "timing_by_unit: no endpoint matches $pattern"
  }
  set path [lindex [find_timing_paths -path_delay max -to $pins -group_path_count 1] 0]
  puts [format "timing_by_unit: %-20s %7.3f ns over %d endpoints, worst %s to %s" $label \
    [get_property $path slack] [llength $pins] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}

# Paths between the units that the floorplan places apart
# The channelizer's output crosses to the engine's staging buffer, and the peak table sits between the
# detector's W0 and the assignment unit's read and write ports.
foreach {label from to} {
  "channelizer to engine" {u_chan_dft8.*} {u_fft_*}
  "detector to table" {u_peak_detect.*} {u_peak_table.*}
  "table to assignment" {u_peak_table.*} {u_assign_unit.*}
  "assignment to table" {u_assign_unit.*} {u_peak_table.*}
} {
  set starts [get_pins -quiet -hierarchical $from/CLK]
  set ends [get_pins -quiet -hierarchical $to/D]
  if {[llength $starts] == 0 || [llength $ends] == 0} {
    error "timing_by_unit: no flip-flop matches $from or $to"
  }
  set path [lindex [find_timing_paths -path_delay max -from $starts -to $ends -group_path_count 1] 0]
  if {$path eq ""} {
    error "timing_by_unit: no path from $from to $to"
  }
  puts [format "timing_by_unit: %-22s %7.3f ns, %s to %s" $label [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
