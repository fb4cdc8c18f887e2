# Clock tree

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] settings_route.tcl]
set_thread_count $threads
read_db $results/6_place.odb
set block [ord::get_db_block]
read_timing
set_dont_use $dont_use_cells
source $rc_script
set_routing_layers -signal $min_routing_layer-$max_routing_layer

proc clock_arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 4 $pin]
  if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "cts: no rising clock arrival at [get_full_name $pin] in $scene"
  }
  return [expr {($early + $late) / 2.0}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Check the scan enable tree
# Scan enable is held constant in both modes, so no repair looks at it, yet every net of its tree must
# keep to the kit's fanout limit.
set nets [list [[$block findBTerm $scan_enable] getNet]]
set tree_nets 0
set widest 0
while {[llength $nets] > 0} {
  set nets [lassign $nets net]
  incr tree_nets
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    incr loads
    set inst [$iterm getInst]
    set lib_cell [lindex [get_lib_cells */[[$inst getMaster] getName]] 0]
    if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  set widest [expr {max($widest, $loads)}]
}
if {$widest > $max_fanout} {
  error "cts: a net of the $scan_enable tree drives $widest loads, over the limit of $max_fanout"
}
puts "cts: $scan_enable reaches its loads through $tree_nets nets of at most $widest loads"

# Take the SRAM clock pins off the core clock
# The tree builder would balance them with the flops, while they must arrive ahead of their port rows.
set core_net [[$block findBTerm core_clk] getNet]
set srams {}
foreach iterm [$core_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    lappend sram_pins($inst) [$iterm getMTerm]
    $iterm disconnect
    if {$inst ni $srams} {
      lappend srams $inst
    }
  }
}
puts "cts: [llength $srams] SRAMs taken off core_clk"

# Build the trees
clock_tree_synthesis -sink_clustering_size $max_fanout -max_skew $cts_max_skew
set ::clock_tree_built 1

# Buffer a clock that got no tree
# The tree builder leaves a clock of a few registers as it is, which sign-off refuses.
foreach clock {core_clk fabric_clk} {
  set net [[$block findBTerm $clock] getNet]
  set loads [$net getITerms]
  set first [[[lindex $loads 0] getInst] getMaster]
  if {[llength $loads] > 1 || ![get_property [lindex [get_lib_cells */[$first getName]] 0] is_buffer]} {
    insert_buffer -net [$net getName] -buffer_cell $small_clock_buffer -buffer_name ${clock}_buffer \
      -net_name ${clock}_buffered
    puts "cts: $clock had no tree and is buffered by hand"
  }
}
estimate_parasitics -placement
report_cts
report_clock_latency -scenes slow

# Collect the ungated core clock nets
# Each can drive an SRAM branch while it has a free place under the fanout limit.
set candidates {}
set nets [list $core_net]
while {[llength $nets] > 0} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
      continue
    }
    set inst [$iterm getInst]
    if {[get_property [lindex [get_lib_cells */[[$inst getMaster] getName]] 0] is_buffer]} {
      lappend nets [[$inst findITerm X] getNet]
    }
  }
  if {$net ne $core_net} {
    set pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    lappend candidates [list $net [$driver getInst] [clock_arrival $pin slow]]
  }
}
puts "cts: [llength $candidates] ungated tree nets"

# Join the latest tree net that still brings a branch in early
# A net is reached from the nearest of its pins. The guess of the branch delay is corrected by each trial.
# Where no net near the branch is early enough, the reach is widened, since a longer wire from an upper
# level still leads.
proc join_tree_net {input x y probe target name} {
  global candidates sram_branch_reach sram_branch_tries branch_per_um max_fanout sram_lead_tolerance
  set joined ""
  set arrival ""
  foreach reach [list $sram_branch_reach [expr {2 * $sram_branch_reach}] [expr {8 * $sram_branch_reach}]] {
    set ranked {}
    foreach candidate $candidates {
      lassign $candidate net driver arrival
      set distance inf
      foreach iterm [$net getITerms] {
        lassign [[$iterm getInst] getLocation] pin_x pin_y
        set distance [expr {min($distance, [ord::dbu_to_microns [expr {abs($pin_x - $x) + abs($pin_y - $y)}]])}]
      }
      set loads [expr {[llength [$net getITerms]] - 1}]
      if {$distance <= $reach && $loads < $max_fanout} {
        lappend ranked [list $net $arrival $distance]
      }
    }
    set branch_base 0.15
    for {set trial 0} {$trial < $sram_branch_tries} {incr trial} {
      set best {}
      foreach item $ranked {
        lassign $item net arrival distance
        set guess [expr {$arrival + $branch_base + $branch_per_um * $distance}]
        if {$guess <= $target + $sram_lead_tolerance && ($best eq "" || $guess > [lindex $best 3])} {
          set best [list $net $arrival $distance $guess]
        }
      }
      if {$best eq ""} {
        break
      }
      lassign $best net driver_arrival distance
      set ranked [lsearch -all -inline -not -exact -index 0 $ranked $net]
      if {[$input getNet] ne "NULL"} {
        $input disconnect
      }
      $input connect $net
      estimate_parasitics -placement
      set arrival [clock_arrival $probe slow]
      set joined $net
      set branch_base [expr {$arrival - $driver_arrival - $branch_per_um * $distance}]
      if {$arrival <= $target + $sram_lead_tolerance} {
        break
      }
    }
    if {$joined ne ""} {
      break
    }
    puts [format "cts: no tree net within %.0f um of %s arrives before %.3f ns, widening the reach" $reach $name $target]
  }
  if {$joined eq ""} {
    error "cts: no tree net arrives early enough for $name, before [format %.3f $target] ns"
  }
  return [list $joined $arrival]
}

# Hang each SRAM on the tree ahead of its port rows
# A port row holds the flops that launch into the SRAM's inputs or capture its outputs. The branch buffer
# stands in the first row outside the halo in front of the clock pins, and its input joins a tree net
# that passes within reach.
set index 0
foreach sram $srams {
  set name [$sram getName]
  set row_pins {}
  foreach iterm [$sram getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set pin [get_pins $name/[[$iterm getMTerm] getName]]
    if {[$iterm isInputSignal]} {
      set found [get_fanin -to $pin -startpoints_only -flat]
    } else {
      set found {}
      foreach end [get_fanout -from $pin -endpoints_only -flat] {
        lappend found {*}[get_pins -of_objects [get_cells -of_objects $end]]
      }
    }
    foreach start $found {
      if {[get_property $start is_register_clock] && ![string match "$name/*" [get_full_name $start]]} {
        dict set row_pins [get_full_name $start] $start
      }
    }
  }
  set rows($sram) [dict keys $row_pins]
  set row_mean [mean [lmap pin [dict values $row_pins] {clock_arrival $pin slow}]]
  set target [expr {$row_mean - $sram_clock_lead}]

  # Place the branch buffer in front of the clock pins
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_clock_buffer] sram_clock_buffer_$index]
  set branch [odb::dbNet_create $block sram_clock_$index]
  $branch setSigType CLOCK
  [$buffer findITerm X] connect $branch
  set sram_x 0
  foreach mterm $sram_pins($sram) {
    set iterm [$sram findITerm [$mterm getName]]
    $iterm connect $branch
    lassign [$iterm getAvgXY] - x sram_y
    set sram_x [expr {$sram_x + $x / [llength $sram_pins($sram)]}]
  }
  set step [ord::microns_to_dbu [expr {$macro_halo + $row_height}]]
  if {$sram_y >= [[$sram getBBox] yMax]} {
    $buffer setLocation $sram_x [expr {$sram_y + $step}]
  } else {
    $buffer setLocation $sram_x [expr {$sram_y - $step - [ord::microns_to_dbu $row_height]}]
  }
  $buffer setPlacementStatus PLACED
  set probe [get_pins $name/[[lindex $sram_pins($sram) 0] getName]]

  set input [$buffer findITerm A]
  lassign [join_tree_net $input $sram_x $sram_y $probe $target $name] joined arrival

  # Lengthen the branch until the SRAM arrives on time
  # Each buffer goes in ahead of the branch buffer and is kept only if it brings the arrival nearer.
  set head $input
  set chain 0
  set branch_cells [list [$buffer getName]]
  while {$target - $arrival > $sram_lead_tolerance && $chain < $sram_chain_limit} {
    set feed [$head getNet]
    set stage [odb::dbInst_create $block [[ord::get_db] findMaster $sram_chain_buffer] sram_clock_chain_${index}_$chain]
    set stage_net [odb::dbNet_create $block sram_clock_${index}_$chain]
    $stage_net setSigType CLOCK
    $head disconnect
    $head connect $stage_net
    [$stage findITerm X] connect $stage_net
    [$stage findITerm A] connect $feed
    $stage setLocation {*}[$buffer getLocation]
    $stage setPlacementStatus PLACED
    estimate_parasitics -placement
    set later [clock_arrival $probe slow]
    if {abs($later - $target) >= abs($arrival - $target)} {
      $head disconnect
      $head connect $feed
      odb::dbInst_destroy $stage
      odb::dbNet_destroy $stage_net
      break
    }
    lappend branch_cells [$stage getName]
    set arrival $later
    set head [$stage findITerm A]
    incr chain
  }
  set_dont_touch [get_cells $branch_cells]
  estimate_parasitics -placement
  puts [format "cts: %s hangs on %s through %d buffers, %.3f ns against a row mean of %.3f ns at the slow corner, lead %.3f ns, slew %.3f ns" \
    $name [$joined getName] [expr {$chain + 1}] $arrival $row_mean [expr {$row_mean - $arrival}] \
    [get_property $probe slew_max_rise]]
  incr index
}
estimate_parasitics -placement

# Lead the ADC pin registers
# They sit at the far end of the tree, so the correction block would have to hold the samples for most of
# the tree's insertion delay after the edge at the macro pin. Their own branch from an upper tree net
# clocks them adc_clock_lead ahead of the other registers, which the port skew limit allows. Hold repair
# covers the shorter hold of the registers behind them.
set adc_flops {}
foreach end [get_fanout -from [get_ports adc_*] -endpoints_only -flat] {
  set inst [$block findInst [get_full_name [get_cells -of_objects $end]]]
  if {[$inst findITerm CLK] eq "NULL"} {
    error "cts: [$inst getName] behind an ADC pin is not a flip-flop"
  }
  if {$inst ni $adc_flops} {
    lappend adc_flops $inst
  }
}
set adc_pins [lmap inst $adc_flops {get_pins [$inst getName]/CLK}]
set adc_mean [mean [lmap pin $adc_pins {clock_arrival $pin slow}]]
set target [expr {$adc_mean - $adc_clock_lead}]

# Give them leaf buffers of their own
# The registers are taken off their leaf nets in rows of at most the fanout limit, and a leaf buffer that
# is left driving nothing is removed.
set adc_flops [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}}}} $adc_flops]
set adc_branch [odb::dbNet_create $block adc_clock]
$adc_branch setSigType CLOCK
set branch_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $adc_clock_buffer] adc_clock_buffer]
[$branch_buffer findITerm X] connect $adc_branch
set old_nets {}
set center_x 0
set center_y 0
set leaves 0
for {set first 0} {$first < [llength $adc_flops]} {incr first $max_fanout} {
  set row [lrange $adc_flops $first [expr {$first + $max_fanout - 1}]]
  set leaf [odb::dbInst_create $block [[ord::get_db] findMaster $adc_clock_buffer] adc_clock_leaf_buffer_$leaves]
  set leaf_net [odb::dbNet_create $block adc_clock_leaf_$leaves]
  $leaf_net setSigType CLOCK
  [$leaf findITerm A] connect $adc_branch
  [$leaf findITerm X] connect $leaf_net
  set x 0
  set y 0
  foreach inst $row {
    set clock [$inst findITerm CLK]
    lappend old_nets [$clock getNet]
    $clock disconnect
    $clock connect $leaf_net
    lassign [$inst getLocation] inst_x inst_y
    set x [expr {$x + $inst_x / [llength $row]}]
    set y [expr {$y + $inst_y / [llength $row]}]
  }
  $leaf setLocation $x $y
  $leaf setPlacementStatus PLACED
  set center_x [expr {$center_x + $x}]
  set center_y [expr {$center_y + $y}]
  incr leaves
}
set center_x [expr {$center_x / $leaves}]
set center_y [expr {$center_y / $leaves}]
$branch_buffer setLocation $center_x $center_y
$branch_buffer setPlacementStatus PLACED
foreach net [lsort -unique $old_nets] {
  set loads [lsearch -all -inline [lmap iterm [$net getITerms] {$iterm isInputSignal}] 1]
  set driver [[lindex [$net getITerms] 0] getInst]
  if {[llength $loads] == 0 && [get_property [lindex [get_lib_cells */[[$driver getMaster] getName]] 0] is_buffer]} {
    set candidates [lsearch -all -inline -not -exact -index 0 $candidates $net]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
  }
}

# Join the tree early enough
set probe [lindex $adc_pins 0]
lassign [join_tree_net [$branch_buffer findITerm A] $center_x $center_y $probe $target "the ADC pin registers"] \
  joined arrival
set_dont_touch [get_cells {adc_clock_buffer adc_clock_leaf_buffer_*}]
estimate_parasitics -placement
set arrivals [lmap pin $adc_pins {clock_arrival $pin slow}]
puts [format "cts: %d ADC pin registers hang on %s through %d leaf buffers, %.3f to %.3f ns against %.3f ns before, lead %.3f ns" \
  [llength $adc_flops] [$joined getName] $leaves [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
  $adc_mean [expr {$adc_mean - [mean $arrivals]}]]

# Delay the samples
# The branch may lead the other port registers only by what the port skew limit leaves, so the ADC pin
# registers can still be clocked too late for the hold that the integration notes publish at the ADC pins.
# A delay cell ahead of each register's data input shortens that hold by its own delay, and the samples keep
# most of their setup margin.
set adc_delays 0
foreach inst $adc_flops {
  set data [$inst findITerm D]
  set sample_net [$data getNet]
  set delay [odb::dbInst_create $block [[ord::get_db] findMaster $adc_delay_cell] adc_sample_delay_$adc_delays]
  set delayed_net [odb::dbNet_create $block adc_sample_delayed_$adc_delays]
  $data disconnect
  [$delay findITerm A] connect $sample_net
  [$delay findITerm X] connect $delayed_net
  $data connect $delayed_net
  $delay setLocation {*}[$inst getLocation]
  $delay setPlacementStatus PLACED
  incr adc_delays
}
set_dont_touch [get_cells adc_sample_delay_*]
puts "cts: $adc_delays ADC samples pass a $adc_delay_cell ahead of their registers"

# Time with the tree
# The port budgets count from the registers' mean clock arrival, so the constraints are read again now
# that the tree stands, with the SRAMs' own hold margin.
read_modes

estimate_parasitics -placement
report_figures tree

# Repair setup, then hold in both modes
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# Legalize
detailed_placement
check_placement -verbose
global_connect
check_supplies

# Report the repaired tree
estimate_parasitics -placement
report_figures cts
report_clock_skew
foreach sram $srams {
  set pin [get_pins [$sram getName]/[[lindex $sram_pins($sram) 0] getName]]
  set leads {}
  foreach corner $corners {
    set row_mean [mean [lmap row $rows($sram) {clock_arrival [get_pins $row] $corner}]]
    lappend leads [expr {$row_mean - [clock_arrival $pin $corner]}]
  }
  puts [format "cts: %s leads its port rows by %.3f ns at the slow corner and %.3f ns at the fast corner" \
    [$sram getName] {*}$leads]
}

set target_pins {}
foreach end [get_fanin -to [get_ports tgt_*] -startpoints_only -flat] {
  if {[get_property $end is_register_clock]} {
    lappend target_pins $end
  }
}
set leads {}
foreach corner $corners {
  lappend leads [expr {[mean [lmap pin $target_pins {clock_arrival $pin $corner}]] \
    - [mean [lmap pin $adc_pins {clock_arrival $pin $corner}]]}]
}
puts [format "cts: the ADC pin registers lead the target stream's by %.3f ns at the slow corner and %.3f ns at the fast corner" \
  {*}$leads]

write_db $results/7_cts.odb
