S33: release run of release 4.3
===============================

``make signoff SIGNOFF_ARGS=--release`` ran in a clean clone of the release
commit 26624bf ("Release 4.3"), with an empty build folder and an empty home
folder, and took 64 minutes (3,810 s). It synthesized the RTL once, laid out
both levels to GDS, passed the release bars of each level with nothing open,
found every figure that S32 recorded, passed every own check of both levels and
failed on each broken input, ran the bench with the adjacency SRAM's input
monitors, and proved the mutants.

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS wetland_demux: 30 passed; not applicable: lock, frozen, rebuilt, levels
   check_handoff: func slow liberty ADC hold of 0.912 ns is within the 0.92 ns that the integration notes publish
   22 passed, 0 failed
   equivalence-final: proved, 2144 compare points in 121 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS wetland_demux_rect: 30 passed; not applicable: lock, frozen, rebuilt, levels
   equivalence-final: proved, 2144 compare points in 118 s
   prove: 10 of 10 cases as expected in 388 s
   signoff: every level passed the sign-off command and its own checks, the SRAM input monitors passed, and every mutant proof held

The lock is not applicable in a clone without the project's lock folder. The
command leaves the kit's extra DRC rules out of a release run of over 10,000
cells, so DRC took 672 and 622 s here; S32 ran them on the same layouts.

Both levels' final DEF and GDS have S32's digests, and the hand-off netlists
these:

=============================================  ================================================================
File                                           SHA-256
=============================================  ================================================================
``build/flow/final.def``                       8d2990a13ee21152847b81693e7cbaaf3723eb669d55a0e55b520ce900c121eb
``build/flow/final.gds``                       763fa8109e957a34b13622d2fbe4339a1125639bf467ae9fb6cd09d98d440bb6
``build/handoff/wetland_demux.v``              660a05e764080f7ed96e6ca21d000cd4a54b453d49b6012dd518c59242c5e250
``build/wetland_demux_rect/flow/final.def``    2fb899af10a6a9727a2b4a832a90862e09643558dc284381b5b8ea97b8bc624a
``build/wetland_demux_rect/flow/final.gds``    0bb75a180e2942da0e3086c0fef44728123a9c9077f3878057e6bf947a7c3883
``build/wetland_demux_rect/handoff/``          73351e1085a3f579ef3a310d0eef9ee36aa5fc8ea3eb40ecb7c9899ab9906a9f
``wetland_demux_rect.v``
=============================================  ================================================================

Own checks
----------

=============================================  =====================  =====================
Own check                                      L                      derivative
=============================================  =====================  =====================
hand-off views, ADC hold (slow, fast)          0.912, 0.411 ns        0.780, 0.362 ns
final netlist equal to the RTL                 2,144 points, 121 s    2,144 points, 118 s
broken copies refuted                          72 s and 70 s          83 s and 54 s
SRAM inputs with one delay cell                97                     94
peak-table read ports (worst)                  +2.332 ns (R1)         +1.901 ns (R1)
``fabric_clk`` at 15 ns, AXI inputs            +5.596 ns              +5.531 ns
=============================================  =====================  =====================

The scan shift, the four-state reset check, the clock trees and the empty
TopMetal2 passed at both levels. 63 lines of the log read "fails as it must" or
"failed as it must", and 9 "counterexample as it must".

Monitors and proofs
-------------------

``make sim-monitors`` passed its 12 runs. The mutant proofs, at the same depths as
in S31:

================================================  ========================  ========
Case                                              Verdict                   Time
================================================  ========================  ========
control_crossing, request stage not reset         proved at depth 12        4 s
control_crossing, request valid stuck at 1        counterexample            2 s
held_word, held word not reset                    proved at depth 28        118 s
held_word, last word without its last bit         counterexample            90 s
next_candidate_gate, issue stuck at 1             proved at depth 28        146 s
next_candidate_gate, gate enable stuck at 0       counterexample            4 s
peak_entry, entry 3 not reset                     proved at depth 3         10 s
peak_entry, W0 power bit 0 stuck at 0             counterexample            4 s
read_done, read_done not reset                    proved at depth 20        8 s
read_done, read_done stuck at 1                   counterexample            2 s
================================================  ========================  ========

``make bench-kills`` killed all five counterexample mutants in run ``workload``,
and ``make bench-kills-broken`` failed as it must on the survivor of the request
stage.

Not run: the kit's extra DRC rules (run in S32), metal fill and density, and a
rebuild of earlier releases from their commits.
