S7: release run of release 1.1, both levels
============================================

``make signoff SIGNOFF_ARGS=--release`` ran in a fresh clone of the commit tagged
v1.1 (5be6d47), with an empty build folder and an empty home folder. It rebuilt
release 1.0's layout and release 1.1's change from the committed files, ran the
sign-off command with the release bars on ``wetland_demux`` and then on
``wetland_demux_eco1``, and the project's own checks after each. With
``--release`` no pending row is allowed and the main figures are compared with
``runs/signoff.csv``, which S3 recorded for release 1.0 and S6 for release 1.1.
It took 37 minutes of wall time and ended with exit 0.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 677 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS wetland_demux: 30 passed; not applicable: frozen, rebuilt, levels, faults

   PASS  frozen       7 of 7 items passed, 253 s
   PASS  drc          3 of 3 items passed, 600 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_frame_cycles=511.53 synth_cells=48033 die_area_um2=3.1975e+06 core_area_um2=3.1418e+06
     cell_area_um2=8.4687e+05 wire_length_um=2.9124e+06 power_mw=50.648 period_ns=7.5 setup_slack_ns=0.23499
     hold_slack_ns=0.05229 timed_endpoints=31499 exceptions=12 excepted_endpoints=370 max_delays_ns=7.5
   SIGNOFF PASS wetland_demux_eco1: 31 passed; not applicable: rebuilt, levels, faults

Both final DEFs are the same files as S5's and S6's, byte for byte, and every
recorded figure was found again. The extra DRC rules, which a release of this
size leaves out, passed in S6 on release 1.1's identical layout and in S5 on
release 1.0's. Every own check passed at both levels and failed on its broken
input. ``make handoff`` in the same clone then found the views of both releases
built:

=================================  ============  ============
View                               Release 1.0   Release 1.1
=================================  ============  ============
``wetland_demux.gds``              65,768,638    66,282,664
``wetland_demux.lef``              133,404       133,404
``wetland_demux.v``                6,929,414     6,970,496
``wetland_demux_func_slow.lib``    611,078       611,091
``wetland_demux_func_fast.lib``    616,960       616,904
``wetland_demux_shift_slow.lib``   607,282       607,191
``wetland_demux_shift_fast.lib``   613,210       613,180
``wetland_demux_slow.spef``        85,708,263    86,826,978
``wetland_demux_fast.spef``        85,708,260    86,826,982
``wetland_demux_func.sdc``         85,635        85,635
``wetland_demux_shift.sdc``        85,684        85,684
``edge_pins.csv``                  1,142         1,142
=================================  ============  ============

The sizes are in bytes. Release 1.0's views have the sizes of S4's. The two LEFs
differ only in the antenna figures of ``scan_en``.

``bash .ci/run`` from a fresh clone of the same commit with an empty home folder
passed its 8 steps in 1,034 s.
