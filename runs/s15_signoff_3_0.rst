S15: sign-off of release 3.0 with two delay cells on four SRAM inputs
=====================================================================

``make signoff SIGNOFF_ARGS=--record`` ran in a clean clone of commit 0fd4536,
with an empty build folder and an empty home folder, and took 27 minutes of wall
time. The SRAM output nets were closed to repair (run S14), and the placement
stage now moved 192 capture flip-flops to their pins with no buffer to remove.
The sign-off command passed, and every own check of that commit passed and
failed on its broken input:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 99 s
   PASS  power        4 of 4 items passed, 337 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       5 of 5 items passed
   figures: bench_frame_cycles=511.53 synth_cells=44437 die_area_um2=3.1297e+06 core_area_um2=3.0746e+06
     cell_area_um2=8.2423e+05 wire_length_um=2.9812e+06 power_mw=40.395 period_ns=6.667 setup_slack_ns=0.10209
     hold_slack_ns=0.042436 timed_endpoints=31306 exceptions=12 excepted_endpoints=370 max_delays_ns=6.667
   SIGNOFF PASS wetland_demux: 30 passed; not applicable: frozen, rebuilt, levels, record

No SRAM output had a load but its capture flip-flop, and ``make
timing-by-unit-final`` on the hand-off's slow parasitics gave every read path
+1.08 to +1.28 ns. The own check of the SRAM inputs, written while this run went
on (commit c1454cb) and run afterwards on its final layout, failed:

.. code-block:: text

   check_sram_inputs: 1535 SRAM inputs behind 0 delay cells
   check_sram_inputs: 155 SRAM inputs behind 1 delay cells
   check_sram_inputs: 4 SRAM inputs behind 2 delay cells
   check_sram_inputs: FAIL, 4 SRAM inputs have more than one delay cell, first u_target_fifo.u_sram.u_macro/A_DIN[19] (2)

Each of the four inputs of the target FIFO's SRAM had one ``dlygate4sd1`` and
one ``dlygate4sd2`` cell, where one ``dlygate4sd3`` cell gives the same delay:
hold repair grows a delay from the smaller cells. The same check finds five
inputs of the adjacency SRAM behind two delay cells in release 2.0's layout (run
S12). Commit 351f16d keeps the two smaller delay cells out of repair. The flow
from S15's placement then left at most one delay cell on every SRAM input, 94
delay cells in the block instead of 164, and a final setup slack of +0.357 ns by
the flow's timer instead of +0.205 ns. Run S16 followed.

Other figures of S15, for comparison with S16: the worst setup path ran from
``u_fft_engine.u_radix4.sum_re_im[38]`` to ``u_fft_engine.u_radix4.scaled_im[59]``
(+0.102 ns), the worst hold path from ``u_adc_input.pin_q[5]`` to
``u_adc_input.smp_q[5]`` at the fast corner (+0.042 ns), and the ADC pins needed
0.802 to 0.960 ns of hold at the slow corner and 0.396 to 0.442 ns at the fast
corner.
