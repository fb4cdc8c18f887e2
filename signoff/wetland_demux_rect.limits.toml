# Wetland-DEMUX sign-off limits, from the specification, for the rectangular derivative at the 150 MHz grade
kind = "block"
kit = "ihp-sg13g2"

# planned size, corrected after trial synthesis at peak-table depth 3 (first estimate 33,000)
cells = 48000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
# crossings and reset inputs, one core period
max_delay_ns = 6.667

# clocks in functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 6.667
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = "fabric_clk"
modes = ["func"]
period_ns = 15.0
uncertainty_ns = [0.05, 0.45]

# both clocks in scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.225]

# ADC samples and chirp strobe
[[timing.port]]
name = "adc_*"
modes = ["func"]
input_ns = [0.0, 2.7]
driver = "sg13g2_buf_4"
load_ff = 10

# target stream
[[timing.port]]
name = "tgt_*"
modes = ["func"]
input_ns = [0.0, 3.75]
output_ns = [0.0, 3.75]
driver = "sg13g2_buf_4"
load_ff = 20

# AXI4-Lite control port
[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 6.75]
output_ns = [0.0, 6.75]
driver = "sg13g2_buf_4"
load_ff = 20

# other ports in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 3.75]
output_ns = [0.0, 3.75]
driver = "sg13g2_buf_4"
load_ff = 20

# every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

# throughput: eight 64-point spectra every 512 cycles
[[goal]]
figure = "bench_frame_cycles"
max = 512

# rectangle as wide as the L's box of releases 2.0 and 3.0, its height from 52% initial utilization of release 3.0's frozen cells: 2,237.76 x 1,050.84 um
[[goal]]
figure = "die_area_um2"
max = 2355000
