# Synthesis libraries, rules, sources and constraints

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

# Read slow-corner libraries, macros last
# The cells are timed from the layout platform's Liberty, the revision that placement, routing and
# sign-off read, so that synthesis aims at the same delays.
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef

# Keep cells of later steps out
# Scan flops are swapped in after the floorplan, hold delay cells come from layout repair, and the
# design has no latch or three-state bus.
set_dont_use {sg13g2_sdf* sg13g2_dl* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_sighold}

# Keep every register of the RTL
# Sign-off pairs registers by name from reset on, so constant and duplicate registers must stay.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Keep every module for the count by unit
if {[info exists keep_units] && $keep_units} {
  set_keep_hierarchy -all
}

# Read the design
# Bits of unpacked arrays are named over the whole array, as the sign-off command's reader names them, so
# that its register-by-register comparison with the RTL finds every partner.
set_reset_inputs {core_rst_n fabric_rst_n}
read_rtl -top wetland_demux -arrays bits $sources
set_thread_count 4

# Time the fabric clock at the layout's target
# The functional constraints give fabric_clk its specified period unless fabric_clk_layout_period is set.
# The netlist is built for the flow's own target, which the flow settings hold as layout_fabric_period.
set channel [open flow/settings.tcl]
set found [regexp -line {^set layout_fabric_period (\S+)$} [read $channel] -> fabric_clk_layout_period]
close $channel
if {!$found} {
  error "synthesis: the flow settings give no layout_fabric_period"
}
read_sdc -read_dir /opt/signoff constraints/wetland_demux_func.sdc

# Leave room for the scan flops
# Every flop becomes a scan flop after the floorplan, and its mux costs about 0.18 ns on each path at the
# slow corner, so synthesis aims that much earlier on both clocks.
set_clock_uncertainty -setup [expr {0.225 + 0.18}] [get_clocks core_clk]
set_clock_uncertainty -setup [expr {0.45 + 0.18}] [get_clocks fabric_clk]
