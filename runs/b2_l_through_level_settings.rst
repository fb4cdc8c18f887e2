B2: the L through the per-level settings
========================================

Release 4.0 moves the L's outline, the places of the adjacency SRAM and the
target FIFO, the ADC and target pin settings and the fence boxes out of the flow
scripts into the level's settings file (``flow/levels/wetland_demux.tcl``), so
that the derivative can use the same scripts. The L's layout must not move, so
that a later metal-only change on release 3.0 can still start from a rebuild
with the recorded digests.

Two builds were made in one empty build folder on this machine:

#. Commit 2efe786, the head after release 3.0: ``make final`` from synthesis to
   the final GDS, 73 s.
#. The work tree that became commit f8ce867, with the scripts reading the
   level's file: ``make final``, which found every stage's inputs changed and
   reran the ten stages from the floorplan on the same synthesized netlist, 58 s.

Both gave release 3.0's final DEF and GDS, byte for byte, and the placed DEF and
the power grid's DEF of the first build were equal to the second's:

===================================  ================================================================
File                                 SHA-256 of both builds
===================================  ================================================================
``build/flow/final.def``             b1f33e3089a824198c0d6f3633219983e8f4389be1b532a57662f9b10d8c24a0
``build/flow/final.gds``             c3e690e8e587ae74f94ac439fdb242022a8b6e5f5fd97d57000273b25a6cf10a
===================================  ================================================================

These are the digests of release 3.0's release record (run S17). No shared
change moved them, so the L is not signed off again for this change alone. The
later scripts of release 4.0 that the L's flow reads (the derivative's fences,
the picture and reports) were checked the same way before each landing, and the
clean-checkout sign-off runs of release 4.0 repeat the comparison.

Not checked here: this run did not sign off. The hand-off views of the L were not
compared in this run.
