T1: trial synthesis and the peak-table depth
============================================

The full RTL was synthesized at the slow corner with the 7.5 ns clock held back
by 0.18 ns for the scan multiplexers, which are added after the floorplan. The
run was repeated at three peak-table depths.

======  ======  =========  ================  =========================
Depth   Cells   Registers  Std-cell area     Timing estimate
======  ======  =========  ================  =========================
3       48,245  n/a        692,564 um2       met
4       50,233  6,306      722,043 um2       met, +0.14 ns
6       54,797  n/a        n/a               met
======  ======  =========  ================  =========================

Cells by unit at depth 4 (buffers included): ``fft_radix4`` 13.5k,
``peak_detect`` 9.5k, ``chan_polyphase`` 6.8k, ``chan_dft8`` 6.0k,
``peak_table`` 5.1k, ``assign_unit`` 2.9k, ``fft_engine`` 2.4k.

Depth 3 comes nearest the planned 33,000 cells, so it was chosen. The design
stays about 46% over the plan at any depth, because the twelve 18 x 12
multipliers of the butterfly, the four power lanes and the channelizer's eight
10 x 12 multipliers do not depend on the depth. Nothing was cut to reach the
figure. The locked ceiling (66,000 cells, with 1.5 times that allowed in the
synthesized netlist) is met.

Synthesis of each unit alone showed the tool's own path report about 1 ns worse
than its layout estimate, because it trades spare time for area. Holding the
clock back by 0.18 ns in synthesis left enough margin that the placed design met
timing (run P2).

Depth 3 by unit
---------------

After the RTL freeze the same settings were run once more at depth 3 with the
hierarchy kept, to split the size by unit for the corrected plan of 48,000
cells. The hierarchical netlist has 48,785 cells and 6,038 registers, 912 cells
more than the flat one (47,873), whose optimization crosses unit boundaries.

==================  =======  =======
Unit                Depth 4  Depth 3
==================  =======  =======
``fft_radix4``       13,501   13,609
``peak_detect``       9,479    8,441
``chan_polyphase``    6,842    7,046
``chan_dft8``         6,003    5,934
``peak_table``        5,056    3,775
``assign_unit``       2,869    2,758
``fft_engine``        2,389    2,396
others                4,814    4,826
total                50,953   48,785
==================  =======  =======

The depth-4 column is the hierarchical run of T1 on the RTL of that time, so
units that do not depend on the depth moved a little with later RTL changes.
One step of depth costs about 1,300 cells in the peak table and 1,000 in the
detector's top list.
