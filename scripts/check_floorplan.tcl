# Floorplan and scan check

source [file join [file dirname [info script]] .. flow settings.tcl]
set def $::env(CHECK_DEF)
set failures 0

proc report {condition message} {
  global failures
  if {$condition} {
    puts "check_floorplan: ok   $message"
  } else {
    puts "check_floorplan: FAIL $message"
    incr failures
  }
}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

proc near {value target tolerance} {
  return [expr {abs($value - $target) <= $tolerance}]
}

# Read the placed design
read_lef $tech_lef
foreach lef $lefs {
  read_lef $lef
}
foreach lib $libs(slow) {
  read_liberty $lib
}
read_def $def
set block [ord::get_db_block]
puts "check_floorplan: reading $def"

# Read the outline
set die [$block getDieArea]
set width [um [$die xMax]]
set height [um [$die yMax]]
set half_width [expr {$width / 2.0}]
set half_height [expr {$height / 2.0}]
set core_left $core_margin_x
set core_right [expr {$width - $core_margin_x}]
set core_bottom $core_margin_y
set core_top [expr {$height - $core_margin_y}]
set die_height $height
set strip_bottom [expr $strip_bottom_expr]

proc in_notch {box} {
  global half_width half_height outline
  return [expr {$outline eq "L" && [um [$box xMin]] < $half_width && [um [$box yMin]] < $half_height \
    && [um [$box xMax]] > 0 && [um [$box yMax]] > 0}]
}

# Sum the cell and macro areas
set cell_area 0.0
set macro_area 0.0
set macros {}
set notch_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {[$master getType] eq "CORE"} {
    set cell_area [expr {$cell_area + $area}]
  }
  if {[in_notch [$inst getBBox]]} {
    incr notch_cells
  }
}

# Check the outline
report [expr {[$die xMin] == 0 && [$die yMin] == 0}] [format "die is a %.2f x %.2f um box" $width $height]
switch $outline {
  L {
    report [near [expr {$width / $height}] $aspect_ratio 0.01] [format "box is %.3f:1" [expr {$width / $height}]]
    set shape "the L"
    set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom) - $half_width * $half_height}]
  }
  rectangle {
    # Take the rows from the sizing area over the core width, as the floorplan does
    set core_width [expr {$core_right - $core_left}]
    set rows [expr {round(($logic_area_um2 + $macro_area) / $utilization / $core_width / $row_height)}]
    set core_rows [expr {($core_top - $core_bottom) / $row_height}]
    report [near $width $box_width 0.001] [format "box is %.2f um wide, the setting's %.2f um" $width $box_width]
    report [expr {abs($core_rows - $rows) < 0.001}] [format "box is %.2f um high with %.2f rows of core, %d due" \
      $height $core_rows $rows]
    set shape "the box"
    set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
  }
  default {
    report 0 "outline kind $outline is L or rectangle"
    error "check_floorplan: unknown outline $outline"
  }
}

# Check the notch is blocked on every layer
if {$outline eq "L"} {
  set notch_right [expr {$half_width - $notch_clearance}]
  set notch_top [expr {$half_height - $notch_clearance}]
  set blocked {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] <= 0 && [$box yMin] <= 0 && [near [um [$box xMax]] $notch_right 0.001] \
      && [near [um [$box yMax]] $notch_top 0.001]} {
      lappend blocked [[$box getTechLayer] getName]
    }
  }
  set open_layers {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getName] ni $blocked} {
      lappend open_layers [$layer getName]
    }
  }
  report [expr {[llength $open_layers] == 0}] "southwest quarter is obstructed on every routing layer [join $open_layers {, }]"
  set hard 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMin] <= 0 && [$box yMin] <= 0 && [um [$box xMax]] >= $notch_right \
      && [um [$box yMax]] >= $notch_top} {
      set hard 1
    }
  }
  report $hard "southwest quarter has a placement blockage"
}

# Check the utilization
set sized [expr {($logic_area_um2 + $macro_area) / $core_area}]
set placed [expr {($cell_area + $macro_area) / $core_area}]
report [near $sized $utilization 0.005] [format "outline gives %.1f%% for the sizing cell area of %.0f um2" \
  [expr {100 * $sized}] $logic_area_um2]
report [expr {$placed <= $max_placed_utilization}] [format "placed utilization over %s is %.1f%% (cells %.0f um2)" \
  $shape [expr {100 * $placed}] $cell_area]

# Check the notch is empty
if {$outline eq "L"} {
  set notch_rows 0
  foreach row [$block getRows] {
    if {[in_notch [$row getBBox]]} {
      incr notch_rows
    }
  }
  set notch_wires 0
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[in_notch $wire]} {
          incr notch_wires
        }
      }
    }
  }
  report [expr {$notch_cells + $notch_rows + $notch_wires == 0}] \
    "notch holds no cell, row or supply wire ($notch_cells, $notch_rows, $notch_wires)"
}

# Find the macros by hierarchy
proc macro {pattern} {
  global macros
  set found {}
  foreach inst $macros {
    if {[regexp $pattern [string map {\\ ""} [$inst getName]]]} {
      lappend found $inst
    }
  }
  report [expr {[llength $found] == 1}] "one macro matches $pattern"
  return [lindex $found 0]
}
set sep {[./]}
report [expr {[llength $macros] == 6}] "six macros"
for {set index 0} {$index < 4} {incr index} {
  set bank($index) [macro "u_fft_banks${sep}u_bank${index}${sep}u_macro\$"]
}
set adjacency [macro "u_adjacency_ram${sep}u_sram${sep}u_macro\$"]
set fifo [macro "u_target_fifo${sep}u_sram${sep}u_macro\$"]
if {$failures > 0} {
  error "check_floorplan: $failures checks failed before the macros could be judged"
}

proc edges {inst} {
  set box [$inst getBBox]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# Check orientations
# R0 puts an SRAM's pins on its south edge and MX on its north edge. No macro may be turned.
foreach inst [list $bank(0) $bank(1)] {
  report [expr {[$inst getOrient] eq "R0"}] "[$inst getName] is R0, pins south"
}
foreach inst [list $bank(2) $bank(3) $adjacency $fifo] {
  report [expr {[$inst getOrient] eq "MX"}] "[$inst getName] is MX, pins north"
}

# Check the bank block around the channel
lassign [edges $bank(0)] b0_left b0_bottom b0_right b0_top
lassign [edges $bank(1)] b1_left b1_bottom b1_right b1_top
lassign [edges $bank(2)] b2_left b2_bottom b2_right b2_top
lassign [edges $bank(3)] b3_left b3_bottom b3_right b3_top
report [expr {$core_top - $b0_top < $row_height && $core_top - $b1_top < $row_height}] "banks 0 and 1 against the north edge"
report [expr {[near $b2_bottom $strip_bottom 0.01] && [near $b3_bottom $strip_bottom 0.01]}] \
  [expr {$outline eq "L" ? "banks 2 and 3 on the notch's level" : "banks 2 and 3 on the strip's floor"}]
report [expr {$b0_left == $b2_left && $b1_left == $b3_left}] "bank columns aligned"
set gap [expr {$b1_left - $b0_right}]
report [near $gap $bank_gap 1.0] [format "gap between the columns is %.2f um" $gap]
report [near [expr {($b0_right + $b1_left) / 2.0}] $half_width $bank_gap] \
  [expr {$outline eq "L" ? "gap lies over the notch's inner corner" : "gap lies over the middle of the box"}]
set channel_height [expr {$b0_bottom - $b2_top - 2 * $macro_halo}]
report [expr {$channel_height >= 350}] [format "channel between the bank rows is %.0f um inside the halos" $channel_height]

# Check the macros south of the strip
lassign [edges $adjacency] a_left a_bottom a_right a_top
lassign [edges $fifo] f_left f_bottom f_right f_top
if {$outline eq "L"} {
  report [expr {$core_right - $a_right < $site_width && $a_top < $strip_bottom && $a_left < $b3_right}] \
    "adjacency SRAM in the east block's northeast corner"
  report [expr {$b3_bottom - $a_top >= $adjacency_clearance - $row_height}] \
    [format "adjacency SRAM is %.1f um below bank 3" [expr {$b3_bottom - $a_top}]]
} else {
  report [expr {[near $a_bottom $core_bottom 0.001] && $a_right <= $f_left && $a_top < $strip_bottom}] \
    [format "adjacency SRAM on the south edge west of the FIFO, %.1f um below the strip" [expr {$strip_bottom - $a_top}]]
}
report [expr {$core_right - $f_right < $site_width && $f_bottom == $core_bottom}] "target FIFO in the southeast corner"

# Check the halos
report [expr {$macro_halo >= 20}] "halo setting is $macro_halo um"
set close 0
foreach inst $macros {
  lassign [edges $inst] left bottom right top
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    lassign [edges $other] other_left other_bottom other_right other_top
    set apart_x [expr {max($other_left - $right, $left - $other_right)}]
    set apart_y [expr {max($other_bottom - $top, $bottom - $other_top)}]
    if {max($apart_x, $apart_y) < $macro_halo} {
      incr close
    }
  }
}
report [expr {$close == 0}] "macros stand at least one halo apart"
set inside 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} {
    continue
  }
  lassign [edges $inst] left bottom right top
  foreach macro $macros {
    lassign [edges $macro] macro_left macro_bottom macro_right macro_top
    if {$left < $macro_right + $macro_halo && $right > $macro_left - $macro_halo \
      && $bottom < $macro_top + $macro_halo && $top > $macro_bottom - $macro_halo} {
      incr inside
    }
  }
}
report [expr {$inside == 0}] "no cell inside a macro's halo ($inside)"
set covered_gaps 0
foreach {row_bottom row_top} [list $b0_bottom $b0_top $b2_bottom $b2_top] {
  set covered 0
  foreach blockage [$block getBlockages] {
    lassign [edges $blockage] left bottom right top
    if {[$blockage isSoft] && $left <= $b0_right + 0.01 && $right >= $b1_left - 0.01 \
      && $bottom <= $row_bottom + 0.01 && $top >= $row_top - 0.01} {
      set covered 1
    }
  }
  incr covered_gaps $covered
}
report [expr {$covered_gaps == 2}] "soft blockages over the gaps between the bank columns ($covered_gaps)"

# Check the SRAM outputs
# Every SRAM output drives flip-flop data pins alone, with no buffer, inverter or gate on the way.
set outputs 0
set captures 0
set other_loads {}
foreach inst $macros {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    incr outputs
    foreach load [[$iterm getNet] getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      if {[[$load getMTerm] getName] eq "D" && [[[$load getInst] getMaster] findMTerm CLK] ne "NULL"} {
        incr captures
      } else {
        lappend other_loads "[[$load getInst] getName]/[[$load getMTerm] getName]"
      }
    }
  }
}
report [expr {$outputs > 0 && [llength $other_loads] == 0}] \
  "$outputs SRAM outputs drive $captures flip-flop data pins and nothing else[expr {[llength $other_loads] ? \
  ", first other load [lindex $other_loads 0] of [llength $other_loads]" : ""}]"

# Sort the pins by edge
proc pin_edge {bterm} {
  global width height half_width half_height outline
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  if {[um [$box yMax]] == $height} {
    return north
  } elseif {[um [$box xMax]] == $width} {
    return east
  } elseif {$outline eq "L" && [um [$box xMin]] == $half_width && [um [$box yMax]] <= $half_height} {
    return notch_west
  } elseif {$outline eq "L" && [um [$box yMin]] == $half_height && [um [$box xMax]] <= $half_width} {
    return notch_south
  } elseif {[um [$box yMin]] == 0} {
    return south
  } elseif {[um [$box xMin]] == 0} {
    return west
  }
  return elsewhere
}

proc pin_box {name} {
  set bpin [lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0]
  set box [lindex [$bpin getBoxes] 0]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc snap {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

# Check the pin sides
if {$adc_pin_edge ni {notch south}} {
  report 0 "ADC pin edge $adc_pin_edge is notch or south"
}
set misplaced {}
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set name [$bterm getName]
  if {[llength [$bterm getBPins]] == 0} {
    lappend unplaced $name
    continue
  }
  set edge [pin_edge $bterm]
  lassign [pin_box $name] left bottom right top
  if {[string match adc_\[iq\]* $name] && $adc_pin_edge eq "notch"} {
    set good [expr {$edge eq "notch_west" && $half_height - $bottom <= 100}]
  } elseif {$name eq "adc_chirp" && $adc_pin_edge eq "notch"} {
    set good [expr {$edge eq "notch_south" && $half_width - $left <= 100}]
  } elseif {[string match adc_* $name]} {
    set good [expr {$edge eq $adc_pin_edge}]
  } elseif {[string match tgt_* $name]} {
    set good [expr {$edge eq "east" && $bottom >= $f_top && $top <= $f_top + 150}]
  } elseif {$name eq "core_clk"} {
    set good [expr {$edge eq "north" && $left >= $b0_right && $right <= $b1_left}]
  } elseif {[string match s_axi_* $name] || $name in {fabric_clk fabric_rst_n irq}} {
    set good [expr {$edge eq "north" && $right <= $b0_left}]
  } else {
    set good [expr {$edge eq "north"}]
  }
  if {!$good} {
    lappend misplaced "$name ($edge)"
  }
}
report [expr {[llength $unplaced] == 0}] "every signal port has a pin ([llength $unplaced] without)"
report [expr {[llength $misplaced] == 0}] "every pin on its edge and stretch [lrange $misplaced 0 2]"

# Check the ADC pin order
set order {}
foreach bus {adc_i adc_q} {
  for {set bit 9} {$bit >= 0} {incr bit -1} {
    lappend order "$bus\[$bit\]"
  }
}
if {$adc_pin_edge eq "notch"} {
  set descending 1
  set previous $half_height
  foreach name $order {
    set y [lindex [pin_box $name] 1]
    set descending [expr {$descending && $y < $previous}]
    set previous $y
  }
  report $descending "ADC pins run south from the corner as adc_i\[9:0\], adc_q\[9:0\]"
} else {
  # Take the row as unbroken only where each pin stands one pin pitch east of the one before
  lappend order adc_chirp
  set row {}
  foreach name $order {
    lassign [pin_box $name] left bottom right top
    lappend row [expr {($left + $right) / 2.0}]
  }
  set breaks {}
  foreach name [lrange $order 1 end] x [lrange $row 1 end] previous [lrange $row 0 end-1] {
    if {![near [expr {$x - $previous}] $pin_pitch 0.001]} {
      lappend breaks $name
    }
  }
  report [expr {[llength $breaks] == 0}] [format "ADC pins run east in one row at %.2f um as adc_i\[9:0\], adc_q\[9:0\],\
    adc_chirp from %.2f to %.2f um %s" $pin_pitch [lindex $row 0] [lindex $row end] [join [lrange $breaks 0 2] {, }]]
}

# Check the target pin order
set order [list tgt_valid tgt_ready]
for {set bit 0} {$bit < 32} {incr bit} {
  lappend order "tgt_data\[$bit\]"
}
set ascending 1
set previous -inf
foreach name $order {
  set y [lindex [pin_box $name] 1]
  set ascending [expr {$ascending && $y > $previous}]
  set previous $y
}
report $ascending "target pins run north as tgt_valid, tgt_ready, tgt_data\[0:31\]"

# Check the north pin order
# Release 1.1's order along the north edge is kept, west to east.
set channel [open $north_pin_order]
set expected {}
foreach line [split [read $channel] "\n"] {
  if {$line ne "" && ![string match "#*" $line]} {
    lappend expected $line
  }
}
close $channel
set north_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" && [llength [$bterm getBPins]] > 0 && [pin_edge $bterm] eq "north"} {
    lappend north_pins [list [$bterm getName] [lindex [pin_box [$bterm getName]] 0]]
  }
}
set order [lmap pin [lsort -real -index 1 $north_pins] {lindex $pin 0}]
report [expr {$order eq $expected}] "north pins stand in release 1.1's order ([llength $order] pins)"

# Check the north pin offsets
# The offsets follow from the settings alone, as the pin script derives them: the fabric side from
# fabric_pin_start, the core side around core_clk over the middle of the box. A box as wide as the L's
# therefore keeps the L's offsets.
set clock_index [lsearch -exact $expected core_clk]
set first_core [lsearch -exact $expected core_rst_n]
set clock_x [snap [expr {$width / 2.0 + $core_margin_x}] $track_pitch_x]
set moved {}
for {set index 0} {$index < [llength $expected]} {incr index} {
  if {$index < $first_core} {
    set x [snap [expr {$fabric_pin_start + $index * $north_pin_spacing}] $track_pitch_x]
  } elseif {$index < $clock_index} {
    set x [snap [expr {$clock_x - $core_clock_clearance - ($clock_index - 1 - $index) * $north_pin_spacing}] \
      $track_pitch_x]
  } elseif {$index > $clock_index} {
    set x [snap [expr {$clock_x + $core_clock_clearance_east + ($index - $clock_index - 1) * $north_pin_spacing}] \
      $track_pitch_x]
  } else {
    set x $clock_x
  }
  set name [lindex $expected $index]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
    lappend moved "$name missing"
    continue
  }
  lassign [pin_box $name] left bottom right top
  if {![near [expr {($left + $right) / 2.0}] $x 0.001]} {
    lappend moved [format "%s at %.2f for %.2f" $name [expr {($left + $right) / 2.0}] $x]
  }
}
report [expr {$first_core > 0 && $clock_index > $first_core && [llength $moved] == 0}] \
  [format "north pins at the L's offsets, fabric side %.2f to %.2f um, core_clk %.2f um (%d off) %s" \
    [snap $fabric_pin_start $track_pitch_x] \
    [snap [expr {$fabric_pin_start + ($first_core - 1) * $north_pin_spacing}] $track_pitch_x] \
    $clock_x [llength $moved] [join [lrange $moved 0 2] {, }]]

# Walk a net forward through buffers and inverter pairs
# Repair builds fanout trees from either, so a load is taken only where the inverters along its way
# cancel, and a scan pin or port reached inverted is counted apart.
set inverted_loads 0
proc loads {net} {
  global inverted_loads
  set found {}
  set nets [list $net 0]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net parity]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        if {$parity} {
          incr inverted_loads
        } else {
          lappend found $bterm
        }
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set kind plain
      if {![[$inst getMaster] isBlock]} {
        set cell [get_lib_cells */[[$inst getMaster] getName]]
        if {[get_property $cell is_buffer]} {
          set kind buffer
        } elseif {[get_property $cell is_inverter]} {
          set kind inverter
        }
      }
      if {$kind eq "plain"} {
        if {$parity && [[$iterm getMTerm] getName] in {SCD SCE}} {
          incr inverted_loads
        } elseif {!$parity} {
          lappend found $iterm
        }
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet] [expr {$kind eq "inverter" ? !$parity : $parity}]
        }
      }
    }
  }
  return $found
}

# Walk a clock pin back to its port
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} {
      set next [$inst findITerm A]
    }
    if {$next eq "NULL"} {
      break
    }
    set net [$next getNet]
  }
  return none
}

# Check every flop is a scan flop
set flops {}
set plain 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm CLK] ne "NULL" && [$master findMTerm D] ne "NULL"} {
    if {[$master findMTerm SCD] eq "NULL"} {
      incr plain
    } else {
      lappend flops $inst
    }
  }
}
report [expr {$plain == 0}] "every flop is a scan flop ([llength $flops] scan, $plain plain)"

# Trace the chains
array set chained {}
set scan_source [[$block findBTerm $scan_enable] getNet]
set scan_loads {}
foreach load [loads $scan_source] {
  lappend scan_loads $load
}
for {set chain 0} {$chain <= $fabric_chain} {incr chain} {
  set clock [expr {$chain == $fabric_chain ? "fabric_clk" : "core_clk"}]
  set net [[$block findBTerm "$scan_in_port\[$chain\]"] getNet]
  set out [$block findBTerm "$scan_out_port\[$chain\]"]
  set length 0
  set clocks {}
  set last ""
  set ended 0
  while {$length <= [llength $flops]} {
    set next {}
    foreach load [loads $net] {
      if {$load eq $out} {
        set ended 1
      } elseif {[string match *dbITerm $load] && [[$load getMTerm] getName] eq "SCD"} {
        lappend next [$load getInst]
      }
    }
    if {$ended || [llength $next] != 1} {
      break
    }
    set inst [lindex $next 0]
    if {[info exists chained([$inst getId])]} {
      break
    }
    set chained([$inst getId]) $chain
    lappend clocks [clock_source [$inst findITerm CLK]]
    set last [$inst getName]
    set net [[$inst findITerm Q] getNet]
    incr length
  }
  report [expr {$ended && $length > 0}] "chain $chain runs from $scan_in_port\[$chain\] to $scan_out_port\[$chain\] through $length flops"
  report [expr {[lsort -unique $clocks] eq $clock}] "chain $chain is clocked by $clock alone"
  report [expr {![string match *${sync_first_stage}* $last]}] "chain $chain does not end on a synchronizer's first stage"
}
report [expr {[array size chained] == [llength $flops]}] "every scan flop is on a chain ([array size chained] of [llength $flops])"
set selected 0
foreach load $scan_loads {
  if {[string match *dbITerm $load] && [[$load getMTerm] getName] eq "SCE" \
    && [[[$load getInst] getMaster] findMTerm SCD] ne "NULL"} {
    incr selected
  }
}
report [expr {$selected == [llength $flops]}] "$scan_enable reaches every scan select ($selected)"
report [expr {$inverted_loads == 0}] "no chain or scan enable load is reached inverted ($inverted_loads)"

# Check the layers
report [expr {$max_routing_layer eq "Metal5" && $min_routing_layer eq "Metal2"}] \
  "signals route on $min_routing_layer to $max_routing_layer"
set layers {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        lappend layers [[$wire getTechLayer] getName]
      }
    }
  }
}
set layers [lsort -unique $layers]
report [expr {"TopMetal2" ni $layers}] "grid stays off TopMetal2 ([join $layers {, }])"
set channel [open $def]
set def_text [read $channel]
close $channel
set signal_layers_used {}
set nets_start [string first "\nNETS " $def_text]
set nets_end [string first "\nEND NETS" $def_text]
if {$nets_start >= 0 && $nets_end > $nets_start} {
  set nets_text [string range $def_text $nets_start $nets_end]
  foreach {match layer} [regexp -all -inline {(?:ROUTED|NEW) +([A-Za-z0-9]+)} $nets_text] {
    lappend signal_layers_used $layer
  }
}
set signal_layers_used [lsort -unique $signal_layers_used]
set high [lsearch -all -inline -regexp $signal_layers_used {^(TopMetal\d|Metal1)$}]
report [expr {[llength $high] == 0}] "signal wires stay on Metal2 to Metal5 ([llength $signal_layers_used] layers used)"
set supply_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend supply_pins [[$box getTechLayer] getName]
      }
    }
  }
}
report [expr {[lsort -unique $supply_pins] eq "TopMetal1"}] "supply pins are on TopMetal1"

# Sort the spares, flip-flops and ID ties
set spare_masters [dict values $spare_kinds]
set spares {}
set spare_clusters {}
set logic_cells 0
set id_tie_cells {}
set anchor_x {}
set anchor_y {}
foreach unit [dict keys $unit_cells] {
  set unit_flop_points($unit) {}
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [string map {\\ ""} [$inst getName]]
  lassign [edges $inst] left bottom right top
  set center [list [expr {($left + $right) / 2.0}] [expr {($bottom + $top) / 2.0}]]
  if {[regexp {^spare_(.+)_(\d+)_([a-z0-9]+)_(\d+)$} $name -> unit cluster kind copy]} {
    if {$kind ne "tie"} {
      lappend spares $inst
      dict lappend spare_clusters "u_$unit $cluster" $center
    }
    continue
  }
  if {[$master getType] eq "CORE" && ![regexp $non_logic_cells [$master getName]]} {
    incr logic_cells
  }
  if {[string match $id_ties $name] && [string match sg13g2_tie* [$master getName]]} {
    lappend id_tie_cells $inst
  }
  if {[$master findMTerm CLK] ne "NULL" && [$master findMTerm Q] ne "NULL"} {
    if {[regexp {^(u_[a-z0-9_]+)\.} $name -> unit] && [info exists unit_flop_points($unit)]} {
      lappend unit_flop_points($unit) $center
    }
    if {[string match $id_anchor $name]} {
      lappend anchor_x [lindex $center 0]
      lappend anchor_y [lindex $center 1]
    }
  }
}

# Check the spare count and kinds
lassign $spare_fraction_limits fewest most
set fraction [expr {$logic_cells > 0 ? double([llength $spares]) / $logic_cells : 0.0}]
report [expr {$fraction >= $fewest && $fraction <= $most}] \
  [format "%d spare cells in %d clusters are %.2f%% of %d logic cells" [llength $spares] [dict size $spare_clusters] \
    [expr {100 * $fraction}] $logic_cells]
set other_kinds {}
foreach inst $spares {
  if {[[$inst getMaster] getName] ni $spare_masters} {
    lappend other_kinds [$inst getName]
  }
}
report [expr {[llength $other_kinds] == 0}] \
  "every spare is of a planned kind ([join [dict keys $spare_kinds] {, }]) [join [lrange $other_kinds 0 2]]"

# Check the spare pins
# An output counts as open where it has no net or is alone on its net. An input must hang on a tie cell
# that feeds at most spare_tie_fanout pins.
set driven {}
set loose {}
foreach inst $spares {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin "[$inst getName]/[[$iterm getMTerm] getName]"
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend driven $pin
      }
    } elseif {[$iterm isInputSignal]} {
      set tied 0
      set fanout [expr {$net eq "NULL" ? 0 : [llength [$net getITerms]] - 1}]
      if {$net ne "NULL" && [llength [$net getBTerms]] == 0 && $fanout <= $spare_tie_fanout} {
        foreach other [$net getITerms] {
          if {[$other isOutputSignal] && [string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} {
            set tied 1
          }
        }
      }
      if {!$tied} {
        lappend loose $pin
      }
    }
  }
}
report [expr {[llength $driven] == 0}] \
  "every spare output is open ([llength $driven] connected) [join [lrange $driven 0 2]]"
report [expr {[llength $loose] == 0}] \
  "every spare input is tied, at most $spare_tie_fanout to a tie ([llength $loose] not) [join [lrange $loose 0 2]]"

# Check the clusters over the units
# Each cluster's center is measured to the nearest flip-flop of its unit.
set table_cells [tcl::mathop::+ {*}[dict values $unit_cells]]
set covered {}
foreach key [lsort -dictionary [dict keys $spare_clusters]] {
  set points [dict get $spare_clusters $key]
  lassign $key unit cluster
  set cluster_x 0.0
  set cluster_y 0.0
  foreach point $points {
    set cluster_x [expr {$cluster_x + [lindex $point 0] / [llength $points]}]
    set cluster_y [expr {$cluster_y + [lindex $point 1] / [llength $points]}]
  }
  set nearest inf
  if {[info exists unit_flop_points($unit)]} {
    foreach point $unit_flop_points($unit) {
      set nearest [expr {min($nearest, hypot([lindex $point 0] - $cluster_x, [lindex $point 1] - $cluster_y))}]
    }
  }
  if {$nearest <= $spare_reach} {
    dict incr covered $unit
  }
  puts [format "check_floorplan: cluster %s %d at (%.1f, %.1f) um, %d cells, %.1f um from a flip-flop of its unit" \
    $unit $cluster $cluster_x $cluster_y [llength $points] $nearest]
}
set bare {}
dict for {unit cells} $unit_cells {
  if {double($cells) / $table_cells >= $spare_unit_share && ![dict exists $covered $unit]} {
    lappend bare $unit
  }
}
set percent [expr {round(100 * $spare_unit_share)}]
report [expr {[llength $bare] == 0}] \
  "every unit of $percent% of the cells or more has a cluster within $spare_reach um of its flip-flops [join $bare]"

# Check the ID tie cells
report [expr {[llength $id_tie_cells] == $id_bits}] \
  "[llength $id_tie_cells] ID tie cells match $id_ties, $id_bits due"
set floating {}
set tie_x {}
set tie_y {}
foreach inst $id_tie_cells {
  lassign [edges $inst] left bottom right top
  lappend tie_x $left $right
  lappend tie_y $bottom $top
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && ($net eq "NULL" || [llength [$net getITerms]] < 2)} {
      lappend floating [$inst getName]
    }
  }
}
report [expr {[llength $id_tie_cells] > 0 && [llength $floating] == 0}] \
  "every ID tie drives its bit [join [lrange $floating 0 2]]"
if {[llength $id_tie_cells] > 0 && [llength $anchor_x] > 0} {
  set group_width [expr {[tcl::mathfunc::max {*}$tie_x] - [tcl::mathfunc::min {*}$tie_x]}]
  set group_height [expr {[tcl::mathfunc::max {*}$tie_y] - [tcl::mathfunc::min {*}$tie_y]}]
  set group_x [expr {([tcl::mathfunc::max {*}$tie_x] + [tcl::mathfunc::min {*}$tie_x]) / 2}]
  set group_y [expr {([tcl::mathfunc::max {*}$tie_y] + [tcl::mathfunc::min {*}$tie_y]) / 2}]
  set register_x [expr {[tcl::mathop::+ {*}$anchor_x] / [llength $anchor_x]}]
  set register_y [expr {[tcl::mathop::+ {*}$anchor_y] / [llength $anchor_y]}]
  set apart [expr {hypot($group_x - $register_x, $group_y - $register_y)}]
  report [expr {$group_width <= $id_box && $group_height <= $id_box}] \
    [format "ID ties stand in a %.1f x %.1f um box at (%.1f, %.1f) um" $group_width $group_height $group_x $group_y]
  report [expr {$apart <= $id_reach}] [format "ID ties are %.1f um from the centroid of %d read data flops" $apart \
    [llength $anchor_x]]
} else {
  report 0 "ID ties ([llength $id_tie_cells]) and read data flops ([llength $anchor_x]) are there to be measured"
}

if {$failures > 0} {
  error "check_floorplan: $failures checks failed"
}
puts "check_floorplan: all checks passed"
