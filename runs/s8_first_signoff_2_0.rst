S8: first whole sign-off of release 2.0
=======================================

``make signoff`` ran in a clean clone of commit 416bb89, with an empty build
folder and an empty home folder: release 2.0's RTL, its outline and fences, the
spares and the ID tie group, and its goals. The layout reached GDS without a
router, antenna or wiring fault, and the sign-off command failed two checks,
so the own checks did not run.

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 153 s
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_adjacency_ram.u_sram.u_macro/A_DOUT[5] 66.1 fF (at most 64)
   PASS  goals        5 of 5 items passed, 0 s
   FAIL  record       10 of 16 items passed, 0 s
           fail power_mw: 35.154, recorded as 50.059 (within 1)
           fail synth_cells: 43614, recorded as 48033 (within 961)
   figures: bench_frame_cycles=511.53 synth_cells=43614 die_area_um2=3.1297e+06 core_area_um2=3.0746e+06
     cell_area_um2=8.2628e+05 wire_length_um=3.1105e+06 power_mw=35.154 period_ns=7.5 setup_slack_ns=0.4897
     hold_slack_ns=0.051955 timed_endpoints=31306 exceptions=12 excepted_endpoints=370 max_delays_ns=7.5
   SIGNOFF FAIL wetland_demux (not signed off): 28 passed; failed: electrical, record

The record check compares every run with the figures in ``runs/signoff.csv``,
which were still run B1's, so it fails until release 2.0's figures are recorded.
Every goal of the release passed here (43,614 cells, 35.15 mW, the new outline).

The capacitance miss is the wire from the adjacency SRAM's ``A_DOUT[5]`` to a
buffer 160 um west of its pin. The peak table's fence holds the adjacency SRAM's
capture flip-flops, and timing-driven placement had pulled several of them
towards their loads in the assignment unit and the register block and buffered
the way there, so the SRAM's pin drove the first stretch of wire alone. The
flow's own check (``final: 0 slew, capacitance and fanout violations``) read it
below the limit, because sign-off scales the extracted capacitance by 1.12 at
the slow corner.

The fix, in commit a2d5600: after the fences are removed, the buffers between an
SRAM output and its flip-flop are removed and each of the 192 capture flip-flops
is moved beside its pin, outside the halo, before repair and legalization. Run
S9 is the next whole run.

==================================  =================  =================
Figure                              S8                 B1
==================================  =================  =================
synthesized cells                   43,614             48,033
cell area after routing             826,278 um2        842,366 um2
die area                            3,129,731 um2      3,197,495 um2
setup slack, slow corner            +0.490 ns          +0.680 ns
hold slack, fast corner             +0.052 ns          +0.021 ns
power on the workload               35.15 mW           50.06 mW
==================================  =================  =================
