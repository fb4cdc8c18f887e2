# Level wetland_demux_rect, the rectangle

# Outline
# The box is as wide as the L's, and its height is the whole number of rows that holds the cells and
# macros at the initial utilization. The L's north strip stands unchanged over a full-width south band,
# which takes the place of the L's east block, so the ADC correction blocks can sit below.
set outline rectangle
set box_width 2237.76
set strip_height 684.18

# North strip
set strip_bottom_expr {$die_height - $core_margin_y - $strip_height}

# Macros of the south band
# The target FIFO keeps the L's southeast corner, with the targets leaving on the east edge by its read
# port. The adjacency SRAM stands west of it on the south edge, two halos away, under the assignment unit
# and the peak table. Both face their pins north, into the band.
set south_macros {
  adjacency MX {$core_right - $fifo_width - 2 * $macro_halo - $adjacency_width} {$core_bottom}
  fifo MX {$core_right - $fifo_width} {$core_bottom}
}

# ADC pins
# adc_i from bit 9 down, adc_q from bit 9 down and adc_chirp run east in one row on the south edge,
# under bank 2, between the polyphase filter and the DFT stage. The row is centred between the bank
# block's west edge and the adjacency SRAM's west edge, the nearest macro edge west of the gap's centre.
set adc_pin_edge south
set adc_row_center {($bank_west + $gap_west) / 2.0}

# Target pins
set east_pin_offset 6

# Fences of global placement
# The channelizer fills the band west of the adjacency SRAM, from under the bay to the gap, where its
# output rises to the engine. The coefficient bank takes the band's northwest corner under the bay. Under
# the gap, the register block's read timing drew its read multiplexer up into the channel, and the 384
# coefficient nets then filled the gap, so its read-back now rises through the open bay. The assignment
# unit stands over the adjacency SRAM's pins and the west end of the FIFO's port rows. The peak table
# fills the column east of bank 3 under the detector and the band over the FIFO's east end, table_width
# wide, so that W0 comes down from the detector and the read ports reach west to the assignment unit.
# The detector's and the register block's boxes are the L's.
set table_width 380
set coefficient_width 350
set coefficient_height 180
set fence_edges {
  table_left {$die_width - $core_margin_x - $table_width}
}
set fences {
  channelizer {u_chan_polyphase u_chan_dft8 u_adc_input} {
    {{$core_margin_x + $coefficient_width} {$core_margin_y} {$adjacency_left - $macro_halo}
      {$strip_bottom - $macro_halo}}
    {{$core_margin_x} {$core_margin_y} {$core_margin_x + $coefficient_width}
      {$strip_bottom - $macro_halo - $coefficient_height}}
  }
  coefficients {u_coef_bank} {
    {{$core_margin_x} {$strip_bottom - $macro_halo - $coefficient_height}
      {$core_margin_x + $coefficient_width} {$strip_bottom - $macro_halo}}
  }
  detector {u_peak_detect} {
    {{$bank1_right + $macro_halo} {$detector_bottom} {$die_width - $core_margin_x} {$die_height - $core_margin_y}}
    {{$bank1_right - $detector_reach} {$channel_bottom} {$bank1_right + $macro_halo} {$channel_top}}
  }
  assignment {u_assign_unit u_adjacency_ram} {
    {{$adjacency_left} {$adjacency_top + $macro_halo} {$fifo_left} {$strip_bottom - $macro_halo}}
    {{$fifo_left} {$fifo_top + $macro_halo + $port_row_depth} {$table_left} {$strip_bottom - $macro_halo}}
  }
  peak_table {u_peak_table} {
    {{$table_left} {$fifo_top + $macro_halo + $port_row_depth} {$die_width - $core_margin_x}
      {$strip_bottom - $macro_halo}}
    {{$bank3_right + $macro_halo} {$strip_bottom - $macro_halo} {$die_width - $core_margin_x} {$detector_bottom}}
  }
  registers {u_csr u_cdc_handshake} {
    {{$gap_center - $register_fence_width / 2.0} {$channel_bottom} {$gap_center + $register_fence_width / 2.0}
      {$channel_bottom + $register_fence_height}}
  }
}
