S20: sign-off of release 4.0, both levels
==========================================

``make signoff SIGNOFF_ARGS=--record`` ran in a clean clone of commit f90a8d2,
with an empty build folder and an empty home folder, and took 58 minutes of
wall time. It synthesized the RTL once, laid out both levels from that netlist
to GDS, passed the whole sign-off run of each level, recorded their figures in
``runs/signoff.csv``, and passed every own check of each level, each of which
also failed on its broken input: the scan shift through the eight chains, the
four-state reset check, the hand-off views, the clock trees with the SRAM lead,
the delay cells ahead of the SRAM inputs, TopMetal2 and the peak-table report.
The L's hand-off check built the derivative's views first, since its broken
copies carry the other level's LEF, GDS and pin order.

.. code-block:: text

   figures: bench_frame_cycles=511.53 synth_cells=44437 die_area_um2=3.1297e+06 core_area_um2=3.0746e+06
     cell_area_um2=8.25e+05 wire_length_um=2.9842e+06 power_mw=40.417 period_ns=6.667 setup_slack_ns=0.23607
     hold_slack_ns=0.050977 timed_endpoints=31306 exceptions=12 excepted_endpoints=370 max_delays_ns=6.667
   SIGNOFF PASS wetland_demux: 30 passed; not applicable: frozen, rebuilt, levels, record
   PASS  drc          3 of 3 items passed, 1386 s
   figures: bench_frame_cycles=511.53 synth_cells=44437 die_area_um2=2.3515e+06 core_area_um2=2.3018e+06
     cell_area_um2=8.2906e+05 wire_length_um=3.2488e+06 power_mw=40.103 period_ns=6.667 setup_slack_ns=0.21738
     hold_slack_ns=0.053614 timed_endpoints=31306 exceptions=12 excepted_endpoints=370 max_delays_ns=6.667
   SIGNOFF PASS wetland_demux_rect: 30 passed; not applicable: frozen, rebuilt, levels, record
   signoff: every level passed the sign-off command and its own checks

The L's figures equal release 3.0's record (run S16), and ``runs/signoff.csv``
kept its rows for the L unchanged. Its final DEF and GDS have release 3.0's
digests, and its twelve hand-off views have S16's sizes:

===================================  ================================================================
File                                 SHA-256
===================================  ================================================================
``build/flow/final.def``             b1f33e3089a824198c0d6f3633219983e8f4389be1b532a57662f9b10d8c24a0
``build/flow/final.gds``             c3e690e8e587ae74f94ac439fdb242022a8b6e5f5fd97d57000273b25a6cf10a
===================================  ================================================================

The derivative's layout is run T3e's, and its figures equal S19's.

The L against the derivative
----------------------------

=======================================  ====================  ====================
Figure                                   L                     Derivative
=======================================  ====================  ====================
die                                      3,129,731 um2         2,351,528 um2
                                         (L of 2.347 mm2)      (box)
initial utilization                      52.2%                 51.97%
cell area after routing                  825,004 um2           829,063 um2
wire length                              2.98 m                3.25 m
setup slack, slow corner                 +0.236 ns             +0.217 ns
hold slack, fast corner                  +0.051 ns             +0.054 ns
port skew, slow corner                   0.403 ns              0.484 ns
power on the workload                    40.42 mW              40.10 mW
static drop, VDD and VSS                 0.103%, 0.103%        0.072%, 0.075%
SRAM clock lead to the first flop, slow  0.567 to 0.646 ns     0.461 to 0.625 ns
SRAM inputs with one delay cell          93                    83
ADC hold at the pins, slow corner        0.783 to 0.968 ns     0.435 to 0.843 ns
ADC hold at the pins, fast corner        0.395 to 0.449 ns     0.277 to 0.398 ns
peak table, 90% of its cells             435 x 246 um          342 x 272 um
peak-table read ports R0, R1, R2         +2.692, +2.614,       +2.538, +2.133,
                                         +2.393 ns             +2.473 ns
=======================================  ====================  ====================

The derivative's worst setup path runs inside the butterfly, from a leg's tag to
the twiddle sum (+0.217 ns), where the L's runs from the butterfly's sums to its
scaled products (+0.236 ns). Its wires are 9% longer, and its clock trees draw
0.34 mW less. The power goal is the grade's 49.0 mW, which both levels meet by about
8.6 mW (design review Y3).

Hand-off views, in bytes, each in its level's folder:

==========================  ============  ==========================  ============
L (``build/handoff``)       Size          Derivative                  Size
==========================  ============  ==========================  ============
``wetland_demux.gds``       65,811,584    ``wetland_demux_rect.gds``  66,505,306
``.lef``                    139,619       ``.lef``                    146,230
``.v``                      6,485,671     ``.v``                      6,534,271
``_func_slow.lib``          615,276       ``_func_slow.lib``          601,774
``_func_fast.lib``          627,851       ``_func_fast.lib``          612,780
``_shift_slow.lib``         611,552       ``_shift_slow.lib``         597,814
``_shift_fast.lib``         624,003       ``_shift_fast.lib``         609,118
``_slow.spef``              84,520,132    ``_slow.spef``              85,175,836
``_fast.spef``              84,520,141    ``_fast.spef``              85,175,834
``_func.sdc``               86,555        ``_func.sdc``               84,255
``_shift.sdc``              86,604        ``_shift.sdc``              84,304
``edge_pins.csv``           10,075        ``edge_pins.csv``           13,148
==========================  ============  ==========================  ============

Both whole runs included the kit's extra DRC rules. Not run here: the release
bars of ``--release``, which the release run checks at the release commit.
