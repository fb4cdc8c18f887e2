S18: sign-off of the commits after release 3.0
==============================================

``make signoff`` ran in a clean clone of commit 027854c, with an empty build
folder and an empty home folder, and took 25 minutes of wall time (1,487 s). The
commits after the release commit ff4c94d drop the placement stage's removal of
capture buffers, which the closed SRAM output nets had left with nothing to do,
run the SRAM input check's broken copy through the shared failure rule, and add
records. The run rebuilt the design from synthesis to GDS, passed the whole
sign-off run, and passed every own check, each of which also failed on its
broken input.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1170 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       5 of 5 items passed, 68 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_frame_cycles=511.53 synth_cells=44437 die_area_um2=3.1297e+06 core_area_um2=3.0746e+06
     cell_area_um2=8.25e+05 wire_length_um=2.9842e+06 power_mw=40.417 period_ns=6.667 setup_slack_ns=0.23607
     hold_slack_ns=0.050977 timed_endpoints=31306 exceptions=12 excepted_endpoints=370 max_delays_ns=6.667
   SIGNOFF PASS wetland_demux: 31 passed; not applicable: frozen, rebuilt, levels

The record check compared the figures with those that S16 recorded, and found
them all again. The final DEF and GDS have the SHA-256 digests that release run
S17 gives (``b1f33e3089a8...8c24a0`` and ``c3e690e8e587...a6cf10a``), and every
hand-off view is S17's byte for byte, so the head builds release 3.0's layout.

Own checks, with their broken inputs:

.. code-block:: text

   scan: PASS
   scan-shift-broken: failed as it must
   xcheck: PASS
   xcheck-broken: failed as it must
   check_handoff: PASS
   clock_trees: PASS, 8 tree figures and 24 SRAM leads from build/flow/final.def
   clock-trees-broken: failed as it must
   check_sram_inputs: PASS, 1694 SRAM inputs with at most one delay cell each
   check-sram-inputs-broken: failed as it must
   top_metal2: PASS, no shape on TopMetal2, so its 5 um spacing between wide parallel lines holds
   peak_table: read port R2, 24 data registers, worst setup slack 2.393 ns at u_peak_table.r2_data\[7\]$_DFF_PP0_

The figures are release 3.0's (``runs/s16_signoff_3_0.rst``). As in S16 and S17,
the density rules went unchecked, since the block carries no fill, and 485 of
the 19,844 compare points of the RTL check rest on 20,000 random cycles.
