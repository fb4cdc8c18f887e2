E1: first ECO pass of release 1.1
==================================

The first pass applied the netlist patch of release 1.1 to release 1.0's routed
database and routed the change incrementally. It failed on setup, and its figures
came from the ECO's own timer, since the layout was not worth a sign-off run.

The patch then held 305 new gates, copied whole from the new synthesis's cones of
the 20 changed endpoints, with 42 new registers. New cells were placed at the
plain centroid of the pins they connect to. After routing and one round of repair
the functional setup slack at the slow corner was -1.127 ns (TNS -69.8 ns), from
+1.029 ns before the change. Hold stayed at release 1.0's figure.

Two causes were found in the paths:

- The patch named an old net by its original driver. Where release 1.0's repair
  had split that net with buffers, the new loads in the register block
  (x = 1,500 to 1,650 um) hung on the driver's side near x = 585 um. One
  ``nand4_1`` (``_042340_``) then drove 923 um of wire instead of 281 um, with a
  2.25 ns slew. Each new input now reads the buffered copy of its net that
  passes nearest.
- Plain centroids spread the chains of new gates evenly over the 1 mm between
  the register interface of the crossing (``u_cdc_handshake``, x = 600 um) and
  the register block, and each gate drove 250 to 500 um of wire, with slews of
  0.7 to 1.5 ns. Old pins on the input side now pull with a tenth of the weight,
  each net's pull is shared among its pins, and a new load more than 120 um from
  its driver is given a ``buf_4`` beside the driver.

The patch itself was also reduced: a gate whose output can be rebuilt from one
gate over existing nets is no longer copied, which took it from 305 to 233
gates.

======================================  ===========  ===========
Figure (ECO timer, no RC spread)        release 1.0  E1
======================================  ===========  ===========
cells added                             n/a          387
cells removed                           n/a          127
old cells moved                         n/a          0
nets routed incrementally               n/a          691
setup slack, func, slow                 +1.029 ns    -1.127 ns
hold slack, func, fast                  +0.033 ns    +0.033 ns
router, antenna, slew violations        0, 0, 0      0, 0, 0
======================================  ===========  ===========

Nothing of the sign-off command was run on this layout.
