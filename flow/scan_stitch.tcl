# Scan chain stitching

set block [ord::get_db_block]
set scan_net [[$block findBTerm $scan_enable] getNet]

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Collect the scan flops behind one clock port
# The walk goes forward through buffers, inverters and clock gates and ends at flop clock pins and macros.
proc clocked_flops {port} {
  set flops {}
  set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
  array set seen {}
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {[info exists seen([$net getId])]} {
      continue
    }
    set seen([$net getId]) 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        continue
      }
      if {[$master findMTerm SCD] ne "NULL"} {
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          lappend flops $inst
        }
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $flops
}

# Order flops down the west half and back up the east half
# Both ends of a chain then lie at the north end of its area, near the scan pins, and bands of a few rows
# are swept in alternate directions so that neighbors in the chain are neighbors on the die.
proc chain_order {flops band} {
  set points {}
  foreach inst $flops {
    lappend points [list $inst {*}[center $inst]]
  }
  set points [lsort -integer -index 1 $points]
  set half [expr {[llength $points] / 2}]
  set ordered {}
  foreach side {west east} part [list [lrange $points 0 [expr {$half - 1}]] [lrange $points $half end]] {
    set keyed {}
    foreach point $part {
      lassign $point inst x y
      set row [expr {$side eq "west" ? -($y / $band) : $y / $band}]
      set sweep [expr {$row % 2 == 0 ? $x : -$x}]
      lappend keyed [list $inst $row $sweep]
    }
    foreach point [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {
      lappend ordered [lindex $point 0]
    }
  }
  return $ordered
}

# Keep a synchronizer's first stage off the chain's end
proc settle_end {chain} {
  global sync_first_stage
  set last [expr {[llength $chain] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    if {![string match *${sync_first_stage}* [[lindex $chain $index] getName]]} {
      break
    }
  }
  if {$index < 0} {
    error "scan_stitch: a chain holds only synchronizer first stages"
  }
  return [concat [lreplace $chain $index $index] [list [lindex $chain $index]]]
}

# Find the load that a tied output port reads through its buffers
proc tied_load {bterm} {
  set load $bterm
  set net [$bterm getNet]
  while {$net ne "NULL"} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] == 0} {
      return [list $load $net $inst]
    }
    if {![get_property [get_lib_cells */[[$inst getMaster] getName]] is_buffer]} {
      break
    }
    set load [lindex $inputs 0]
    set net [$load getNet]
  }
  error "scan_stitch: [$bterm getName] is not tied off through buffers"
}

# Join one chain from its scan input to its scan output
proc stitch {chain index} {
  global block scan_net scan_in_port scan_out_port
  set previous [[$block findBTerm "$scan_in_port\[$index\]"] getNet]
  set count 0
  foreach inst $chain {
    set scan_data [$inst findITerm SCD]
    if {[$scan_data getNet] ne "NULL"} {
      $scan_data disconnect
    }
    $scan_data connect $previous
    set scan_select [$inst findITerm SCE]
    if {[$scan_select getNet] ne $scan_net} {
      if {[$scan_select getNet] ne "NULL"} {
        $scan_select disconnect
      }
      $scan_select connect $scan_net
    }
    set output [$inst findITerm Q]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "scan_chain${index}_$count"]
    }
    set previous [$output getNet]
    incr count
  }

  # Rewire the scan output from its tie cell
  lassign [tied_load [$block findBTerm "$scan_out_port\[$index\]"]] load tie_net tie
  $load disconnect
  $load connect $previous
  if {[llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }
  puts "scan_stitch: chain $index holds $count flops, last [[lindex $chain end] getName]"
}

# Split the flops by clock
set core_flops [clocked_flops core_clk]
set fabric_flops [clocked_flops fabric_clk]
set scan_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
    incr scan_count
  }
}
set both [llength [lsort -unique [concat $core_flops $fabric_flops]]]
if {$both != [llength $core_flops] + [llength $fabric_flops]} {
  error "scan_stitch: some flops are reached by both clocks"
}
if {$both != $scan_count} {
  error "scan_stitch: [expr {$scan_count - $both}] scan flops are reached by neither clock"
}

# Cut the core flops into slices across the die
set band [ord::microns_to_dbu $scan_band_height]
set by_x {}
foreach inst $core_flops {
  lappend by_x [list $inst [lindex [center $inst] 0]]
}
set by_x [lsort -integer -index 1 $by_x]
set total [llength $by_x]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $total / $core_chains}]
  set last [expr {($chain + 1) * $total / $core_chains - 1}]
  set slice {}
  foreach item [lrange $by_x $first $last] {
    lappend slice [lindex $item 0]
  }
  stitch [settle_end [chain_order $slice $band]] $chain
}

# Chain the fabric flops on their own
stitch [settle_end [chain_order $fabric_flops $band]] $fabric_chain
