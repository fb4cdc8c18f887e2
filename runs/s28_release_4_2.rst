S28: release run of release 4.2
===============================

``make signoff SIGNOFF_ARGS=--release`` ran in a clean clone of the release
commit 721adcc ("Release 4.2"), with an empty build folder and an empty home
folder, and took 40 minutes (2,420 s). It synthesized the RTL once, rebuilt both
levels to GDS, passed the release bars of each level with nothing open, found
every recorded figure of S27 again, passed every own check of both levels and
its broken input, the delivered netlists' proofs among them, and ran the mutant
proofs once.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 484 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS wetland_demux: 31 passed; not applicable: frozen, rebuilt, levels
   equivalence-final: proved, 2144 compare points in 58 s
   equivalence-final-broken: counterexample as it must, in 53 s: u_adjacency_ram.u_sram.u_macro.A_DIN[3] differs after 23 frames of the trace
   equivalence-final-broken: counterexample as it must, in 43 s: s_axi_rresp[1] differs after 14 frames of the trace
   PASS  drc          3 of 3 items passed, 465 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS wetland_demux_rect: 31 passed; not applicable: frozen, rebuilt, levels
   equivalence-final: proved, 2144 compare points in 56 s
   equivalence-final-broken: counterexample as it must, in 48 s: u_adjacency_ram.u_sram.u_macro.A_DIN[3] differs after 23 frames of the trace
   equivalence-final-broken: counterexample as it must, in 49 s: s_axi_awready differs after 6 frames of the trace
   prove: 8 of 8 cases as expected in 198 s
   signoff: every level passed the sign-off command and its own checks, and every mutant proof held

The command leaves the kit's extra DRC rules out of a release run of over 10,000
cells. They ran in S27 on the same layouts.

Both levels' final DEF and GDS have release 4.0's digests (run S21), the hand-off
netlists have S27's digests, and all twelve hand-off views of each level are
byte for byte those of S24 and S27. A later metal-only change of either level
must start from a rebuild of this commit whose final DEF and GDS have these
digests:

=========================================================  ================================================================
File                                                       SHA-256
=========================================================  ================================================================
``build/flow/final.def``                                   b1f33e3089a824198c0d6f3633219983e8f4389be1b532a57662f9b10d8c24a0
``build/flow/final.gds``                                   c3e690e8e587ae74f94ac439fdb242022a8b6e5f5fd97d57000273b25a6cf10a
``build/handoff/wetland_demux.v``                          20b7fc2295e4de84c2a27b15f7ce3c08a8b04f4b07f0756af5f404cdf1bf265f
``build/wetland_demux_rect/flow/final.def``                b28e44145b96bc5b0357557eec0e888db20dc0c5a141af44961f123c08d27ae4
``build/wetland_demux_rect/flow/final.gds``                0cfacbb3293ff714462a9bce83e2cbd4f772c15fa734b5ebdfc28b60982e6a9a
``build/wetland_demux_rect/handoff/wetland_demux_rect.v``  0ca5aafcca418c8d048f80df189d24df8db1e71126e005e7fed8ce4d2d54ddc0
=========================================================  ================================================================

The mutant proofs gave S27's verdicts at the same depths: the request stage
(depth 12, 2 s), ``held_word`` (depth 28, 66 s), the next-candidate gate (depth
28, 80 s) and ``read_done`` (depth 20, 6 s) proved, and each counterexample case
failed at S27's step. The own checks printed S27's lines, and 44 lines of the log
read "fails as it must" and 18 "failed as it must". The equivalence checker ran
faster than in S27 (56 to 58 s against 97 to 110 s), because less else was
running beside it.

After the release commit, 943158a merged the two copies of the assignment
unit's miter into one file with a define for the mutated register. The four
cases of those two proofs gave the same verdicts at the same steps (256 s,
outside a sign-off run). No other commit after the release changes anything
but documents.
