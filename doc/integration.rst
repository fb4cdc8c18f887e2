Integration notes
=================

Wetland-DEMUX is delivered as a hard macro with an L-shaped outline. The receiver
chip places four copies, one per photodiode channel, each with the ADC's digital
correction block in its notch. This guide gives what you need to place, connect,
time, fill and test the macro. It describes release 2.0, whose figures come from
its final layout of run S9 (``runs/s9_release_2_0.rst``). Releases 1.0 and 1.1 are
described by this guide at their own commits.

Release 2.0 is laid out afresh, so compared with release 1.1 the chip sees:

- a smaller outline (2,237.76 x 1,398.60 um against 2,261.76 x 1,413.72 um), with
  the notch's inner corner at (1,118.88, 699.30) um;
- every port on the same edge and in the same order along it, at new offsets on
  the north edge and unchanged offsets from the inner corner on the notch edges
  and from the south end on the east edge (Pins);
- new timing models, clock insertion delays and ADC hold figures (Clocks);
- scan chains of new lengths (Test);
- 432 spare cells and a group of ID tie cells for later metal-only changes
  (Spare cells).

The register map, the ``ID`` (0x57440002), the supplies and the constraints do
not change.

Views
-----

``make handoff`` builds every view into ``build/handoff/``, and ``make
check-handoff`` checks them. They start the layout flow themselves when a layout
is missing. None of the views is kept in the repository.

================================  ===========================================  ==========================
File                              Contents                                     Built from
================================  ===========================================  ==========================
``wetland_demux.gds``             layout with the kit's cell and SRAM layouts  final DEF, merged
``wetland_demux.lef``             abstract: outline, pins, obstructions        final database
``wetland_demux.v``               final netlist with scan chains and the tree  final database
``wetland_demux_func_slow.lib``   functional timing model, 1.08 V, 125 C       final database, slow SPEF
``wetland_demux_func_fast.lib``   functional timing model, 1.32 V, -40 C       final database, fast SPEF
``wetland_demux_shift_slow.lib``  scan shift timing model, 1.08 V, 125 C       final database, slow SPEF
``wetland_demux_shift_fast.lib``  scan shift timing model, 1.32 V, -40 C       final database, fast SPEF
``wetland_demux_slow.spef``       parasitics, capacitance x 1.12               final database
``wetland_demux_fast.spef``       parasitics, capacitance x 0.88               final database
``wetland_demux_func.sdc``        functional constraints, stand-alone          final database, design SDC
``wetland_demux_shift.sdc``       scan shift constraints, stand-alone          final database, design SDC
``edge_pins.csv``                 order and offsets of the pins on every edge  final DEF
================================  ===========================================  ==========================

Each timing model is written in a session of its own with one corner loaded, so
the fast model carries the fast corner's clock-to-output delays. The models are
written without driving cells on the inputs, so your own drivers are timed once.
The model writer leaves out path exceptions with ``-through`` or ``-to``. In these
constraints they are only the bounds between the two clocks, which run from
register to register inside the block, so no boundary arc depends on them.

The delivered SDCs stand alone. They read in a plain timer session with only the
netlist, the cell and SRAM Liberty files and the SPEF, and they hold no ``source``
command, no procedure and no path of the build machine. Every port budget counts
from a register clock pin near the mean arrival of its clock
(``u_assign_unit.candidate_power[14]$_DFF_PP0_/CLK`` for ``core_clk``,
``u_cdc_handshake.held_wdata[10]$_DFFE_PP_/CLK`` for ``fabric_clk``), named by
``-reference_pin``. The design's own constraints in ``constraints/`` remain the
source for sign-off and the flow.

The views are timed with the standard-cell Liberty of the layout flow's IHP SG13G2
platform (revision 0.1.3), which synthesis, the flow and sign-off also read. The
kit's newer cell Liberty (revision 0.1.4) timed release 1.0's layout about
0.29 ns slower at the slow corner, so your chip timing must use one revision for
the whole chip.

Outline
-------

The die is a 1.6:1 box with its southwest quarter removed. The DEF and the LEF
give the whole box as the die. The rows follow the L, and the notch carries an
obstruction on every routing layer that stops 0.5 um short of its inner edges, so
the notch pins stay reachable from the correction block by abutment. The LEF
also carries an overlap polygon of the L.

=====================  ==========================  ==========================
Figure                 Release 2.0                 Release 1.1
=====================  ==========================  ==========================
box                    2,237.76 x 1,398.60 um      2,261.76 x 1,413.72 um
notch (southwest)      1,118.88 x 699.30 um        1,130.88 x 706.86 um
inner corner           (1,118.88, 699.30) um       (1,130.88, 706.86) um
L area                 2.347 mm2                   2.398 mm2
=====================  ==========================  ==========================

Pins
----

Every port keeps release 1.1's edge and its place in the order along that edge.
``edge_pins.csv`` gives every pin with its edge, its offset along the edge, its
position and its layer: on the notch edges the offset counts from the inner
corner, on the north edge from the west end and on the east edge from the south
end.

The samples enter on the notch's west-facing inner edge (x = 1,118.88 um) and the
strobe on its south-facing inner edge (y = 699.30 um), next to the inner corner.
The correction block's owner mirrors this order on the facing edges. The offsets
from the inner corner are release 1.1's, so only the corner has moved. The pitch
is 2.52 um.

==============  =================================  ===========  =========  ===========
Edge            Pins, from the inner corner        Offset (um)  Layer      Position
==============  =================================  ===========  =========  ===========
west-facing     ``adc_i[9]`` down to ``adc_i[0]``  10.08 to     Metal3     y = 689.22
                                                   32.76                   to 666.54
west-facing     ``adc_q[9]`` down to ``adc_q[0]``  35.28 to     Metal3     y = 664.02
                                                   57.96                   to 641.34
south-facing    ``adc_chirp``                      10.08        Metal2     x = 1,108.80
==============  =================================  ===========  =========  ===========

``tgt_valid``, ``tgt_ready`` and ``tgt_data[0]`` to ``tgt_data[31]`` leave on the
east edge next to the target FIFO's read port, from 150.36 to 233.52 um above the
south edge at a pitch of 2.52 um on Metal3, as in release 1.1. The 135 north pins
are on Metal2 in release 1.1's order. The fabric side (the AXI4-Lite pins,
``irq``, ``fabric_clk``, ``fabric_rst_n`` and chain 7's scan pins) runs from
9.12 um to 287.52 um at a pitch of 2.4 um, west of bank 0, where release 1.1
spread the same pins to 364.32 um. The core side stands around ``core_clk`` at
1,126.56 um, above the gap between the bank columns: ``core_rst_n``, chains 0 to 6
and ``test_mode`` from 1,077.12 to 1,113.12 um and ``scan_en`` at 1,175.52 um,
each 12 um west of its place in release 1.1.

Clocks
------

Both clock trees are inside the macro. The insertion delay from the clock pin to
the register clock pins of the final layout, from ``make clock-trees`` on the
hand-off parasitics, is the same in both modes, because shift changes only the
period:

==============  ======  ==========  ==========  ==========
Clock           Corner  Minimum     Mean        Maximum
==============  ======  ==========  ==========  ==========
``core_clk``    slow    0.981 ns    1.764 ns    1.841 ns
``core_clk``    fast    0.417 ns    0.755 ns    0.792 ns
``fabric_clk``  slow    0.636 ns    0.643 ns    0.649 ns
``fabric_clk``  fast    0.294 ns    0.302 ns    0.308 ns
==============  ======  ==========  ==========  ==========

Release 1.1's ``core_clk`` mean was 1.505 ns (slow) and 0.654 ns (fast), so
release 2.0's tree is about 0.26 ns longer at the slow corner, and its
``fabric_clk`` tree about 0.08 ns shorter.

The minimum of ``core_clk`` is the SRAM clock pins, which are clocked 0.53 to
0.68 ns (slow) and 0.21 to 0.30 ns (fast) ahead of the first flip-flop of their
port rows on purpose. The timing models already contain these delays, so balance
your tree to the models' arcs, not to the clock pin.

Because the ADC pin registers sit at the end of the tree, the ADC inputs must be
held after the ``core_clk`` edge at the macro pin. The functional models give,
at 0.1 ns transitions on the clock and the data:

==============  ==========================  ==========================  ==========================
Corner          Setup before the edge       Hold after the edge         Release 1.1's hold
==============  ==========================  ==========================  ==========================
slow            -1.103 to -0.462 ns         0.820 to 1.400 ns           0.967 to 1.065 ns
fast            -0.509 to -0.216 ns         0.356 to 0.630 ns           0.419 to 0.460 ns
==============  ==========================  ==========================  ==========================

A negative setup means that the data may change up to that long after the edge
and still be captured. The samples must stay stable for 1.40 ns (slow) and
0.63 ns (fast) after the ``core_clk`` edge reaches the macro's clock pin, longer
than release 1.1's 1.07 and 0.46 ns. When one chip tree clocks both the
correction block and the macro, the correction block's clock-to-output delay and
wiring, plus any lead of its clock over the macro's, must cover that time, or
delay cells must be added on the samples. ``make check-handoff`` prints these
figures from the models of each build.

Supplies
--------

``VDD`` and ``VSS`` are vertical TopMetal1 straps that form the block pins (31 and
30 shapes). Reach them from TopMetal2 straps of your own grid. The block keeps
Metal1 to Metal5 for its signals and Metal5 and TopMetal1 for its grid, and draws
nothing on TopMetal2, so your TopMetal2 straps may cross the L anywhere. Keep
5 um between your TopMetal2 lines wherever one is wider than 5 um and they run
side by side for over 50 um.

The block's share of the static drop is 3% of the supply on each rail. Sign-off
measured 0.090% on VDD (1.08 mV) and 0.070% on VSS with an ideal feed at the
block's own TopMetal1 pins and the workload's power of 35.5 mW. Your grid's drop down to those pins adds to it
and must stay within the chip's own share.

Spare cells
-----------

The macro carries 432 spare cells for metal-only changes, 1.0% of its logic
cells, in 36 clusters of twelve: two each of ``sg13g2_inv_1``, ``sg13g2_buf_1``,
``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_xor2_1`` and ``sg13g2_mux2_1``.
Every input is tied low through one of the cluster's three ``sg13g2_tielo``
cells, and every output is open. A cluster's cells are named
``spare_<unit>_<cluster>_<kind>_<copy>`` and its ties
``spare_<unit>_<cluster>_tie_<n>``. The clusters stand over the flip-flops of the
unit they serve, in proportion to the unit's cells. There are no spare
flip-flops. The centres below are in um from the die's lower left corner.

=====================  ========  ==============================================================
Unit                   Clusters  Centres
=====================  ========  ==============================================================
``u_fft_engine``       13        (376, 904), (464, 1138), (545, 948), (711, 1135), (660, 1041),
                                 (749, 939), (861, 1157), (883, 947), (1010, 1126),
                                 (1185, 1128), (1359, 1008), (1465, 1035), (1700, 1111)
``u_peak_detect``      7         (2168, 920), (2000, 936), (1770, 1092), (1983, 1100),
                                 (2005, 1255), (2167, 1146), (2157, 1287)
``u_chan_polyphase``   5         (1401, 86), (1201, 76), (1221, 225), (1424, 322), (1219, 380)
``u_peak_table``       3         (1831, 612), (2004, 782), (2116, 617)
``u_chan_dft8``        3         (1465, 494), (1579, 297), (1699, 417)
``u_assign_unit``      2         (1655, 585), (2162, 741)
``u_coef_bank``        1         (1276, 557)
``u_csr``              1         (1151, 936)
``u_fft_banks``        1         (963, 1089)
=====================  ========  ==============================================================

The ``ID`` register reads 32 tie cells (``u_csr.u_id.g_bit[N]``, 8 tie-high and
24 tie-low), which stand as one group of about 15 x 15 um at (1,044, 943) um,
beside the register block's read data. A metal-only change can set a new ID by
moving a bit's wire to a neighbouring tie of the other level.

Fill and density
----------------

The macro is delivered without metal fill. It holds only the kit's filler cells
between the standard cells, and its DRC did not check the density rules. Your
chip fill must cover the whole L, the SRAMs' surroundings included, on every
layer that has a density rule (Activ, GatPoly, Metal1 to Metal5, TopMetal1 and
TopMetal2).

Test
----

The block has full scan in eight chains, stitched by placement. Chain i runs from
``scan_in[i]`` to ``scan_out[i]``, both on the north edge.

========  ==============  ===========  ===========  ============================
Chain     Clock           Release 2.0  Release 1.1  Ports
========  ==============  ===========  ===========  ============================
0         ``core_clk``    846          848          ``scan_in[0]``, ``scan_out[0]``
1         ``core_clk``    846          848          ``scan_in[1]``, ``scan_out[1]``
2         ``core_clk``    847          848          ``scan_in[2]``, ``scan_out[2]``
3         ``core_clk``    846          856          ``scan_in[3]``, ``scan_out[3]``
4         ``core_clk``    847          865          ``scan_in[4]``, ``scan_out[4]``
5         ``core_clk``    846          863          ``scan_in[5]``, ``scan_out[5]``
6         ``core_clk``    847          852          ``scan_in[6]``, ``scan_out[6]``
7         ``fabric_clk``  100          100          ``scan_in[7]``, ``scan_out[7]``
========  ==============  ===========  ===========  ============================

Release 2.0 has 6,025 flip-flops, 55 fewer than release 1.1, and its chains are
stitched afresh by placement, so every chain's order and length is new. Test
patterns for release 2.0 must use its lengths.

For shift, hold ``scan_en`` and ``test_mode`` high and both resets released, and
run both clocks at up to 25 MHz. ``test_mode`` opens every clock gate and passes
the raw resets past their synchronizers. The shift models and
``wetland_demux_shift.sdc`` time this mode.

In functional mode hold ``scan_en`` and ``test_mode`` low. To leave test mode,
hold ``core_rst_n`` and ``fabric_rst_n`` asserted while ``test_mode`` falls and
for their minimum lengths after it (``fabric_rst_n`` 4 and ``core_rst_n`` 8
``fabric_clk`` periods, see :doc:`interface`). The project's scan check shifts
patterns through all eight chains of the final netlist and leaves test mode in
this way (``make scan-shift``).
