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
