S27: sign-off of release 4.2 with its proofs, both levels
=========================================================

``make signoff SIGNOFF_ARGS=--record`` ran in a clean clone of commit 229a4b3,
with an empty build folder and an empty home folder, and took 68 minutes of wall
time (4,089 s). Release 4.2 adds two kinds of proof to release 4.1 and changes
nothing that is delivered: each level's hand-off netlist is proved equal to the
RTL by the equivalence checker, with two broken copies that must fail with a
counterexample, and the four mutants that survive the bench and that the design
review called unobservable are proved by miters (``make prove-survivors``). The
run synthesized the RTL once, rebuilt both levels to GDS, passed the whole
sign-off run of each level, passed every own check of each level and its broken
inputs, and then ran the mutant proofs once.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1187 s
   figures: bench_frame_cycles=511.53 synth_cells=44437 die_area_um2=3.1297e+06 core_area_um2=3.0746e+06
     cell_area_um2=8.25e+05 wire_length_um=2.9842e+06 power_mw=40.418 period_ns=6.667 setup_slack_ns=0.23607
     hold_slack_ns=0.050977 timed_endpoints=31306 exceptions=12 excepted_endpoints=370 max_delays_ns=6.667
   SIGNOFF PASS wetland_demux: 30 passed; not applicable: frozen, rebuilt, levels, record
   PASS  drc          3 of 3 items passed, 1437 s
   figures: bench_frame_cycles=511.53 synth_cells=44437 die_area_um2=2.3515e+06 core_area_um2=2.3018e+06
     cell_area_um2=8.2906e+05 wire_length_um=3.2488e+06 power_mw=40.105 period_ns=6.667 setup_slack_ns=0.21738
     hold_slack_ns=0.053614 timed_endpoints=31306 exceptions=12 excepted_endpoints=370 max_delays_ns=6.667
   SIGNOFF PASS wetland_demux_rect: 30 passed; not applicable: frozen, rebuilt, levels, record
   prove: 8 of 8 cases as expected in 234 s
   prove: PASS
   signoff: every level passed the sign-off command and its own checks, and every mutant proof held

The recorded figures equal those of S23, so ``runs/signoff.csv`` did not change.
The final DEF and GDS of both levels have release 4.0's digests (run S21), and
all twelve hand-off views of each level are byte for byte those of S24 and S25:

=============================================  ================================================================
File                                           SHA-256
=============================================  ================================================================
``build/flow/final.def``                       b1f33e3089a824198c0d6f3633219983e8f4389be1b532a57662f9b10d8c24a0
``build/flow/final.gds``                       c3e690e8e587ae74f94ac439fdb242022a8b6e5f5fd97d57000273b25a6cf10a
``build/wetland_demux_rect/flow/final.def``    b28e44145b96bc5b0357557eec0e888db20dc0c5a141af44961f123c08d27ae4
``build/wetland_demux_rect/flow/final.gds``    0cfacbb3293ff714462a9bce83e2cbd4f772c15fa734b5ebdfc28b60982e6a9a
=============================================  ================================================================

Delivered netlists
------------------

=============  ================================================================  ======  =====  ==================
Level          Hand-off netlist SHA-256                                          Points  Time   Broken copies
=============  ================================================================  ======  =====  ==================
L              20b7fc2295e4de84c2a27b15f7ce3c08a8b04f4b07f0756af5f404cdf1bf265f  2,144   110 s  refuted, 59 and 49 s
derivative     0ca5aafcca418c8d048f80df189d24df8db1e71126e005e7fed8ce4d2d54ddc0  2,144   97 s   refuted, 60 and 53 s
=============  ================================================================  ======  =====  ==================

Each digest is that of ``final.v`` too, which the check compares before it
starts. The checker's budget is 400 s. Every proof states its assumptions, which
are those of CI's proof of the placed netlist: ``scan_en`` held at 0, any
power-up state of the RTL, an unknown of the RTL taken as any value, no check
for glitches on clocks and resets, the six SRAMs compared at their pins, and the
decap cells and antenna diodes of the netlist let off.

.. code-block:: text

   break_netlist: _42332_ changed from sg13g2_and2_1 to sg13g2_or2_1 (A \u_cdc_handshake.held_wdata[3], B net3245)
   equivalence-final-broken: counterexample as it must, in 59 s: u_adjacency_ram.u_sram.u_macro.A_DIN[3] differs after 23 frames of the trace
   break_netlist: _39611_ (sg13g2_nand2b_1) has its inputs A_N _01329_ and B \u_axi_lite_slave.u_mark_sync.q swapped
   equivalence-final-broken: counterexample as it must, in 49 s: s_axi_rresp[1] differs after 14 frames of the trace

On the derivative the swapped gate is ``_76351_`` (``sg13g2_o21ai_1``, A1 and
B1), which ``s_axi_awready`` shows after 6 frames.

Mutant proofs
-------------

Depths are in solver steps. The unit proofs take one step for each clock edge,
two a cycle, and the crossing's proof one step for each change of either clock.

===================  =============================  =====  ======  ================================  ====
Proof                Mutant                         Depth  Time    Counterexample case               Time
===================  =============================  =====  ======  ================================  ====
control_crossing     20, request stage not reset    12     4 s     ``req_valid`` stuck at 1          2 s
held_word            31, ``held_word`` not reset    28     70 s    last word without bit 31          44 s
next_candidate_gate  110, ``issue`` stuck at 1      28     104 s   the gate's enable stuck at 0      2 s
read_done            90, ``read_done`` not reset    20     6 s     ``read_done`` stuck at 1          2 s
===================  =============================  =====  ======  ================================  ====

``make prove-survivors`` took 234 s for the eight cases, run one after another. The
three counterexample mutants of the back end were run once on the testbench, by
hand, in a copy of the RTL: the bench failed each (``workload``: the last word
without its last bit, the end-of-frame word in place of a target, and unknown
target words). ``req_valid`` stuck at 1 is the mutant check's own mutant 29,
which the bench kills in ``adjacency_change``.

Own checks
----------

The own checks printed S23's lines. On the L: ADC hold of 0.968 ns (slow) and
0.449 ns (fast) within the published 0.97 and 0.45 ns, 366 rows, and with
``fabric_clk`` at 15 ns, AXI inputs at +5.279 ns and outputs at +6.377 ns. On
the derivative: 0.843 and 0.398 ns within 0.85 and 0.40 ns, 274 rows, +5.240
and +6.330 ns. The coverage check read 99.854% of lines (1,366 of 1,368) and
99.822% of branches (560 of 561), and the mutant check caught 26 of 30 over all
and 18 of 20 in control logic, leaving the six survivors that the design review
lists, on each level. Power by group (``make power-groups``) is the same as S23:

==============  ============  ============
Group           L             derivative
==============  ============  ============
SRAMs           6.179 mW      6.179 mW
clock trees     7.885 mW      7.537 mW
registers       18.144 mW     18.071 mW
logic           8.210 mW      8.318 mW
total           40.418 mW     40.105 mW
==============  ============  ============

Static IR drop is 0.103% on both rails of the L and 0.072% and 0.075% on the
derivative's. 44 lines of the log read "fails as it must", 18 "failed as it
must" and 8 "counterexample as it must".

Not run: the strict antenna deck for a top's GDS, metal fill and density, and a
release run, which is S28.
