S17: release run of release 3.0
===============================

``make signoff SIGNOFF_ARGS=--release`` ran in a clean clone of the release
commit ff4c94d, with an empty build folder and an empty home folder. It rebuilt
release 3.0 from synthesis to GDS, ran the sign-off command with the release
bars, under which nothing may be pending and the main figures are compared with
``runs/signoff.csv`` as run S16 recorded them, and ran every own check. It took
16 minutes of wall time and ended with exit 0.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 445 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  faults       5 of 5 items passed, 66 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_frame_cycles=511.53 synth_cells=44437 die_area_um2=3.1297e+06 core_area_um2=3.0746e+06
     cell_area_um2=8.25e+05 wire_length_um=2.9842e+06 power_mw=40.417 period_ns=6.667 setup_slack_ns=0.23607
     hold_slack_ns=0.050977 timed_endpoints=31306 exceptions=12 excepted_endpoints=370 max_delays_ns=6.667
   SIGNOFF PASS wetland_demux: 31 passed; not applicable: frozen, rebuilt, levels

The final DEF and the final GDS are S16's byte for byte, since the GDS now
carries no dates, and so is every hand-off view. The extra DRC rules, which a
release of this size leaves out, passed in S16 on the identical layout. Every own
check passed and failed on its broken input: the scan shift, the four-state reset
check, the hand-off views, the clock trees, the SRAM input delay cells, TopMetal2
and the peak-table report.

A later metal-only change must start from a rebuild of this commit whose final
DEF and GDS have these digests:

===================================  ================================================================
File                                 SHA-256
===================================  ================================================================
``build/flow/final.def``             b1f33e3089a824198c0d6f3633219983e8f4389be1b532a57662f9b10d8c24a0
``build/flow/final.gds``             c3e690e8e587ae74f94ac439fdb242022a8b6e5f5fd97d57000273b25a6cf10a
``build/handoff/wetland_demux.gds``  c3e690e8e587ae74f94ac439fdb242022a8b6e5f5fd97d57000273b25a6cf10a
===================================  ================================================================

``bash .ci/run`` from a fresh clone of the same commit with an empty home folder,
run beside S17, passed its 7 steps in 709 s: the unit tests (121 s), the bench,
coverage, mutants and faults (365 s), placement (32 s), the proof of the placed
netlist against the RTL (41 s), the early sign-off on the placed layout (36 s),
the floorplan check (9 s) and its eleven broken copies (104 s).
