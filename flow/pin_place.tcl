# Pin placement

# Read the macro stage unless the placement stage has sourced this file
if {![info exists placing]} {
  source [file join [file dirname [info script]] settings.tcl]
  set_thread_count $threads
  read_db $results/3_macros.odb
}
set block [ord::get_db_block]

proc snap {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc bus_bits {name width} {
  set bits {}
  for {set bit [expr {$width - 1}]} {$bit >= 0} {incr bit -1} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

proc ports_like {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] eq "SIGNAL" && [string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# Read the outline and the macros
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set notch_x [expr {$die_width / 2.0}]
set notch_y [expr {$die_height / 2.0}]
set macro_xs {}
set fifo_top 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  lappend macro_xs [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]
  if {[regexp {u_target_fifo} [$inst getName]]} {
    set fifo_top [ord::dbu_to_microns [$box yMax]]
  }
}
set macro_xs [lsort -real $macro_xs]
set bank_west [lindex $macro_xs 0]
set gap_center [expr {$notch_x + $core_margin_x}]
set gap_west 0
set gap_east $die_width
foreach x $macro_xs {
  if {$x <= $gap_center && $x > $gap_west} {
    set gap_west $x
  }
  if {$x > $gap_center && $x < $gap_east} {
    set gap_east $x
  }
}

# Fix the ADC pins on the notch's inner edges
# The correction block mirrors this order, so it is fixed here rather than left to the placer: adc_i from
# bit 9 down, then adc_q from bit 9 down, running south from the inner corner.
set y [snap [expr {$notch_y - $notch_pin_offset}] $track_pitch_y]
foreach name [concat [bus_bits adc_i 10] [bus_bits adc_q 10]] {
  place_pin -pin_name $name -layer $pin_layer_horizontal -pin_size [list $pin_length $pin_width] \
    -location [list [expr {$notch_x + $pin_length / 2.0}] $y]
  set y [expr {$y - $pin_pitch}]
}
set x [snap [expr {$notch_x - $notch_pin_offset}] $track_pitch_x]
place_pin -pin_name adc_chirp -layer $pin_layer_vertical -pin_size [list $pin_width $pin_length] \
  -location [list $x [expr {$notch_y + $pin_length / 2.0}]]

# Fix the target pins on the east edge by the FIFO's read port
set y [snap [expr {$fifo_top + $east_pin_offset}] $track_pitch_y]
foreach name [concat tgt_valid tgt_ready [lreverse [bus_bits tgt_data 32]]] {
  place_pin -pin_name $name -layer $pin_layer_horizontal -pin_size [list $pin_length $pin_width] \
    -location [list [expr {$die_width - $pin_length / 2.0}] $y]
  set y [expr {$y + $pin_pitch}]
}

# Fix the core clock at the top of the gap
place_pin -pin_name core_clk -layer $pin_layer_vertical -pin_size [list $pin_width $pin_length] \
  -location [list [snap $gap_center $track_pitch_x] [expr {$die_height - $pin_length / 2.0}]]

# Group the north pins
# The fabric side and its own scan chain enter in the northwest, west of bank 0. The core's reset, test
# controls and scan chains share the top of the gap with the core clock.
set fabric_pins [concat [ports_like s_axi_*] irq fabric_clk fabric_rst_n \
  "$scan_in_port\[$fabric_chain\]" "$scan_out_port\[$fabric_chain\]"]
set gap_pins [list core_rst_n $scan_enable test_mode]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  lappend gap_pins "$scan_in_port\[$chain\]" "$scan_out_port\[$chain\]"
}
set_io_pin_constraint -pin_names $fabric_pins -region top:$core_margin_x-[expr {$bank_west - $macro_halo}]
set_io_pin_constraint -pin_names $gap_pins -region top:$gap_west-$gap_east

# Place the north pins
# The placement stage places them again once the cells they serve have places.
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance $north_pin_spacing

if {![info exists placing]} {
  write_db $results/4_pins.odb
}
