M2: SRAM read paths of release 2.0's layout
===========================================

Release 2.0's record gives no slack for the SRAM read paths, which release 3.0
reports for each SRAM. To set the two side by side, ``scripts/timing_by_unit.tcl``
of commit 027854c was copied into a checkout of release 2.0's commit 204f61f and
run there, with release 2.0's constraints and settings, on the final layout of
run S12. S12 rebuilt release 2.0's final DEF byte for byte from commit fee617b.
The layout was timed on its slow hand-off parasitics (capacitance x 1.12), as
``make timing-by-unit-final`` times release 3.0's in run S16, so both releases'
figures come from the same script on the same kind of parasitics. Nothing of the
checkout was committed.

.. code-block:: text

   timing_by_unit: SRAM read paths, clock pin through the data outputs to the capture row
   timing_by_unit: u_adjacency_ram.u_sram.u_macro   read slack  2.079 ns, SRAM clock 1.232 ns, capture clock 1.726 ns, lead 0.494 ns
   timing_by_unit: u_fft_banks.u_bank0.u_macro      read slack  1.949 ns, SRAM clock 1.235 ns, capture clock 1.707 ns, lead 0.472 ns
   timing_by_unit: u_fft_banks.u_bank1.u_macro      read slack  2.056 ns, SRAM clock 1.030 ns, capture clock 1.676 ns, lead 0.646 ns
   timing_by_unit: u_fft_banks.u_bank2.u_macro      read slack  1.957 ns, SRAM clock 1.234 ns, capture clock 1.711 ns, lead 0.477 ns
   timing_by_unit: u_fft_banks.u_bank3.u_macro      read slack  1.951 ns, SRAM clock 1.162 ns, capture clock 1.654 ns, lead 0.492 ns
   timing_by_unit: u_target_fifo.u_sram.u_macro     read slack  1.978 ns, SRAM clock 1.227 ns, capture clock 1.729 ns, lead 0.502 ns
   timing_by_unit: detector rank merge    0.805 ns over 66 endpoints, worst u_peak_detect.group_first$_DFF_PP0_/Q to u_peak_detect.list_power[13]$_DFFE_PP0P_/D
   timing_by_unit: assignment unit        0.728 ns over 304 endpoints, worst u_assign_unit.match_power[3]$_DFFE_PP0P_/Q to u_assign_unit.product_low[23]$_DFF_PP0_/D

================================  ======================  ======================
Figure, slow corner               Release 2.0, 7.5 ns     Release 3.0, 6.667 ns
                                  (S12's layout)          (S16's layout)
================================  ======================  ======================
SRAM read slack                   +1.949 to +2.079 ns     +1.108 to +1.266 ns
lead on the read path itself      0.472 to 0.646 ns       0.513 to 0.568 ns
detector rank merge               +0.805 ns               +0.283 ns
assignment unit                   +0.728 ns               +0.303 ns
================================  ======================  ======================

The read paths lost 0.68 to 0.84 ns against the 0.833 ns by which the period
shrank, so the SRAM reads of release 3.0 are as long as release 2.0's. The same
report gave release 2.0's worst setup endpoint as the butterfly's
``sum_re_im[37]`` at +0.643 ns, 0.06 ns under the sign-off command's +0.705 ns of
run S9, about the margin by which the extra capacitance of the slow parasitics
reads the setup lower.
