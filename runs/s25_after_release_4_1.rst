S25: sign-off of the commits after release 4.1, both levels
===========================================================

``make signoff`` ran in a clean clone of commit e701e8b, with an empty build
folder and an empty home folder, and took 59 minutes of wall time (3,533 s). The
commits after the release commit 1f2c222 add records, correct the README and
change two own checks' scripts: the hand-off check reads the ADC hold that the
integration notes publish once, instead of again for every broken copy
(d12ed00), and the testbench reads its ``+part`` setting once, beside the test
and case names (0cc8067). The run synthesized the RTL once, rebuilt both levels
to GDS, passed the whole sign-off run of each level, found every figure that S23
recorded again, and passed every own check of each level, each of which also
failed on its broken input.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1259 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       5 of 5 items passed, 71 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_frame_cycles=511.53 synth_cells=44437 die_area_um2=3.1297e+06 core_area_um2=3.0746e+06
     cell_area_um2=8.25e+05 wire_length_um=2.9842e+06 power_mw=40.418 period_ns=6.667 setup_slack_ns=0.23607
     hold_slack_ns=0.050977 timed_endpoints=31306 exceptions=12 excepted_endpoints=370 max_delays_ns=6.667
   SIGNOFF PASS wetland_demux: 31 passed; not applicable: frozen, rebuilt, levels
   PASS  drc          3 of 3 items passed, 1460 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       5 of 5 items passed, 82 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_frame_cycles=511.53 synth_cells=44437 die_area_um2=2.3515e+06 core_area_um2=2.3018e+06
     cell_area_um2=8.2906e+05 wire_length_um=3.2488e+06 power_mw=40.105 period_ns=6.667 setup_slack_ns=0.21738
     hold_slack_ns=0.053614 timed_endpoints=31306 exceptions=12 excepted_endpoints=370 max_delays_ns=6.667
   SIGNOFF PASS wetland_demux_rect: 31 passed; not applicable: frozen, rebuilt, levels
   signoff: every level passed the sign-off command and its own checks

Unlike a release run, this run checked the kit's extra DRC rules too, on both
levels. The final DEF and GDS of both levels have the digests of release runs
S21 and S24, and all twelve hand-off views of each level are byte for byte
those of S24:

=============================================  ================================================================
File                                           SHA-256
=============================================  ================================================================
``build/flow/final.def``                       b1f33e3089a824198c0d6f3633219983e8f4389be1b532a57662f9b10d8c24a0
``build/flow/final.gds``                       c3e690e8e587ae74f94ac439fdb242022a8b6e5f5fd97d57000273b25a6cf10a
``build/wetland_demux_rect/flow/final.def``    b28e44145b96bc5b0357557eec0e888db20dc0c5a141af44961f123c08d27ae4
``build/wetland_demux_rect/flow/final.gds``    0cfacbb3293ff714462a9bce83e2cbd4f772c15fa734b5ebdfc28b60982e6a9a
=============================================  ================================================================

The own checks printed S23's lines. On the L: ADC hold of 0.968 ns (slow) and
0.449 ns (fast) within the published 0.97 and 0.45 ns, 366 rows, and with
``fabric_clk`` at 15 ns, AXI inputs at +5.279 ns and outputs at +6.377 ns. On
the derivative: 0.843 and 0.398 ns within 0.85 and 0.40 ns, 274 rows, +5.240
and +6.330 ns. The hand-off check's 22 broken copies failed on each level, as
did the broken inputs of the scan shift (eight chains of 846 to 847 and 100
flops), the four-state reset check, the clock tree check, the SRAM input check
and the TopMetal2 check; 44 lines of the log read "fails as it must". The
coverage check read 99.854% of lines (1,366 of 1,368) and 99.822% of branches
(560 of 561), and the mutant check caught 26 of 30 over all and 18 of 20 in
control logic, leaving the six survivors that the design review lists, on each
level. The power figures (40.418 and 40.105 mW) and static IR drop (0.103% on
the L's rails) are S23's.
