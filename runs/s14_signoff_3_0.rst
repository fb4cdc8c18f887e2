S14: sign-off of release 3.0 with buffers on SRAM outputs
=========================================================

``make signoff SIGNOFF_ARGS=--record`` ran in a clean clone of commit 5032585,
with an empty build folder and an empty home folder, and took 26 minutes of wall
time. The sign-off command passed and recorded its figures, and every own check
passed and failed on its broken input:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 194 s
   PASS  power        4 of 4 items passed, 362 s
   PASS  drc          3 of 3 items passed, 1247 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       5 of 5 items passed, 67 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_frame_cycles=511.53 synth_cells=44437 die_area_um2=3.1297e+06 core_area_um2=3.0746e+06
     cell_area_um2=8.2526e+05 wire_length_um=2.9569e+06 power_mw=40.073 period_ns=6.667 setup_slack_ns=0.20892
     hold_slack_ns=0.064964 timed_endpoints=31306 exceptions=12 excepted_endpoints=370 max_delays_ns=6.667
   SIGNOFF PASS wetland_demux: 30 passed; not applicable: frozen, rebuilt, levels, record

The layout still broke a rule of the specification that the sign-off command
does not judge. ``make timing-by-unit-final`` on the hand-off's slow parasitics
gave bank 1's read path only +0.398 ns, against about 1.1 ns planned, through a
buffer between the SRAM output and its capture flip-flop:

.. code-block:: text

   5.563    6.702 ^ u_fft_banks.u_bank1.u_macro/A_DOUT[17] (RM_IHPSG13_2P_256x32_c2_bm_bist)
   0.519    7.221 ^ rebuffer9608/X (sg13g2_buf_2)
   0.082    7.303 ^ u_fft_banks.gen_row[1].capture[17]$_DFF_PP0_/D (sg13g2_sdfrbpq_1)

A count of the loads of every SRAM output in each stage's database found 61 of
them behind a buffer in the final layout, and none in release 2.0's (run S12).
They were already there after placement, as inverter pairs named ``rebuffer``,
which the repair inside the timing-driven global placement builds at 6.667 ns.
The placement stage removes the buffers that it finds before the capture
flip-flops and moves the flip-flops to their pins, but an inverter pair is no
buffer, so it stayed, and later repair resized it into a buffer. The trial T2
had 46 such outputs after placement.

Commit e3196ce marks the SRAM output nets untouchable before the first global
placement, so no repair of the flow changes them. The flow from synthesis to
global route then left no load but the capture flip-flops on any of the 352
outputs, and the read paths had +1.05 to +1.24 ns at global route. Commit
0fd4536 adds the rule to the floorplan check that CI runs, where S14's placed
layout fails (``352 SRAM outputs drive 131 flip-flop data pins and nothing
else, first other load rebuffer1662/A of 61``), and a broken copy with one such
buffer must fail too. Run S15 followed on the mended flow.

Other figures of S14, for comparison with S15: the worst setup path ran from
``u_peak_detect.group_first`` to ``u_peak_detect.done_power[23]`` (+0.209 ns),
the worst hold path from ``u_adc_input.pin_i[5]`` to ``u_adc_input.smp_i[5]`` at
the fast corner (+0.065 ns), and the ADC pins needed 0.887 to 1.029 ns of hold
at the slow corner and 0.421 to 0.464 ns at the fast corner.
