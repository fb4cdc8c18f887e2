S30: sign-off with the bench run on the proofs' counterexample mutants
======================================================================

``make signoff`` ran in a clean clone of commit 66acf0d, with an empty build
folder and an empty home folder, and took 65 minutes of wall time (3,897 s).
After S29 two commits changed checks:

- d89a37b makes ``make sim`` and ``make sim-gates`` fail on a bench run without
  a ``BENCH PASS`` line. The bench ends with the simulator's exit 0 whether it
  passed or failed, so both targets had passed a failing bench; the sign-off
  command reads the bench's verdict itself and was not affected. On a copy of
  the RTL with ``req_valid`` stuck at 1 the old target would have passed
  (``BENCH FAIL: 7 errors``, exit 0 in ``adjacency_change``), and the new one
  stops.
- 66acf0d adds ``make bench-kills``: each counterexample mutant of the proofs is
  applied to a copy of the RTL, and the bench must end a run of that copy with
  ``BENCH FAIL``. It replaces the unscripted bench runs of S27. Its broken input,
  ``make bench-kills-broken``, is mutant 20 (the request stage not reset), which
  the bench passes, so the check must fail on it. ``make signoff`` runs both after
  the mutant proofs.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1233 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS wetland_demux: 31 passed; not applicable: frozen, rebuilt, levels
   equivalence-final: proved, 2144 compare points in 91 s
   equivalence-final-broken: counterexample as it must, in 50 s: u_adjacency_ram.u_sram.u_macro.A_DIN[3] differs after 23 frames of the trace
   equivalence-final-broken: counterexample as it must, in 40 s: s_axi_rresp[1] differs after 14 frames of the trace
   PASS  drc          3 of 3 items passed, 1320 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS wetland_demux_rect: 31 passed; not applicable: frozen, rebuilt, levels
   equivalence-final: proved, 2144 compare points in 56 s
   equivalence-final-broken: counterexample as it must, in 52 s: u_adjacency_ram.u_sram.u_macro.A_DIN[3] differs after 23 frames of the trace
   equivalence-final-broken: counterexample as it must, in 59 s: s_axi_awready differs after 6 frames of the trace
   prove: 8 of 8 cases as expected in 224 s
   bench-kills: cdc_req_valid_stuck_high killed by +test=workload, BENCH FAIL: too many errors
   bench-kills: assign_last_word_without_last killed by +test=workload, BENCH FAIL: 17 errors
   bench-kills: assign_next_gate_enable_stuck_0 killed by +test=workload, BENCH FAIL: 17 errors
   bench-kills: fifo_read_done_stuck_1 killed by +test=workload, BENCH FAIL: too many errors
   bench-kills: req_sync_first_stage_unreset passed the bench where it must fail, log build/formal/bench_kills/broken/req_sync_first_stage_unreset/sim.log
   bench-kills-broken: failed as it must
   signoff: every level passed the sign-off command and its own checks, and every mutant proof held

The bench stops at its first failing run, which is ``workload`` for all four
mutants; the sign-off command's mutant check had killed ``req_valid`` stuck at 1
(its mutant 29) in ``adjacency_change``, which also fails on this copy.

The final DEF and GDS of both levels have release 4.0's digests, the hand-off
netlists have S27's (``20b7fc22...f1bf265f`` and ``0ca5aafc...2d54ddc0``), and all
twelve hand-off views of each level are byte for byte those of S28, as in S29.
The mutant proofs gave S29's verdicts at the same depths and steps: the request
stage (depth 12, 4 s), ``held_word`` (depth 28, 66 s), the next-candidate gate
(depth 28, 98 s) and ``read_done`` (depth 20, 6 s). The own checks printed S29's
lines; 44 lines of the log read "fails as it must", 19 "failed as it must" (one
more than S29, the new broken input) and 8 "counterexample as it must".

After S30, 4c5bd10 made ``make bench-kills`` apply each mutant with the proofs'
own function (``tests/formal/prove.py --mutate``) instead of a copy of its
checks in the Makefile. Outside a sign-off run, ``make prove-survivors`` then gave
the same 8 verdicts at the same depths in 224 s, ``make bench-kills`` the same
four kills, and ``make bench-kills-broken`` failed as it must.

Not run: the strict antenna deck for a top's GDS, metal fill and density, and a
release run, which is S28.
