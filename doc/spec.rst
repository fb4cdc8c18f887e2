Wetland-DEMUX specification
===========================

Wetland-DEMUX separates the beat tones of eight lidar beams that share one
photodiode channel, finds the strongest spectral peaks of each beam, removes the
copies that leak between neighbouring channels and streams the surviving targets
to the ranging DSP. It is one flat hard macro on IHP SG13G2, closed at 6.667 ns
(150 MHz) at the slow corner (1.08 V, 125 C) in release 3.0, with about 44,400
standard cells and six SRAM macros. The receiver chip places four copies, one per
photodiode channel.

This document is the plan of the block: its function, number formats, clocking,
timing budgets and floorplan. The ports, registers and the outcome of every
collision are in :doc:`interface`. The faults found in the plan and their fixes
are in :doc:`design_review`. The reference model (``model/wetland_model.py``)
implements this document bit for bit, and the testbench compares the RTL with it.

Releases
--------

Release 1.0 is the block as first signed off. Release 1.1 adds the lost-peak
count: the detector counts every peak of a beam, and the peaks beyond
``PEAK_DEPTH`` that the peak table cannot hold are summed in a new register,
flagged in ``STATUS`` and can raise ``irq`` (:doc:`interface`, Lost peaks). With
three entries a beam, software can then tell a clean beam from a truncated one.
Release 1.1 was made as a functional change on release 1.0's routed layout, and
its change is now part of the RTL.

Release 2.0 is the block's next tape-out revision. Its function at the ports and
registers is release 1.1's, bit for bit, and the register map and ``ID``
(0x57440002) do not change. It recovers area and power in the arithmetic and the
clocking (Size), is laid out again in an outline set from its own synthesis
(Floorplan), and carries spare cells for metal-only changes. Its RTL was frozen
with the levers below, and every latency at the ports is release 1.1's
(:doc:`interface`, Latency and Differences between releases).

Release 3.0 is the block's 150 MHz speed grade, for a receiver whose ADC delivers
150 MS/s. Its function at the ports and registers is release 2.0's, bit for bit,
with the same ``ID``, and it is closed at 6.667 ns at the slow corner. Every port
keeps its budget in nanoseconds, and the crossings and the reset inputs are
bounded at one core period (Timing budgets). Each budget of the grade is equal
to or tighter than release 2.0's, so release 3.0 also meets every target at
133.3 MHz. Its RTL is release 2.0's, unchanged, so every latency in cycles is
release 2.0's (Size), and it is laid out again in an outline set from its own
synthesis at 6.667 ns (Floorplan).

Release 4.0 adds a second level, ``wetland_demux_rect``, beside the L
(``wetland_demux``). It serves the receiver's two-channel variant, in which the
ADC correction blocks sit in a row below the DEMUX blocks and the L's notch
would stay empty. The derivative is a rectangle as wide as the L's box (Floorplan,
Rectangular derivative). Both levels are release 3.0's RTL and synthesized
netlist, bit for bit, at the 150 MHz grade, so the function, the registers, the
``ID`` and every budget are release 3.0's. The derivative meets every limit of
the grade, and only its die area goal is its own. The L stays the main level,
and its layout is release 3.0's byte for byte (run B2). The views of both levels
name the cell ``wetland_demux``, and the level's name goes into the folder and
file names of its views.

Release 4.1 times ``fabric_clk`` at its specified 15 ns, where releases 3.0 and
4.0 timed it at 13.25 ns, and its testbench reads its cases from ``tests/cases``.
It changes no RTL, function, register, ``ID`` or layout: both levels keep release
4.0's netlist, final DEF and GDS byte for byte (Clocks and resets).

Release 4.2 adds proofs and changes nothing that is delivered. ``make signoff``
proves each level's final netlist, the one that the hand-off views deliver,
equal to the RTL with the equivalence checker, and the four mutants that survive
the testbench and that the design review called unobservable are each proved by
a miter of their unit and a mutated copy (``make prove-survivors``). The RTL,
constraints, both layouts and every hand-off view are release 4.1's byte for
byte.

Release 4.3 makes every input of the adjacency SRAM change only on ``core_clk``
edges, so that a core reset at any moment leaves its words intact (Clocks and
resets). Its ports, registers, latencies and ``ID`` are release 4.2's. The new
netlist of 44,392 cells is laid out again at both levels, in the same outlines
and with the same pins, so every hand-off view is new.

Data flow
---------

The ADC front end delivers one complex sample per ``core_clk`` cycle, 10-bit I
and Q, with a chirp-start strobe. Eight beams are split by a polyphase
channelizer, each beam is transformed by a 64-point FFT, and peaks are detected
and then cleaned of leakage before they leave as 32-bit target words.

=====================  =============================================  ==========================
Unit                   Function                                       Rate
=====================  =============================================  ==========================
``adc_input``          pin registers, frame and strobe logic          1 sample a cycle
``coef_bank``          32 coefficients of 12 bits, loaded over AXI    static while enabled
``chan_polyphase``     8-branch polyphase FIR, 4 taps a branch        1 branch output a cycle
``chan_dft8``          8-point DFT across the branches                8 beam samples in 8 cycles
``fft_banks``          four two-port 256x32 SRAM banks, two sets      see the port schedule
``fft_engine``         in-place 64-point radix-4 FFT, 3 stages        one frame in 512 cycles
``peak_detect``        four power lanes, local maxima, top list       4 bins a cycle
``peak_table``         8 x ``PEAK_DEPTH`` entries of 24 bits          5 ports every cycle
``assign_unit``        leakage test and reassignment                  at most 7 cycles a candidate
``adjacency_ram``      one single-port 256x32 SRAM, gains and owners  1 read a candidate
``target_fifo``        one two-port 256x32 SRAM, output skid buffer   1 word a cycle
``axi_lite_slave``     AXI4-Lite on ``fabric_clk``                    one transfer at a time
``cdc_handshake``      four-phase request and acknowledge             one transfer at a time
``csr``                registers, status, counters, interrupt         core domain
=====================  =============================================  ==========================

``PEAK_DEPTH`` is the number of peak-table entries per beam. It is the main
area lever, may be set from 3 to 6, and does not change the throughput. The trial
synthesis of the full design (run T1) gave these cell counts (buffers and ties
included, before scan):

=============  ======  ======  ======  ======
PEAK_DEPTH     3       4       5       6
=============  ======  ======  ======  ======
cells          48,245  50,233  n/a     54,797
=============  ======  ======  ======  ======

Size
----

The first estimate of the block was about 33,000 cells. Trial synthesis showed
that the arithmetic alone exceeds it, so the planned size is corrected to 48,000
cells at depth 3, the smallest depth, which this design uses. The table splits
the frozen RTL at depth 3 by unit, from a synthesis of run T1's settings with the
hierarchy kept (48,785 cells, 912 more than the flat netlist, whose optimization
crosses unit boundaries).

=======================================  ======  ==============================================
Unit                                     Cells   What sets the size
=======================================  ======  ==============================================
FFT butterfly (``fft_radix4``)           13,609  twelve 18 x 12 multipliers, rounding, saturation
Channelizer FIR (``chan_polyphase``)      7,046  eight 10 x 12 multipliers, 4-tap adders, history
Channelizer DFT (``chan_dft8``)           5,934  rotations and rounding of the 8-point DFT
Power lanes, detector (``peak_detect``)   8,441  eight 16 x 16 squarers, maxima, top list of 3
Peak table (``peak_table``)               3,775  24 entries of 24 bits, 3 read ports
Assignment unit (``assign_unit``)         2,758  leakage products and compare
FFT control (``fft_engine``)              2,396  addresses, schedule, bank port selection
Everything else                           4,826  FIFO, coefficients, registers, AXI, crossings
=======================================  ======  ==============================================

Only the peak table and the detector's top list depend on the depth. One step of
depth costs about 1,300 cells in the table and about 1,000 in the detector (runs
T1 and this split), so even a depth of 1 would leave the design near 44,000
cells. The FFT butterfly and the channelizer (26,589 cells together) and the
squarers of the power lanes are fixed by the number formats and the throughput
of eight 64-point spectra every 512 cycles. The corrected plan of 48,000 cells
is the figure that the sign-off size check holds the design to.

Release 1.1 synthesizes to 48,033 cells, 160 more than release 1.0, of which 42
are the new registers.

Release 2.0
~~~~~~~~~~~

Release 2.0 keeps release 1.1's function and recovers area and power where the
baseline's measurement (run M1) shows them. A lever was kept only where its
unit's figure fell. The table compares the two with the hierarchy kept
(``make synth-units``). The flat netlists have 48,033 and 43,614 cells, as the
sign-off size check counts them.

=======================================  ============  ============  =========================================
Unit                                     Release 1.1   Release 2.0   Lever
=======================================  ============  ============  =========================================
FFT butterfly with its twiddle ROMs      13,965        13,040        three products per twiddle product
FFT control (rest of ``fft_engine``)     2,457         2,391
power lanes and detector                 8,531         8,356         lane gates
channelizer FIR                          6,941         6,193         a gated line per branch
channelizer DFT                          5,975         3,833         one butterfly a cycle, gated stages
peak table                               3,849         3,863
assignment unit                          2,791         2,448         gated candidate and product registers
everything else                          4,552         4,135         gated FIFO and adjacency registers
total with the hierarchy kept            49,061        44,259
=======================================  ============  ============  =========================================

The levers are:

- Three real products per twiddle product (64-point FFT). Twelve 18 x 12
  multipliers become three of 19 x 12 and six of 18 x 13, which cuts the partial
  product bits from 2,592 to 2,088, or 19%. The wider table fields and the three
  pre-sums add 99 flip-flops. The pre-sums are registered in stage 1 beside the
  butterfly sums, which came out 877 cells smaller than forming them in front of
  the multipliers.
- The DFT's butterflies in time (8-point DFT). Stage 1 forms the sums,
  differences and twiddle operands of a butterfly in one register stage, then the
  product and the rounding in two more, as the branch outputs arrive. Stage 2
  runs one butterfly a cycle: pairs (0, 2) and (1, 3) when stage 1 delivers its
  outputs 2 and 3, then pairs (4, 6) and (5, 7) in the next two cycles, each
  writing straight into the registers that stage 3 reads. The stage order,
  twiddles and rounding points are unchanged, and the latency from the branch 7
  output to beam 0 stays 6 cycles.
- Clock gates on registers idle in most cycles. Each FIR branch keeps its own
  three-sample line behind a gate that opens on that branch's sample, one cycle in
  eight, in place of one 24-sample shift register that moved every cycle. The
  DFT's stage registers, the power lanes outside stage 3, the assignment unit's
  candidate and product registers, the FIFO's word registers and the adjacency
  SRAM's capture row load only when they take a value. A gate replaces the
  multiplexer that held each of its flip-flops, so it saves cells as well as the
  clock power of about 7 uW a flip-flop that M1 measured.

Two levers of the plan were not taken. Synthesis already builds ``x*x`` as a
squarer (411 logic cells for a 16 x 16 square against 975 for a product), and
squarers written out by hand came out larger, so the power lanes keep I^2 + Q^2
as written. Dropping resets saves nothing, since every flip-flop of the kit has
a reset pin.

Release 2.0's RTL was frozen with these levers at 43,614 cells (656,118 um2 of
cells before scan), from which its outline is set (Floorplan).

Release 3.0
~~~~~~~~~~~

For release 3.0 the RTL was to change only for a path that missed by more than
synthesis and repair recover at 6.667 ns. Trial run T2 synthesized release 2.0's
RTL at 6.667 ns to 44,510 cells (43,162 logic) and 668,162 um2 of cells before
scan, against 43,614 cells and 656,118 um2 at 7.5 ns. It then placed and globally
routed the netlist in release 2.0's outline, with scan, clock gates, 5% OCV and
the clock uncertainty. After the clock trees and repair, the flow's timer gave
+0.361 ns of setup slack at the slow corner at global route, and hold was met at
both corners. A report by unit on the same database, timed in a session of its
own, gave these worst paths:

======================================  ==============================
Path at global route (run T2)           Setup slack
======================================  ==============================
target FIFO input from ``tgt_ready``    +0.358 ns
FFT butterfly sum                       +0.359 ns
channelizer FIR                         +0.373 ns
channelizer DFT                         +0.385 ns
detector rank merge                     +0.443 ns
register block read data                +0.591 ns
assignment unit                         +0.809 ns
SRAM read paths, with measured leads    +0.757 to +1.208 ns
peak-table read ports R0, R1, R2        +2.401, +1.945, +2.214 ns
======================================  ==============================

No path needed an RTL change, so release 3.0's RTL was frozen as release 2.0's,
unchanged. The butterfly keeps its pipeline, and every latency in cycles is
release 2.0's. The synthesis at the freeze, with the final constraints of the
grade (``fabric_clk`` at the layout's 13.25 ns target, Clocks and resets), gave 44,437 cells
(43,000 logic) and 665,408 um2 of cells before scan, from which the outline is
set (Floorplan). The release's goals are at most 45,000 synthesized cells and at
most 841,303 um2 of cells after routing, which is release 1.0's routed cell area,
so that the cells fit release 1.0's footprint (Floorplan).

Frames and the chirp strobe
---------------------------

A sample that arrives with ``adc_chirp`` high is sample 0 of a new chirp. Let n
count the samples since the latest strobe. Frame k of the chirp holds samples
512k to 512k + 511, and frames follow each other without a gap until the next
strobe. Within a frame, sample 8t + p belongs to time index t (0 to 63) and
branch p (0 to 7).

A strobe that arrives while a frame is partial (n mod 512 is not 0) discards the
partial frame, which restarts in the same frame set, and increments
``EARLY_COUNT``. A strobe on a frame boundary is not early. Samples before the
first strobe after ``ENABLE`` rises are ignored. The FFT engine only transforms a
frame set that was completed since the last reset or since ``ENABLE`` rose.

Taps of the channelizer that reach before the latest strobe read as zero. Later
frames of the same chirp keep their history, so their first three time indices
use samples of the frame before.

Number formats
--------------

All arithmetic is on two's complement integers. Two operations are used after
every stage:

- ``rne(x, s)`` divides x by 2^s and rounds half to even: take
  q = floor(x / 2^s) and r = x - q 2^s, and add 1 to q when r > 2^(s-1), or when
  r = 2^(s-1) and q is odd.
- ``sat16(x)`` clamps x to the range -32768 to 32767.

Complex values are pairs (I, Q). A 32-bit word holds I in bits 31:16 and Q in
bits 15:0. A complex product is computed exactly and each part is rounded once.

Polyphase FIR
~~~~~~~~~~~~~

Coefficient h[i] (i = 0 to 31) is 12-bit signed and is held in register
``COEF[i]``. For the sample with index g since the latest strobe, in branch
p = g mod 8, each of I and Q is filtered as

.. code-block:: text

   acc = h[p] x[g] + h[8+p] x[g-8] + h[16+p] x[g-16] + h[24+p] x[g-24]
   v_p = sat16(rne(acc, 7))

with x[g] = 0 for g < 0.

8-point DFT
~~~~~~~~~~~

The eight branch outputs v_0 to v_7 of one time index are transformed by a
radix-2 decimation-in-frequency DFT in three stages. Each stage scales by 1/2
and rounds once. The twiddles are Q11 constants:

=====  ======================  ===========================
Name   Value (I, Q)            Meaning
=====  ======================  ===========================
C0     (2048, 0)               exactly 1, no multiplier
C1     (1448, -1448)           W8^1, W8 = exp(-j 2 pi / 8)
C2     (0, -2048)              exactly -j, no multiplier
C3     (-1448, -1448)          W8^3
=====  ======================  ===========================

A butterfly on (a, b) with twiddle C gives ``sat16(rne((a + b) 2048, 12))`` on
its upper leg and ``sat16(rne((a - b) C, 12))`` on its lower leg. The stages are:

1. For n = 0 to 3, (a, b) = (v[n], v[n+4]) with twiddle W8^n, results to n and n+4.
2. In each half (offset 0 and 4), for n = 0 and 1, (a, b) = (s[n], s[n+2]) with
   twiddle W8^2n, results to n and n+2.
3. Each pair (s[2i], s[2i+1]) with twiddle C0.

Beam b is the output at position bitrev3(b), the 3-bit reversal of b. It is
point t of beam b's 64-point spectrum input.

64-point FFT
~~~~~~~~~~~~

Each beam's 64 points are transformed in place by a radix-4
decimation-in-frequency FFT in three stages. Point m = 16 m2 + 4 m1 + m0 is the
time index.

=======  ======  ========================  =====================================
Stage    Stride  Butterfly inputs          Twiddle exponent e of output k
=======  ======  ========================  =====================================
1        16      m = p + 16n, p = 4m1+m0   e = k p
2        4       m = 16m2 + m0 + 4n        e = 4 k m0
3        1       m = 16m2 + 4m1 + n        e = 0
=======  ======  ========================  =====================================

A butterfly forms y_k = sum over n of a_n (-j)^(nk) for k = 0 to 3 exactly, then
``z_k = sat16(rne(y_k T(e), 13))``, where T(e) is the 12-bit twiddle
(round(2048 cos(2 pi e / 64)), round(-2048 sin(2 pi e / 64))). For e = 0 the
factor is exactly 2048 and no multiplier is used, so z_k = sat16(rne(y_k, 2)).

The product y_k T(e) is formed with three real products. With y_k = a + jb and
T(e) = c + jd, the butterfly computes k1 = c(a + b), k2 = a(d - c) and
k3 = b(c + d), and takes k1 - k3 as the real part and k1 + k2 as the imaginary
part, which equal ac - bd and ad + bc. The twiddle table holds c in 12 bits and
c + d and d - c in 13 bits for the 30 nonzero exponents that the stages use
(1 to 16, 18, 20, 21, 22, 24, 26, 27, 28, 30, 33, 36, 39, 42 and 45). The sums
need 13 bits because the magnitudes of c and d add up to 2,896, and every one of
these exponents but 16 overflows 12 bits there (T(1) = (2038, -201) gives
d - c = -2239). The pre-sum
a + b needs 19 bits, since a and b each reach -131,072, and the products are
summed in 31 bits. The magnitude of ac - bd stays below 2^30, so the sums are exact integers and
the rounding sees the same value as with four products.
Every stage therefore scales by 1/4. z_k is written back to the position of
input k. After stage 3, position 16 m2 + 4 m1 + m0 holds bin 16 m0 + 4 m1 + m2.

Power
~~~~~

Power is the upper 16 bits of the 32-bit unsigned sum I^2 + Q^2 of a bin's
16-bit FFT output.

Frame store and engine schedule
-------------------------------

The frame store is four ``RM_IHPSG13_2P_256x32_c2_bm_bist`` banks, which hold two
frame sets of eight beams by 64 points. Point m of beam b in set s lies in bank
(m2 + m1 + m0 + b) mod 4 at row {s, b, m2, m1}. The four points of every
radix-4 butterfly, at every stage, then lie in four different banks, and so do
the points of beams b to b+3 at one time index.

The engine runs a free-running four-cycle pattern. In slots 0 to 2 port A of
every bank reads one butterfly's four words. In slot 3 port A writes one complete
half-group (beams 0 to 3, or 4 to 7, of one time index) from an eight-word
staging buffer into the set being filled. Port B writes back the results of
stages 1 and 2 in place, trailing the reads by the butterfly latency. Stage 3
results are not written back: they go to the four power lanes.

Per bank and frame, port A carries 384 reads and 128 writes, which fills all 512
cycles, and port B carries 256 writes. One frame is therefore transformed in
exactly 512 cycles, which matches the input rate of one frame in 512 samples.
The strobe can arrive at any phase of the pattern, so the staging buffer holds
one half-group that waits for slot 3 while the next one fills.

Inside one 512-cycle window the engine runs stage 1 of beams 0 to 7, then
stage 2, then stage 3 of beams 0 to 7, each beam's stage 3 in the order
k3 = 4 m1 + m2. Stage 3 of beam 0 starts about 341 cycles into the window. Lane d
(0 to 3) receives bin 16 d + k3 in rising k3.

SRAM timing
~~~~~~~~~~~

SRAM read data arrives 5.3 ns after the clock at the slow corner. It is captured
by a row of flip-flops along each bank's pin edge with no logic in between, and
addresses, data and controls are launched from flip-flops on the same rows. The
data inputs need about 1.03 ns of hold at the slow corner (the macro's Liberty
tables at fast slew) against about 0.35 ns of clock-to-output of the row
flip-flops. The SRAM clock pins are therefore clocked about 0.6 ns before their
port rows:

==============================  ============================================
Path                            Margin with the SRAM clock 0.6 ns early
==============================  ============================================
read, clock to DOUT to row      6.667 - 0.225 - 5.3 + 0.6 - setup, about 1.1 ns
hold at ``A_DIN``               0.35 + 0.6 - 1.03, about -0.08 ns
hold at ``A_ADDR``              0.35 + 0.6 - 0.37, about +0.58 ns
==============================  ============================================

The read margin also pays for the derated clock branches and the capture row's
scan multiplexer. It was about 2.0 ns at release 2.0's 7.5 ns and would be about
0.4 ns at 6.0 ns, which is why the speed grade stops at 150 MHz. The hold rows
do not depend on the period. The remaining hold at the data pins is fixed with
delay cells, at most one per pin. Clocking the SRAM later than its rows would
double the hold miss.

Peak detection
--------------

The detector squares the four lanes, keeps the first two bins of each lane until
the neighbouring lane's last bin arrives, and tests every bin f of a beam:

- f is a peak when P[f] > P[f-1], P[f] >= P[f+1] and P[f] > ``THRESHOLD``, with
  bin indices taken modulo 64 (bin 0's left neighbour is bin 63). On a plateau
  the leftmost bin of the rising edge is the peak.
- The ``PEAK_DEPTH`` largest peaks are kept, sorted by power with the strongest
  first. Equal powers are ordered by the lower bin.

``THRESHOLD`` is sampled once per frame, when the frame's first stage 3 result
enters the detector, and held until the frame's last beam is finished. A write
takes effect from the first frame whose first stage 3 result arrives after it.

The detector takes a beam's bins in groups of four, one bin from each lane, and
merges each group into the beam's rank list in one cycle. The rank list is a
one-cycle loop, in which each group merges against the list that the previous
group left. Groups come in runs of three consecutive cycles, as the engine
delivers its stage 3 results, so a register inside the loop would merge a group
against a list one group stale and lose the peaks of the group before it. With
the list at {900, 800, 700}, a group that brings 850 followed by one that brings
750 must leave {900, 850, 800}, and a merge against the stale list leaves
{900, 800, 750}. Only the work that depends on the group alone, the six
comparisons among its bins and their zero flags, may move to an earlier stage.

After a beam's last bin the detector writes all ``PEAK_DEPTH`` entries of that
beam through write port W0, the unused ranks as zero.

In release 1.1 the detector also counts the beam's found peaks, every bin that
passes the test above, at most 32 a beam and at most four a cycle (one a lane).
When the beam's last rank is written through W0, a count above ``PEAK_DEPTH``
gives a lost-peak event of found minus ``PEAK_DEPTH`` peaks (up to 29), which the
register block adds to ``PEAK_LOST`` with saturation at 0xFFFF and flags in
``STATUS[4]``. A beam whose W0 writes are cut by a clear or a reset gives no
event, and an event already given is kept when the clear comes later.

Peak table
----------

An entry is {valid, moved, bin[5:0], power[15:0]} (bits 23 to 0). Entry
beam x ``PEAK_DEPTH`` + rank belongs to that beam and rank. The table is a
standard-cell array with two write ports and three read ports, all usable in
every cycle:

- A write presented in cycle c is held by the entry from cycle c + 1.
- If W0 and W1 write one entry in one cycle, W0 wins.
- Each read port registers its address at the end of cycle c and its data at the
  end of cycle c + 1. A read sees every write presented in cycle c or earlier.

Assignment
----------

A tone leaks into the neighbouring channel at the same bin index, because the
channels are critically sampled. The assignment unit starts when beam 7 of a
frame has been written and decides every valid entry once, in two passes:

1. Entries with bin k < 32, beams 0, 1, ... 7, ranks in table order.
2. Entries with bin k >= 32, beams 7, 6, ... 0, ranks in table order.

Candidates are decided one at a time, and the next candidate sees every earlier
write-back. Only the wrap (beam 0 in pass 1, beam 7 in pass 2) tests against a
source that is not decided yet. A copy of each entry's valid bit and bin half is
kept by the sequencer, so no cycle is spent on an entry that is not a candidate
of the current pass.

For a candidate in beam c at bin k with power P_c:

===============  ================  =================  ============  ==========
Bin              Source beam n     Distance j          Edge e        Word half
===============  ================  =================  ============  ==========
k = 0            none, kept        none               none          none
1 <= k < 32      (c - 1) mod 8     32 - k             n             [15:0]
k >= 32          (c + 1) mod 8     k - 32             c             [31:16]
===============  ================  =================  ============  ==========

The adjacency word at address {e, j} holds, in each half, an owner bit (bit 15
of the half) and a 15-bit gain g with 15 fraction bits. Edge e lies between
beams e and e + 1 (mod 8). The candidate is:

- dropped (valid cleared) if an entry of beam n that is valid, not moved and at
  bin k has P_n x g >= P_c x 2^15, compared exactly,
- otherwise reassigned to beam n (moved set) if the owner bit is 1,
- otherwise kept.

The decision is written back through W1. The candidate reads take R0, the source
beam's entries are read two at a time on R1 and R2, and the adjacency word is read
from the single-port SRAM. The cycle budget at ``PEAK_DEPTH`` = 6 is:

=====  ================================================
Cycle  Step
=====  ================================================
0      candidate address on R0
1      candidate data, source beam selected
2      first source pair on R1 and R2, SRAM address
3-5    source data and gain
4-6    products
7      compare and write back on W1
=====  ================================================

A frame's 8 x ``PEAK_DEPTH`` candidates take at most 336 cycles at depth 6, and
168 at the depth of 3 used here. The
next frame's detector writes begin about 362 cycles after beam 7 of a frame is
written (stage 3 of beam 0 starts 341 cycles into the window and lasts about 21),
so the assignment always ends first. RTL assertions check the 7-cycle bound and
that no detector write meets a busy assignment.

The adjacency SRAM is enabled once for each candidate, to read its word, and
once for each ``ADJ`` register access. Its enable is low in every other cycle, so
its power follows the number of candidates and register accesses.

Target words
------------

Every kept or reassigned candidate becomes one target word, in decision order:

=======  ========  ================================================
Bits     Field     Value
=======  ========  ================================================
31       last      1 on the frame's final word
30       moved     1 for a reassigned candidate
29:25    frame     low 5 bits of the frame number
24:22    beam      c when kept, n when reassigned
21:16    bin       k
15:0     power     P_c
=======  ========  ================================================

The frame number counts the frames whose assignment began since ``ENABLE``
rose, from 0. Whether a word is the frame's last is known only after the frame's
final decision, so each word waits in a one-word register until the next target
(it is then pushed with last clear) or the frame's end (it is pushed with last
set). A frame with no surviving target sends one end-of-frame word with last set,
frame filled in and every other field zero. Power 0 marks it, because no real
target can have zero power above a threshold.

Target path
-----------

The target FIFO is one ``RM_IHPSG13_2P_256x32_c2_bm_bist`` with an output skid
buffer. The path holds at most 256 words, counting the word on ``tgt_data``. A
word with last clear is pushed only while fewer than 255 words are held, and a
word with last set while fewer than 256, so a frame's end is never lost to its
targets. A word that cannot be pushed is dropped and counted. The datapath never
stalls, because the ADC cannot.

Control
-------

AXI4-Lite (12-bit address, 32-bit data) runs on ``fabric_clk``. Every transfer
crosses to ``core_clk`` by a four-phase request and acknowledge through two-stage
synchronizers, one transfer at a time. All registers, the coefficient bank and
the adjacency port are in the core domain. Coefficient writes are accepted only
while the datapath is disabled, the threshold is sampled at each frame, and
adjacency accesses wait until the assignment unit is idle between frames, so no
frame mixes two settings. The register map and the transfer rules are in
:doc:`interface`.

Clocks and resets
-----------------

==============  ========  ==============================================
Clock           Period    Domain
==============  ========  ==============================================
``core_clk``    6.667 ns  datapath, SRAMs, registers, core side of the crossing
``fabric_clk``  15.0 ns   AXI4-Lite slave, fabric side of the crossing, ``irq``
==============  ========  ==============================================

Up to release 2.0 ``core_clk`` ran at 7.5 ns. Releases 3.0 and 4.0 timed
``fabric_clk`` at 13.25 ns, because their testbench clocked it at twice the core
period. From release 4.1 the functional constraints time ``fabric_clk`` at its
specified 15 ns, and no run of the testbench clocks it faster. Synthesis,
placement, clock trees and routing keep 13.25 ns as their own, tighter target
for ``fabric_clk`` (the flow setting ``layout_fabric_period``), to which every
layout since release 3.0 was built. Every AXI budget keeps its figure in
nanoseconds.
The two clocks are asynchronous.
Every signal between them passes a ``sync_2ff``, or is a payload held stable by
the handshake while the other side samples it. Setup uncertainty is 225 ps on
``core_clk`` and 450 ps on ``fabric_clk``, hold uncertainty 50 ps on both.
Crossings are bounded by a maximum delay of one ``core_clk`` period (6.667 ns),
with no hold check. The reset inputs get the same bound, because both resets are
asserted asynchronously and released through their synchronizers.

``core_rst_n`` and ``fabric_rst_n`` are active low, asserted asynchronously and
released through a ``reset_sync`` of two flip-flops in their own domain.
``core_rst_n`` also drives a ``reset_sync`` in the fabric domain, whose output
passes two more fabric flip-flops before the AXI slave uses it, so that its
asynchronous assertion is sampled cleanly. The minimum lengths are:

================  ==========================  =======================================
Reset             Minimum assertion           Reason
================  ==========================  =======================================
``fabric_rst_n``  4 ``fabric_clk`` periods    fabric synchronizers and handshake
                  (60 ns at 15 ns)
``core_rst_n``    8 ``fabric_clk`` periods    the fabric side must see the core in
                  (120 ns at 15 ns)           reset (4 fabric cycles) before it ends
================  ==========================  =======================================

The adjacency SRAM keeps its contents through a core reset, which can arrive at
any moment, so its inputs change only on ``core_clk`` edges. Its input registers
have no asynchronous clear, and neither have the registers that form its
address, write data and write select. The crossing's captured request, the
assignment unit's candidate and the data register of peak-table read port R0
have no reset. The access sequence of the adjacency port, the assignment unit's
sequence and the register block's adjacency request take the reset at a clock
edge, as does the SRAM's enable. The arrival of the reset can then only catch the
enable of an access whose address, data and write select are settled, and the
access is done whole or not at all.

In test mode the reset synchronizers pass the raw reset. Before you leave test
mode, both resets must be asserted while ``test_mode`` falls and stay asserted for
their minimum length after it.

Timing budgets
--------------

At the slow corner a ``core_clk`` stage has 6.667 ns, less 0.225 ns of
uncertainty, about 0.3 ns for 5% derating and about 0.2 ns for the scan
multiplexer of the capturing flip-flop, which leaves about 5.9 ns for clock to
output, logic and setup (about 6.7 ns at release 2.0's 7.5 ns). Every multiplier
is pipelined: 10 x 12 in two stages, the 18 x 12 complex twiddle product in
three, the 16 x 16 squares in two and the 16 x 15 leakage products in two.

===============================  ================  ========================================
Interface                        Budget            Reference
===============================  ================  ========================================
``adc_*`` inputs                 2.7 ns input      ``core_clk``
``tgt_*``                        3.75 ns each way  ``core_clk``
scan ports in functional mode    3.75 ns each way  ``core_clk`` (chains 0 to 6),
                                                   ``fabric_clk`` (chain 7)
``s_axi_*``, ``irq``             6.75 ns each way  ``fabric_clk``
scan ports in shift mode         10 ns each way    40 ns scan clock
===============================  ================  ========================================

Every port budget keeps its figure in nanoseconds from release 2.0, because the
delays outside the block do not shrink with its clock. Every port is registered
directly at the pin, so at 6.667 ns the ADC inputs keep 6.667 - 2.7 - 0.225 =
3.74 ns to their pin registers, and the target outputs keep 2.69 ns for clock to
output.

Floorplan
---------

The outline is an L: a 1.6:1 box with its southwest quarter removed for the ADC's
digital correction block. With a cell area A_c, the six macros' area
A_m = 5 x 702.8 x 137.0 + 416.6 x 118.8, about 530,900 um2, and a utilization
of 52%, the L's area is (A_c + A_m) / 0.52 and the box is 4/3 of that:

.. code-block:: text

   box height H = sqrt(4/3 x (A_c + A_m) / 0.52 / 1.6)
   box width  W = 1.6 H
   notch        = W/2 x H/2 at the southwest corner

With the first estimate A_c = 630,000 um2 this gives an L of about 2.23 mm2 in a
box of about 2,180 x 1,365 um. The outline is fixed at each RTL freeze from the
frozen netlist. Release 1.0 took A_c = 692,564 um2, release 2.0 its own cells
before scan, A_c = 656,118 um2, and release 3.0 its synthesis at 6.667 ns,
A_c = 665,408 um2. The floorplan stage takes the macros' area from their
library sizes, 530,822 um2. With core margins of 7.68 um (x) and 7.56 um (y) and
the notch corner snapped to the row and site grid, the outlines are:

===================  ========================  ========================  ========================
Figure               Release 1.0 and 1.1       Release 2.0               Release 3.0
===================  ========================  ========================  ========================
box                  2,261.76 x 1,413.72 um    2,237.76 x 1,398.60 um    2,237.76 x 1,398.60 um
die area             3,197,495 um2             3,129,731 um2             3,129,731 um2
notch                1,130.88 x 706.86 um      1,118.88 x 699.30 um      1,118.88 x 699.30 um
core area of the L   2,342,441 um2             2,292,213 um2             2,292,213 um2
utilization          52.2%                     51.8%                     52.2%
===================  ========================  ========================  ========================

The notch corner is snapped to the nearest whole row and site, which leaves
release 2.0 at 51.8% and release 3.0 at 52.2%, within the half point that the
floorplan check allows. Release 3.0's cells snap to release 2.0's box, which lies
inside release 1.0's, so the block fits release 1.0's footprint, which the die
area goal of the specification holds.

The north strip must hold two rows of 136.97 um banks with their halos and a
channel wide enough for the FFT engine and the port rows. In releases 2.0 and 3.0 its core
runs from 706.86 to 1,391.04 um, 684.18 um. Banks 0 and 1 stand on the row at
1,251.18 um under the north edge and banks 2 and 3 on the strip's floor, so the
channel between them is 407.35 um, and 367.35 um inside the two 20 um halos,
above the 350 um that the engine and the power lanes took in release 1.0.

.. code-block:: text

    north edge: clocks, resets, AXI, scan; core_clk at the gap
   +------------------------------------------------------------------+
   | AXI       | bank 0 (R0, pins south) | | bank 1 (R0, pins south) |  peak
   |           |  FFT engine, port rows  registers,  FFT engine  ->  | detector
   |           |                         crossing                    |
   |           | bank 2 (MX, pins north) |g| bank 3 (MX, pins north) |
   +-----------------------------------+ a +----------------+ peak table,
   |                                   | p channelizer:   | assignment unit
   |  notch (ADC correction block)     |<- FIR, DFT,      | adjacency RAM (MX)
   |                                   |  coefficients    |
   |                                   |          target FIFO -> tgt_* (east)
   +-----------------------------------+------------------------------+

The four banks form a 2 x 2 block across the north strip with their pins facing
the channel, which holds the FFT engine and the bank port rows. A gap of 140 um
between the bank columns, above the notch's inner corner, carries the
channelizer's output up to the engine and the clock trunk down from the north
edge. The placement follows the data flow. The channelizer's FIR, DFT and
coefficient bank fill the east block by the notch, where the samples enter, so
the DFT stands next to the FIR and its output goes straight up the gap. The peak
detector fills the column east of bank 1 and the channel's east end, the peak
table lies below it in the band between bank 3 and the adjacency SRAM, and the
assignment unit and the adjacency SRAM's port rows share that band along the
SRAM's pins, so that the table's write port from the detector and its three read
ports to the assignment unit are all short. The register block and the crossing's
held registers stand together on the channel's floor above the gap, beside the
east block, whose coefficient and adjacency ports they reach most. The target
FIFO lies along the south edge of the east block at its east end, and the targets
leave on the east edge next to its read port. The AXI slave stays in the
northwest corner by its pins.

For global placement, fences hold every cell of these units: the gates of a unit
are found by walking back from its flip-flops, since only flip-flops keep their
unit's name in the flat netlist. The walk does not start from the register block
and the crossing, which read the other units' registers, so their read
multiplexers stand by the registers they read. Every fence keeps 30 um from the
notch's inner corner and 40 um from an SRAM's pin edge, where the port rows
stand. The fences are removed before repair and legalization, so later buffers
go where they are needed. Each SRAM's capture flip-flops are then moved beside
their pins, since nothing may sit between an SRAM output and its flip-flop and
the output drives at most 64 fF. The SRAM output nets are closed to every repair
from the first placement on, and the floorplan check fails where any other load
hangs on them.

In release 3.0 the placement that follows the port buffers also spreads the
cells of congested places. It moves the FFT engine's west end into the bay west
of banks 0 and 2, which release 2.0 left to the AXI slave, and takes the
crowding out of the channel: at global route 3 gcell edges were over the
router's adjusted capacity instead of 13, and setup gained 0.17 ns (run P10).
The banks stay where they are, since moving them west would take the gap off
the notch's inner corner.

No macro is turned by 90 degrees. Their supply pins are upright Metal4 stripes,
which only horizontal Metal5 straps can cross, and a turned two-port bank
(702.8 um) would not fit the east block's core height of 699.30 um either. Macros keep
a halo of at least 20 um, and soft blockages keep the placer out of the gap
between the bank columns, where the wires between the east block and the channel
pass.

Rectangular derivative
~~~~~~~~~~~~~~~~~~~~~~

The derivative keeps the L's box width of 2,237.76 um and takes its height from
the same rule. Its core must hold (A_c + A_m) / 0.52 = 2,300,442 um2, which over
the core width of 2,222.40 um is 1,035.12 um. This is rounded to the nearest
whole row, 274 rows of 3.78 um (1,035.72 um), and the core margins make the box
1,050.84 um high.

=================  ========================  ========================
Figure             L, release 3.0            Derivative
=================  ========================  ========================
box                2,237.76 x 1,398.60 um    2,237.76 x 1,050.84 um
die area           3,129,731 um2             2,351,528 um2
core area          2,292,213 um2             2,301,784 um2
utilization        52.2%                     51.97%
north strip core   706.86 to 1,391.04 um     359.10 to 1,043.28 um
=================  ========================  ========================

The derivative's die area goal is 2,355,000 um2. It allows the row snap, but a
275th row would give 2,359,985 um2.

The north strip is the L's, 684.18 um of core with the banks, the channel, the
gap, the bay and the detector column at the L's x positions, 347.76 um lower in
the box. Under it the south band of 351.54 um spans the whole core width and
takes the place of the L's east block. Its area is about the east block's, but
the target FIFO (702.8 x 137.0 um) and the adjacency SRAM (416.6 x 118.8 um)
with their halos and port rows take about 200 um of its height, so the two
cannot be stacked. Neither fits the band turned.

.. code-block:: text

       north edge: clocks, resets, AXI, scan at the L's offsets
      +------------------------------------------------------------------+
      | AXI     | bank 0 (R0)        |   | bank 1 (R0)        | peak     |
      |         |  FFT engine, port rows, registers, crossing | detector |
      |         | bank 2 (MX)        | g | bank 3 (MX)        | peak     |
      +---------+--------------------+ a +--------------------+ table    |
      | coef.   |                      p                                 |
      | bank    |           DFT ---->  ^  assignment unit <-> peak table |
      +---------+                     +------------+ +-------------------+
      |  channelizer: FIR             | adjacency  | | target FIFO (MX)  |-> tgt_*
      |                               | RAM (MX)   | |                   |
      +--------------------^^^--------+------------+-+-------------------+
            south edge: adc_i, adc_q, adc_chirp under bank 2

The band was arranged by trial placements to global route, judged against the
L (runs T3a to T3e, ``runs/t3_trial_derivative.rst``):

- The target FIFO keeps the L's southeast corner, so the targets leave on the
  east edge by its read port. The adjacency SRAM stands west of it on the south
  edge, two halos (40 um) away. Both are MX, with their pins facing north.
- The channelizer fills the band west of the adjacency SRAM, from under the bay
  to the gap. The polyphase filter lies west of the ADC row and the DFT stage
  east of it under the gap, through which its output rises to the engine.
- The coefficient bank takes the band's northwest corner, under the bay. Under
  the gap, its read-back multiplexer was drawn up into the channel beside the
  register block, and its 384 coefficient nets filled the gap (runs T3b to
  T3d). The bay, 326 um wide, carries the read-back up to the
  channel instead.
- The assignment unit stands over the adjacency SRAM's pins and the west end of
  the FIFO's port rows.
- The peak table fills the column east of bank 3, under the detector, and the
  band over the FIFO's east end, so that W0 comes down from the detector and the
  read ports reach west to the assignment unit.
- The ADC row stands on the south edge under bank 2, between the polyphase
  filter and the DFT stage.

The level's settings (``flow/levels/wetland_demux_rect.tcl``) give these fences,
shown as the placement stage reports them, to the micron. The channelizer's
fence also holds the ADC pin logic, and the assignment unit's the adjacency
SRAM's port logic.

============  ==============================================================
Fence         Boxes, lower left to upper right (um)
============  ==============================================================
channelizer   (358, 8) to (1050, 339), (8, 8) to (358, 159)
coefficients  (8, 159) to (358, 339)
assignment    (1070, 146) to (1527, 339), (1527, 205) to (1850, 339)
peak table    (1850, 205) to (2230, 339), (1919, 339) to (2230, 516)
detector      (1919, 516) to (2230, 1043), (1749, 556) to (1919, 843)
registers     (976, 556) to (1276, 726)
============  ==============================================================

The detector's and the register block's boxes are the L's, moved with the
strip. The placement of run T3e is shown in ``runs/t3e_placement.png``. At
global route it had 23 gcell edges over the router's adjusted capacity and
+0.482 ns of setup, against 7 edges and +0.398 ns for release 3.0's L.

Spare cells
~~~~~~~~~~~

About 1% of the logic cells are spares for metal-only changes: two each of an
inverter, a buffer, a two-input NAND, a two-input NOR, a two-input XOR and a 2:1
multiplexer to a cluster. The clusters are shared out over the units in
proportion to their cells with the hierarchy kept, and each unit's clusters
stand over its flip-flops. Every spare input is tied low through a tie cell of
its cluster (at most eight pins a tie), and every output is open. There are no
spare flip-flops, because a spare flip-flop needs a clock and a scan position
that a later change could not leave unused. :doc:`integration` lists the
clusters.

The ``ID`` register's 32 bits come from one tie cell each (``id_value``), which
synthesis keeps, and the 32 cells are placed as one group beside the register
block's read data. A metal-only change can then set a new ID by moving a bit's
wire to a neighbouring tie of the other level.

Pins
~~~~

================================  ========================================  =====
Edge                              Ports                                     Count
================================  ========================================  =====
north                             clocks, resets, ``s_axi_*``, ``irq``,     135
                                  ``scan_en``, ``test_mode``, ``scan_in``,
                                  ``scan_out``
notch, west-facing inner edge     ``adc_i``, ``adc_q``, near the corner     20
notch, south-facing inner edge    ``adc_chirp``, near the corner            1
east                              ``tgt_valid``, ``tgt_ready``,             34
                                  ``tgt_data``
================================  ========================================  =====

Every port keeps its edge and its place in the order along the edge from
release 1.1, so releases 2.0 and 3.0 change only the offsets. The north pins are
placed in release 1.1's order from the west end of the edge (the fabric side,
west of bank 0) and around the core clock above the gap (the core side), and the
floorplan check holds that order. The order and offsets of every edge, with those
of release 1.1, are given in :doc:`integration`, so that the correction block's
owner can mirror the notch pins.

The derivative keeps the L's north and east pins and puts the samples and the
strobe in one row on its south edge, under bank 2, so that the
correction blocks below can reach them. It has no notch, so every offset counts
from a corner of the box: from the west end along the south and north edges and
from the south end along the east edge. Its ``edge_pins.csv`` states the
reference of each edge.

=====  ==============================================  =====  ===============================
Edge   Ports, in order                                 Count  Place
=====  ==============================================  =====  ===============================
north  as the L                                        135    the L's offsets, Metal2
south  ``adc_i[9:0]``, ``adc_q[9:0]``, ``adc_chirp``,  21     686.40 to 736.80 um, Metal2
       west to east
east   ``tgt_valid``, ``tgt_ready``,                   34     150.36 to 233.52 um, Metal3
       ``tgt_data[0:31]``, south to north
=====  ==============================================  =====  ===============================

The south and east rows have a pitch of 2.52 um. The target pins start 6 um
above the FIFO, as in the L, and the FIFO keeps the L's corner, so they stand at
the L's heights. The floorplan check holds the
south row's order, pitch and edge.

Power grid
~~~~~~~~~~

Metal1 rails run under every row. Vertical TopMetal1 straps form the block's
supply pins, which the chip reaches from TopMetal2. Horizontal Metal5 straps
cross the SRAMs' Metal4 ``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins and tie them
to TopMetal1. Nothing is drawn on TopMetal2. Signals use Metal1 to Metal5. The
static drop stays within 3% of the supply on each rail.

The derivative has the same grid pattern on its rectangle: TopMetal1 straps as
its supply pins, Metal5 straps over the SRAMs and nothing on TopMetal2.
:doc:`integration` gives its figures.

Clock tree and scan
~~~~~~~~~~~~~~~~~~~

``core_clk`` enters at the north end of the gap and is balanced to the
flip-flops. Each SRAM's clock pin hangs on the tree through a branch buffer of
its own, so that it leads its port rows by about 0.6 ns: the SRAM inputs need
about 1.0 ns of hold at the slow corner against about 0.35 ns of clock to
output, the lead pays the rest from the setup of the SRAM inputs, and at most
one delay cell stands on each input. The clock-tree check fails wherever an SRAM
is not clocked before the first flip-flop of its port row.

The ADC pin registers would otherwise sit at the far end of the tree, and the
samples would have to be held at the macro pins for most of the tree's insertion
delay (up to 1.40 ns at the slow corner in release 2.0). In release 3.0 a branch
buffer on an upper tree net and leaf buffers that serve only these registers
clock them about 0.35 ns at the slow corner ahead of the other registers. The
lead comes out of the 3.74 ns that the ADC inputs have to their pin registers,
and :doc:`integration` gives the hold at the pins.

The derivative is clocked by the same scripts, with the same SRAM clock lead and
the ADC pin registers' own branch. :doc:`integration` gives its insertion delays
and the hold at its pins.

``fabric_clk`` enters in the northwest and clocks only the AXI side. Clock gates
are ``sg13g2_slgcp_1`` cells behind the ``clock_gate`` wrapper, and their test
enable (``scan_en``) holds them open in shift. The kit's fanout limit of 8
applies to the trees too.

Every flip-flop is a scan flip-flop. Chains 0 to 6 hold the core domain and
chain 7 the fabric domain, so no chain mixes clocks, and no chain ends on a
synchronizer's first stage. The flip-flops are swapped to scan flip-flops after
the floorplan and the chains are stitched by location after global placement.

Verification
------------

The reference model implements this document and generates the test cases in
``tests/cases/``. The self-checking testbench compares the target stream and the
register reads with them word for word. One run is a sustained workload that
prints ``FIGURE frame_cycles N``, the mean number of core cycles between frames,
which must be at most 512, and gives the switching activity for the power
estimate.

Every run prints both clock periods at its start. ``core_clk`` takes the period
that the run is given, and ``fabric_clk`` runs at 15.015 to 15.105 ns, detuned
upward by a fraction that depends on the run, so that the phase between the
clocks differs from run to run and no run clocks ``fabric_clk`` faster than it is
signed off. Each reset is asserted for its minimum length in periods of the
run's ``fabric_clk`` (8 and 4, 120.1 to 120.8 ns and 60.1 to 60.4 ns), and the
tests of a reset in traffic or from a random state add up to 40 core cycles.
The reset sweep covers a transfer and two more fabric cycles. It asserts the
core reset and both resets together in the middle of every core cycle of that
span, one core period later at each step, and the fabric reset every half
fabric period. It prints the core cycles that each sweep reset in and fails
where a core or double reset sweep misses one.

After the sweep, run ``resets`` part 1 loads all 256 adjacency words with
distinct values and asserts the core reset across ADJ writes and candidate
reads. For the writes the reset falls 0.1, 0.84, 3.3 and 6.0 ns into each core
cycle from 0 to 8 after the first core edge past the write's AW handshake,
which spans the macro's write edge about five cycles in. For the reads it falls
0.84 and 6.0 ns into seven consecutive core cycles of a frame's assignment,
found by reading STATUS.ASSIGN_BUSY, so that one of them holds a candidate's
read. After each reset the written word must hold its old or its new value, the
new one if the write was answered OKAY, and every other word must read back
unchanged.

In zero-delay simulation a macro input that a reset changes between clock
edges corrupts no word, so ``make sim-monitors`` runs the testbench with
monitors bound to the adjacency SRAM and to its unit (``tests/sram_inputs``).
Every input of the macro but its clock, and the next address, write select,
write data and its load enable that the unit forms for it, must change only in
the time step of a rising clock edge.
