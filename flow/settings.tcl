# Flow settings

# Design and run
# Every level is the same netlist, so the cell keeps the top's name, and the level picks the outline, pins
# and unit regions from its own file in flow/levels.
set design wetland_demux
set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "wetland_demux"}]
set results $::env(RESULTS_DIR)
set netlist $::env(NETLIST)
set threads 4
set sdc_func constraints/wetland_demux_func.sdc
set sdc_shift constraints/wetland_demux_shift.sdc

# Fabric clock target of synthesis and layout
# Synthesis, placement, clock trees and routing time fabric_clk at 13.25 ns, tighter than the specified
# 15 ns, as every layout since release 3.0 was built. Only fabric paths would gain from 15 ns, and every one
# of them meets 13.25 ns. Sign-off, the hand-off views and their checks time the specified 15 ns.
set layout_fabric_period 13.25

# Kit
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_masters {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set lefs [list $platform_dir/lef/sg13g2_stdcell.lef]
foreach master $sram_masters {
  lappend lefs $sram_dir/lef/$master.lef
}
set corner_suffix(slow) slow_1p08V_125C
set corner_suffix(fast) fast_1p32V_m40C
set sram_corner_suffix(slow) slow_1p08V_125C
set sram_corner_suffix(fast) fast_1p32V_m55C
foreach corner {slow fast} {
  set libs($corner) [list $platform_dir/lib/sg13g2_stdcell_$corner_suffix($corner).lib]
  foreach master $sram_masters {
    lappend libs($corner) $sram_dir/lib/${master}_$sram_corner_suffix($corner).lib
  }
}
set rc_script $platform_dir/setRC.tcl

# Floorplan
# The outline is derived from the cell area of release 3.0's netlist at its RTL freeze, before scan
# (665,408 um2), at the specification's initial utilization.
set logic_area_um2 665408
set utilization 0.52
set site CoreSite
set row_height 3.78
set site_width 0.48
set core_margin_x 7.68
set core_margin_y 7.56

# Tracks
# The platform's tracks miss the cell grid, so Metal1 to Metal5 get the site pitch across and the row
# pitch divided by nine upright.
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_pitch_x 0.48
set track_pitch_y 0.42
set top_metal_tracks {TopMetal1 1.46 2.28 TopMetal2 2.0 4.0}
set min_routing_layer Metal2
set max_routing_layer Metal5

# Macros
set macro_halo 20
set bank_gap 140

# Pins
set pin_layer_vertical Metal2
set pin_layer_horizontal Metal3
set pin_length 1.0
set pin_width 0.3
set pin_pitch 2.52
set north_pin_spacing 2.4
set north_pin_order flow/north_pins.txt
set fabric_pin_start 9.12
set core_clock_clearance 13.44
set core_clock_clearance_east 48.96

# Power grid
set rail_width 0.44
set top_strap_width 2.2
set top_strap_pitch 75.6
set top_strap_offset 13.6
set macro_strap_width 2.0
set macro_strap_pitch 20.0
set macro_strap_spacing 8.0
set macro_strap_offset 4.0

# Scan
set scan_enable scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set core_chains 7
set fabric_chain 7
set sync_first_stage first_stage
set scan_band_height 15.12

# Placement
set place_density 0.60

# Fences of global placement
# The detector's box reaches this far into the channel, and the register block's box stands on the
# channel's floor above the gap. Every fence keeps port_row_depth from an SRAM's pin edge. The level's
# file gives the boxes.
set register_fence_width 300
set register_fence_height 170
set detector_reach 150
set port_row_depth 40
set capture_reach 24
set max_placed_utilization 0.65

# Routing
# Metal2 and Metal3 are crowded by the cells' own pins, so the global router leaves more of them free.
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# Reports
set peak_table_instance u_peak_table
set read_data_register {r(\d)_data}

# Spare cells
# About one logic cell in a hundred is a spare, counted as synthesis counts logic cells (buffers, delay
# cells and ties aside). Clusters hold two cells of each kind, and their inputs share tie cells within the
# kit's fanout limit of 8.
set spare_fraction 0.01
set spare_fraction_limits {0.008 0.015}
set spare_kinds {
  inv sg13g2_inv_1
  buf sg13g2_buf_1
  nand2 sg13g2_nand2_1
  nor2 sg13g2_nor2_1
  xor2 sg13g2_xor2_1
  mux2 sg13g2_mux2_1
}
set spare_copies 2
set spare_tie sg13g2_tielo
set spare_tie_fanout 8
set spare_row_width 16
set non_logic_cells {^sg13g2_(buf|dlygate|tie|fill|decap|antenna)}

# Cells of each unit in the synthesis with the hierarchy kept (make synth-units, release 2.0's RTL)
# The flat netlist keeps unit names on flip-flops only, so the clusters are shared out by this table and
# placed over each unit's flip-flops. A unit with at least spare_unit_share of the cells must hold a
# cluster within spare_reach of its flip-flops.
set unit_cells {
  u_fft_engine 15431
  u_peak_detect 8356
  u_chan_polyphase 6193
  u_peak_table 3863
  u_chan_dft8 3833
  u_assign_unit 2448
  u_coef_bank 891
  u_csr 877
  u_fft_banks 634
  u_target_fifo 622
  u_cdc_handshake 466
  u_axi_lite_slave 201
}
set spare_unit_share 0.05
set spare_reach 50

# ID tie cells
# The 32 ties of the ID register stand as one group beside the register block's read data flops, so that
# a metal-only change can move any bit to a neighbor of the other level.
set id_ties {u_csr.u_id.g_bit*}
set id_bits 32
set id_columns 8
set id_anchor {u_csr.rsp_rdata*}
set id_box 100
set id_reach 100

# Outline, macros, pins and unit regions of the level
source [file join [file dirname [info script]] levels $level.tcl]
