S3: whole sign-off from a clean checkout, SIGNOFF PASS
======================================================

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of commit 1d6c688,
with an empty build folder and an empty home folder. It synthesized the frozen
RTL, ran the flow to the GDS, ran the whole sign-off command, built the hand-off
views and ran the project's own checks. It took 26 minutes of wall time on the
whole machine (DRC alone 1,307 s) and ended with exit 0.

Before it, the layout checks of the sign-off command were run with ``--only`` on
run R5's layout, which S3 reproduces bit for bit (the same final DEF and netlist):
the timing, clock, electrical, routing, antenna, DRC, LVS, power and IR checks
passed there too.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 9 s
   PASS  placement    3 of 3 items passed, 22 s
   PASS  structure    7 of 7 items passed, 31 s
   PASS  grid         7 of 7 items passed, 38 s
   PASS  antenna      1 of 1 items passed, 47 s
   PASS  equiv        6 of 6 items passed, 141 s
   PASS  bench        16 of 16 items passed, 157 s
   PASS  parasitics   3 of 3 items passed, 159 s
   PASS  electrical   19 of 19 items passed, 161 s
   PASS  corners      12 of 12 items passed, 161 s
   PASS  slack        36 of 36 items passed, 163 s
   PASS  crossings    9 of 9 items passed, 170 s
   PASS  coverage     3 of 3 items passed, 172 s
   PASS  macros       11 of 11 items passed, 181 s
   PASS  exceptions   3 of 3 items passed, 236 s
   PASS  constrained  19 of 19 items passed, 236 s
   PASS  clocks       16 of 16 items passed, 236 s
   PASS  sdc          23 of 23 items passed, 236 s
   PASS  routing      6 of 6 items passed, 279 s
   PASS  gatesim      24 of 24 items passed, 408 s
   PASS  power        4 of 4 items passed, 410 s
   PASS  ir           2 of 2 items passed, 481 s
   PASS  mutants      2 of 2 items passed, 500 s
   PASS  lvs          11 of 11 items passed, 502 s
   PASS  rtl          7 of 7 items passed, 533 s
           note: not a full proof: 439 of 19883 compare points rest on 20000 random cycles
   PASS  drc          3 of 3 items passed, 1307 s
           note: density was not checked
   SIGNOFF PASS wetland_demux: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The own checks after the command all passed, and each failed on its broken input:
scan shift through the eight chains of the final netlist (6,038 flops), and the
same with a chain cut, a chain swapped and the netlist missing; the four-state
reset check on the RTL and the synthesized netlist; the hand-off views (13 broken
copies); the clock trees on the hand-off parasitics, and with one clock missing,
an unreadable layout and the fast parasitics missing; TopMetal2 empty; the peak
table report.

Mutants
-------

26 of 30 mutants over all modules were caught (86.7%, bar 85%) and 16 of 20 in
control logic (80%, bar 70%). The accumulator mutant of S2
(``chan_polyphase.sv:145``, bit 1 of the four-tap sum stuck at 1) is now caught by
case ``fir_ties`` in run ``strobes``: every FIR sum of I lies on a rounding tie,
and the misrounded step changes target word 1 from power 1817 to 1818. The four
survivors and why no legal stimulus shows them, from reading the RTL and from
probes over the reset runs (not proved):

- ``adjacency_ram.sv:57``, the SRAM enable stuck at 1: the extra reads are
  captured in ``read_data`` only in cycles where neither the assignment unit
  (which uses the gain at step 5, from the read clocked at step 3 in both
  versions) nor the register path (``adj_done``) takes it. The memory is
  unchanged.
- ``assign_unit.sv:243``, the third pair's address select stuck off: at depth 3
  there are two pairs, compared at steps 2 and 3, and the address that the
  select moves returns data at step 4, which nothing compares.
- ``peak_table.sv:52``, entry 3 without reset: the detector writes every rank of a
  beam, unused ranks as zero, before the assignment unit starts on the frame, so
  a stale entry 3 is never read. Over three seeds of both reset runs no busy
  cycle came before entry 3 had been rewritten since the last reset.
- ``sync_2ff.sv:16``, the request synchronizer's first stage without reset: the
  fabric side drops the request within two fabric edges of a core reset, and a
  core reset lasts at least 8 fabric periods, so the first stage has sampled 0
  before every legal release. Only a reset shorter than the minimum shows it.

The S2 record said that a random start could show the last two. That is wrong:
the first stage samples the low request during the reset, and entry 3 is
rewritten before it is read, from any start.

Worst paths
-----------

The five worst setup paths in ``func`` at the slow corner (sign-off's report)
share one start point in the FFT butterfly:

.. list-table::
   :header-rows: 1
   :widths: 10 30 34 26

   * - Slack (ns)
     - Start
     - End
     - Unit and limit
   * - 0.912
     - ``u_fft_engine.u_radix4.sum_re[19]``
     - ``u_fft_engine.u_radix4.scaled_im[38]``
     - butterfly: multiplier sum, scaling and rounding
   * - 0.916
     - as above
     - ``u_fft_engine.u_radix4.scaled_im[29]``
     - butterfly, as above
   * - 0.924
     - as above
     - ``u_fft_engine.u_radix4.scaled_im[37]``
     - butterfly, as above
   * - 0.926
     - as above
     - ``u_fft_engine.u_radix4.scaled_im[31]``
     - butterfly, as above
   * - 0.940
     - as above
     - ``u_fft_engine.u_radix4.scaled_im[39]``
     - butterfly, as above

The other limits, from a timer session on the final database with sign-off's
slow parasitics, lie behind them: the SRAM read of bank 3 into its capture row
(+1.068 ns), the power lanes (+1.036 ns), the channelizer's multipliers
(+1.064 ns), the assignment unit's leakage product (+1.093 ns), the peak table's
read ports (+2.759 ns, below), the target stream's output budget (+1.559 ns)
and the ADC input budget (+3.712 ns).

The five worst hold paths in ``func`` at the fast corner all run into the scan
data pin of a flip-flop, whose hold check has no condition on the scan enable:

.. list-table::
   :header-rows: 1
   :widths: 10 30 34 26

   * - Slack (ns)
     - Start
     - End
     - Unit and limit
   * - 0.051
     - ``scan_in[5]``
     - ``u_fft_banks.gen_row[1].write_b_data[25]``
     - FFT port rows: port budget at a chain head
   * - 0.054
     - ``scan_in[3]``
     - ``u_fft_engine.u_radix4.scaled_im[42]``
     - butterfly: port budget at a chain head
   * - 0.068
     - ``scan_in[0]``
     - ``u_chan_dft8.s2_even_i[30]``
     - channelizer: port budget at a chain head
   * - 0.071
     - ``u_peak_table.r2_data[23]``
     - ``u_peak_table.g_entry[8].entry[22]``
     - peak table: chain link into a gated entry
   * - 0.075
     - ``scan_in[2]``
     - ``u_fft_banks.gen_row[1].capture[13]``
     - FFT port rows: port budget at a chain head

Peak table
----------

The own report on the final database gives the footprint and the read ports:

.. code-block:: text

   peak_table: 4068 cells (688 named), 72429 um2, in a 712 x 601 um box from (1529, 155), 17% full
   peak_table: 90% of the cells in a 437 x 215 um box from (1727, 263), 69% full
   peak_table: read port R0, 22 data registers, worst setup slack 3.403 ns at u_peak_table.r0_data\[6\]$_DFF_PP0_
   peak_table: read port R1, 24 data registers, worst setup slack 2.966 ns at u_peak_table.r1_data\[14\]$_DFF_PP0_
   peak_table: read port R2, 24 data registers, worst setup slack 2.759 ns at u_peak_table.r2_data\[14\]$_DFF_PP0_

Against S2
----------

The layout changed in R5 (port buffers in placement), which S3 reproduces. The
cell count row left the pending list, because the corrected planned size of
48,000 cells is now the size check's own figure.

==================================  ====================  ====================
Figure (sign-off unless marked)     S2 (6236461)          S3 (1d6c688)
==================================  ====================  ====================
verdict                             SIGNOFF OPEN          SIGNOFF PASS
setup slack, func, slow             +0.677 ns             +0.912 ns
hold slack, func, fast              +0.050 ns             +0.051 ns
setup slack, shift, slow            +4.310 ns             +4.952 ns
hold slack, shift, fast             +0.050 ns             +0.051 ns
clock latency, skew, slew           1.660 ns, 0.226 ns,   1.497 ns, 0.263 ns,
                                    64 ps                 53 ps
port skew                           0.065 ns              0.111 ns
SRAM lead over port rows (own)      0.66 to 0.71 ns       0.57 to 0.66 ns
power (workload)                    50.1 mW               50.5 mW
static IR drop                      0.075% (0.90 mV)      0.084% (1.01 mV)
synthesized cells                   47,873                47,873
placed cells, cell area             56,234, 848,196 um2   54,957, 841,303 um2
registers                           6,038                 6,038
DRC, LVS, router violations         0, pass, 0            0, pass, 0
lines, branches covered             97.5%, 94.1%          97.5%, 94.1%
mutants, all and control            25/30, 15/20          26/30, 16/20
bench frame cycles                  511.53                511.53
peak table R0, R1, R2 slack (own)   3.376, 3.567, 3.298   3.403, 2.966, 2.759
==================================  ====================  ====================

The SRAM lead is the own clock-tree check's figure at the slow corner. S2
measured it on estimated wires and S3 on the hand-off parasitics. The figures are
recorded in ``runs/signoff.csv``.

Not checked
-----------

DRC did not check the density rules, and the block has no metal fill. The IR
figure is the block's own share with an ideal feed at its TopMetal1 pins. The
register comparison with the RTL rests 439 of its 19,883 points (upper bits of the
assignment unit's leakage products) on random cycles. The equivalence checker
proves the placed netlist equal to the RTL in CI. The four surviving mutants were
not proved equivalent.
