S2: whole sign-off from a clean checkout
========================================

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of commit 6236461,
with an empty build folder and an empty home folder. It synthesized the frozen
RTL with array bits named the way the sign-off reader names them, ran the flow to
the GDS, ran the whole sign-off command, built the hand-off views and ran the
project's own checks. It took 27 minutes on the whole machine, 25 of them in the
command (DRC alone 1,489 s).

.. code-block:: text

   PASS  slack        36 of 36 items passed, 224 s
   PASS  gatesim      24 of 24 items passed, 478 s
   PASS  lvs          11 of 11 items passed, 546 s
   OPEN  mutants      1 of 2 items passed, 561 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent, 1 set aside)
   PASS  ir           2 of 2 items passed, 579 s
   PASS  rtl          7 of 7 items passed, 581 s
           note: not a full proof: 437 of 19883 compare points rest on 20000 random cycles
   PASS  drc          3 of 3 items passed, 1489 s
   SIGNOFF OPEN wetland_demux (not signed off): 28 passed; open: mutants;
     not applicable: frozen, rebuilt, levels, faults, record

The register comparison with the RTL, which failed in S1, now passes. 437 of its
19,883 points (the upper bits of the assignment unit's leakage products) rest on
20,000 random cycles instead of a proof. The equivalence checker proves the same
netlist equal to the RTL in CI.

The only open item is the mutant score over all modules: 25 of 30 caught, one
short of the bar. Control logic reached 15 of 20 (75%, bar 70%). The survivors:

- ``adjacency_ram.sv:57``: the SRAM enable stuck at 1.
- ``sync_2ff.sv:16``: the request synchronizer's first stage without reset.
- ``chan_polyphase.sv:145``: bit 1 of a partial accumulator sum stuck at 1,
  which rounding by 2^7 hides unless a sum lands on a rounding boundary.
- ``assign_unit.sv:243``: the selection of the second source pair stuck off.
- ``peak_table.sv:52``: one entry without reset.

Each needs a test that can see it. None is answered by a change of the design.
Reading the RTL (not proved): the SRAM enable stuck at 1 only adds reads whose
data no register samples, the second-pair selection only moves an address that
is read for depths above 4 and ignored at depth 3, and the two registers that
lose their reset start at zero in the mutant runs, which is their reset value, so
only a random start could show them. The first two change no output
under legal stimulus, and the command could not decide them within its time
limit. The
accumulator bit changes a filter output by 2 parts in 128 of a step, which the
rounding of the FIR, the DFT and the FFT hides from every target power of the
present cases.

The own checks after the command all passed, and each broken input failed as it
must: scan shift through all eight chains of the final netlist (6,038 flops), the
four-state reset check on the RTL and the synthesized netlist (three seeds each),
the hand-off views (7 broken copies), the clock trees, TopMetal2 empty (6 cases)
and the peak table report.

==================================  ===================
Figure (sign-off unless marked)     S2
==================================  ===================
setup slack, func, slow             +0.677 ns
hold slack, func, fast              +0.050 ns
setup slack, shift, slow            +4.310 ns
hold slack, shift, fast             +0.050 ns
clock latency, skew, slew           1.660 ns, 0.226 ns, 64 ps
port skew                           0.065 ns
SRAM lead over port rows, slow      0.66 to 0.71 ns (own check, estimated wires)
power (workload)                    50.1 mW
static IR drop                      0.075% (0.90 mV)
synthesized cells                   47,873
placed cells, cell area             56,234, 848,196 um2
registers                           6,038
DRC, LVS, router violations         0, pass, 0
lines, branches covered             97.5%, 94.1%
bench frame cycles                  511.53
peak table R0, R1, R2 slack         3.376, 3.567, 3.298 ns (own report)
==================================  ===================

The figures are recorded in ``runs/signoff.csv``.
