R5: port buffers moved into placement
=====================================

The clock-tree stage used to insert the port buffers, because the placed design
had none, so the placed database that CI judges lacked them and the tree stage
did a placement job. The buffers now go in during placement, right after the
scan chains are stitched and before the timing-driven placement.

A first try put them ahead of the first global placement. Sign-off then found
two ports without a buffer:

.. code-block:: text

   FAIL  electrical   18 of 19 items passed, 89 s
           fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_in[0], scan_in[6]

The scan inputs reach logic only once the chains are stitched, so the buffers
have to follow the stitching. With that order the timing, clock, electrical,
routing, antenna, placement and equivalence checks of the sign-off command all
passed on the new final layout (run on commit 43958fe, with
``--only``, so it is not a whole sign-off run).

================================  ==========  ==========
Figure (sign-off)                 S2          R5
================================  ==========  ==========
setup slack, func, slow           +0.677 ns   +0.912 ns
hold slack, fast                  +0.050 ns   +0.051 ns
clock skew                        0.226 ns    0.263 ns
port skew                         0.065 ns    0.111 ns
placed cells                      56,234      54,957
cell area                         848,196     841,303 um2
================================  ==========  ==========

DRC, LVS, power, IR and the bench were not run again on this layout. The whole
run S2 and the recorded figures stand for commit 6236461.
