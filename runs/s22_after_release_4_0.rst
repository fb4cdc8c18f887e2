S22: sign-off of the commits after release 4.0, both levels
===========================================================

``make signoff`` ran in a clean clone of commit bf69402, with an empty build
folder and an empty home folder, and took 55 minutes of wall time (3,298 s). The
commits after the release commit 0a7dd29 add records and pictures, correct one
figure of the specification, and change two own checks' scripts: the hand-off
check reads the GDS with the layout library instead of a stream parser of its
own (325ed73), and the pin order script places the north and east edges of both
outlines through one function (84bc62c). The run synthesized the RTL once,
rebuilt both levels to GDS, passed the whole sign-off run of each level, and
passed every own check of each level, each of which also failed on its broken
input.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1235 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       5 of 5 items passed, 64 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_frame_cycles=511.53 synth_cells=44437 die_area_um2=3.1297e+06 core_area_um2=3.0746e+06
     cell_area_um2=8.25e+05 wire_length_um=2.9842e+06 power_mw=40.417 period_ns=6.667 setup_slack_ns=0.23607
     hold_slack_ns=0.050977 timed_endpoints=31306 exceptions=12 excepted_endpoints=370 max_delays_ns=6.667
   SIGNOFF PASS wetland_demux: 31 passed; not applicable: frozen, rebuilt, levels
   PASS  drc          3 of 3 items passed, 1370 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_frame_cycles=511.53 synth_cells=44437 die_area_um2=2.3515e+06 core_area_um2=2.3018e+06
     cell_area_um2=8.2906e+05 wire_length_um=3.2488e+06 power_mw=40.103 period_ns=6.667 setup_slack_ns=0.21738
     hold_slack_ns=0.053614 timed_endpoints=31306 exceptions=12 excepted_endpoints=370 max_delays_ns=6.667
   SIGNOFF PASS wetland_demux_rect: 31 passed; not applicable: frozen, rebuilt, levels
   signoff: every level passed the sign-off command and its own checks

The record check compared each level's figures with those that S20 recorded,
and found them all again. The final DEF and GDS of both levels have the SHA-256
digests that release run S21 gives, and the twelve hand-off views of each level
have S20's sizes, so the head builds release 4.0's layouts:

=============================================  ================================================================
File                                           SHA-256
=============================================  ================================================================
``build/flow/final.def``                       b1f33e3089a824198c0d6f3633219983e8f4389be1b532a57662f9b10d8c24a0
``build/flow/final.gds``                       c3e690e8e587ae74f94ac439fdb242022a8b6e5f5fd97d57000273b25a6cf10a
``build/wetland_demux_rect/flow/final.def``    b28e44145b96bc5b0357557eec0e888db20dc0c5a141af44961f123c08d27ae4
``build/wetland_demux_rect/flow/final.gds``    0cfacbb3293ff714462a9bce83e2cbd4f772c15fa734b5ebdfc28b60982e6a9a
=============================================  ================================================================

Own checks of each level, with their broken inputs (the derivative's lines):

.. code-block:: text

   scan: PASS
   xcheck: PASS
   check_handoff: 12 views of wetland_demux_rect in build/wetland_demux_rect/handoff
   check_handoff: func slow liberty ADC pins need setup -0.608 to -0.105 ns and hold 0.435 to 0.843 ns at 0.1 ns transitions
   check_handoff: func fast liberty ADC pins need setup -0.301 to -0.149 ns and hold 0.277 to 0.398 ns at 0.1 ns transitions
   check_handoff: the other level's abstract fails as it must
   check_handoff: the other level's layout fails as it must
   check_handoff: the other level's pin order fails as it must
   check_handoff: PASS
   clock_trees: PASS, 8 tree figures and 24 SRAM leads from build/wetland_demux_rect/flow/final.def
   check_sram_inputs: PASS, 1694 SRAM inputs with at most one delay cell each
   top_metal2: PASS, no shape on TopMetal2, so its 5 um spacing between wide parallel lines holds

On both levels the hand-off check's nineteen broken copies each failed, among
them the one that gives a level the other level's abstract; the scan shift, the
four-state reset check, the clock tree check, the SRAM input check and the
TopMetal2 check each failed on their broken inputs. Both whole runs included the
kit's extra DRC rules. As in S20 and S21, the density rules went unchecked,
since neither level carries fill, and 485 (L) and 486 (derivative) of the
19,844 compare points of the RTL check rest on 20,000 random cycles.

Not run here: the release bars of ``--release``, which S21 passed at the release
commit, and the record of new figures, since none changed.
