S4: release run of release 1.0
===============================

``make signoff SIGNOFF_ARGS=--release`` ran in a fresh clone of commit 4fb21e6
(release 1.0), with an empty build folder and an empty home folder. With
``--release`` the sign-off command applies the release bars, allows no pending
row and compares the main figures with ``runs/signoff.csv``, which run S3
recorded. It took 12 minutes of wall time and ended with exit 0.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 452 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  mutants      2 of 2 items passed, 463 s
   PASS  lvs          11 of 11 items passed, 503 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_frame_cycles=511.53 synth_cells=47873 die_area_um2=3.1975e+06 core_area_um2=3.1418e+06
     cell_area_um2=8.413e+05 wire_length_um=2.8745e+06 power_mw=50.509 period_ns=7.5 setup_slack_ns=0.91152
     hold_slack_ns=0.051363 timed_endpoints=31289 exceptions=12 excepted_endpoints=370 max_delays_ns=7.5
   SIGNOFF PASS wetland_demux: 30 passed; not applicable: frozen, rebuilt, levels, faults

The other 25 checks passed as in S3. The final DEF is the same file as S3's, byte
for byte, and every figure equals S3's. The extra DRC rules, which a release of
this size leaves out, passed in S3 on the same layout.

The own checks passed, and each failed on its broken input as in S3. The hand-off
build gave these views in ``build/handoff/``:

=================================  ============
View                               Bytes
=================================  ============
``wetland_demux.gds``              65,768,638
``wetland_demux.lef``              133,404
``wetland_demux.v``                6,929,414
``wetland_demux_func_slow.lib``    611,078
``wetland_demux_func_fast.lib``    616,960
``wetland_demux_shift_slow.lib``   607,282
``wetland_demux_shift_fast.lib``   613,210
``wetland_demux_slow.spef``        85,708,263
``wetland_demux_fast.spef``        85,708,260
``wetland_demux_func.sdc``         85,635
``wetland_demux_shift.sdc``        85,684
``edge_pins.csv``                  1,142
=================================  ============

``bash .ci/run`` from a fresh clone of the same commit with an empty home folder
passed its 6 steps in 379 s.
