P10: release 3.0's floorplan at global route
============================================

These runs laid out the trial's netlist (run T2, 668,162 um2 of cells before
scan) in an outline set from it at 52%, a box of 2,250.24 x 1,406.16 um, with the
ADC pin registers on their own clock branch, and judged the use of the bay west
of banks 0 and 2 at global route. Each was taken from the floorplan to global
route by the flow of commit 6749e0f with the work tree's changes, and reported by
``make timing-by-unit``. The flow scripts of P10b were committed afterwards as
42b8c03.

==========================================  ===============  ===============
Figure at global route                      P10a             P10b
==========================================  ===============  ===============
second global placement                     timing           timing and
                                                             routability
gcell edges over adjusted capacity          13 (14 tracks)   3 (3 tracks)
setup WNS, func, slow corner (flow)         +0.343 ns        +0.511 ns
hold WNS, func, fast corner (flow)          +0.056 ns        +0.071 ns
cells                                       52,540           52,480
cell area                                   825,160 um2      832,412 um2
hold delay cells                            209              345
ADC pin registers' lead over the target     0.374 ns         0.428 ns
stream's registers, slow corner
==========================================  ===============  ===============

P10a
----

The outline grew by 12.5 um in width and 7.6 um in height over release 2.0's,
and the floorplan scripts placed the macros, pins and fences from it unchanged.
Global routing left 13 gcell edges over the router's adjusted capacity, every
one with free tracks, again mostly at the north mouth of the gap between the
bank columns. The picture of the placement showed the FFT engine filling the
channel from about 295 um east of the west edge, and the bay west of banks 0
and 2 still empty but for the AXI slave.

The ADC pin registers were taken off their leaf nets and hung on three leaf
buffers of their own under an upper tree net, which clocked them 0.36 ns before
their balanced arrival at the slow corner:

.. code-block:: text

   cts: 21 ADC pin registers hang on clknet_3_7__f_core_clk through 3 leaf buffers, 1.245 to 1.254 ns against 1.606 ns before, lead 0.355 ns
   cts: the ADC pin registers lead the target stream's by 0.374 ns at the slow corner and 0.191 ns at the fast corner

P10b
----

The second global placement, which follows the port buffers, was made
routability driven as well as timing driven. The placer then spread the cells
of the congested places, which moved the engine's west end about 70 um further
into the bay and took the crowding out of the channel: 3 congested edges
instead of 13, and 0.17 ns more setup slack. It cost 7,252 um2 of cells, with
136 more hold delay cells among them, which still leaves the routed cell area
inside the goal of 841,303 um2. P10b's placement was kept.

Release 3.0's outline
---------------------

The constraints were then finished (``fabric_clk`` timed at 13.25 ns), and the
synthesis of the frozen RTL with them gave 44,437 cells and 665,408 um2 of cells
before scan. At 52% that snaps to release 2.0's box of 2,237.76 x 1,398.60 um
(52.2% over the L), so release 3.0 keeps release 2.0's outline and die area.
P10b's flow on that netlist and outline (run P11) gave at global route:

.. code-block:: text

   [INFO GRT-9010] 11 gcell edges exceed the adjusted capacity by 11 tracks; all have free tracks.
   [INFO GRT-9010] 3 gcell edges exceed the adjusted capacity by 3 tracks; all have free tracks.
   grt: func  slow setup wns   0.407 tns     0.000, hold wns   0.259 tns     0.000
   grt: func  fast setup wns   1.795 tns     0.000, hold wns   0.059 tns     0.000
   grt: 52338 cells, 825037 um2 of cells, 167 delay cells
   grt: peak table read port R0 worst setup slack 2.678 ns
   grt: peak table read port R1 worst setup slack 2.424 ns
   grt: peak table read port R2 worst setup slack 2.214 ns

With no overflow and setup met with 0.4 ns, it was routed in detail: no router,
antenna or wiring fault, setup +0.339 ns at the slow corner and hold +0.031 ns
at the fast corner by the flow's timer, 52,379 cells and 825,260 um2.

Like run S14's, which rebuilt it, P11's layout had buffers between 61 SRAM
outputs and their capture flip-flops, which were found only later (run S14).

What was not checked: none of these runs went through sign-off.
