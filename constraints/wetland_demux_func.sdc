# Wetland-DEMUX functional mode

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name core_clk -period 6.667 [get_ports core_clk]
set_clock_uncertainty -setup 0.225 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# Fabric clock
# Synthesis and layout read these constraints with fabric_clk_layout_period set to 13.25 ns, their own
# tighter target for the fabric clock. Left unset, the clock has its specified 15 ns, which sign-off and the
# hand-off views time.
set fabric_period 15.0
if {[info exists ::fabric_clk_layout_period]} {
  set fabric_period $::fabric_clk_layout_period
}
create_clock -name fabric_clk -period $fabric_period [get_ports fabric_clk]
set_clock_uncertainty -setup 0.45 [get_clocks fabric_clk]
set_clock_uncertainty -hold 0.05 [get_clocks fabric_clk]

# Test controls
# Scan enable and test mode stay low in normal operation, which closes every scan mux and clock gate
# test pin and keeps the reset synchronizers in their path.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] wetland_demux_shared.tcl]

# ADC samples
set core [at_mean_arrival core_clk]
set adc_ports [get_ports {adc_i[*] adc_q[*] adc_chirp}]
set_input_delay {*}$core -max 2.7 $adc_ports
set_input_delay {*}$core -min 0.0 $adc_ports

# Target stream
set_input_delay {*}$core -max 3.75 [get_ports tgt_ready]
set_input_delay {*}$core -min 0.0 [get_ports tgt_ready]
set_output_delay {*}$core -max 3.75 [get_ports {tgt_valid tgt_data[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {tgt_valid tgt_data[*]}]

# AXI4-Lite and interrupt
set fabric [at_mean_arrival fabric_clk]
set axi_inputs [get_ports s_axi_* -filter "direction == input"]
set axi_outputs [get_ports {s_axi_* irq} -filter "direction == output"]
set_input_delay {*}$fabric -max 6.75 $axi_inputs
set_input_delay {*}$fabric -min 0.0 $axi_inputs
set_output_delay {*}$fabric -max 6.75 $axi_outputs
set_output_delay {*}$fabric -min 0.0 $axi_outputs

# Scan ports
# Chains 0 to 6 run on the core clock and chain 7 on the fabric clock.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max 3.75 $core_scan_in
set_input_delay {*}$core -min 0.0 $core_scan_in
set_output_delay {*}$core -max 3.75 $core_scan_out
set_output_delay {*}$core -min 0.0 $core_scan_out
set_input_delay {*}$fabric -max 3.75 [get_ports {scan_in[7]}]
set_input_delay {*}$fabric -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$fabric -max 3.75 [get_ports {scan_out[7]}]
set_output_delay {*}$fabric -min 0.0 [get_ports {scan_out[7]}]

# Resets
# Both resets are asserted asynchronously and released through their own synchronizers, so they are
# bounded like the crossings rather than clocked, and removal is met by the synchronizer stages.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {core_rst_n fabric_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n fabric_rst_n}]
