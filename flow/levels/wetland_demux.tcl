# Level wetland_demux, the L

# Outline
# A 1.6:1 box whose southwest quarter is the notch for the ADC correction block. The box is solved for the
# L that holds the cells and macros at the initial utilization, and the notch is blocked on every layer.
set outline L
set aspect_ratio 1.6
set notch_clearance 0.5

# North strip
# The banks, the engine's channel, the bay and the detector column fill the box's north half.
set strip_bottom_expr {$die_height / 2.0 + $core_margin_y}

# Macros south of the strip
# The adjacency SRAM sits in the east block's northeast corner, far enough below bank 3 that the assignment
# unit and the peak table fit between its pins and the peak detector, and the target FIFO in the southeast
# corner. Both face their pins north. Each entry gives the orientation and the lower left corner.
set adjacency_clearance 200
set south_macros {
  adjacency MX {$core_right - $adjacency_width} {$strip_bottom - $adjacency_clearance - $adjacency_height}
  fifo MX {$core_right - $fifo_width} {$core_bottom}
}

# ADC pins
# adc_i from bit 9 down, then adc_q from bit 9 down, run south on the notch's west-facing inner edge from
# adc_pin_offset below the inner corner, and adc_chirp stands on the south-facing edge as far west of it.
set adc_pin_edge notch
set adc_pin_offset 10

# Target pins
# They run north on the east edge from east_pin_offset above the FIFO, by its read port.
set east_pin_offset 6

# Fences of global placement
# The channelizer fills the east block by the notch, the peak detector the column east of bank 1 and the
# channel's east end, the peak table, the assignment unit and the adjacency SRAM's port rows the band
# between the detector and the adjacency SRAM's pins, and the register block and the crossing share the
# channel above the gap. The peak table's band reaches peak_table_reach west of the adjacency SRAM, and
# the channelizer keeps fence_clearance from the notch's inner edges. Each entry gives the units and the
# boxes, as lower left and upper right corners.
set peak_table_reach 350
set fence_clearance 30
set fence_edges {
  table_left {$adjacency_left - $peak_table_reach}
}
set fences {
  channelizer {u_chan_polyphase u_chan_dft8 u_coef_bank u_adc_input} {
    {{$east_left + $fence_clearance} {$core_margin_y} {$table_left - $macro_halo}
      {$strip_bottom - $macro_halo - $fence_clearance}}
    {{$table_left - $macro_halo} {$fifo_top + $macro_halo + $port_row_depth}
      {$adjacency_left - $macro_halo} {$adjacency_top + $macro_halo}}
  }
  detector {u_peak_detect} {
    {{$bank1_right + $macro_halo} {$detector_bottom} {$die_width - $core_margin_x} {$die_height - $core_margin_y}}
    {{$bank1_right - $detector_reach} {$channel_bottom} {$bank1_right + $macro_halo} {$channel_top}}
  }
  peak_table {u_peak_table u_assign_unit u_adjacency_ram} {
    {{$table_left} {$adjacency_top + $macro_halo} {$die_width - $core_margin_x} {$detector_bottom}}
  }
  registers {u_csr u_cdc_handshake} {
    {{$gap_center - $register_fence_width / 2.0} {$channel_bottom} {$gap_center + $register_fence_width / 2.0}
      {$channel_bottom + $register_fence_height}}
  }
}
