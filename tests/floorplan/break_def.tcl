# Broken floorplan copies

source [file join [file dirname [info script]] .. .. flow settings.tcl]
read_lef $tech_lef
foreach lef $lefs {
  read_lef $lef
}
read_def $::env(IN_DEF)
set block [ord::get_db_block]
set fault $::env(FAULT)

proc plain_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

proc id_tie_cells {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $::id_ties [plain_name $inst]] && [string match sg13g2_tie* [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "break_def: [$inst getName] has no output"
}

proc first_spare {kind} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "spare_*_${kind}_0" [$inst getName]]} {
      return $inst
    }
  }
  error "break_def: no spare $kind"
}

proc pin_center {name} {
  set box [lindex [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBoxes] 0]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc put_pin {name upright center} {
  global pin_layer_vertical pin_layer_horizontal pin_width pin_length
  if {$upright} {
    place_pin -pin_name $name -layer $pin_layer_vertical -pin_size [list $pin_width $pin_length] -location $center
  } else {
    place_pin -pin_name $name -layer $pin_layer_horizontal -pin_size [list $pin_length $pin_width] -location $center
  }
}

proc swap_pins {first second upright} {
  set centers [list [pin_center $first] [pin_center $second]]
  put_pin $first $upright [lindex $centers 1]
  put_pin $second $upright [lindex $centers 0]
}

proc need_south_row {} {
  if {$::adc_pin_edge ne "south"} {
    error "break_def: $::fault needs the ADC row on the south edge, not the $::adc_pin_edge"
  }
}

proc move_by {inst dx dy} {
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + [ord::microns_to_dbu $dx]}] [expr {$y + [ord::microns_to_dbu $dy]}]
}

# Break the copy
switch $fault {
  no_spares {
    foreach inst [$block getInsts] {
      if {[string match spare_* [$inst getName]]} {
        odb::dbInst_destroy $inst
      }
    }
  }
  bare_unit {
    foreach inst [$block getInsts] {
      if {[string match spare_chan_dft8_* [$inst getName]]} {
        odb::dbInst_destroy $inst
      }
    }
  }
  wrong_kind {
    [first_spare inv] swapMaster [[ord::get_db] findMaster sg13g2_inv_2]
  }
  driven_output {
    set spare [first_spare buf]
    [output_of $spare] connect [[[first_spare nand2] findITerm A] getNet]
  }
  loose_input {
    [[first_spare nand2] findITerm A] disconnect
  }
  id_missing {
    odb::dbInst_destroy [lindex [id_tie_cells] 5]
  }
  id_floating {
    [output_of [lindex [id_tie_cells] 3]] disconnect
  }
  id_moved {
    move_by [lindex [id_tie_cells] 7] 150 0
  }
  id_group_far {
    foreach inst [id_tie_cells] {
      move_by $inst 0 -200
    }
  }
  north_order {
    # Swap the places of the first two north pins
    swap_pins "$scan_in_port\[$fabric_chain\]" "s_axi_awprot\[2\]" 1
  }
  north_shifted {
    # Move every north pin two pitches east, keeping the order
    set die_height [ord::dbu_to_microns [[$block getDieArea] yMax]]
    set north {}
    foreach bterm [$block getBTerms] {
      set bpins [$bterm getBPins]
      if {[llength $bpins] > 0 && [ord::dbu_to_microns [[lindex [[lindex $bpins 0] getBoxes] 0] yMax]] == $die_height} {
        lappend north [list [$bterm getName] {*}[pin_center [$bterm getName]]]
      }
    }
    foreach pin [lsort -real -decreasing -index 1 $north] {
      lassign $pin name x y
      put_pin $name 1 [list [expr {$x + 2 * $north_pin_spacing}] $y]
    }
  }
  target_order {
    # Swap the places of the first two target data pins
    swap_pins "tgt_data\[0\]" "tgt_data\[1\]" 0
  }
  adc_row_order {
    # Swap the last adc_i pin with the first adc_q pin in the south row
    need_south_row
    swap_pins "adc_i\[0\]" "adc_q\[9\]" 1
  }
  adc_off_edge {
    # Move adc_chirp from the end of the south row onto the west edge
    need_south_row
    put_pin adc_chirp 0 [list [expr {$pin_length / 2.0}] [expr {round(100 / $track_pitch_y) * $track_pitch_y}]]
  }
  outline_row_added {
    # Make the box one row taller than the outline setting gives
    if {$outline ne "rectangle"} {
      error "break_def: $fault needs the rectangle, not the $outline"
    }
    set die [$block getDieArea]
    $block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] \
      [expr {[$die yMax] + [ord::microns_to_dbu $row_height]}]]
  }
  adjacency_moved {
    # Lift the adjacency SRAM by ten rows
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] && [string match *u_adjacency_ram* [$inst getName]]} {
        $inst setPlacementStatus PLACED
        move_by $inst 0 [expr {10 * $row_height}]
        $inst setPlacementStatus FIRM
      }
    }
  }
  gap_unblocked {
    # Remove the soft blockage over the gap between banks 2 and 3
    set lowest ""
    foreach blockage [$block getBlockages] {
      if {[$blockage isSoft] && ($lowest eq "" || [[$blockage getBBox] yMin] < [[$lowest getBBox] yMin])} {
        set lowest $blockage
      }
    }
    odb::dbBlockage_destroy $lowest
  }
  sram_output_buffered {
    # Put a buffer between an SRAM output and its capture flip-flop
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        set output [output_of $inst]
        if {[$output getNet] ne "NULL"} {
          break
        }
      }
    }
    foreach capture [[$output getNet] getITerms] {
      if {[$capture isInputSignal]} {
        break
      }
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] broken_capture_buffer]
    set net [odb::dbNet_create $block broken_capture_net]
    [$buffer findITerm A] connect [$output getNet]
    [$buffer findITerm X] connect $net
    $capture disconnect
    $capture connect $net
    $buffer setLocation {*}[[$capture getInst] getLocation]
    $buffer setPlacementStatus PLACED
  }
  sram_input_two_delays {
    # Put two more delay cells ahead of an SRAM input
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        break
      }
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getMTerm] getSigType] eq "SIGNAL"} {
        break
      }
    }
    foreach index {0 1} {
      set delay [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dlygate4sd3_1] broken_delay_$index]
      set net [odb::dbNet_create $block broken_delay_net_$index]
      [$delay findITerm A] connect [$input getNet]
      [$delay findITerm X] connect $net
      $input disconnect
      $input connect $net
      $delay setLocation {*}[$inst getLocation]
      $delay setPlacementStatus PLACED
    }
  }
  default {
    error "break_def: unknown fault $fault"
  }
}

write_def $::env(OUT_DEF)
puts "break_def: $fault written to $::env(OUT_DEF)"
