S29: sign-off of the commits after release 4.2, both levels
===========================================================

``make signoff`` ran in a clean clone of commit 5d8b3a0, with an empty build
folder and an empty home folder, and took 64 minutes of wall time (3,862 s). The
commits after the release commit 721adcc add records and README lines, and one
changes a proof: 943158a shares one miter of the assignment unit between the
``held_word`` and next-candidate gate proofs, with the mutated register chosen
by a define. Its four cases had run outside a sign-off run before. This run
synthesized the RTL once, rebuilt both levels to GDS, passed the whole sign-off
run of each level with the record check against S27, passed every own check of
each level and its broken inputs, and ran the mutant proofs once.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1263 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS wetland_demux: 31 passed; not applicable: frozen, rebuilt, levels
   equivalence-final: proved, 2144 compare points in 107 s
   equivalence-final-broken: counterexample as it must, in 58 s: u_adjacency_ram.u_sram.u_macro.A_DIN[3] differs after 23 frames of the trace
   equivalence-final-broken: counterexample as it must, in 46 s: s_axi_rresp[1] differs after 14 frames of the trace
   PASS  drc          3 of 3 items passed, 1317 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS wetland_demux_rect: 31 passed; not applicable: frozen, rebuilt, levels
   equivalence-final: proved, 2144 compare points in 55 s
   equivalence-final-broken: counterexample as it must, in 47 s: u_adjacency_ram.u_sram.u_macro.A_DIN[3] differs after 23 frames of the trace
   equivalence-final-broken: counterexample as it must, in 49 s: s_axi_awready differs after 6 frames of the trace
   prove: 8 of 8 cases as expected in 206 s
   signoff: every level passed the sign-off command and its own checks, and every mutant proof held

Unlike a release run, this run checked the kit's extra DRC rules too, on both
levels. The final DEF and GDS of both levels have release 4.0's digests (run
S21), the hand-off netlists have S27's, and all twelve hand-off views of each
level are byte for byte those of S28:

=========================================================  =============================  =====  ======  ================================  =====  ====
Proof                Mutant                         Depth  Time    Counterexample case               Step   Time
===================  =============================  =====  ======  ================================  =====  ====
control_crossing     20, request stage not reset    12     4 s     ``req_valid`` stuck at 1          0      2 s
held_word            31, ``held_word`` not reset    28     70 s    last word without bit 31          24     34 s
next_candidate_gate  110, ``issue`` stuck at 1      28     86 s    the gate's enable stuck at 0      6      2 s
read_done            90, ``read_done`` not reset    20     6 s     ``read_done`` stuck at 1          2      2 s
===================  =============================  =====  ======  ================================  =====  ====

Depths and steps are in solver steps, as in S27. The crossing's counterexample
fails its assertion in step 0, as the proof's log shows; the summary line names
no step for it.

The own checks printed S27's lines. On the L: ADC hold of 0.968 ns (slow) and
0.449 ns (fast) within the published 0.97 and 0.45 ns, and 366 rows; on the
derivative 0.843 and 0.398 ns within 0.85 and 0.40 ns, and 274 rows. 44 lines of
the log read "fails as it must", 18 "failed as it must" and 8 "counterexample as
it must". The mutant check left the six survivors that the design review lists,
on each level, and the record check found every figure of S27 (40.418 and
40.105 mW, setup +0.236 and +0.217 ns, hold +0.051 and +0.054 ns).

Not run: the strict antenna deck for a top's GDS, metal fill and density, and a
release run, which is S28.
