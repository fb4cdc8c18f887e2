P3 to P9: release 2.0's placement from the data flow
====================================================

These runs placed a synthesis of the work tree while the release 2.0 levers were
still going in (43,866 cells, 660,716 um2 of cells before scan, which sized a box
of 2,237.76 x 1,398.60 um at 52%). Each was judged at placement with ideal clocks
and at the global route of the placement report (``flow/report.tcl``), whose
figures are the overflow summed over congested gcells. The flow scripts were not
yet committed. The release's own runs follow in later records.

The goal was the plan's arrangement: the DFT beside the polyphase filter at the
notch, the peak table between the peak detector and the assignment unit, and the
register block beside the crossing's held registers. In run B1 the placer had put
the DFT in the northwest, the register block about 1 mm from the crossing and the
table south of the adjacency SRAM.

========  ===================================================  ==========  ===============
Run       Change                                               WNS (ns)    Overflow
========  ===================================================  ==========  ===============
P3        regions holding each unit's flip-flops               -9.79       not read
P4        fences holding every cell of a unit                  +0.49       16,732
P5        channelizer fence 30 um off the notch corner,        -0.63       4% of the die
          detector fence into the channel's east end
P6        register block above the gap, wider table band       +0.47       8,801
P7        gap between the bank columns 140 um, adjacency       +0.19       5,900
          SRAM 50 um lower
P8        the register block's walk stops at its own           -0.90       49
          flip-flops
P9        fences keep clear of the SRAM pin edges              +0.56       20
========  ===================================================  ==========  ===============

P3
--

Regions that named only the flip-flops of the channelizer, the detector, the peak
table with the assignment unit, and the register block did not act as guides.
The global placer carves every region out of the area of the other cells, so the
units' gates were placed outside their own regions, up to 1 mm from their
flip-flops:

.. code-block:: text

   [INFO GPL-0019] Utilization:                    68.924 %
   [WARNING GPL-0302] Target density 0.6000 is too low for the available free area.
   u_chan_polyphase.v_q[6]$_DFF_PP0_/D (sg13g2_sdfrbpq_1)    6.62   16.41   -9.79 (VIOLATED)

P4
--

Each gate now takes the unit of the nearest flip-flop it feeds, found by walking
back from every flip-flop at once, and a fence holds every cell of its units.
The fences stand only for the two global placements and are removed before
repair and legalization, which would otherwise push new buffers out of them.
Timing met with ideal clocks, but two places overflowed: the bottom of the gap
between the bank columns, and the peak table's band between bank 3 and the
adjacency SRAM, which the fence filled to 83%.

P5
--

The channelizer's fence was kept 30 um off the notch's inner corner, and the
detector's fence was given the channel's east end as a second box. Both made it
worse: the overflow spread to 4% of the die, peaking at 252% at the bottom of
the gap, and setup fell to -0.63 ns. The corner clearance stayed, since the ADC
pins' buffers need it, and the detector's second box stayed for its area.

P6
--

The register block and the crossing moved from the northwest corner to the
channel above the gap, beside the east block, which they read and write most,
and the peak table's band reached 150 um further west. The overflow halved.

P7
--

The adjacency SRAM went 50 um lower, widening the peak table's band, and the gap
between the bank columns went from 100 to 140 um. The band cleared and the gap did
not: 373 of the nets through it ran from the coefficient registers to the
register block's fence. The walk had given the coefficient bank's read
multiplexer to the register block, since it feeds only the register block's read
data, so 384 coefficient bits crossed the gap instead of 12.

P8
--

The walk no longer starts from the register block and the crossing, which only
read the registers of other units, so their multiplexers are placed by the
flip-flops they read. The overflow fell to 49. The new worst path was the
adjacency SRAM's address, whose port-row flip-flops had been left outside every
fence while the peak table's fence covered the rows along that SRAM's pins.

P9
--

Every fence now stops 40 um short of an SRAM's pin edge (20 um of halo and two
port rows), the target FIFO's port rows included, and the adjacency SRAM's port
rows join the peak table's fence. Placement met timing by +0.56 ns with ideal
clocks and global routing left 20 over its capacity. The same placement was then
taken through the clock trees, routing and the final stage (run R6): setup
+0.588 ns at the slow corner and hold +0.029 ns at the fast corner by the flow's
own timer, no router, antenna or wiring fault, 53,498 cells and 838,119 um2 of
cells after routing. The three read ports of the peak table kept +2.829 ns or
more.

What was not checked: none of these runs went through sign-off, and their
netlist was not the released RTL.
