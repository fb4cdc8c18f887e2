Integration notes
=================

Wetland-DEMUX is delivered as a hard macro with an L-shaped outline. The receiver
chip places four copies, one per photodiode channel, each with the ADC's digital
correction block in its notch. This guide gives what you need to place, connect,
time, fill and test the macro. The figures of release 1.0 come from the final
layout of run S3 (``runs/s3_release.rst``), and those of release 1.1 from run S6
(``runs/s6_release_1_1.rst``).

Release 1.1 adds the lost-peak count (see :doc:`interface`). It was made on
release 1.0's routed layout, so the outline, the pins and their order, the
supplies, the placement of every release 1.0 cell and the clock trees are
release 1.0's. Only the timing models, the netlist, the parasitics and the GDS
change, and the LEF changes only in the antenna figures of ``scan_en``, whose
tree gained buffers.

Views
-----

``make handoff`` builds every view of both releases, release 1.0's into
``build/handoff/`` and release 1.1's into ``build/eco1/handoff/``, under the same
file names. ``make check-handoff`` checks the views of both releases in the same
way.
They start the layout flow and the change themselves when a layout is missing.
None of the views is kept in the repository.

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
``edge_pins.csv``                 order of the notch pins                      final DEF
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
(``u_peak_detect.done_power[43]$_DFFE_PP0P_/CLK`` for ``core_clk``,
``u_axi_lite_slave.s_axi_rdata[0]$_DFFE_PP0P_/CLK`` for ``fabric_clk``), named by
``-reference_pin``. The design's own constraints in ``constraints/`` remain the
source for sign-off and the flow.

The views are timed with the standard-cell Liberty of the layout flow's IHP SG13G2
platform (revision 0.1.3), which is also what sign-off reads. The kit's newer cell
Liberty (revision 0.1.4) times the same layout about 0.29 ns slower at the slow
corner. Setup slack stays positive with it (+0.54 ns against +0.82 ns), but your
chip timing must use one revision for the whole chip.

Outline
-------

The die is a 1.6:1 box with its southwest quarter removed. The DEF and the LEF
give the whole box as the die. The rows follow the L, and the notch carries an
obstruction on every routing layer that stops 0.5 um short of its inner edges, so
the notch pins stay reachable from the correction block by abutment. The LEF
also carries an overlap polygon of the L.

=====================  ==========================
Figure                 Value
=====================  ==========================
box                    2,261.76 x 1,413.72 um
notch (southwest)      1,130.88 x 706.86 um
inner corner           (1,130.88, 706.86) um
L area                 2.398 mm2
=====================  ==========================

Notch pins
----------

The samples enter on the notch's west-facing inner edge (x = 1,130.88 um) and the
strobe on its south-facing inner edge (y = 706.86 um), next to the inner corner.
The correction block's owner mirrors this order on the facing edges.
``edge_pins.csv`` gives every notch pin with its edge, its offset from the inner
corner along that edge, its position and its layer. The pitch is 2.52 um.

==============  =================================  ===========  =========  ===========
Edge            Pins, from the inner corner        Offset (um)  Layer      Position
==============  =================================  ===========  =========  ===========
west-facing     ``adc_i[9]`` down to ``adc_i[0]``  10.08 to     Metal3     y = 696.78
                                                   32.76                   to 674.10
west-facing     ``adc_q[9]`` down to ``adc_q[0]``  35.28 to     Metal3     y = 671.58
                                                   57.96                   to 648.90
south-facing    ``adc_chirp``                      10.08        Metal2     x = 1,120.80
==============  =================================  ===========  =========  ===========

Other edges
-----------

``tgt_*`` leave on the east edge next to the target FIFO. Clocks, resets, AXI4-Lite,
``irq`` and the scan ports are on the north edge, with ``core_clk`` at the north end
of the gap between the bank columns and ``fabric_clk`` with the AXI pins in the
northwest. The DEF and LEF give every position.

Clocks
------

Both clock trees are inside the macro. The insertion delay from the clock pin to
the register clock pins of the final layout, from ``make clock-trees`` on the
hand-off parasitics, is the same in both modes, because shift changes only the
period:

==============  ======  =======  ==========  ==========  ==========
Clock           Corner  Release  Minimum     Mean        Maximum
==============  ======  =======  ==========  ==========  ==========
``core_clk``    slow    1.0      0.854 ns    1.499 ns    1.652 ns
``core_clk``    slow    1.1      0.857 ns    1.505 ns    1.655 ns
``core_clk``    fast    1.0      0.387 ns    0.651 ns    0.705 ns
``core_clk``    fast    1.1      0.389 ns    0.654 ns    0.707 ns
``fabric_clk``  slow    both     0.714 ns    0.724 ns    0.731 ns
``fabric_clk``  fast    both     0.332 ns    0.337 ns    0.341 ns
==============  ======  =======  ==========  ==========  ==========

Release 1.1 adds 42 flip-flops to the ``core_clk`` tree on seven new leaf
buffers, which moves its figures by a few picoseconds.

The minimum of ``core_clk`` is the SRAM clock pins, which are clocked about
0.6 ns (slow) and 0.25 ns (fast) ahead of their port rows on purpose. The
timing models already contain these delays, so balance your tree to the models'
arcs, not to the clock pin.

Because the ADC pin registers sit at the end of a tree of about 1.5 ns, the ADC
inputs must be held after the ``core_clk`` edge at the macro pin. The functional
models give, at 0.1 ns transitions on the clock and the data:

==============  =======  ==========================  ==========================
Corner          Release  Setup before the edge       Hold after the edge
==============  =======  ==========================  ==========================
slow            1.0      -0.769 to -0.673 ns         0.959 to 1.057 ns
slow            1.1      -0.776 to -0.680 ns         0.967 to 1.065 ns
fast            1.0      -0.335 to -0.300 ns         0.414 to 0.457 ns
fast            1.1      -0.339 to -0.304 ns         0.419 to 0.460 ns
==============  =======  ==========================  ==========================

A negative setup means that the data may change up to that long after the edge
and still be captured. The samples must stay stable for 1.07 ns (slow) and
0.46 ns (fast) after the ``core_clk`` edge reaches the macro's clock pin. When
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
measured 0.084% (1.01 mV) with an ideal feed at the block's own TopMetal1 pins and
the workload's power of 50.5 mW. Your grid's drop down to those pins adds to it
and must stay within the chip's own share.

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
Chain     Clock           Release 1.0  Release 1.1  Ports
========  ==============  ===========  ===========  ============================
0         ``core_clk``    848          848          ``scan_in[0]``, ``scan_out[0]``
1         ``core_clk``    848          848          ``scan_in[1]``, ``scan_out[1]``
2         ``core_clk``    848          848          ``scan_in[2]``, ``scan_out[2]``
3         ``core_clk``    849          856          ``scan_in[3]``, ``scan_out[3]``
4         ``core_clk``    848          865          ``scan_in[4]``, ``scan_out[4]``
5         ``core_clk``    848          863          ``scan_in[5]``, ``scan_out[5]``
6         ``core_clk``    849          852          ``scan_in[6]``, ``scan_out[6]``
7         ``fabric_clk``  100          100          ``scan_in[7]``, ``scan_out[7]``
========  ==============  ===========  ===========  ============================

Release 1.1's 42 new flip-flops sit inside chains 3 to 6, between flip-flops of
release 1.0, so every chain keeps its first and last flip-flop. Test patterns
for release 1.1 must use its lengths.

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
