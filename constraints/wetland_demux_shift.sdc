# Wetland-DEMUX scan shift mode

source /opt/signoff/sdc.tcl

# Shift clocks
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name fabric_clk -period 40.0 [get_ports fabric_clk]
set_clock_uncertainty -setup 0.225 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Test controls
# Shift holds scan enable and test mode high, which selects the scan inputs, opens every clock gate and
# bypasses the reset synchronizers.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# The tester keeps both resets released while the chains shift. With the synchronizers bypassed the raw
# resets reach every flip-flop, so only this mode may hold them.
set_case_analysis 1 [get_ports core_rst_n]
set_case_analysis 1 [get_ports fabric_rst_n]

source [file join [file dirname [info script]] wetland_demux_shared.tcl]

# Core clock ports
set core [at_mean_arrival core_clk]
set core_inputs [get_ports {adc_i[*] adc_q[*] adc_chirp tgt_ready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {tgt_valid tgt_data[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max 10.0 $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set_output_delay {*}$core -max 10.0 $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs

# Fabric clock ports
set fabric [at_mean_arrival fabric_clk]
set fabric_inputs [get_ports {s_axi_* scan_in[7]} -filter "direction == input"]
set fabric_outputs [get_ports {s_axi_* irq scan_out[7]} -filter "direction == output"]
set_input_delay {*}$fabric -max 10.0 $fabric_inputs
set_input_delay {*}$fabric -min 0.0 $fabric_inputs
set_output_delay {*}$fabric -max 10.0 $fabric_outputs
set_output_delay {*}$fabric -min 0.0 $fabric_outputs
