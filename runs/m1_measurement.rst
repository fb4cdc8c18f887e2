M1: cells by unit and power by group of the baseline
=====================================================

Two measurements of run B1's design decide which levers release 2.0 keeps. A
lever stays only where its unit's figure falls.

Cells by unit
-------------

``make synth-units`` synthesized the RTL of commit 130db42 with every module
kept, with the settings of the flat synthesis (standard-cell Liberty revision
0.1.4, which synthesis read up to then). Counts are cells as the sign-off size
check counts them, macros aside.

==========================================  =========  ==============  ==============================
Unit                                        Cells      Logic cells     Of which
==========================================  =========  ==============  ==============================
FFT butterfly with its three twiddle ROMs   13,965     13,745          twelve 18 x 12 multipliers
FFT control (rest of ``fft_engine``)        2,457      2,227
power lanes and detector (``peak_detect``)  8,531      8,032           eight 16 x 16 squares
channelizer FIR (``chan_polyphase``)        6,941      6,784           eight 10 x 12 multipliers
channelizer DFT (``chan_dft8``)             5,975      5,703
peak table                                  3,849      3,296
assignment unit                             2,791      2,720           the two leakage products
everything else                             4,552      3,984
total with the hierarchy kept               49,061     46,491
flat synthesis (``make synth``)             48,033     45,927
==========================================  =========  ==============  ==============================

Each kind of operator was also synthesized alone, between registers, with the
same library and settings. These are figures of the operator alone, without the
muxes and adders that share its stage in the design.

=================================================  ======  ==============
Operator                                           Cells   In the design
=================================================  ======  ==============
18 x 12 signed multiplier                          795     x 12 = 9,540
one twiddled leg as written (4 products, 2 sums)   3,382   x 3
the same leg with 3 products (widths of V1)        3,224   x 3, 474 fewer
16 x 16 square written ``x*x``                     410     x 8 = 3,280
16 x 16 product ``a*b``                            965
16-bit square with each cross product once         591
10 x 12 signed multiplier                          434     x 8 = 3,472
=================================================  ======  ==============

Synthesis already folds ``x*x`` into a squarer (410 cells against 965 for a
product), and a squarer written out by hand came out 44% larger, so the power
lanes keep their squares as written. The three-product twiddle multiply saves
about 158 cells a leg before its wider table is paid for.

The size of the flat netlist is mostly enable logic around flip-flops, which the
operators do not show: 2,593 of the 6,080 flip-flops load under an enable, each
through a multiplexer in front of its input (690 of them in the DFT, 554 in
the detector and 482 in the FIR).

Power by group
--------------

``make power-groups`` split sign-off's power of B1's final layout on the workload
(typical corner, run ``test=workload``, mode ``func``) by group. The clock trees
were traced back from the clock pins through the final DEF (1,188 buffers and
inverters and 82 clock gates), and registers are the Liberty's sequential cells.

.. code-block:: text

   group                                cells        mW   share
   SRAMs                                    6     5.504   11.0%
     u_fft_banks                            4     5.491   11.0%
   clock trees                           1270     9.863   19.7%
   registers                             6080    26.622   53.2%
   logic                               132830     8.070   16.1%
   total                               140186    50.059  100.0%

   registers by unit                    cells        mW   share
   u_chan_dft8                           1030     6.027   12.0%
   u_chan_polyphase                       768     5.731   11.4%
   u_peak_detect                          743     4.290    8.6%
   u_fft_engine                           994     3.613    7.2%
   u_fft_banks                            464     1.669    3.3%
   u_assign_unit                          303     1.635    3.3%
   u_target_fifo                          257     1.335    2.7%
   u_peak_table                           664     0.506    1.0%
   u_coef_bank                            384     0.023    0.0%

The four FFT banks draw 5.49 mW, against 23.8 mW estimated from the macro's
energy per access with 384 reads and 384 writes a bank and frame. The estimate
takes full throughput and exclusive enables. The workload reads in 39% of the
cycles rather than 75%, and sign-off weights each access energy by the product
of the independent probabilities of the memory, read and write enables, which
gives 1.27 mW a bank from bank 0's duties. Counting the enables as exclusive
would give 12.6 mW for the four banks. Release 2.0's power goal is judged on
sign-off's figure, so the power outside the banks is 44.6 mW here rather than
26.9 mW.

A flip-flop that is clocked every cycle draws about 7 uW on the workload, and
one behind a clock gate that is mostly shut draws under 1 uW (the coefficient
bank's 384 flip-flops take 0.023 mW together). The registers of the DFT, the
FIR and the detector load in a small share of cycles and take 16 mW, so clock
gates on them are the main power lever, and they also remove the enable
multiplexers counted above.
