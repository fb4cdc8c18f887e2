S23: sign-off of release 4.1, both levels
=========================================

``make signoff SIGNOFF_ARGS=--record`` ran in a clean clone of commit dde0102,
with an empty build folder and an empty home folder, and took 60 minutes of wall
time (3,600 s). It is the first whole run with ``fabric_clk`` timed at its
specified 15 ns and with the testbench that runs it at 15.015 to 15.105 ns. It
synthesized the RTL once at the layout's 13.25 ns fabric target, laid out both
levels to GDS, passed the whole sign-off run of each level, recorded their
figures in ``runs/signoff.csv``, and passed every own check of each level, each
of which also failed on its broken input.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1481 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       5 of 5 items passed, 73 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_frame_cycles=511.53 synth_cells=44437 die_area_um2=3.1297e+06 core_area_um2=3.0746e+06
     cell_area_um2=8.25e+05 wire_length_um=2.9842e+06 power_mw=40.418 period_ns=6.667 setup_slack_ns=0.23607
     hold_slack_ns=0.050977 timed_endpoints=31306 exceptions=12 excepted_endpoints=370 max_delays_ns=6.667
   SIGNOFF PASS wetland_demux: 30 passed; not applicable: frozen, rebuilt, levels, record
   PASS  drc          3 of 3 items passed, 1373 s
   PASS  goals        4 of 4 items passed, 0 s
   figures: bench_frame_cycles=511.53 synth_cells=44437 die_area_um2=2.3515e+06 core_area_um2=2.3018e+06
     cell_area_um2=8.2906e+05 wire_length_um=3.2488e+06 power_mw=40.105 period_ns=6.667 setup_slack_ns=0.21738
     hold_slack_ns=0.053614 timed_endpoints=31306 exceptions=12 excepted_endpoints=370 max_delays_ns=6.667
   SIGNOFF PASS wetland_demux_rect: 30 passed; not applicable: frozen, rebuilt, levels, record
   signoff: every level passed the sign-off command and its own checks

Layouts
-------

Synthesis, placement, clock trees and routing read the functional constraints
with the flow setting ``layout_fabric_period`` of 13.25 ns, so the netlist (44,437
cells, the same SHA-1 as release 4.0's) and both layouts came out as release
4.0's. The final DEF and GDS of both levels have the digests of release 4.0's
release run S21, so neither level needed a fresh layout sign-off for a moved
layout, and the scan chains, the ADC pin registers' branch and every SRAM lead
are the ones handed off with release 4.0:

=============================================  ================================================================
File                                           SHA-256
=============================================  ================================================================
``build/flow/final.def``                       b1f33e3089a824198c0d6f3633219983e8f4389be1b532a57662f9b10d8c24a0
``build/flow/final.gds``                       c3e690e8e587ae74f94ac439fdb242022a8b6e5f5fd97d57000273b25a6cf10a
``build/wetland_demux_rect/flow/final.def``    b28e44145b96bc5b0357557eec0e888db20dc0c5a141af44961f123c08d27ae4
``build/wetland_demux_rect/flow/final.gds``    0cfacbb3293ff714462a9bce83e2cbd4f772c15fa734b5ebdfc28b60982e6a9a
=============================================  ================================================================

Eleven of the twelve hand-off views of each level are byte for byte those of
run S22, which rebuilt release 4.0. The Liberty views are among them, since no
arc of the models depends on the fabric period. The functional SDC of each level
differs in one line, ``create_clock -name fabric_clk -period 15.0000``, where
S22's gave 13.2500.

The fabric clock at 15 ns
-------------------------

Every timing check passed at 15 ns with the figures of release 4.0, whose worst
paths are core paths. ``make timing-fabric`` times the final layout on the slow
hand-off parasitics with the committed constraints:

.. code-block:: text

   fabric_timing: fabric_clk at 15.000 ns, slow corner, parasitics of build/handoff/wetland_demux_slow.spef
   fabric_timing: fabric_clk, every path             239 endpoints, worst slack  5.279 ns, s_axi_arvalid to u_cdc_handshake.held_addr[4]$_DFFE_PP_/D
   fabric_timing: fabric_clk, register to register   195 endpoints, worst slack 10.143 ns, u_cdc_handshake.u_ack_sync.q$_DFF_PP1_/Q to u_cdc_handshake.held_addr[4]$_DFFE_PP_/D
   fabric_timing: AXI inputs                          53 endpoints, worst slack  5.279 ns, s_axi_arvalid to u_cdc_handshake.held_addr[4]$_DFFE_PP_/D
   fabric_timing: AXI and irq outputs                 42 endpoints, worst slack  6.377 ns, u_axi_lite_slave.state[2]$_DFFE_PP0P_/Q to s_axi_wready

The derivative's lines give 5.240 ns on the AXI inputs (``s_axi_wvalid`` to
``u_cdc_handshake.held_addr[2]``), 9.230 ns from register to register and
6.330 ns on the outputs. At 13.25 ns each would be 1.75 ns less.

Power and IR at the specified clocks
------------------------------------

The workload now runs ``fabric_clk`` at 15.014 ns, which the power check
accepts against the signed-off 15 ns (design review Z1). Only the fabric side
switches less often, and it is a small part of the block:

======================  ==============  ==============  ==================  ==================
Group (mW)              L, S23          L, S20          Derivative, S23     Derivative, S20
======================  ==============  ==============  ==================  ==================
SRAMs                   6.179           6.17            6.179               6.17
clock trees             7.885           7.91            7.537               7.57
registers               18.144          18.16           18.071              18.08
logic                   8.210           8.18            8.318               8.29
total                   40.418          40.417          40.105              40.103
static IR drop, VDD     0.103%          0.103%          0.072%              0.072%
static IR drop, VSS     0.103%          0.103%          0.075%              0.075%
======================  ==============  ==============  ==================  ==================

The S20 columns are as that record gives them, to two decimals.

Testbench
---------

Coverage is release 4.0's, 99.854% of lines and 99.822% of branches (1,366 of
1,368 and 560 of 561, the missing ones the AXI slave's ``default`` state). The
mutant check catches 26 of 30 over all modules and 18 of 20 in control logic,
against 26 and 17: the bench now checks that every AXI response holds between
its valids, which catches ``core_running`` stuck at 0 in the read error branch.
The five planted faults are caught. Every run printed its periods, for example
``workload: core_clk 6.667 ns, fabric_clk 15.0150 ns``, and the power check
read the workload at 15.014 ns. The reset sweeps of ``resets +part=1`` printed:

.. code-block:: text

   resets: a write takes 10 fabric cycles, a read 10
   resets: core reset across a write hit core cycles 0 to 27 of 28
   resets: core reset across a read hit core cycles 0 to 27 of 28
   resets: fabric reset across a write hit core cycles 0 to 1, 3 to 11, 13 to 14, 16, 18 to 19, 21 to 23, 25 to 26 of 28
   resets: fabric reset across a read hit core cycles 0 to 2, 4, 6, 8 to 11, 13 to 14, 16 to 19, 21, 23 to 26 of 28
   resets: double reset across a write hit core cycles 0 to 27 of 28
   resets: double reset across a read hit core cycles 0 to 27 of 28

A scratch copy of the bench with the old half-fabric-period steps failed its own
sweep check ("missed 8 of 25 core cycles" in the simulator), so the check was
seen to fail.

Own checks
----------

.. code-block:: text

   check_handoff: lef outline is the L, 2237.76 x 1398.60 um at 1.6:1, 366 rows, notch blocked on 7 layers
   check_handoff: func slow liberty ADC hold of 0.968 ns is within the 0.97 ns that the integration notes publish
   check_handoff: func fast liberty ADC hold of 0.449 ns is within the 0.45 ns that the integration notes publish
   check_handoff: func constraints read cleanly, core_clk at 6.667 ns, fabric_clk at 15 ns, 368 port delays against leaf pins
   check_handoff: the ADC pins needing 0.05 ns more hold in the slow liberty fails as it must: func slow liberty: the ADC pins need 1.018 ns of hold, more than the 0.97 ns that the integration notes publish
   check_handoff: the abstract two rows taller fails as it must: lef outline: the box is 1406.16 um high, 368.00 rows inside the core margins, not the 366 rows of wetland_demux
   22 passed, 0 failed
   check_handoff: lef outline is the rectangle, 2237.76 x 1050.84 um, 274 rows
   check_handoff: func slow liberty ADC hold of 0.843 ns is within the 0.85 ns that the integration notes publish
   check_handoff: func fast liberty ADC hold of 0.398 ns is within the 0.40 ns that the integration notes publish

The hand-off check's 22 broken copies failed on each level, among them the two
that add 0.05 ns of hold to every ADC pin at each corner and the abstract two
rows taller. The scan shift through the eight chains (846 to 847 and 100
flops), the four-state reset check, the clock tree check, the SRAM input check
and the TopMetal2 check passed and failed on their broken inputs, as in S20.
The clock trees, SRAM leads (0.567 to 0.646 ns on the L, 0.461 to 0.625 ns on
the derivative at the slow corner), port skews (0.403 and 0.484 ns) and the
peak-table reports equal S20's.

CI
--

``bash .ci/run`` in a fresh clone of dde0102 with an empty home folder, run
beside S23 on the same machine, passed its 12 steps in 1,164 s. The function
step, which now runs the longer bench in every mutant, took 480 s against 306 s
in the last run before (CI of d512669), and the other steps were slowed by
S23's sign-off run beside them, placement of the L taking 39 s against 19 s.

Not run
-------

The release bars of ``--release``, which the release run covers. The density
rules, since neither level carries fill. 485 (L) and 486 (derivative) of the
19,844 compare points of the RTL check rest on random cycles, as before.
