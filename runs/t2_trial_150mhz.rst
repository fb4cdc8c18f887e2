T2: trial of release 2.0 at 6.667 ns
====================================

Release 2.0's RTL was synthesized with the core clock at 6.667 ns and the
constraints of the 150 MHz grade, and taken through the unchanged flow of
release 2.0 in release 2.0's outline: scan flip-flops and clock gates, the
clock trees with the SRAM leads, repair with 5% derates and the clocks'
uncertainty, and global routing. The work tree was commit 6becf51, whose
constraints still timed ``fabric_clk`` at 15 ns. The layout was then routed and
judged by the whole sign-off command, to find what else the grade asks for.

Synthesis
---------

===============================  ================  ================
Figure                           Release 2.0 (S9)  T2, 6.667 ns
===============================  ================  ================
synthesized cells                43,614            44,510
logic cells                      41,966            43,162
cell area before scan            656,118 um2       668,162 um2
===============================  ================  ================

The clock costs 896 cells (2.1%) and 12,044 um2 (1.8%). Both stay inside the
goals of the grade: 45,000 cells, and the 692,564 um2 of cells before scan that
release 1.0's outline was set from.

Timing
------

Before the clock trees, with ideal clocks and no setup repair, placement missed
by 0.67 ns on the butterfly's sums (``u_fft_engine.u_radix4.sum_re_im``), as
the plan foresaw for release 2.0's netlist at the shorter period. Repair after
the clock trees recovered it, and the flow's own timer gave at global route:

=======================  ===========  ===========
Scene                    Setup WNS    Hold WNS
=======================  ===========  ===========
func, slow corner        +0.361 ns    +0.212 ns
func, fast corner        +1.730 ns    +0.063 ns
shift, slow corner       +5.088 ns    +0.212 ns
shift, fast corner       +6.042 ns    +0.063 ns
=======================  ===========  ===========

``make timing-by-unit`` on the global-route database gave the worst endpoint of
each unit, the worst path of the ten worst pairs of launching and capturing
units, and the loops:

.. code-block:: text

   u_target_fifo        0.358 ns,    0 failing, at u_target_fifo.stored_count[4]
   u_fft_engine         0.359 ns,    0 failing, at u_fft_engine.u_radix4.sum_re_im[36]
   u_chan_polyphase     0.373 ns,    0 failing, at u_chan_polyphase.product_i[20]
   u_chan_dft8          0.385 ns,    0 failing, at u_chan_dft8.s1_mult_scaled_q[24]
   u_peak_detect        0.443 ns,    0 failing, at u_peak_detect.list_power[23]
   u_csr                0.591 ns,    0 failing, at u_csr.rsp_rdata[6]
   u_fft_banks          0.757 ns,    0 failing, at u_fft_banks.gen_row[1].capture[23]
   u_assign_unit        0.809 ns,    0 failing, at u_assign_unit.product_low[17]
   u_adjacency_ram      1.208 ns,    0 failing, at u_adjacency_ram.axi_rdata[26]
   u_peak_table         1.258 ns,    0 failing, at u_peak_table.g_entry[19].entry[22]

   top to u_target_fifo                   0.358 ns, tgt_ready to u_target_fifo.stored_count[4]
   u_fft_engine to u_fft_engine           0.359 ns, leg_data[16] to u_radix4.sum_re_im[36]
   u_adc_input to u_chan_polyphase        0.373 ns, sample_index[0] to product_i[20]
   u_chan_polyphase to u_chan_polyphase   0.381 ns, product_i[44] to acc_i[23]
   u_chan_dft8 to u_chan_dft8             0.385 ns, s1_turn_rotated_q[2] to s1_mult_scaled_q[24]
   u_chan_polyphase to u_chan_dft8        0.401 ns, v_branch[1] to s1_turn_rotated_q[16]
   u_peak_detect to u_peak_detect         0.443 ns, group_power[17] to list_power[23]
   u_cdc_handshake to u_csr               0.591 ns, req_addr[2] to rsp_rdata[6]
   u_fft_banks to u_fft_banks             0.757 ns, u_bank1.u_macro/A_DOUT[23] to gen_row[1].capture[23]
   u_assign_unit to u_assign_unit         0.809 ns, match_power[13] to product_low[17]

The SRAM read paths, from the clock pin through the data outputs to the capture
row, with the lead of the SRAM clock over the capture flip-flop on the path
itself (the flow's tree stage measured 0.57 to 0.63 ns against the mean of
each whole port row):

==================  ==========  ==========
SRAM                Read slack  Lead
==================  ==========  ==========
bank 0              +1.119 ns   0.483 ns
bank 1              +0.757 ns   0.446 ns
bank 2              +1.134 ns   0.503 ns
bank 3              +1.165 ns   0.543 ns
adjacency SRAM      +1.208 ns   0.431 ns
target FIFO         +1.099 ns   0.474 ns
==================  ==========  ==========

The read paths keep about 1.1 ns, as the plan's corrected margin said. Run S14
later showed that 46 of the trial's SRAM outputs already had an inverter pair
before their capture flip-flops after placement, built by the timing-driven
placement's repair, so bank 1's figure includes such a stage; release 3.0's
flow keeps these nets free of repair. The
peak table's read ports kept +2.401 ns (R0), +1.945 ns (R1) and +2.214 ns
(R2). The detector's rank merge, a one-cycle loop from the group and list
registers back into the list, kept +0.443 ns over its 66 endpoints, and the
assignment unit's loop +0.809 ns over 304, at its leakage product.

Congestion
----------

Global routing left 19 gcell edges over the router's adjusted capacity by 20
tracks in all, and 12 edges by 12 tracks after repair, every one with free
tracks left. Eight of the twelve lie in one column at the north mouth of the
gap between the bank columns (x 1,145 to 1,152 um, y 1,145 to 1,217 um), where
the butterfly's outputs cross to the port rows of banks 0 and 1. The others
are single edges in the peak table's band (1,829, 612 um) and above bank 3
(1,188, 886 um). The channel west of the gap and the bay west of banks 0 and 2
carry no congested edge. The placement picture showed the bay empty but for
the AXI slave.

Decision
--------

Every path is recovered by synthesis and repair with at least 0.36 ns to spare
at global route, so the grade needs no RTL change: release 3.0's RTL is release
2.0's. The butterfly, the rank merge and the assignment loop keep their cycle
budgets and their registers.

Sign-off of the trial
---------------------

The same layout was routed (setup +0.307 ns, hold -0.002 ns at the fast
corner by the flow's timer) and judged by ``signoff run`` with every check.
The run took 23 minutes:

.. code-block:: text

   FAIL  power        3 of 4 items passed, 437 s
           fail period/fabric_clk: the workload test=workload runs fabric_clk at 13.26 ns, and the mode func
           signs it off at 15 ns; pass the bench that period in power.workload
   ERROR ir           0 of 1 items passed, 437 s
   PASS  drc          3 of 3 items passed, 1288 s
   ERROR goals        4 of 5 items passed, 0 s
           error power_mw: this run measured no figure power_mw
   FAIL  record       10 of 15 items passed, 0 s
   figures: bench_frame_cycles=511.53 synth_cells=44510 die_area_um2=3.1297e+06 core_area_um2=3.0746e+06
     cell_area_um2=8.2605e+05 wire_length_um=2.9583e+06 period_ns=6.667 setup_slack_ns=0.22007
     hold_slack_ns=0.042806 timed_endpoints=31306 exceptions=12 excepted_endpoints=370 max_delays_ns=6.667
   SIGNOFF FAIL wetland_demux (not signed off): 27 passed; failed: power, ir, goals, record

Every timing, layout, function and deck check passed at the grade's limits,
with +0.220 ns of setup slack at the slow corner and +0.043 ns of hold at the
fast corner; the sign-off timer read the setup 0.09 ns worse than the flow's.
The record check failed only because the figures differ from release 2.0's
recorded ones. The power check refused the workload: the locked testbench clocks
``fabric_clk`` at twice the core period, 13.26 ns in the workload run, and the
power check allows no workload clock to run faster than its mode signs it off,
which was 15 ns. The drop and the power goal had no power to judge. The
functional constraints therefore time ``fabric_clk`` at 13.25 ns from commit
4b1e41c on, which covers its 15 ns and keeps every AXI budget in nanoseconds.
