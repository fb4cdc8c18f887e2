S26: the delivered netlists against the RTL
===========================================

Up to release 4.1 the delivered netlist of each level, the one that the hand-off
views carry after clock trees, hold repair, routing and the ECO stage, was
compared with the RTL only by the sign-off command's RTL check, which leaves 485
(L) and 486 (derivative) compare points on random cycles. CI proves the placed
netlist, and the command proves the final netlist against the synthesized one,
but nothing proved the delivered netlist against the RTL. These runs set up that
proof and its broken inputs.

Proof
-----

The equivalence checker ran on release 4.1's hand-off netlists, as rebuilt by
run S25 from a clean clone of e701e8b, with the settings of CI's placed-netlist
proof: both clocks listed, ``scan_en`` held at 0, the scan outputs taken off the
reference and off a copy of the netlist, and the synthesis stages as hints.

=============  =======================  ================  ========  ===========================
Level          Netlist SHA-256          Compare points    Time      Verdict
=============  =======================  ================  ========  ===========================
L              20b7fc2295e4...f1bf265f  2,144             68 s      equivalent, exit 0
L              same                     2,144             97 s      equivalent, exit 0
derivative     0ca5aafcca41...2d54ddc0  2,144             90 s      equivalent, exit 0
=============  =======================  ================  ========  ===========================

The first L run used four threads and the other two the checker's two threads
of the project's job. The 2,144 points are 75 outputs, 1,694 pins of the six
SRAMs and 375 other points. The checker drops the 20 decap cells of the L (16 of
the derivative) and lets off the 35 antenna diodes of the L (44 of the
derivative), which only load nets. The budget of the own check is set at 400 s,
about four times the slowest measured proof.

.. code-block:: text

   equivalence-final: build/wetland_demux_rect/handoff/wetland_demux_rect.v, SHA-256 0ca5aafcca418c8d048f80df189d24df8db1e71126e005e7fed8ce4d2d54ddc0
   equivalence-final: proved, 2144 compare points in 90 s
   equivalence-final:   assuming inputs held at constants: scan_en=0

Broken copies
-------------

The first broken copies followed the plan's example, a gate of the FFT engine.
The checker did not decide them.

=====================================================  =================  ==========================================
Copy of the L's netlist                                Settings           Verdict
=====================================================  =================  ==========================================
AND to OR at ``_53944_``, twiddle product, FFT engine  CI's               undecided (exit 2) after 530 s of 600
mux2 ``_66932_`` with A0 and A1 swapped, FFT engine    CI's               undecided (exit 2) after 529 s of 600
AND to OR at ``_53944_``                               both resets named  undecided (exit 2) after 675 s of 900
AND to OR at ``_42332_``, crossing's write data        CI's               counterexample (exit 1), 50 s
nand2b ``_39611_`` with A_N and B swapped, AXI slave   CI's               counterexample (exit 1), 42 s
=====================================================  =================  ==========================================

For the FFT engine copies the checker named the changed gate as the suspect but
found no trace that reaches a difference, since the gate is a whole frame of
samples away from any port or SRAM pin. Naming both resets did not help, and it
would have changed the settings of the proof. The broken copies were therefore
moved to register paths a few dozen ticks from the ports, where the checker
gives a trace under the proof's own settings. Because the derivative's netlist
has no NAND with an inverted input on the AXI slave's nets, the swap takes the
first gate there whose two inputs are not interchangeable (a NAND with an
inverted input, a NOR with one, an AOI or OAI gate or a multiplexer).

Run in the working tree after S25's layouts were rebuilt (make signoff on
bc0673e with the new own checks read by the derivative's sub-make), both levels
passed the sign-off command, and the derivative's own checks printed:

.. code-block:: text

   break_netlist: _42332_ changed from sg13g2_and2_1 to sg13g2_or2_1 (A \u_cdc_handshake.held_wdata[3], B _03918_)
   equivalence-final-broken: counterexample as it must, in 52 s: u_adjacency_ram.u_sram.u_macro.A_DIN[3] differs after 23 frames of the trace
   break_netlist: _76351_ (sg13g2_o21ai_1) has its inputs A1 \u_axi_lite_slave.state[0] and B1 _01578_ swapped
   equivalence-final-broken: counterexample as it must, in 52 s: s_axi_awready differs after 6 frames of the trace

That run rebuilt both levels' final DEF and GDS with release 4.0's digests and
every hand-off view byte for byte as S25's. It was not a clean checkout, so it
is not a record of the release.
