include = "signoff/wetland_demux_rect.limits.toml"
design = "design.json"

[files]
synth = "build/synth/wetland_demux.v"
def = "build/wetland_demux_rect/flow/final.def"
gds = "build/wetland_demux_rect/flow/final.gds"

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

# Spare cells
# The spares' inputs are tied low and their outputs are open, so no port of the block is constant and the
# structure check finds nothing of theirs to allow. An [[allow]] entry for them would match nothing, which
# the check refuses.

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

# Goals of the derivative
# The netlist is release 3.0's, so its cell goal is the L's. The power goal is the grade's budget, which
# the L also keeps. The die area goal is the specification's, in the included limits.
[[goal]]
figure = "synth_cells"
max = 45000

[[goal]]
figure = "power_mw"
max = 49.0

# Faults that a unit test aims at
# The bench runs the peak table at depth 3 alone, cannot place a register write on a known core cycle, and
# does not see the SRAM pins. A unit test catches each of these faults. The read response that changes while
# a read waits is caught by the bench as well, and stays here for the unit test.
[[fault]]
patch = "tests/cases/faults/read_wait_slverr.patch"
command = "bash tests/unit/control/run.sh"
says = "read response changed"

[[fault]]
patch = "tests/cases/faults/peak_lost_clear_wins.patch"
command = "bash tests/unit/control/run.sh"
says = "ERROR read 020:"

[[fault]]
patch = "tests/cases/faults/adjacency_sram_always_enabled.patch"
command = "env DEPTHS=3 bash tests/unit/backend/run.sh"
says = "adjacency SRAM enabled in"

[[fault]]
patch = "tests/cases/faults/pair_base_next_source.patch"
command = "env DEPTHS=5 bash tests/unit/backend/run.sh"
says = ": got "

# The detector's rank list is a one-cycle loop: a group that merges against the list from before the
# group ahead of it loses that group's peaks.
[[fault]]
patch = "tests/cases/faults/rank_merge_stale_list.patch"
command = "env DEPTHS=3 bash tests/unit/backend/run.sh"
says = "consecutive_groups failed"

# The adjacency SRAM's inputs must change only on clock edges, which zero-delay simulation cannot show in a
# word, so the project's monitors watch the macro's pins and the next values that its unit forms. Each fault
# puts back release 4.2's asynchronous clear, once on the SRAM's input registers and once on the candidate
# registers that form its read address, which only the second monitor sees.
[[fault]]
patch = "tests/cases/faults/adjacency_inputs_async_clear.patch"
command = "make --no-print-directory sim-monitors"
says = "u_sram.u_macro.u_input_monitor"

[[fault]]
patch = "tests/cases/faults/adjacency_candidate_async_clear.patch"
command = "make --no-print-directory sim-monitors"
says = "next address changed"
