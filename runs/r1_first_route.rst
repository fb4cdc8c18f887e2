R1 and R2: first clock tree and routing
=======================================

The depth-4 placement was taken through the clock tree, routing and the final
stage. The SRAM clock pins were taken off the register tree and hung on branches
from upper tree nets, so that they arrive about 0.6 ns before their port rows.

R1 left 21 router shorts, each a notch pin against the notch's obstruction:

.. code-block:: text

   violation type: Short
       srcs: net:adc_chirp obstruction:
       bbox = (1138.8900, 718.1990) - (1139.1900, 718.2010) on Layer Metal2
   Violations left: 20 Short on Metal3, 1 Short on Metal2.

The die had been the L polygon, and the obstruction over the notch reached its
inner edges, where the ADC pins stand. The die is now the whole box, the rows
follow the L, and the notch obstruction stops 0.5 um short of the inner edges.
R2 on that floorplan routed clean.

==========================  ==========  ==========
Figure                      R1          R2
==========================  ==========  ==========
router violations           21          0
setup WNS, slow (sign-off)  +0.718 ns   +0.816 ns
hold WNS, fast (sign-off)   +0.085 ns   +0.086 ns
hold buffers                n/a         553
==========================  ==========  ==========

Of the 553 hold buffers of R2, 315 sit at SRAM inputs. The plan's first estimate,
with SRAM clocks no earlier than their rows, was about 950 at the SRAMs alone.
The SRAMs lead their port rows by 0.54 to 0.67 ns at the slow corner.
