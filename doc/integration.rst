Integration notes
=================

Wetland-DEMUX is delivered as a hard macro with an L-shaped outline. The receiver
chip places four copies, one per photodiode channel, each with the ADC's digital
correction block in its notch. This document gives what you need to place and
connect the macro. The views are built by ``make handoff`` into
``build/handoff/``, where ``edge_pins.csv`` lists the notch pins as placed.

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

Supplies
--------

``VDD`` and ``VSS`` are vertical TopMetal1 straps that form the block pins. Reach
them from TopMetal2 straps of your own grid. The macro draws nothing on
TopMetal2, so your straps may cross the L anywhere. The block's share of the static
drop is within 3% of the supply, so your grid must keep the drop down to the
macro's pins within the chip's own share.

Notch pins
----------

The samples enter on the notch's west-facing inner edge (x = 1,130.88 um), and the
strobe on its south-facing inner edge (y = 706.86 um), next to the inner corner.
The correction block's owner mirrors this order on the facing edges. Pins are on
Metal3 (west-facing edge) and Metal2 (south-facing edge), at a pitch of 2.52 um.

==============  ==================================  ============
Edge            Order from the inner corner         Position
==============  ==================================  ============
west-facing     ``adc_i[9]`` down to ``adc_i[0]``,  y = 696.78 to
                then ``adc_q[9]`` down to           648.90 um
                ``adc_q[0]``
south-facing    ``adc_chirp``                       x = 1,120.80 um
==============  ==================================  ============

Each input is registered by the first flip-flop row inside the notch corner, and
the input delay budget is 2.7 ns of the 7.5 ns ``core_clk`` period.

Other edges
-----------

``tgt_*`` leave on the east edge next to the target FIFO. Clocks, resets, AXI4-Lite,
``irq`` and the scan ports are on the north edge, with ``core_clk`` at the north end
of the gap between the bank columns and ``fabric_clk`` with the AXI pins in the
northwest. The DEF and LEF give every position.

Timing views
------------

Liberty views at the slow (1.08 V, 125 C) and fast (1.32 V, -40 C) corners are
built from the final layout, each in a timing session of its own, with the
driving cells left out so that your own drivers are timed. Port budgets assume a
``sg13g2_buf_4`` driver and the loads of the sign-off limits. They count from the
mean clock arrival at the port registers, which is about 1.6 ns after
``core_clk`` at the slow corner, so the ADC inputs must be held for about 1.3 ns
after the clock at the pin (0.5 ns at the fast corner). Your clock tree must allow
for the insertion delay that the views give. The models cover the functional mode.

The delivered constraints source the sign-off command's helper
(``/opt/signoff/sdc.tcl``) for the mean clock arrival, and need
``wetland_demux_shared.tcl`` beside them.

Test
----

Hold ``scan_en`` and ``test_mode`` low in functional mode. To leave test mode,
hold ``core_rst_n`` and ``fabric_rst_n`` asserted while ``test_mode`` falls and
for their minimum lengths after it (see :doc:`interface`).
