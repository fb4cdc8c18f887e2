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
    set names [list "$scan_in_port\[$fabric_chain\]" "s_axi_awprot\[2\]"]
    set centers {}
    foreach name $names {
      set box [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
      lappend centers [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }
    foreach name $names center [lreverse $centers] {
      place_pin -pin_name $name -layer $pin_layer_vertical -pin_size [list $pin_width $pin_length] -location $center
    }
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
