S21: release run of release 4.0
===============================

``make signoff SIGNOFF_ARGS=--release`` ran in a clean clone of the release
commit 0a7dd29 ("Release 4.0"), with an empty build folder and an empty home
folder, and took 31 minutes. It synthesized the RTL once, rebuilt both levels
to GDS, passed the release bars of each level with nothing open, found every
recorded figure of S20 again, and passed every own check of both levels, each of
which also failed on its broken input.

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS wetland_demux: 31 passed; not applicable: frozen, rebuilt, levels
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS wetland_demux_rect: 31 passed; not applicable: frozen, rebuilt, levels
   signoff: every level passed the sign-off command and its own checks

The command leaves the kit's extra DRC rules out of a release run of over 10,000
cells. They ran in S20 on the same layouts.

Both levels' final DEF, GDS and twelve hand-off views are byte for byte S20's. A
later metal-only change of either level must start from a rebuild of this commit
whose final DEF and GDS have these digests:

=============================================  ================================================================
File                                           SHA-256
=============================================  ================================================================
``build/flow/final.def``                       b1f33e3089a824198c0d6f3633219983e8f4389be1b532a57662f9b10d8c24a0
``build/flow/final.gds``                       c3e690e8e587ae74f94ac439fdb242022a8b6e5f5fd97d57000273b25a6cf10a
``build/handoff/wetland_demux.gds``            c3e690e8e587ae74f94ac439fdb242022a8b6e5f5fd97d57000273b25a6cf10a
``build/wetland_demux_rect/flow/final.def``    b28e44145b96bc5b0357557eec0e888db20dc0c5a141af44961f123c08d27ae4
``build/wetland_demux_rect/flow/final.gds``    0cfacbb3293ff714462a9bce83e2cbd4f772c15fa734b5ebdfc28b60982e6a9a
``build/wetland_demux_rect/handoff/``          0cfacbb3293ff714462a9bce83e2cbd4f772c15fa734b5ebdfc28b60982e6a9a
``wetland_demux_rect.gds``
=============================================  ================================================================

The L's digests are those of release 3.0's release record (run S17), so the L of
release 4.0 is release 3.0's layout.

``bash .ci/run`` from a fresh clone of the same commit with an empty home folder,
run beside S21, passed its 12 steps in 928 s: the unit tests (104 s), the bench,
coverage, mutants and faults (350 s), and for the L and then the derivative the
placement (27 and 9 s), the proof of the placed netlist against the RTL (35 and
26 s), the early sign-off on the placed layout (38 and 30 s), the floorplan check
(9 and 8 s) and its broken copies (135 and 157 s). The derivative's placement
reused the synthesis of the L's.
