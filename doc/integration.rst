Integration notes
=================

Wetland-DEMUX is delivered as a hard macro with an L-shaped outline. The receiver
chip places four copies, one per photodiode channel, each with the ADC's digital
correction block in its notch. The same netlist is also delivered in a rectangle
as wide as the L's box, ``wetland_demux_rect``, for the receiver's two-channel
variant, whose ADC correction blocks sit in a row below the DEMUX blocks.
Everything in this guide holds for both levels, except what the part headed
Rectangular derivative gives for the rectangle. This guide gives what you need
to place, connect, time, fill and test the macro.

The delivered release is 4.3. Its function, register map, ``ID`` (0x57440002),
ports, pin places and constraints are release 4.2's, and a core reset at any
moment now leaves every word of the adjacency SRAM intact. The netlist is new, so
both levels are laid out again, and every view, timing model, clock figure,
spare place and chain order below is new.

The figures of both levels come from their final layouts of run S32
(``runs/s32_signoff_4_3.rst``).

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

The GDS carries no dates in its headers, so a rebuild from the release commit
gives the same bytes, and the release run's record gives the SHA-256 of the
final DEF and GDS to check a rebuild against.

Each timing model is written by a timer process of its own with one corner
loaded, so the fast model carries the fast corner's clock-to-output delays. The
models are written without driving cells on the inputs, so your own drivers are
timed once. The model writer leaves out path exceptions with ``-through`` or
``-to``. In these constraints they are only the bounds between the two clocks,
which run from register to register inside the block, so no boundary arc depends
on them. No arc of the models depends on the period of ``fabric_clk``.

The delivered SDCs stand alone. They read into a plain timer with only the
netlist, the cell and SRAM Liberty files and the SPEF, and they hold no ``source``
command, no procedure and no path of the build machine. Every port budget counts
from a register clock pin near the mean arrival of its clock
(``u_peak_detect.frame_threshold[13]$_DFFE_PP0P_/CLK`` for ``core_clk``,
``u_axi_lite_slave.s_axi_rdata[25]$_DFFE_PP0P_/CLK`` for ``fabric_clk``), named by
``-reference_pin``. The design's own constraints in ``constraints/`` remain the
source for sign-off and the flow.

The views are timed with the standard-cell Liberty of the layout flow's IHP SG13G2
platform (revision 0.1.3), which synthesis, the flow and sign-off also read. The
kit's newer cell Liberty (revision 0.1.4) gives slower paths at the slow corner,
so your chip timing must use one revision for the whole chip.

Outline
-------

The die is a 1.6:1 box with its southwest quarter removed. The DEF and the LEF
give the whole box as the die. The rows follow the L, and the notch carries an
obstruction on every routing layer that stops 0.5 um short of its inner edges, so
the notch pins stay reachable from the correction block by abutment. The LEF
also carries an overlap polygon of the L.

=====================  ==========================
Figure                 Size
=====================  ==========================
box                    2,237.76 x 1,398.60 um
notch (southwest)      1,118.88 x 699.30 um
inner corner           (1,118.88, 699.30) um
L area                 2.347 mm2
=====================  ==========================

The box is set by the synthesized netlist's 665,408 um2 of cells before scan at
52% initial utilization.

Pins
----

``edge_pins.csv`` gives every pin with its edge, its offset along the edge, its
position and its layer. On the notch edges the offset counts from the inner
corner, on the north edge from the west end and on the east edge from the south
end.

The samples enter on the notch's west-facing inner edge (x = 1,118.88 um) and the
strobe on its south-facing inner edge (y = 699.30 um), next to the inner corner.
The correction block's owner mirrors this order on the facing edges. The pitch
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
south edge at a pitch of 2.52 um on Metal3. The 135 north pins are on Metal2, in
the order of ``edge_pins.csv``. The fabric side (the AXI4-Lite pins, ``irq``,
``fabric_clk``, ``fabric_rst_n`` and chain 7's scan pins) runs from 9.12 um to
287.52 um at a pitch of 2.4 um, west of bank 0. The core side stands around
``core_clk`` at 1,126.56 um, above the gap between the bank columns:
``core_rst_n``, chains 0 to 6 and ``test_mode`` from 1,077.12 to 1,113.12 um and
``scan_en`` at 1,175.52 um.

Clocks
------

``core_clk`` runs at 6.667 ns (150 MHz), with 225 ps of setup and 50 ps of
hold uncertainty, and ``fabric_clk`` runs at 15 ns, with 450 ps of setup and
50 ps of hold uncertainty. The macro is signed off and its models are written at
15 ns, so ``fabric_clk`` must not run faster. Every port budget is given in
nanoseconds: 2.7 ns of input delay on the ADC pins, 3.75 ns each way on the
target stream and the other functional ports, and 6.75 ns each way on AXI4-Lite
and ``irq``. The crossings and the reset inputs are bounded at 6.667 ns. Each of
these budgets is equal to or tighter than at a 7.5 ns core clock, so the macro
also serves a chip that runs ``core_clk`` at 7.5 ns.

Both clock trees are inside the macro. The insertion delay from the clock pin to
the register clock pins of the final layout, from ``make clock-trees`` on the
hand-off parasitics, is the same in both modes, because shift changes only the
period:

==============  ======  ==========  ==========  ==========
Clock           Corner  Minimum     Mean        Maximum
==============  ======  ==========  ==========  ==========
``core_clk``    slow    1.173 ns    1.832 ns    1.949 ns
``core_clk``    fast    0.511 ns    0.788 ns    0.842 ns
``fabric_clk``  slow    0.679 ns    0.681 ns    0.685 ns
``fabric_clk``  fast    0.296 ns    0.307 ns    0.310 ns
==============  ======  ==========  ==========  ==========

The minimum of ``core_clk`` is the SRAM clock pins, which are clocked 0.513 to
0.659 ns (slow) and 0.227 to 0.281 ns (fast) ahead of the first flip-flop of
their port rows on purpose. The 21 ADC pin registers hang on a branch of their
own, about 0.35 ns ahead of the mean at the slow corner, and each sample passes a
delay cell ahead of its register, which shortens the hold below. The timing models
already contain these delays, so balance your tree to the models' arcs, not to
the clock pin.

Because the ADC pin registers are clocked through the macro's tree, the ADC
inputs must be held after the ``core_clk`` edge at the macro pin. The functional
models give, at 0.1 ns transitions on the clock and the data:

==============  ==========================  ==========================
Corner          Setup before the edge       Hold after the edge
==============  ==========================  ==========================
slow            -0.592 to -0.416 ns         0.732 to 0.912 ns
fast            -0.282 to -0.228 ns         0.358 to 0.411 ns
==============  ==========================  ==========================

A negative setup means that the data may change up to that long after the edge
and still be captured. The samples must stay stable for 0.92 ns (slow) and
0.42 ns (fast) after the ``core_clk`` edge reaches the macro's clock pin. When
one chip tree clocks both the correction block and the macro, the correction
block's clock-to-output delay and wiring, plus any lead of its clock over the
macro's, must cover that time, or delay cells must be added on the samples.
``make check-handoff`` prints these figures from the models of each build.

Supplies
--------

``VDD`` and ``VSS`` are vertical TopMetal1 straps that form the block pins (31 and
30 shapes). Reach them from TopMetal2 straps of your own grid. The block keeps
Metal1 to Metal5 for its signals and Metal5 and TopMetal1 for its grid, and draws
nothing on TopMetal2, so your TopMetal2 straps may cross the L anywhere. Keep
5 um between your TopMetal2 lines wherever one is wider than 5 um and they run
side by side for over 50 um.

The block's share of the static drop is 3% of the supply on each rail. Sign-off
measured 0.112% on VDD (1.34 mV) and 0.084% on VSS with an ideal feed at the
block's own TopMetal1 pins and the workload's power of 40.3 mW at 6.667 ns. Your
grid's drop down to those pins adds to it and must stay within the chip's own
share.

Spare cells
-----------

The macro carries 444 spare cells for metal-only changes, 1.0% of its logic
cells, in 37 clusters of twelve: two each of ``sg13g2_inv_1``, ``sg13g2_buf_1``,
``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_xor2_1`` and ``sg13g2_mux2_1``.
Every input is tied low through one of the cluster's three ``sg13g2_tielo``
cells, and every output is open. A cluster's cells are named
``spare_<unit>_<cluster>_<kind>_<copy>`` and its ties
``spare_<unit>_<cluster>_tie_<n>``. The clusters stand over the flip-flops of the
unit they serve, in proportion to the unit's cells, and the target FIFO has a
cluster of its own. There are no spare flip-flops. The centres below are in um
from the die's lower left corner, as placed.

=====================  ========  ==============================================================
Unit                   Clusters  Centres
=====================  ========  ==============================================================
``u_fft_engine``       13        (208, 896), (255, 976), (384, 936), (555, 959), (557, 1148),
                                 (705, 988), (812, 1116), (943, 1125), (894, 956),
                                 (1101, 1132), (1392, 1120), (1498, 1014), (1693, 1105)
``u_peak_detect``      7         (2138, 897), (1941, 933), (1770, 1131), (2148, 1140),
                                 (1978, 1110), (2162, 1263), (2014, 1329)
``u_chan_polyphase``   5         (1203, 89), (1372, 115), (1492, 271), (1215, 285),
                                 (1288, 413)
``u_peak_table``       3         (1824, 611), (2005, 752), (2127, 626)
``u_chan_dft8``        3         (1445, 479), (1647, 306), (1692, 453)
``u_assign_unit``      2         (1656, 589), (2110, 785)
``u_coef_bank``        1         (1277, 566)
``u_csr``              1         (1119, 935)
``u_fft_banks``        1         (928, 1087)
``u_target_fifo``      1         (2005, 210)
=====================  ========  ==============================================================

The ``ID`` register reads 32 tie cells (``u_csr.u_id.g_bit[N]``, 8 tie-high and
24 tie-low), which stand as one group of about 15 x 15 um at (1,079, 949) um,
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

========  ==============  ===========  ============================
Chain     Clock           Length       Ports
========  ==============  ===========  ============================
0         ``core_clk``    846          ``scan_in[0]``, ``scan_out[0]``
1         ``core_clk``    846          ``scan_in[1]``, ``scan_out[1]``
2         ``core_clk``    847          ``scan_in[2]``, ``scan_out[2]``
3         ``core_clk``    846          ``scan_in[3]``, ``scan_out[3]``
4         ``core_clk``    847          ``scan_in[4]``, ``scan_out[4]``
5         ``core_clk``    846          ``scan_in[5]``, ``scan_out[5]``
6         ``core_clk``    847          ``scan_in[6]``, ``scan_out[6]``
7         ``fabric_clk``  100          ``scan_in[7]``, ``scan_out[7]``
========  ==============  ===========  ============================

The chains hold all 6,025 flip-flops. Their order follows the placement, so test
patterns must be generated from the delivered netlist.

For shift, hold ``scan_en`` and ``test_mode`` high and both resets released, and
run both clocks at up to 25 MHz. ``test_mode`` opens every clock gate and passes
the raw resets past their synchronizers. The shift models and
``wetland_demux_shift.sdc`` time this mode.

In functional mode hold ``scan_en`` and ``test_mode`` low. To leave test mode,
hold ``core_rst_n`` and ``fabric_rst_n`` asserted while ``test_mode`` falls and
for their minimum lengths after it (``fabric_rst_n`` 4 and ``core_rst_n`` 8
``fabric_clk`` periods, see the interface, Resets). The project's scan check
shifts patterns through all eight chains of the final netlist and leaves test
mode in this way (``make scan-shift``).

Rectangular derivative
----------------------

``wetland_demux_rect`` is the same netlist as the L, with the same function,
registers, ``ID``, budgets, supplies, shift mode and cell name
(``wetland_demux``), laid out in a rectangle as wide as the L's box. Its figures
come from the final layout of run S32 (``runs/s32_signoff_4_3.rst``), whose
sign-off gave ``SIGNOFF PASS`` for both levels.

Views
~~~~~

``make handoff LEVEL=wetland_demux_rect`` builds the derivative's views into
``build/wetland_demux_rect/handoff/``, and ``make check-handoff
LEVEL=wetland_demux_rect`` checks them against the derivative's own outline and
pin edges. The files are the L's with ``wetland_demux_rect`` in place of
``wetland_demux`` in their names (``wetland_demux_rect.gds``,
``wetland_demux_rect_func_slow.lib`` and so on), and ``edge_pins.csv``. Every
view names the cell ``wetland_demux``, so load the views of one level only. The
Liberty libraries are named ``wetland_demux_rect_<mode>_<corner>``.

Outline
~~~~~~~

The die is a box of 2,237.76 x 1,050.84 um (2.352 mm2), with no notch and no
overlap polygon other than the box. The L's north strip stands unchanged in its
upper 684.18 um of core, and a south band of 351.54 um holds the channelizer, the
adjacency SRAM, the assignment unit, the peak table and the target FIFO. The
rows cover the whole core, 274 rows from y = 7.56 um, at 51.97% initial
utilization.

Pins
~~~~

``edge_pins.csv`` of the derivative has a seventh column, ``offset_from``, which
names the corner that each edge's offsets count from: the southwest corner for
the south edge, the northwest corner for the north edge and the southeast corner
for the east edge.

===========  =============================================  ===================  ========  ========
Edge         Pins, in order                                 Offset (um)          Layer     Pitch
===========  =============================================  ===================  ========  ========
south        ``adc_i[9]`` to ``adc_i[0]``, ``adc_q[9]`` to  686.40 to 736.80     Metal2    2.52 um
             ``adc_q[0]``, ``adc_chirp``, west to east      from the west end
north        as the L, in the L's order                     the L's, from the    Metal2    as the L
                                                            west end
east         ``tgt_valid``, ``tgt_ready``, ``tgt_data[0]``  150.36 to 233.52     Metal3    2.52 um
             to ``tgt_data[31]``, south to north            from the south end
===========  =============================================  ===================  ========  ========

The samples and the strobe form one row under bank 2, so the correction block
below the macro reaches them across the south edge. Its owner mirrors this row,
not the L's two notch edges. The north pins stand at the L's x positions, and the
target pins at the L's heights above the south edge.

Clocks
~~~~~~

The insertion delays of the final layout, from ``make clock-trees
LEVEL=wetland_demux_rect`` on the hand-off parasitics, are the same in both
modes:

==============  ======  ==========  ==========  ==========  ==========
Clock           Corner  Minimum     Mean        Maximum     L's mean
==============  ======  ==========  ==========  ==========  ==========
``core_clk``    slow    1.132 ns    1.790 ns    1.883 ns    1.832 ns
``core_clk``    fast    0.488 ns    0.759 ns    0.802 ns    0.788 ns
``fabric_clk``  slow    0.652 ns    0.664 ns    0.675 ns    0.681 ns
``fabric_clk``  fast    0.301 ns    0.308 ns    0.319 ns    0.307 ns
==============  ======  ==========  ==========  ==========  ==========

The SRAM clock pins lead the first flip-flop of their port rows by 0.482 to
0.621 ns at the slow corner and 0.215 to 0.254 ns at the fast corner. The 21 ADC
pin registers hang on their own branch and are clocked about 0.41 ns ahead of the
core registers' mean at the slow corner, and the port skew of 0.473 ns leaves
0.027 ns of the 0.5 ns limit. As on the L, each sample passes a delay cell ahead
of its register.

The ADC inputs must be held after the ``core_clk`` edge at the macro pin. The
functional models give, at 0.1 ns transitions:

======  ==========================  ==========================  ==========================
Corner  Setup before the edge       Hold after the edge         L's hold
======  ==========================  ==========================  ==========================
slow    -0.475 to -0.359 ns         0.660 to 0.780 ns           0.732 to 0.912 ns
fast    -0.239 to -0.202 ns         0.326 to 0.362 ns           0.358 to 0.411 ns
======  ==========================  ==========================  ==========================

The samples must stay stable for 0.79 ns (slow) and 0.37 ns (fast) after the
``core_clk`` edge reaches the macro's clock pin, less than the L needs.

Supplies
~~~~~~~~

The grid is the L's pattern on the rectangle: vertical TopMetal1 straps as the
block pins (29 shapes of ``VDD`` and 30 of ``VSS``), Metal5 straps over the
SRAMs, and nothing on TopMetal2. Sign-off measured a static drop of 0.093% on
``VDD`` (1.12 mV) and 0.077% on ``VSS`` (0.93 mV) with an ideal feed at the
TopMetal1 pins.

The derivative draws 40.2 mW on the workload at 6.667 ns, against the L's
40.3 mW (sign-off power at the typical corner, ``make power-groups
LEVEL=wetland_demux_rect``):

==============  ==========  ==========
Group           Derivative  L
==============  ==========  ==========
SRAMs           6.18 mW     6.18 mW
clock trees     7.77 mW     7.75 mW
registers       18.06 mW    18.30 mW
logic           8.15 mW     8.08 mW
total           40.15 mW    40.29 mW
==============  ==========  ==========

Spare cells
~~~~~~~~~~~

The derivative carries 444 spare cells in 37 clusters of twelve, of the same
kinds and names as the L's, spread over the units in the same proportions.
The centres, in um from the die's lower left corner:

=====================  ========  ==============================================================
Unit                   Clusters  Centres
=====================  ========  ==============================================================
``u_fft_engine``       13        (251, 542), (244, 689), (387, 757), (447, 626), (550, 789),
                                 (597, 614), (702, 777), (726, 609), (849, 675), (878, 800),
                                 (1012, 815), (1205, 775), (1547, 755)
``u_peak_detect``      7         (2145, 546), (1958, 572), (1780, 754), (1987, 747),
                                 (2031, 927), (2156, 806), (2184, 946)
``u_chan_polyphase``   5         (67, 81), (207, 59), (359, 87), (583, 235), (614, 67)
``u_peak_table``       3         (1955, 278), (2069, 450), (2155, 297)
``u_chan_dft8``        3         (750, 253), (813, 107), (979, 204)
``u_assign_unit``      2         (1441, 257), (1725, 273)
``u_coef_bank``        1         (181, 245)
``u_csr``              1         (1140, 578)
``u_fft_banks``        1         (1078, 761)
``u_target_fifo``      1         (1667, 202)
=====================  ========  ==============================================================

The 32 ``ID`` tie cells stand as one group of about 15 x 15 um at (1,186, 584) um,
beside the register block's read data.

Test and fill
~~~~~~~~~~~~~

The chains have the L's lengths (846, 846, 847, 846, 847, 846, 847 and 100) and
ports, but they are stitched by the derivative's own placement, so test patterns
must be generated from the derivative's netlist. The shift and functional test
settings are the L's. The derivative is delivered without metal fill, and the
chip fill must cover the whole box.

What differs from the L
~~~~~~~~~~~~~~~~~~~~~~~

- The outline is a 2,237.76 x 1,050.84 um box, 2.352 mm2 of die against the L's
  box of 3.130 mm2 and L of 2.347 mm2.
- The samples and the strobe stand in one row on the south edge, counted from the
  southwest corner, where the L has them on the notch's two inner edges.
- The north pins, the target pins, the supplies, the chains' lengths and the
  spares' kinds are the L's, and the target pins even stand at the same heights.
- The ADC inputs need less hold: 0.79 ns (slow) and 0.37 ns (fast) against
  0.92 and 0.42 ns.
- The timing models, parasitics, clock insertion delays, spare places and chain
  orders are the derivative's own.

Differences between releases
----------------------------

Releases 1.0, 1.1 and 2.0 are described by this guide at their own commits.
Since release 1.1 every port has kept its edge and its place in the order along
that edge, and the register map and the ``ID`` (0x57440002) have not changed.

=======  ==========================================================================
Release  Change for the chip
=======  ==========================================================================
1.0      The L in a box of 2,261.76 x 1,413.72 um, with ``core_clk`` at 7.5 ns
         and ``ID`` 0x57440001.
1.1      The lost-peak count, made as a change on release 1.0's layout, with
         release 1.0's outline.
2.0      Laid out again in a smaller L, set from its own synthesis at 52%
         initial utilization, with 432 spare cells in 36 clusters. The notch
         pins keep their offsets from the inner corner, so only the corner
         moves. The fabric side of the north edge ends at 287.52 um instead of
         364.32 um, and the core side's pins stand 12 um west of their places in
         release 1.1. The target pins keep release 1.1's offsets.
3.0      The 150 MHz speed grade: ``core_clk`` at 6.667 ns instead of 7.5 ns,
         with every port budget at its figure in nanoseconds, and ``fabric_clk``
         timed at 13.25 ns. The register map, ``ID``, supplies and shift mode
         are release 2.0's. Laid out afresh in release 2.0's box, and
         ``edge_pins.csv`` is release 2.0's byte for byte. The ADC pin registers
         get a clock branch of their own, so the ADC pins need less hold. New
         timing models, clock insertion delays, power and spare places (tables
         below), with a cluster of its own for the target FIFO. The chains keep
         release 2.0's 6,025 flip-flops and lengths but are stitched afresh, so
         every chain's order is new. The L's figures come from run S16.
4.0      Adds the rectangular derivative, release 3.0's netlist in a rectangle,
         with figures from run S20. The L is release 3.0's layout byte for byte.
         ``fabric_clk`` is still timed at 13.25 ns.
4.1      ``fabric_clk`` timed at its specified 15 ns, and no longer at 13.25 ns.
         Both levels keep release 4.0's netlist and layouts byte for byte, so
         the GDS, LEF, netlist, parasitics, pins, spare cells and scan chains do
         not change. The delivered functional constraints give ``fabric_clk``
         15 ns, and the timing models are release 4.0's byte for byte (run S23).
4.2      Proofs only: each level's final netlist proved equal to the RTL, and
         the surviving mutants proved unobservable or listed. It changes no
         view.
4.3      A core reset at any moment leaves every adjacency word intact. The new
         netlist is laid out again at both levels, in the same outlines and with
         the same pin places, so every view is new: timing models, parasitics,
         clock insertion delays (about 0.18 ns longer), spare places, ``ID``
         tie places and chain orders. Each ADC sample passes a delay cell ahead
         of its register, so the samples need less hold than in release 4.2
         (0.92 and 0.42 ns on the L, 0.79 and 0.37 ns on the derivative). Figures
         from run S32.
=======  ==========================================================================

The L's outline was the same in releases 1.0 and 1.1 and has been the same since
release 2.0. Release 3.0's synthesis at 6.667 ns snapped to release 2.0's box at
52% initial utilization, so the outline and the die area did not change.

=====================  ==========================  ==========================
Figure                 Releases 1.0 and 1.1        Releases 2.0 to 4.3
=====================  ==========================  ==========================
box                    2,261.76 x 1,413.72 um      2,237.76 x 1,398.60 um
notch (southwest)      1,130.88 x 706.86 um        1,118.88 x 699.30 um
inner corner           (1,130.88, 706.86) um       (1,118.88, 699.30) um
L area                 2.398 mm2                   2.347 mm2
=====================  ==========================  ==========================

The L's figures of release 2.0 compare with those of release 3.0, which releases
4.0 to 4.2 keep, and with release 4.3's as follows:

===========================================  ===================  ===================  ===================
Figure                                       Release 2.0          Releases 3.0 to 4.2  Release 4.3
===========================================  ===================  ===================  ===================
``core_clk`` period                          7.5 ns               6.667 ns             6.667 ns
``core_clk`` mean insertion delay, slow      1.764 ns             1.651 ns             1.832 ns
``core_clk`` mean insertion delay, fast      0.755 ns             0.712 ns             0.788 ns
``fabric_clk`` mean insertion delay, slow    0.643 ns             0.624 ns             0.681 ns
``fabric_clk`` mean insertion delay, fast    0.302 ns             0.283 ns             0.307 ns
ADC hold after the edge, slow                0.820 to 1.400 ns    0.783 to 0.968 ns    0.732 to 0.912 ns
ADC hold after the edge, fast                0.356 to 0.630 ns    0.395 to 0.449 ns    0.358 to 0.411 ns
samples stable after the edge, slow          1.40 ns              0.97 ns              0.92 ns
samples stable after the edge, fast          0.63 ns              0.45 ns              0.42 ns
workload power                               35.5 mW              40.4 mW              40.3 mW
static drop on VDD and VSS                   0.090% and 0.070%    0.103% and 0.103%    0.112% and 0.084%
spare cells                                  432 in 36 clusters   444 in 37 clusters   444 in 37 clusters
===========================================  ===================  ===================  ===================

The kit's newer cell Liberty (revision 0.1.4) timed release 1.0's layout about
0.29 ns slower at the slow corner than revision 0.1.3.
