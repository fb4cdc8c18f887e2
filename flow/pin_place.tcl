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
set gap_center [expr {$die_width / 2.0 + $core_margin_x}]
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

# Fix the ADC pins
# The correction block mirrors this order, so it is fixed here rather than left to the placer.
set adc_names [concat [bus_bits adc_i 10] [bus_bits adc_q 10]]
if {$adc_pin_edge eq "notch"} {
  # Run adc_i from bit 9 down, then adc_q from bit 9 down, south from the inner corner
  set notch_x [expr {$die_width / 2.0}]
  set notch_y [expr {$die_height / 2.0}]
  set y [snap [expr {$notch_y - $adc_pin_offset}] $track_pitch_y]
  foreach name $adc_names {
    place_pin -pin_name $name -layer $pin_layer_horizontal -pin_size [list $pin_length $pin_width] \
      -location [list [expr {$notch_x + $pin_length / 2.0}] $y]
    set y [expr {$y - $pin_pitch}]
  }
  set x [snap [expr {$notch_x - $adc_pin_offset}] $track_pitch_x]
  place_pin -pin_name adc_chirp -layer $pin_layer_vertical -pin_size [list $pin_width $pin_length] \
    -location [list $x [expr {$notch_y + $pin_length / 2.0}]]
} else {
  # Run adc_i from bit 9 down, adc_q from bit 9 down and adc_chirp east along the south edge, as one row
  # centred on adc_row_center
  lappend adc_names adc_chirp
  set x [snap [expr {[expr $adc_row_center] - ([llength $adc_names] - 1) * $pin_pitch / 2.0}] $track_pitch_x]
  foreach name $adc_names {
    place_pin -pin_name $name -layer $pin_layer_vertical -pin_size [list $pin_width $pin_length] \
      -location [list $x [expr {$pin_length / 2.0}]]
    set x [expr {$x + $pin_pitch}]
  }
}

# Fix the target pins on the east edge by the FIFO's read port
set y [snap [expr {$fifo_top + $east_pin_offset}] $track_pitch_y]
foreach name [concat tgt_valid tgt_ready [lreverse [bus_bits tgt_data 32]]] {
  place_pin -pin_name $name -layer $pin_layer_horizontal -pin_size [list $pin_length $pin_width] \
    -location [list [expr {$die_width - $pin_length / 2.0}] $y]
  set y [expr {$y + $pin_pitch}]
}

# Read the north pin order
# Release 1.1's order along the north edge is kept, so only the offsets follow the new outline.
set channel [open $north_pin_order]
set north_names {}
foreach line [split [read $channel] "\n"] {
  if {$line ne "" && ![string match "#*" $line]} {
    lappend north_names $line
  }
}
close $channel
set clock_index [lsearch -exact $north_names core_clk]
set first_core [lsearch -exact $north_names core_rst_n]
set north_ports [lsort [concat [ports_like s_axi_*] [ports_like scan_*] [ports_like *_clk] [ports_like *_rst_n] \
  irq test_mode]]
if {[lsort $north_names] ne $north_ports || $clock_index < 0 || $first_core < 0} {
  error "pin_place: $north_pin_order does not list the north pins"
}

# Fix the fabric pins west of bank 0
# The fabric side and its own scan chain enter in the northwest, from the west end of the edge.
set x $fabric_pin_start
foreach name [lrange $north_names 0 [expr {$first_core - 1}]] {
  place_pin -pin_name $name -layer $pin_layer_vertical -pin_size [list $pin_width $pin_length] \
    -location [list [snap $x $track_pitch_x] [expr {$die_height - $pin_length / 2.0}]]
  set x [expr {$x + $north_pin_spacing}]
}
if {$x > $bank_west - $macro_halo} {
  error "pin_place: the fabric pins reach [format %.2f $x] um, past bank 0's halo"
}

# Fix the core pins at the top of the gap
# The core clock stands over the gap's centre, and the reset, test controls and scan chains keep their
# places beside it in the north pin order.
set clock_x [snap $gap_center $track_pitch_x]
for {set index $first_core} {$index < [llength $north_names]} {incr index} {
  if {$index < $clock_index} {
    set offset [expr {-$core_clock_clearance - ($clock_index - 1 - $index) * $north_pin_spacing}]
  } elseif {$index > $clock_index} {
    set offset [expr {$core_clock_clearance_east + ($index - $clock_index - 1) * $north_pin_spacing}]
  } else {
    set offset 0.0
  }
  place_pin -pin_name [lindex $north_names $index] -layer $pin_layer_vertical \
    -pin_size [list $pin_width $pin_length] \
    -location [list [snap [expr {$clock_x + $offset}] $track_pitch_x] [expr {$die_height - $pin_length / 2.0}]]
}

if {![info exists placing]} {
  write_db $results/4_pins.odb
}
