S24: release run of release 4.1
===============================

``make signoff SIGNOFF_ARGS=--release`` ran in a clean clone of the release
commit 1f2c222 ("Release 4.1"), with an empty build folder and an empty home
folder, and took 34 minutes (2,036 s). It synthesized the RTL once, rebuilt both
levels to GDS, passed the release bars of each level with nothing open, found
every recorded figure of S23 again, and passed every own check of both levels,
each of which also failed on its broken input.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 544 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS wetland_demux: 31 passed; not applicable: frozen, rebuilt, levels
   PASS  drc          3 of 3 items passed, 550 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS wetland_demux_rect: 31 passed; not applicable: frozen, rebuilt, levels
   signoff: every level passed the sign-off command and its own checks

The command leaves the kit's extra DRC rules out of a release run of over 10,000
cells. They ran in S23 on the same layouts.

Both levels' final DEF and GDS have release 4.0's digests (run S21), and all
twelve hand-off views of each level are byte for byte S23's. A later
metal-only change of either level must start from a rebuild of this commit
whose final DEF and GDS have these digests:

=============================================  ================================================================
File                                           SHA-256
=============================================  ================================================================
``build/flow/final.def``                       b1f33e3089a824198c0d6f3633219983e8f4389be1b532a57662f9b10d8c24a0
``build/flow/final.gds``                       c3e690e8e587ae74f94ac439fdb242022a8b6e5f5fd97d57000273b25a6cf10a
``build/wetland_demux_rect/flow/final.def``    b28e44145b96bc5b0357557eec0e888db20dc0c5a141af44961f123c08d27ae4
``build/wetland_demux_rect/flow/final.gds``    0cfacbb3293ff714462a9bce83e2cbd4f772c15fa734b5ebdfc28b60982e6a9a
=============================================  ================================================================

The own checks printed S23's lines: on the L, ADC hold of 0.968 ns (slow) and
0.449 ns (fast) within the published 0.97 and 0.45 ns, 366 rows, AXI inputs at
+5.279 ns and outputs at +6.377 ns with ``fabric_clk`` at 15 ns; on the
derivative, 0.843 and 0.398 ns within 0.85 and 0.40 ns, 274 rows, +5.240 and
+6.330 ns. The hand-off check's 22 broken copies failed on each level.

``bash .ci/run`` from a fresh clone of 1f2c222 with an empty home folder, run
beside S24, passed its 12 steps in 990 s: the unit tests (108 s), the bench,
coverage, mutants and faults (397 s), and for the L and then the derivative the
placement (35 and 9 s), the proof of the placed netlist against the RTL (40 and
26 s), the early sign-off on the placed layout (36 and 29 s), the floorplan check
(8 and 9 s) and its broken copies (138 and 154 s).
