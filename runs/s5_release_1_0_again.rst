S5: release 1.0 signed off again after the build gained release 1.1
===================================================================

Release 1.1 brought changes to the Makefile, the hand-off rules and the own
checks: the final folder became a variable so that the same rules serve release
1.1, and ``make signoff`` now runs both levels. To show that release 1.0 is still
built and signed off unchanged, ``make signoff-release-1.0`` ran in a fresh clone
of commit 6237e4f with an empty build folder and an empty home folder. It took
31 minutes of wall time, with other work on the machine, and ended with exit 0.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1531 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_frame_cycles=511.53 synth_cells=47873 die_area_um2=3.1975e+06 core_area_um2=3.1418e+06
     cell_area_um2=8.413e+05 wire_length_um=2.8745e+06 power_mw=50.509 period_ns=7.5 setup_slack_ns=0.91152
     hold_slack_ns=0.051363 timed_endpoints=31289 exceptions=12 excepted_endpoints=370 max_delays_ns=7.5
   SIGNOFF PASS wetland_demux: 30 passed; not applicable: frozen, rebuilt, levels, faults

The final DEF is byte-identical to S4's, and the record check found every figure
of S3 again. The own checks passed: scan shift through all eight chains, the
reset check on the RTL and the synthesized netlist, the hand-off views and their
13 broken copies, the clock trees, TopMetal2 and the peak table (read port R2 at
+2.759 ns), and each own check failed on its broken input.

The same release 1.0 part of ``make signoff`` was run once more in a fresh clone of
commit 60ed33f, after the layout stages were made to name their own results
folder and the own benches to take the ID as an argument. It also gave
``SIGNOFF PASS wetland_demux: 30 passed`` with every figure of S3. That run was
stopped before its release 1.1 part, because the release 1.1 bench changed after
that commit, and S6 took that part over.
