include = "signoff/wetland_demux_eco1.limits.toml"
design = "eco/wetland_demux_eco1.json"

[files]
synth = "build/eco1/synth/wetland_demux.v"
def = "build/eco1/flow/final.def"
gds = "build/eco1/flow/final.gds"

# Release 1.0's final layout, which the change must keep
# The exceptions are of three kinds. The gates are release 1.0's cells that the new cones leave without a
# load, which the change removes (the netlist patch lists them). The registers are the 42 flip-flops that
# release 1.1 adds, which join the clock tree as new sinks. The clock buffers are the new leaf buffers that
# carry those sinks within the fanout limit.
[frozen]
start = "build/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "_042308_", "_042309_", "_042378_", "_042379_", "_042765_", "_042952_", "_042959_", "_042960_",
  "_042961_", "_042962_", "_042963_", "_043026_", "_043031_", "_043032_", "_043034_", "_043040_",
  "_043041_", "_043072_", "_043073_", "_043125_", "_043126_", "_043127_", "_043150_", "_043151_",
  "_043206_", "_043207_", "_043264_", "_043265_", "_043347_", "_043351_", "_043352_", "_046618_",
  "_083878_", "rebuffer11194", "rebuffer4959", "rebuffer4972", "remap10255", "remap10256", "remap10273", "remap10285",
  "remap10855", "remap10890", "remap10891", "remap10893",
  "u_csr.peak_lost*", "u_csr.status_lost*", "u_csr.irq_enable_lost*", "u_csr.lost_seen*",
  "u_peak_detect.found_count*", "u_peak_detect.done_found*", "u_peak_detect.lost_valid*",
  "u_peak_detect.lost_amount*",
  "eco1_clkbuf_*",
]
reason = "the change removes the gates that its new cones leave without a load, adds 42 flip-flops as new clock sinks, and carries them on new leaf buffers"

[[mode]]
name = "func"
sdc = ["constraints/wetland_demux_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wetland_demux_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after global placement, so the netlist gains scan muxes and the scan ports are rewired"

[[allow]]
what = "unread_input"
names = ["s_axi_awprot", "s_axi_arprot"]
reason = "the AXI protection attributes are accepted and ignored, since every register may be reached by any master"

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fabric_rst_n"]
modes = ["func"]
reason = "both resets assert asynchronously and are released by two-flop reset synchronizers, one per clock, and the core reset has a second one in the fabric domain"

[[crossing]]
scheme = "static"
from = ["core_rst_n", "fabric_rst_n"]
modes = ["shift"]
reason = "in test mode the reset synchronizers are bypassed and the tester holds both resets released while the chains shift"

# Register access handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc_handshake.request"]
reason = "the four-phase request enters the core through sync_2ff"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc_handshake.acknowledge"]
reason = "the four-phase acknowledge returns to the fabric through sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_cdc_handshake.held_write", "u_cdc_handshake.held_addr", "u_cdc_handshake.held_wdata", "u_cdc_handshake.held_wstrb"]
reason = "the access is held still from the request's rise until the acknowledge falls, and the core captures it only once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_cdc_handshake.done_resp", "u_cdc_handshake.done_rdata"]
reason = "the response is loaded before the acknowledge rises and is taken by the fabric only once the synchronized acknowledge is seen"

# Interrupt
[[crossing]]
scheme = "synchroniser"
from = ["u_csr.irq_core"]
reason = "the registered interrupt level enters the fabric through sync_2ff"

[power]
workload = "test=workload"

# Targets of the change
# Release 1.1's synthesis gives the patch 233 gates and 42 registers, 275 cells. Their 42 clock, scan-enable
# and reset pins need about 19 new leaf buffers at a fanout of 8 (7 clock, 6 scan-enable and 6 reset). The
# bound of 400 cells, the plan's upper estimate, leaves about 105 cells, 38% of the patch, for buffers on
# the new cones' long nets and for setup and hold repair.
[[goal]]
figure = "cells_added"
max = 400

# The change keeps every cell of release 1.0 in place.
[[goal]]
figure = "cells_moved"
max = 0

# The patch joins 275 new nets to 114 nets of the layout and moves 20 pins off their old nets. With the nets
# of the new buffers, the scan chain joins and the inputs of the removed gates, about 600 nets change
# their pins. The bound of 1,000 nets, under 2% of the layout's nets, leaves room for the neighbours that
# the router redraws.
[[goal]]
figure = "nets_rerouted"
max = 1000
