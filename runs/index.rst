Runs
====

Each row is one run of the flow or of the sign-off command on the full design.
Slack is in ns at the slow corner for setup and at the fast corner for hold, in
functional mode, as the flow or the sign-off command (marked) reported it. Area
is the standard-cell area without fill. A record of each run that decided
something is linked from its row.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Cells
     - Area (um2)
     - Record
   * - T1
     - 0298319
     - synthesis, depth 3, 4, 6
     - +0.14 (estimate)
     - 0
     - n/a
     - n/a
     - n/a
     - 48,245 / 50,233 / 54,797
     - 692,564 (depth 3)
     - :doc:`t1_trial_synthesis`
   * - P1
     - 1098d6c (flow scripts not yet committed)
     - placement, depth 4
     - -0.01 (ideal clocks)
     - -0.01
     - n/a
     - 216 edges over adjusted capacity, none over real capacity
     - n/a
     - 50,239
     - n/a
     - :doc:`p1_trial_placement`
   * - P2
     - c9fbe1f
     - placement, depth 4, synthesis buffers removed
     - +0.50 (ideal clocks)
     - 0
     - n/a
     - as P1
     - n/a
     - n/a
     - n/a
     - :doc:`p1_trial_placement`
   * - R1
     - 5ffbd1b (first placement copy)
     - final layout, depth 4, first floorplan
     - +0.718 (sign-off)
     - 0
     - +0.085 (sign-off)
     - 0
     - 21 router shorts
     - n/a
     - n/a
     - :doc:`r1_first_route`
   * - R2
     - 1fbcd8e
     - final layout, depth 4, notch clearance
     - +0.816 (sign-off)
     - 0
     - +0.086 (sign-off)
     - 0
     - 0 router markers
     - 57,599
     - 877,402
     - :doc:`r1_first_route`
   * - R3
     - 348c673
     - final layout, depth 3
     - +0.789
     - 0
     - +0.032
     - 0
     - 0 router markers
     - 54,839
     - 838,539
     - :doc:`r3_depth3`
   * - R4
     - 8cc3375
     - final layout, depth 3, frozen outline
     - +1.038
     - 0
     - +0.017
     - 0
     - 0 router markers
     - 54,898
     - 839,327
     - :doc:`s1_first_signoff`
   * - S1
     - 8cc3375
     - whole sign-off run on R4
     - +0.897 (sign-off)
     - 0
     - +0.084 (sign-off)
     - 0
     - 0 (deck and router)
     - 54,898
     - 839,327
     - :doc:`s1_first_signoff`
   * - S2
     - 6236461
     - clean checkout to GDS, whole sign-off, own checks
     - +0.677 (sign-off)
     - 0
     - +0.050 (sign-off)
     - 0
     - 0 (deck and router)
     - 56,234
     - 848,196
     - :doc:`s2_release`
   * - R5
     - 43958fe
     - final layout, port buffers in placement
     - +0.912 (sign-off)
     - 0
     - +0.051 (sign-off)
     - 0
     - 0 router markers
     - 54,957
     - 841,303
     - :doc:`r5_port_buffers`
   * - S3
     - 1d6c688
     - clean checkout to GDS, whole sign-off, own checks: SIGNOFF PASS
     - +0.912 (sign-off)
     - 0
     - +0.051 (sign-off)
     - 0
     - 0 (deck and router)
     - 54,957
     - 841,303
     - :doc:`s3_release`
   * - S4
     - 4fb21e6
     - release 1.0: clean checkout, whole sign-off with the release bars, own checks, hand-off views
     - +0.912 (sign-off)
     - 0
     - +0.051 (sign-off)
     - 0
     - 0 (deck and router)
     - 54,957
     - 841,303
     - :doc:`s4_release_1_0`
   * - S5
     - 6237e4f
     - release 1.0 again after the build gained release 1.1: clean checkout, whole sign-off, own checks
     - +0.912 (sign-off)
     - 0
     - +0.051 (sign-off)
     - 0
     - 0 (deck and router)
     - 54,957
     - 841,303
     - :doc:`s5_release_1_0_again`
   * - E1
     - before 554a0a1 (stage scripts not yet committed)
     - release 1.1 change on release 1.0's layout, first pass: failed setup
     - -1.127 (ECO timer)
     - -69.8
     - +0.033 (ECO timer)
     - 0
     - 0 router markers
     - 55,217
     - n/a
     - :doc:`e1_first_eco`
   * - E2
     - before 554a0a1 (stage scripts not yet committed)
     - release 1.1 change, timer without the sign-off RC spread
     - +0.122 (sign-off)
     - 0
     - +0.052 (sign-off)
     - 0
     - 0 router markers
     - 55,389
     - n/a
     - :doc:`e2_eco_timing`
   * - E3
     - 554a0a1, 60ed33f
     - release 1.1 change closed; every sign-off check in three parts
     - +0.235 (sign-off)
     - 0
     - +0.052 (sign-off)
     - 0
     - 0 (deck and router)
     - 55,271
     - 846,866
     - :doc:`e3_eco_closed`
   * - S6
     - 69d36db
     - release 1.1: clean checkout to the change's GDS, whole sign-off, own checks: SIGNOFF PASS
     - +0.235 (sign-off)
     - 0
     - +0.052 (sign-off)
     - 0
     - 0 (deck and router)
     - 55,271
     - 846,866
     - :doc:`s6_release_1_1`
   * - S7
     - 5be6d47 (v1.1)
     - release 1.1: clean checkout, whole sign-off of both levels with the release bars, own checks, hand-off views of both releases
     - +0.912 / +0.235 (sign-off)
     - 0
     - +0.051 / +0.052 (sign-off)
     - 0
     - 0 (deck and router)
     - 54,957 / 55,271
     - 841,303 / 846,866
     - :doc:`s7_release_1_1`
   * - B1
     - 130db42
     - release 1.1's function folded into the RTL, release 1.0's floorplan: clean checkout, whole sign-off, own checks: SIGNOFF PASS
     - +0.680 (sign-off)
     - 0
     - +0.021 (sign-off)
     - 0
     - 0 (deck and router)
     - 55,114
     - 842,366
     - :doc:`b1_baseline`
   * - M1
     - 130db42
     - synthesis with the hierarchy kept, and B1's power by group
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 49,061 (hierarchy kept)
     - n/a
     - :doc:`m1_measurement`
   * - P3 to P9
     - before 3ad7bf0 (flow scripts not yet committed)
     - placement and global route of release 2.0's work-tree netlist, fences from the data flow
     - -9.79 to +0.56 (ideal clocks)
     - n/a
     - n/a
     - 16,732 down to 20 over capacity
     - n/a
     - n/a
     - n/a
     - :doc:`p3_floorplan_2_0`
   * - R6
     - before 3ad7bf0 (flow scripts not yet committed)
     - final layout of P9's placement
     - +0.588 (flow)
     - 0
     - +0.029 (flow)
     - 0
     - 0 router markers
     - 53,498
     - 838,119
     - :doc:`p3_floorplan_2_0`
   * - S8
     - 416bb89
     - release 2.0, clean checkout, whole sign-off: FAIL (an SRAM output over its capacitance limit, figures not yet recorded)
     - +0.490 (sign-off)
     - 0
     - +0.052 (sign-off)
     - 0
     - 0 (deck and router)
     - 53,061
     - 826,278
     - :doc:`s8_first_signoff_2_0`
   * - S9
     - a2d5600
     - release 2.0, clean checkout, whole sign-off with its figures recorded, own checks: SIGNOFF PASS
     - +0.705 (sign-off)
     - 0
     - +0.040 (sign-off)
     - 0
     - 0 (deck and router)
     - 50,800
     - 811,026
     - :doc:`s9_release_2_0`
   * - S10
     - 204f61f (release 2.0)
     - release 2.0: clean checkout, whole sign-off with the release bars, own checks, hand-off views: SIGNOFF PASS
     - +0.705 (sign-off)
     - 0
     - +0.040 (sign-off)
     - 0
     - 0 (deck and router)
     - 50,800
     - 811,026
     - :doc:`s10_release_2_0`
   * - S11
     - 3f138fc
     - release 2.0 after its later commits: clean checkout, whole sign-off with the extra DRC rules, own checks: SIGNOFF PASS
     - +0.705 (sign-off)
     - 0
     - +0.040 (sign-off)
     - 0
     - 0 (deck and router)
     - 50,800
     - 811,026
     - :doc:`s11_after_release_2_0`
   * - S12
     - fee617b
     - release 2.0 with four planted faults: clean checkout, whole sign-off, own checks: SIGNOFF PASS
     - +0.705 (sign-off)
     - 0
     - +0.040 (sign-off)
     - 0
     - 0 (deck and router)
     - 50,800
     - 811,026
     - :doc:`s12_faults_planted`
   * - T2
     - 6becf51
     - release 2.0's RTL at 6.667 ns in release 2.0's outline: global route, then routed and signed off with fabric_clk at 15 ns: SIGNOFF FAIL (power)
     - +0.361 (flow, global route), +0.220 (sign-off)
     - 0
     - +0.063 (flow, global route), +0.043 (sign-off)
     - 12 gcell edges over adjusted capacity, all with free tracks
     - 0 (deck and router)
     - 44,510 synthesized
     - 668,162 before scan, 826,053 routed
     - :doc:`t2_trial_150mhz`
   * - P10a
     - 6749e0f and work tree
     - release 3.0's flow at global route, outline from T2's synthesis, ADC clock branch
     - +0.343 (flow)
     - 0
     - +0.056 (flow)
     - 13 gcell edges over adjusted capacity, all with free tracks
     - n/a
     - 52,540
     - 825,160
     - :doc:`p10_floorplan_3_0`
   * - P10b
     - 6749e0f and work tree (committed as 42b8c03)
     - as P10a, placed for routability as well as timing
     - +0.511 (flow)
     - 0
     - +0.071 (flow)
     - 3 gcell edges over adjusted capacity, all with free tracks
     - n/a
     - 52,480
     - 832,412
     - :doc:`p10_floorplan_3_0`
   * - P11
     - 4b1e41c and the outline of 17f0d87
     - release 3.0's freeze synthesis in release 2.0's box: final layout
     - +0.407 (flow, global route), +0.339 (flow, routed)
     - 0
     - +0.031 (flow, routed)
     - 3 gcell edges over adjusted capacity, all with free tracks
     - 0 router markers
     - 52,379
     - 825,260
     - :doc:`p10_floorplan_3_0`
   * - S13
     - 17f0d87
     - release 3.0: clean checkout, whole sign-off: stopped at the netlist (ADC leaf buffer and net of one name)
     - +0.339 (flow)
     - 0
     - +0.031 (flow)
     - 0
     - not run
     - 52,379
     - 825,260
     - :doc:`s13_first_signoff_3_0`
   * - S14
     - 5032585
     - release 3.0: clean checkout, whole sign-off, own checks: SIGNOFF PASS, but 61 SRAM outputs buffered before their capture flip-flops
     - +0.209 (sign-off)
     - 0
     - +0.065 (sign-off)
     - 0
     - 0 (deck and router)
     - 52,379
     - 825,260
     - :doc:`s14_signoff_3_0`
   * - S15
     - 0fd4536
     - release 3.0: clean checkout, whole sign-off, own checks: SIGNOFF PASS, but four SRAM inputs behind two delay cells
     - +0.102 (sign-off)
     - 0
     - +0.042 (sign-off)
     - 0
     - 0 (deck and router)
     - 52,588
     - 824,227
     - :doc:`s15_signoff_3_0`
   * - S16
     - 351f16d
     - release 3.0: clean checkout, whole sign-off, own checks, hand-off views: SIGNOFF PASS
     - +0.236 (sign-off)
     - 0
     - +0.051 (sign-off)
     - 0
     - 0 (deck and router)
     - 52,593
     - 825,004
     - :doc:`s16_signoff_3_0`
   * - S17
     - ff4c94d (release 3.0)
     - release 3.0: clean checkout, whole sign-off with the release bars, own checks, hand-off views: SIGNOFF PASS
     - +0.236 (sign-off)
     - 0
     - +0.051 (sign-off)
     - 0
     - 0 (deck and router)
     - 52,593
     - 825,004
     - :doc:`s17_release_3_0`
   * - M2
     - 204f61f (release 2.0), with 027854c's slack report
     - SRAM read paths and the back end's loops of S12's final layout, on its slow hand-off parasitics
     - +0.643 (slack report)
     - 0
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`m2_sram_read_2_0`
   * - S18
     - 027854c
     - clean checkout after release 3.0, whole sign-off, own checks, hand-off views: SIGNOFF PASS, layout S17's byte for byte
     - +0.236 (sign-off)
     - 0
     - +0.051 (sign-off)
     - 0
     - 0 (deck and router)
     - 52,593
     - 825,004
     - :doc:`s18_after_release_3_0`
   * - B2
     - f8ce867
     - the L rebuilt through the per-level settings, final layout: release 3.0's DEF and GDS byte for byte
     - +0.357 (flow)
     - 0
     - +0.039 (flow)
     - 0
     - 0 (router)
     - 52,593
     - 825,004
     - :doc:`b2_l_through_level_settings`
   * - T3a
     - f8ce867 with the derivative's first settings
     - derivative, global route, then final layout
     - +0.333 (flow)
     - 0
     - +0.067 (flow)
     - 39 edges over adjusted capacity, none over real capacity
     - 0 (router)
     - 52,796
     - 825,559
     - :doc:`t3_trial_derivative`
   * - T3b
     - f8ce867 with the settings of the record
     - derivative, global route, own fences for the assignment unit and the peak table
     - +0.369 (flow)
     - 0
     - +0.065 (flow)
     - 1,188 edges over adjusted capacity, in the gap
     - n/a
     - 52,594
     - 828,321
     - :doc:`t3_trial_derivative`
   * - T3c
     - f8ce867 with the settings of the record
     - derivative, global route, coefficient bank under the gap
     - +0.078 (flow)
     - 0
     - +0.061 (flow)
     - 1,525 edges over adjusted capacity, in the gap
     - n/a
     - 52,748
     - 829,529
     - :doc:`t3_trial_derivative`
   * - T3d
     - f8ce867 with the settings of the record
     - derivative, global route, coefficient bank under the bay
     - +0.278 (flow)
     - 0
     - +0.065 (flow)
     - 147 edges over adjusted capacity
     - n/a
     - 53,242
     - 831,950
     - :doc:`t3_trial_derivative`
   * - T3e
     - a2db0cc
     - derivative, global route, then final layout
     - +0.482 (flow, global route), +0.363 (flow, final)
     - 0
     - +0.069 (flow, global route)
     - 23 edges over adjusted capacity, none over real capacity
     - 0 (router)
     - 53,251
     - 829,063
     - :doc:`t3_trial_derivative`
   * - S19
     - a2db0cc, the derivative's configuration in the work tree
     - derivative, whole sign-off on T3e's layout: every check but the record, which had no row yet
     - +0.217 (sign-off)
     - 0
     - +0.054 (sign-off)
     - 0
     - 0 (deck and router)
     - 53,251
     - 829,063
     - :doc:`s19_first_signoff_rect`
   * - S20
     - f90a8d2
     - clean checkout, both levels from one synthesis, whole sign-off with --record, own checks, hand-off views: SIGNOFF PASS for wetland_demux and wetland_demux_rect
     - +0.236 (L), +0.217 (derivative), sign-off
     - 0
     - +0.051 (L), +0.054 (derivative), sign-off
     - 0
     - 0 (deck and router)
     - 52,593 (L), 53,251 (derivative)
     - 825,004 (L), 829,063 (derivative)
     - :doc:`s20_signoff_4_0`
   * - S21
     - 0a7dd29 (release 4.0)
     - clean checkout, both levels, release run with --release, own checks, hand-off views: SIGNOFF PASS for both levels, layouts S20's byte for byte
     - +0.236 (L), +0.217 (derivative), sign-off
     - 0
     - +0.051 (L), +0.054 (derivative), sign-off
     - 0
     - 0 (deck and router)
     - 52,593 (L), 53,251 (derivative)
     - 825,004 (L), 829,063 (derivative)
     - :doc:`s21_release_4_0`
   * - S22
     - bf69402
     - clean checkout after release 4.0, both levels, whole sign-off, own checks, hand-off views: SIGNOFF PASS for both levels, layouts S21's byte for byte
     - +0.236 (L), +0.217 (derivative), sign-off
     - 0
     - +0.051 (L), +0.054 (derivative), sign-off
     - 0
     - 0 (deck and router)
     - 52,593 (L), 53,251 (derivative)
     - 825,004 (L), 829,063 (derivative)
     - :doc:`s22_after_release_4_0`
   * - S23
     - dde0102
     - clean checkout, both levels, fabric_clk timed at 15 ns, whole sign-off with --record, own checks, hand-off views: SIGNOFF PASS for both levels, layouts S21's byte for byte
     - +0.236 (L), +0.217 (derivative), sign-off
     - 0
     - +0.051 (L), +0.054 (derivative), sign-off
     - 0
     - 0 (deck and router)
     - 52,593 (L), 53,251 (derivative)
     - 825,004 (L), 829,063 (derivative)
     - :doc:`s23_signoff_4_1`
   * - S24
     - 1f2c222 (release 4.1)
     - clean checkout, both levels, release run with --release, own checks, hand-off views: SIGNOFF PASS for both levels, layouts S21's and views S23's byte for byte
     - +0.236 (L), +0.217 (derivative), sign-off
     - 0
     - +0.051 (L), +0.054 (derivative), sign-off
     - 0
     - 0 (deck and router)
     - 52,593 (L), 53,251 (derivative)
     - 825,004 (L), 829,063 (derivative)
     - :doc:`s24_release_4_1`
   * - S25
     - e701e8b (after release 4.1)
     - clean checkout, both levels, whole sign-off with the record check against S23, own checks, hand-off views: SIGNOFF PASS for both levels, layouts S21's and views S24's byte for byte
     - +0.236 (L), +0.217 (derivative), sign-off
     - 0
     - +0.051 (L), +0.054 (derivative), sign-off
     - 0
     - 0 (deck and router)
     - 52,593 (L), 53,251 (derivative)
     - 825,004 (L), 829,063 (derivative)
     - :doc:`s25_after_release_4_1`
   * - S26
     - bc0673e (working tree)
     - both levels rebuilt in the working tree, whole sign-off, the delivered netlists proved equal to the RTL and two broken copies of each refuted: SIGNOFF PASS for both levels, layouts S21's and views S24's byte for byte
     - +0.236 (L), +0.217 (derivative), sign-off
     - 0
     - +0.051 (L), +0.054 (derivative), sign-off
     - 0
     - 0 (deck and router)
     - 52,593 (L), 53,251 (derivative)
     - 825,004 (L), 829,063 (derivative)
     - :doc:`s26_final_netlist_equivalence`
   * - S27
     - 229a4b3
     - clean checkout, both levels, whole sign-off with --record, own checks with the delivered netlists' proofs, hand-off views, mutant proofs: SIGNOFF PASS for both levels, 8 of 8 proof cases, layouts S21's and views S24's byte for byte
     - +0.236 (L), +0.217 (derivative), sign-off
     - 0
     - +0.051 (L), +0.054 (derivative), sign-off
     - 0
     - 0 (deck and router)
     - 52,593 (L), 53,251 (derivative)
     - 825,004 (L), 829,063 (derivative)
     - :doc:`s27_signoff_4_2`
   * - S28
     - 721adcc (release 4.2)
     - clean checkout, both levels, release run with --release, own checks with the delivered netlists' proofs, hand-off views, mutant proofs: SIGNOFF PASS for both levels, 8 of 8 proof cases, layouts S21's and views S27's byte for byte
     - +0.236 (L), +0.217 (derivative), sign-off
     - 0
     - +0.051 (L), +0.054 (derivative), sign-off
     - 0
     - 0 (deck and router)
     - 52,593 (L), 53,251 (derivative)
     - 825,004 (L), 829,063 (derivative)
     - :doc:`s28_release_4_2`
   * - S29
     - 5d8b3a0 (after release 4.2)
     - clean checkout, both levels, whole sign-off with the record check against S27, own checks with the delivered netlists' proofs, hand-off views, mutant proofs from the shared miter: SIGNOFF PASS for both levels, 8 of 8 proof cases, layouts S21's and views S28's byte for byte
     - +0.236 (L), +0.217 (derivative), sign-off
     - 0
     - +0.051 (L), +0.054 (derivative), sign-off
     - 0
     - 0 (deck and router)
     - 52,593 (L), 53,251 (derivative)
     - 825,004 (L), 829,063 (derivative)
     - :doc:`s29_after_release_4_2`
   * - S30
     - 66acf0d (after release 4.2)
     - clean checkout, both levels, whole sign-off with the record check against S27, own checks, hand-off views, mutant proofs, and the bench on the proofs' counterexample mutants with its broken input: SIGNOFF PASS for both levels, 8 of 8 proof cases, 4 of 4 mutants killed, layouts S21's and views S28's byte for byte
     - +0.236 (L), +0.217 (derivative), sign-off
     - 0
     - +0.051 (L), +0.054 (derivative), sign-off
     - 0
     - 0 (deck and router)
     - 52,593 (L), 53,251 (derivative)
     - 825,004 (L), 829,063 (derivative)
     - :doc:`s30_bench_kills`
   * - S31
     - d90bc10 to cb00ba2, work tree (release 4.3)
     - both levels laid out from the netlist whose adjacency SRAM inputs change only on clock edges, sign-off in the work tree: every check passed but the record; hand-off check failed on the L's ADC hold (1.181 ns against 0.97 ns), mended by a delay cell on each sample; own checks of both levels on the mended layouts passed
     - +0.341 (L, first layout), +0.221 (L), +0.255 (derivative), sign-off
     - 0
     - +0.020 (L, first layout), +0.058 (L), +0.020 (derivative), sign-off
     - 0
     - 0 (deck and router)
     - 53,084 (L), 52,866 (derivative)
     - 827,588 (L), 829,451 (derivative)
     - :doc:`s31_adjacency_inputs`
   * - S32
     - 898f475 (release 4.3)
     - clean checkout, both levels, whole sign-off with --record: SIGNOFF PASS for both levels, 29 passed each; own checks stopped at the hand-off check's broken copy, since the commit still published release 4.2's ADC hold; stopped after the derivative's sign-off
     - +0.221 (L), +0.255 (derivative), sign-off
     - 0
     - +0.058 (L), +0.020 (derivative), sign-off
     - 0
     - 0 (deck and router)
     - 53,084 (L), 52,866 (derivative)
     - 827,588 (L), 829,451 (derivative)
     - :doc:`s32_signoff_4_3`
   * - S33
     - 26624bf (release 4.3)
     - clean checkout, both levels, release run with --release, own checks, hand-off views, SRAM input monitors, mutant proofs and the bench's kills: SIGNOFF PASS for both levels, 30 passed each, record 16 of 16, 10 of 10 proof cases, layouts S32's byte for byte
     - +0.221 (L), +0.255 (derivative), sign-off
     - 0
     - +0.058 (L), +0.020 (derivative), sign-off
     - 0
     - 0 (deck and router)
     - 53,084 (L), 52,866 (derivative)
     - 827,588 (L), 829,451 (derivative)
     - :doc:`s33_release_4_3`

CI times
--------

``bash .ci/run`` in a fresh clone with an empty home folder, from release 4.0
on. CI aims at 20 minutes (1,200 s) for both levels.

=========  ========================================  ==========  =============================
Commit     Content                                   Time        Beside
=========  ========================================  ==========  =============================
0a7dd29    release 4.0                               928 s       release run S21
ab0eda2    records after release 4.0                 859 s       not recorded
84bc62c    two own-check scripts simplified          893 s       not recorded
e718400    record of S22                             863 s       not recorded
d512669    README after S22                          879 s       not recorded
dde0102    fabric_clk at 15 ns, mended bench         1,164 s     sign-off run S23
1f2c222    release 4.1                               990 s       release run S24
a881e37    record of S24                             1,014 s     nothing
0cc8067    two scripts simplified after release 4.1  1,071 s     gate-level check, 11 minutes
e701e8b    README after release 4.1                  1,033 s     nothing
38c0df5    record of S25                             1,138 s     nothing
83b56eb    final netlist proof, broken copies        894 s       run S26, formal proofs
721adcc    release 4.2                               997 s       release run S28
e038dbd    record of S28                             863 s       mutant proofs, 222 s
5d8b3a0    README after release 4.2                  869 s       nothing (landing)
7f27d19    record of S29                             948 s       sign-off run S30
061d608    bench kills, record of S30                890 s       nothing
4c5bd10    mutants applied by prove.py alone         927 s       nothing
898f475    RTL mend, new layouts, input monitors     1,540 s     sign-off run S32, own checks
26624bf    release 4.3                               1,484 s     release run S33
342aa87    interface corrected, six gaps closed      1,380 s     release run S33
1b985ec    sim-monitors on make sim's loop           1,383 s     nothing
=========  ========================================  ==========  =============================
