T3: trial of the rectangular derivative
=======================================

These runs laid out release 3.0's synthesized netlist (44,437 cells, 665,408
um2 before scan) in the derivative's outline, a box of 2,237.76 x 1,050.84 um
with 274 rows (51.97%), and judged the south band at global route. The north
strip came from the L's scripts and settings unchanged: the four banks with
their channel and gap, the bay west of banks 0 and 2, the register block over
the gap, the detector column east of bank 1 and the north pins at the L's
offsets. Each run went from the floorplan to global route with scan, clock
gates, the SRAM clock leads, the ADC pins' own clock branch, 5% derates and the
clocks' uncertainty, and was reported by ``make timing-by-unit
LEVEL=wetland_demux_rect``. T3a's flow is commit f8ce867 with the level's file
of the work tree, and T3e's is commit a2db0cc. The figures are the flow's own
timer at the slow corner in functional mode for setup and at the fast corner for
hold.

The L is the reference. Run P10b gave 3 edges over the router's adjusted
capacity and +0.511 ns on the trial netlist. Release 3.0's L, rebuilt by the same
scripts from commit f8ce867 and reported the same way, gives 7 edges and
+0.398 ns at global route.

Arrangement
-----------

Every run kept the target FIFO in the southeast corner with its pins north, so
that the targets leave on the east edge by its read port, at the L's offsets
from the south end. The adjacency SRAM stands west of it on the south edge, 40 um
(two halos) away, also with its pins north. The FIFO and the adjacency SRAM are
too wide to stack in a band of 351.5 um with their halos and port rows, and the
FIFO must stay by the east pins, where ``tgt_ready`` reaches its count with
0.35 to 0.61 ns to spare. The channelizer fills the band west of the adjacency
SRAM, under bank 2 and the gap, and the ADC pins stand in one row on the south
edge under bank 2.

=========================================  =========  =========  =========  =========  =========
Figure at global route                     T3a        T3b        T3c        T3d        T3e
=========================================  =========  =========  =========  =========  =========
gcell edges over adjusted capacity         39         1,188      1,525      147        23
tracks over adjusted capacity              42         3,916      4,539      174        29
setup WNS, func, slow corner               +0.333 ns  +0.369 ns  +0.078 ns  +0.278 ns  +0.482 ns
hold WNS, func, fast corner                +0.067 ns  +0.065 ns  +0.061 ns  +0.065 ns  +0.069 ns
cells                                      52,796     52,594     52,748     53,242     53,207
cell area (um2)                            825,559    828,321    829,529    831,950    828,823
peak table read ports R0, R1, R2 (ns)      +2.36,     +2.36,     +2.33,     +1.94,     +2.53,
                                           +2.15,     +2.30,     +2.27,     +2.35,     +2.15,
                                           +1.97      +2.14      +2.07      +2.58      +2.24
=========================================  =========  =========  =========  =========  =========

Every overflowing edge had free tracks in every run.

T3a
---

The first arrangement fenced the channelizer with the coefficient bank from
200 um east of the west edge to the adjacency SRAM, and the peak table, the
assignment unit and the adjacency SRAM's port logic in one fence over the two
SRAMs and up the column east of bank 3. Setup was met with +0.333 ns, the worst
paths inside the polyphase filter and the DFT stage. The overflowing edges lay
in two places: 21 at bank 3's southeast corner, where the peak table's band
meets the column under the detector, and 13 at the channelizer's northwest
corner under bank 2, carrying coefficient nets (174 of the 340 named nets on
congested edges). The placed channelizer filled its fence to 78%, above the
placement density of 60%, and the one fence let the assignment unit split
between its two ends (``runs/t3a_placement.png``). T3a was also routed in detail:
no router, antenna or wiring fault, +0.264 ns of setup.

T3b and T3c
-----------

T3b took the channelizer's fence to the core's west edge, which brings it to
64%, and gave the assignment unit and the peak table fences of their own. The
gap between banks 2 and 3 then overflowed on 1,188 edges. Its nets were mostly
the coefficient bank's (6,903 of the congested edges' net entries): the bank had
moved east under the gap, and its 32-to-1 read-back multiplexer, which belongs
to no fence, was drawn up into the channel beside the register block, whose read
path from the crossing's address to ``rsp_rdata`` had 0.5 ns to spare. All 384
coefficient bits then rose through the gap. T3c fenced the coefficient bank
under the gap's mouth and made it worse (1,525 edges, the crossing-to-register
path at -0.217 ns), which confirmed the cause.

T3d and T3e
-----------

T3d fenced the coefficient bank in the band's northwest corner, under the bay,
whose 326 um of width take the read-back up to the channel where the gap had
140 um. The gap cleared. The 147 edges left were inside the coefficient fence,
which held 26,280 um2 of cells in 250 x 140 um (75%), and at bank 3's corner.

T3e gave the coefficient bank 350 x 180 um (42%), took that box out of the
channelizer's fence, and narrowed the peak table's band over the FIFO to 380 um,
so that the table sits under the detector column. 23 edges are left over the
adjusted capacity, 26 of their 29 tracks at bank 3's southeast corner, where the
table's read and write ports turn west under bank 3 toward the assignment unit.
Setup is +0.482 ns, 0.08 ns better than the L's +0.398 ns.

=========================================  ====================  ====================
Figure at global route                     L (f8ce867)           T3e
=========================================  ====================  ====================
edges over adjusted capacity               7                     23
setup WNS                                  +0.398 ns             +0.482 ns
worst unit                                 polyphase, +0.405 ns  detector, +0.483 ns
channelizer to engine                      +3.578 ns             +3.367 ns
detector to peak table (W0)                +1.668 ns             +1.133 ns
peak table to assignment unit              +2.465 ns             +2.382 ns
assignment unit to peak table (W1)         +1.526 ns             +1.638 ns
detector rank merge                        +0.586 ns             +0.567 ns
assignment unit's loop                     +0.516 ns             +0.547 ns
SRAM read paths                            +1.059 to +1.274 ns   +1.077 to +1.270 ns
=========================================  ====================  ====================

The derivative's W0 path is 0.5 ns shorter of slack than the L's, because the
table's column under the detector is narrower than the L's band and the entries
spread down into the band. It keeps over 1.1 ns. The peak table's placed
footprint, from ``make peak-table``:

.. code-block:: text

   L:   peak_table: 90% of the cells in a 441 x 246 um box from (1757, 554), 61% full
   T3e: peak_table: 90% of the cells in a 349 x 280 um box from (1852, 221), 68% full
   T3e: peak_table: read port R0, 22 data registers, worst setup slack 2.652 ns
   T3e: peak_table: read port R1, 24 data registers, worst setup slack 2.524 ns
   T3e: peak_table: read port R2, 24 data registers, worst setup slack 2.833 ns

The placement of T3e (``runs/t3e_placement.png``) shows the data flow: the
coefficient bank under the bay, the polyphase filter west of the ADC row and the
DFT stage east of it under the gap, through which its output rises to the
engine, the assignment unit over the adjacency SRAM's pins, the peak table under
the detector, and the stream logic along the FIFO's port rows. T3e's arrangement
was kept and routed in detail: no router, antenna or wiring fault, setup
+0.363 ns and 829,063 um2 of cells by the flow's timer. The flow's hold at the
fast corner read -0.009 ns at one bank input, which carries the flow's extra
0.1 ns of SRAM hold uncertainty. Sign-off, which times it with the clock's
0.05 ns, has the final figures (run S19).

The two pictures were drawn by ``make picture LEVEL=wetland_demux_rect``
(``scripts/layout_picture.py``) from each run's placed DEF.

Not checked: T3a to T3d were not signed off, and the congestion was read from
the router's report of overflowing edges, not from a picture.
