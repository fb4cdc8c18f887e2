P1 and P2: trial placement
==========================

The first placement of the depth-4 netlist, on the outline derived at 52% from
the trial synthesis (box 2,298.24 x 1,436.40 um, notch 1,149.12 x 718.20 um),
gave 57.1% utilization over the L and a worst setup slack of -0.01 ns with ideal
clocks at the slow corner. The worst path was the core reset's release through a
chain of repair buffers:

.. code-block:: text

   Startpoint: u_core_reset_sync.second_stage (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint: u_peak_detect.in_data[117] (recovery check against rising-edge clock core_clk)
      ... 24 buffers (rebuffer*, load_slew*) ...
   5.476   data arrival time
   6.910   data required time

Synthesis had left 2,285 buffers away from the ports, which the placer then had
to work around. The place stage now removes them before global placement and lets
repair rebuild the trees where the cells are. The same netlist then placed with
+0.50 ns (P2), and shift mode with +5.31 ns.

=============================  =========  =========
Figure                         P1         P2
=============================  =========  =========
setup WNS, func, slow          -0.01 ns   +0.50 ns
setup WNS, shift, slow         n/a        +5.31 ns
utilization over the L         57.1%      57.1%
=============================  =========  =========

Global routing found 216 gcell edges over the adjusted capacity by 618 tracks in
all, every one with free tracks left. The hot spot is the east end of the strip
between the adjacency SRAM and bank 3.

The peak table was first fenced into the column east of banks 1 and 3, as the
floorplan of the specification places it. That gave -2.4 ns and heavy
congestion, because the assignment unit and the adjacency SRAM sit in the east
block below. The fence was removed. The placer puts the table's 5,400 cells in a
450 x 284 um box south of the adjacency SRAM, between the detector's lanes and
the assignment unit, and every read port has more than 2.4 ns of slack there.
This departs from the specification's floorplan and is listed in the README.
