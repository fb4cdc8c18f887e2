R3: final layout at depth 3
===========================

With the peak-table depth set to 3 the netlist shrank to 48,038 cells, and the
placer moved bank 2's neighbourhood. The clock-tree stage then stopped:

.. code-block:: text

   Error: cts.tcl, 259 cts: no tree net within 500 um of u_fft_banks.u_bank2.u_macro arrives before 1.004 ns

No tree net within 500 um of bank 2 arrived early enough for a branch to lead
the port rows by 0.6 ns. The stage now widens the reach to twice and eight times
that distance before it gives up. Bank 2 then hung on an upper net through three
buffers, with a lead of 0.581 ns at the slow corner, and the flow ran to the GDS
in 76 s on eight threads.

==============================  =============
Figure                          R3
==============================  =============
setup WNS, func, slow           +0.789 ns
hold WNS, func, fast            +0.032 ns
setup WNS, shift, slow          +4.982 ns
hold WNS, shift, fast           +0.032 ns
router, antenna, wiring faults  0, 0, 0
cells, area                     54,839, 838,539 um2
delay cells                     179
peak table R0, R1, R2 slack     3.602, 2.656, 3.158 ns
==============================  =============

All figures are the flow's own, from its extraction. The sign-off figures of this
layout are in the record of the first sign-off run.
