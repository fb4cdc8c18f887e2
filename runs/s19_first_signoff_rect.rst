S19: first sign-off of the derivative
=====================================

``signoff run signoff/wetland_demux_rect.toml`` ran on the derivative's final
layout of run T3e, in the work tree of commit a2db0cc with the derivative's
sign-off configuration, before any run had recorded the level's figures. It
took 23 minutes. Every check passed but the record, which had no row of
``wetland_demux_rect`` in ``runs/signoff.csv`` to compare with.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 127 s
   PASS  clocks       16 of 16 items passed, 230 s
   PASS  power        4 of 4 items passed, 293 s
   PASS  ir           2 of 2 items passed, 436 s
   PASS  lvs          11 of 11 items passed, 524 s
   PASS  drc          3 of 3 items passed, 1314 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       5 of 5 items passed, 83 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for wetland_demux_rect: run once with --record, and commit it
   figures: bench_frame_cycles=511.53 synth_cells=44437 die_area_um2=2.3515e+06 core_area_um2=2.3018e+06
     cell_area_um2=8.2906e+05 wire_length_um=3.2488e+06 power_mw=40.103 period_ns=6.667 setup_slack_ns=0.21738
     hold_slack_ns=0.053614 timed_endpoints=31306 exceptions=12 excepted_endpoints=370 max_delays_ns=6.667
   SIGNOFF FAIL wetland_demux_rect (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, levels

The worst setup path at the slow corner runs inside the butterfly, from a leg's
tag to the twiddle sum (``u_fft_engine.leg_tag[8]`` to
``u_fft_engine.u_radix4.twiddle_sum[17]``, +0.217 ns). The worst hold path at the
fast corner is a scan input into a bank's port row (``scan_in[2]`` to
``u_fft_banks.gen_row[0].write_b_addr[7]``, +0.054 ns). The flow's own timer had
read -0.009 ns of hold at one bank input, which carries the flow's extra 0.1 ns of
SRAM hold uncertainty; sign-off reads that input with the clock's 0.05 ns and
finds it met.

The port skew at the slow corner is 0.484 ns, within its 0.5 ns but closer than
the L's 0.403 ns: ``u_adc_input.pin_q[2]`` is clocked at 1.123 ns against the
port registers' mean of 1.607 ns. The ADC branch aims at 0.35 ns ahead of the
ADC registers' own balanced arrival. In the derivative the branch came 0.40 ns
ahead (1.132 to 1.143 ns against 1.540 ns, from the clock tree stage's log), and
the balanced arrival already lay 0.07 ns before the mean, so the lead over the
mean is 0.48 ns. It was left as it is,
since it passes with 16 ps to spare at the slow corner and 0.2 to 0.3 ns at the
others, and a smaller lead would raise the hold that the ADC pins need.

Fix that followed: the configuration's pending row for the record was taken off,
and run S20 recorded both levels.
