S11: sign-off after release 2.0
===============================

``make signoff`` ran in a clean clone of commit 3f138fc, the last commit after
the release that touched anything the build reads (a synthesis setup shared by
the flat run and the count by unit, and a comment in the sign-off
configuration), with an empty build folder and an empty home folder. It rebuilt
the block from synthesis to GDS, ran every check of the sign-off command
without the release bars, so that the kit's extra DRC rules were run too, and
ran every own check. It took 23 minutes of wall time and ended with exit 0.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 508 s
   PASS  drc          3 of 3 items passed, 1156 s
           note: density was not checked
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_frame_cycles=511.53 synth_cells=43614 die_area_um2=3.1297e+06 core_area_um2=3.0746e+06
     cell_area_um2=8.1103e+05 wire_length_um=2.9077e+06 power_mw=35.453 period_ns=7.5 setup_slack_ns=0.70492
     hold_slack_ns=0.040412 timed_endpoints=31306 exceptions=12 excepted_endpoints=370 max_delays_ns=7.5
   SIGNOFF PASS wetland_demux: 30 passed; not applicable: frozen, rebuilt, levels, faults

The final DEF is S9's and S10's, byte for byte, and every hand-off view has
S10's size. Every recorded figure was found again, and every own check passed
and failed on its broken input (scan shift through 846 to 847 flip-flops in
chains 0 to 6 and 100 in chain 7, the four-state reset check, the clock trees,
TopMetal2, the peak-table report with read ports R0 to R2 at +3.520, +3.682 and
+3.600 ns, and the hand-off views).

The seven mutants that survive the bench are the ones of S9. The run came
before the unit tests and fault entries that cover them
(``doc/design_review.rst``, Mutants that survive the bench), so its fault check
had nothing to judge.
