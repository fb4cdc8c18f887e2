S31: adjacency SRAM inputs across a core reset, and the first layouts of release 4.3
=====================================================================================

A simulation of the reset sweep with the adjacency SRAM's inputs printed showed
that a core reset changes them between clock edges. With an ``ADJ[7]`` write of
0x39803FEA whose access the SRAM takes at an edge, and ``core_rst_n`` falling
0.84 ns after it, the synchronized reset cleared ``sram_enable``, ``sram_write``,
``sram_addr`` and ``sram_wdata`` at once, so ``A_MEN``, ``A_WEN``, ``A_ADDR`` and
``A_DIN`` changed inside the windows that the SRAM's slow Liberty asks (about
1.4 ns of address hold, 1.1 ns of data hold and 0.85 ns of enable setup). The
registers that feed them were cleared the same way, so the address, data or
write select loaded at the edge that the reset reaches could be half-changed.
Zero-delay simulation writes the right word, so no run of the bench failed.

Fix
---

Commit d90bc10 takes the asynchronous clear off the SRAM's input registers and
off every register that forms their address, data and write select, which then
change only on clock edges. The crossing's captured request, the assignment
unit's candidate and peak-table read port R0's data register have no reset. The
adjacency access sequence, the assignment unit's sequence and the register
block's adjacency request take the reset at a clock edge, and the SRAM's enable
takes it in its input (``rst_n && (axi_start || rd_en)``). Only the enable can be
caught by the reset's arrival. Synthesis gives 44,392 cells, 45 fewer than
release 4.2's 44,437.

The bench and its monitors
--------------------------

Run ``resets +part=1`` now ends with 36 core resets swept through ADJ writes and
14 through a frame's candidate reads, each followed by a read-back of every
adjacency word (commit 8300dd5). The sign-off command's design check refuses a
bench that reaches inside the design, so the two monitors that judge the SRAM's
inputs are bound by ``make sim-monitors`` (``tests/sram_inputs``). On release
4.2's RTL:

.. code-block:: text

   ERROR at 2419.910 ns: A_DIN changed from ace794bc to 00000000, 5.660 ns after a clock edge (...u_input_monitor.u_din)
   ERROR at 16184.170 ns: A_MEN changed from 1 to 0, 3.700 ns after a clock edge (...u_input_monitor.u_men)
   ERROR at 179382.890 ns: next address changed from 3c to 00, 5.780 ns after a clock edge (...u_adjacency_ram.u_input_monitor.u_address)
   sim-monitors: +test=resets +part=1 failed (exit 1) after 5.7 s

The first ten runs pass, and ``resets +part=1`` logs 224 faults: 147 on
``A_DIN``, 24 on ``A_ADDR``, 10 on ``A_MEN``, 7 on ``A_WEN``, 3 on ``A_REN``, and 33
of the unit's next address, write select, write data and load enable.

The mended RTL passes all 12 runs of ``make sim-monitors`` in 16 s. The two
faults that the sign-off configurations plant put release 4.2's asynchronous
clear back, on the SRAM's input registers (caught by the macro's monitor) and on
the candidate registers alone, which only the unit's monitor sees: ``next address
changed from 42 to 02, 0.840 ns after a clock edge``. Before the bench was moved
into ``resets +part=1`` it had been a thirteenth run, which the design check
failed (``13 runs (at most 12)`` and ``2 places where the bench reaches inside
the design``).

Mutants and proofs
------------------

The sign-off command's draw on the new RTL sets mutant 31 (``held_word`` never
reset) aside by rule and draws mutant 33 in its place, peak-table entry 3 without
its reset, which survives. The other survivors are release 4.2's: 12, 20 and 30
of all, 90 and 110 of control, so the check still gives 26 of 30 and 18 of 20.
Mutant 33 is proved unobservable by a miter of the peak table
(``tests/formal/peak_entry``, depth 3, 8 s). The assignment unit's and the
crossing's miters follow the registers that lost their reset: the candidate is
compared from the issue that loads it, the sequence from the first edge of the
first reset, and the captured payload from capture to response.
``make prove-survivors`` gave 10 of 10 cases as expected in 398 s.

First layouts
-------------

Both levels were laid out from the new netlist with release 4.2's flow. Every
pin place is release 4.2's: the pin sections of both levels' pin stage are byte
for byte those of a rebuild of commit 721adcc. ``signoff run`` on the work tree
(commit 8bc19d3 and the layouts of the same netlist) passed every check of both
levels but the record, whose figures had moved: L setup +0.341 ns, hold
+0.020 ns; derivative +0.356 ns and +0.003 ns.

The hand-off check then failed the L:

.. code-block:: text

   check_handoff: func slow liberty ADC pins need setup -0.912 to -0.772 ns and hold 1.058 to 1.181 ns at 0.1 ns transitions
   check_handoff: FAIL: func slow liberty: the ADC pins need 1.181 ns of hold, more than the 0.97 ns that the integration notes publish

The clock tree of the new placement is about 0.2 ns later everywhere than a
rebuild of release 4.2's (latency 1.764 to 1.875 ns against 1.565 to 1.671 ns at
the clock tree stage, with the same settings, depth and skew), and the ADC
branch, which may lead the other port registers only by what the port skew
limit leaves, still clocked the ADC pin registers at about 1.50 ns against
1.25 ns. Commit 6839ed0 puts a ``sg13g2_dlygate4sd2_1`` ahead of each of the 21
ADC pin registers' data inputs, which shortens the hold at the pins by its delay.
The samples keep their setup margin, since their budget of 2.7 ns counts from
the registers' mean clock arrival.

=============================================  ===================  ===================
Figure (L, slow and fast)                      first layout         with the delays
=============================================  ===================  ===================
ADC hold at the pins, slow                     1.058 to 1.181 ns    0.732 to 0.912 ns
ADC hold at the pins, fast                     0.491 to 0.529 ns    0.358 to 0.411 ns
ADC setup at the pins, slow                    -0.912 to -0.772 ns  -0.592 to -0.416 ns
sign-off setup slack                           +0.341 ns            +0.221 ns
sign-off hold slack (fast)                     +0.020 ns            +0.058 ns
port skew                                      not read             0.356 ns
=============================================  ===================  ===================

The derivative's pins then need 0.660 to 0.780 ns (slow) and 0.326 to
0.362 ns (fast), its slack is +0.255 ns and +0.020 ns, and its port skew
0.473 ns. The hand-off check's broken copy, which adds 0.05 ns of hold to every
ADC pin, no longer exceeded the figures that the notes published, so the notes
publish the new ones, 0.92 and 0.42 ns for the L and 0.79 and 0.37 ns for the
derivative, and each broken copy fails again.

Own checks on the work tree
---------------------------

With commit cb00ba2 and the layouts that S32 built from 898f475, byte for byte
(final DEF ``8d2990a1...c121eb`` for the L, ``2fb899af...bc624a`` for the
derivative), every own check of both levels passed and failed on each broken
input, as ``make own-checks`` runs them:

=============================================  =====================  =====================
Own check                                      L                      derivative
=============================================  =====================  =====================
scan shift, eight chains                       PASS, 846 to 847, 100  PASS, 846 to 847, 100
four-state reset check, RTL and netlist        PASS, 3 seeds each     PASS, 3 seeds each
hand-off views                                 22 passed, 0 failed    22 passed, 0 failed
final netlist equal to the RTL                 2,144 points, 139 s    2,144 points, 118 s
broken copies refuted                          66 s and 78 s          83 s and 54 s
clock trees and SRAM leads                     PASS                   PASS
SRAM inputs with one delay cell                97                     94
TopMetal2 empty                                PASS                   PASS
peak-table read ports (worst)                  +2.332 ns (R1)         +1.901 ns (R1)
peak table, 90% of its cells                   429 x 242 um           342 x 272 um
``fabric_clk`` at 15 ns, AXI inputs            +5.596 ns              +5.531 ns
=============================================  =====================  =====================

The final netlist's first broken copy had found no two-input AND on the
crossing's write data, which lost its reset, and stopped. It now changes the
first AND on a net of the adjacency unit (cb00ba2): on the L, ``A_WEN`` differs
after 2 frames of the trace, on the derivative ``s_axi_rdata[8]`` after 35.

Not run here: a sign-off from a clean clone, which is S32, and a release run,
which is S33.
