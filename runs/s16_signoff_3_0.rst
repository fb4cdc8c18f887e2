S16: sign-off of release 3.0
============================

``make signoff SIGNOFF_ARGS=--record`` ran in a clean clone of commit 351f16d,
with an empty build folder and an empty home folder, and took 25 minutes of wall
time. It rebuilt release 3.0 from synthesis to GDS, passed the whole sign-off
run, recorded its figures in ``runs/signoff.csv``, and passed every own check,
each of which also failed on its broken input.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 135 s
   PASS  clocks       16 of 16 items passed
   PASS  power        4 of 4 items passed, 447 s
   PASS  ir           2 of 2 items passed, 502 s
   PASS  mutants      2 of 2 items passed, 529 s
   PASS  drc          3 of 3 items passed, 1163 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       5 of 5 items passed
   figures: bench_frame_cycles=511.53 synth_cells=44437 die_area_um2=3.1297e+06 core_area_um2=3.0746e+06
     cell_area_um2=8.25e+05 wire_length_um=2.9842e+06 power_mw=40.417 period_ns=6.667 setup_slack_ns=0.23607
     hold_slack_ns=0.050977 timed_endpoints=31306 exceptions=12 excepted_endpoints=370 max_delays_ns=6.667
   SIGNOFF PASS wetland_demux: 30 passed; not applicable: frozen, rebuilt, levels, record

Release 3.0 against release 2.0
-------------------------------

=======================================  ====================  ====================
Figure                                   Release 2.0 (S9)      Release 3.0 (S16)
=======================================  ====================  ====================
core clock                               7.5 ns                6.667 ns
synthesized cells (logic)                43,614 (41,966)       44,437 (43,000)
cell area before scan                    656,118 um2           665,408 um2
cell area after routing                  811,026 um2           825,004 um2
placed cells                             50,800                52,593
hold delay cells                         200                   94
die area                                 3,129,731 um2         3,129,731 um2
setup slack, slow corner                 +0.705 ns             +0.236 ns
hold slack, fast corner                  +0.040 ns             +0.051 ns
power on the workload                    35.45 mW              40.42 mW
static drop, VDD and VSS                 0.090%, 0.070%        0.103%, 0.103%
ADC hold at the pins, slow corner        0.820 to 1.400 ns     0.783 to 0.968 ns
ADC hold at the pins, fast corner        0.356 to 0.630 ns     0.395 to 0.449 ns
peak table, 90% of its cells             398 x 272 um          435 x 246 um
peak-table read ports R0, R1, R2         +3.520, +3.682,       +2.692, +2.614,
                                         +3.600 ns             +2.393 ns
=======================================  ====================  ====================

The worst setup path at the slow corner runs from the butterfly's sums to its
scaled products (``u_fft_engine.u_radix4.sum_re_im[38]`` to ``scaled_im[59]``,
+0.236 ns), and the worst hold path at the fast corner from an ADC pin register
to the sample register behind it (``u_adc_input.pin_q[9]`` to ``smp_i[7]``,
+0.051 ns), which the ADC registers' early clock shortens. The port skew is
0.403 ns at the slow corner, within its 0.5 ns, with ``u_adc_input.pin_i[9]``
clocked at 1.247 ns against the port registers' mean of 1.650 ns.

Power by group (``make power-groups``): SRAMs 6.17 mW (release 2.0: 5.48),
clock trees 7.91 mW (6.83), registers 18.16 mW (16.28) and logic 8.18 mW (6.86).
Every group rises with the clock, by 12.5% for the SRAMs and 12 to 19% for the
rest, and the total stays 8.6 mW under the goal of 49.0 mW.

Own checks and reports
----------------------

.. code-block:: text

   scan: PASS
   check_handoff: func slow liberty ADC pins need setup -0.720 to -0.508 ns and hold 0.783 to 0.968 ns at 0.1 ns transitions
   check_handoff: func fast liberty ADC pins need setup -0.348 to -0.283 ns and hold 0.395 to 0.449 ns at 0.1 ns transitions
   check_handoff: PASS
   clock_trees: PASS, 8 tree figures and 24 SRAM leads from build/flow/final.def
   check_sram_inputs: 1601 SRAM inputs behind 0 delay cells
   check_sram_inputs: 93 SRAM inputs behind 1 delay cells
   check_sram_inputs: PASS, 1694 SRAM inputs with at most one delay cell each
   top_metal2: PASS, no shape on TopMetal2, so its 5 um spacing between wide parallel lines holds
   peak_table: 90% of the cells in a 435 x 246 um box from (1759, 554), 62% full
   peak_table: read port R0, 22 data registers, worst setup slack 2.692 ns at u_peak_table.r0_data\[7\]$_DFF_PP0_
   peak_table: read port R1, 24 data registers, worst setup slack 2.614 ns at u_peak_table.r1_data\[10\]$_DFF_PP0_
   peak_table: read port R2, 24 data registers, worst setup slack 2.393 ns at u_peak_table.r2_data\[7\]$_DFF_PP0_

The four-state reset check passed on the RTL and on the synthesized netlist from
three seeds each. The SRAM clock pins lead the first flip-flop of their port rows
by 0.567 to 0.646 ns at the slow corner and 0.208 to 0.264 ns at the fast corner.

``make timing-by-unit-final``, run afterwards on the final layout and the
hand-off's slow parasitics (capacitance x 1.12, so about 0.07 ns under
sign-off's setup), gave the SRAM read paths +1.108 to +1.266 ns with leads of
0.513 to 0.568 ns on the path itself, the detector's rank merge +0.283 ns and the
assignment unit +0.303 ns. No SRAM output has a load but its capture flip-flop.

Hand-off views, in bytes: ``wetland_demux.gds`` 65,811,584, ``.lef`` 139,619,
``.v`` 6,485,671, ``_func_slow.lib`` 615,276, ``_func_fast.lib`` 627,851,
``_shift_slow.lib`` 611,552, ``_shift_fast.lib`` 624,003, ``_slow.spef``
84,520,132, ``_fast.spef`` 84,520,141, ``_func.sdc`` 86,555, ``_shift.sdc``
86,604, and ``edge_pins.csv`` 10,075, which is byte for byte release 2.0's.

The final DEF has the SHA-256 ``b1f33e3089a8...8c24a0`` and the GDS
``c3e690e8e587...a6cf10a``; the release run records them in full.

What went unchecked: the density rules, since the block carries no fill; the
inside of the kit's SRAM layouts, which DRC takes as black boxes; the scan
outputs and scan enable in equivalence, which compares with ``scan_en`` low; and
485 of the 19,844 compare points of the RTL check, which rest on 20,000 random
cycles rather than a proof, as the sign-off command notes.
