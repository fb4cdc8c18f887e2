S10: release run of release 2.0
===============================

``make signoff SIGNOFF_ARGS=--release`` ran in a clean clone of the release
commit 204f61f, with an empty build folder and an empty home folder. It rebuilt
release 2.0 from synthesis to GDS, ran the sign-off command with the release
bars, under which nothing may be pending and the main figures are compared with
``runs/signoff.csv`` as run S9 recorded them, and ran every own check. It took
14 minutes of wall time and ended with exit 0.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 490 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_frame_cycles=511.53 synth_cells=43614 die_area_um2=3.1297e+06 core_area_um2=3.0746e+06
     cell_area_um2=8.1103e+05 wire_length_um=2.9077e+06 power_mw=35.453 period_ns=7.5 setup_slack_ns=0.70492
     hold_slack_ns=0.040412 timed_endpoints=31306 exceptions=12 excepted_endpoints=370 max_delays_ns=7.5
   SIGNOFF PASS wetland_demux: 30 passed; not applicable: frozen, rebuilt, levels, faults

The final DEF is S9's, byte for byte, and the GDS differs from S9's only in the
date stamps of its library and structure headers. Every recorded figure was
found again. The extra DRC rules, which a release of this size leaves out,
passed in S9 on the identical layout. Every own check passed and failed on its
broken input, and the hand-off views came out with S9's sizes:

=================================  ============
View                               Bytes
=================================  ============
``wetland_demux.gds``              62,741,238
``wetland_demux.lef``              139,625
``wetland_demux.v``                6,352,139
``wetland_demux_func_slow.lib``    615,809
``wetland_demux_func_fast.lib``    628,419
``wetland_demux_shift_slow.lib``   612,250
``wetland_demux_shift_fast.lib``   624,318
``wetland_demux_slow.spef``        82,437,876
``wetland_demux_fast.spef``        82,437,862
``wetland_demux_func.sdc``         85,359
``wetland_demux_shift.sdc``        85,408
``edge_pins.csv``                  10,075
=================================  ============

``bash .ci/run`` from a fresh clone of the same commit with an empty home folder
passed its 7 steps in 594 s: the unit tests (126 s), the bench, coverage and
mutants (297 s), placement (16 s), the proof of the placed netlist against the
RTL (24 s), the early sign-off on the placed layout (31 s), the floorplan check
(8 s) and its ten broken copies (91 s).
