S32: sign-off of release 4.3's layouts, with their figures recorded
===================================================================

``make signoff SIGNOFF_ARGS=--record`` ran in a clean clone of commit 898f475,
with an empty build folder and an empty home folder. It synthesized the RTL,
whose adjacency SRAM inputs change only on clock edges, once (44,392 cells), laid
out both levels to GDS with the flow of commit 6839ed0, and ran the sign-off
command on each level with ``--record``, which wrote the figures of both levels to
``runs/signoff.csv``.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1750 s
   figures: bench_frame_cycles=511.53 synth_cells=44392 die_area_um2=3.1297e+06 core_area_um2=3.0746e+06
     cell_area_um2=8.2759e+05 wire_length_um=3.0254e+06 power_mw=40.294 period_ns=6.667 setup_slack_ns=0.22126
     hold_slack_ns=0.057681 timed_endpoints=31168 exceptions=12 excepted_endpoints=368 max_delays_ns=6.667
   SIGNOFF PASS wetland_demux: 29 passed; not applicable: lock, frozen, rebuilt, levels, record
   PASS  drc          3 of 3 items passed, 1677 s
   figures: bench_frame_cycles=511.53 synth_cells=44392 die_area_um2=2.3515e+06 core_area_um2=2.3018e+06
     cell_area_um2=8.2945e+05 wire_length_um=3.2027e+06 power_mw=40.154 period_ns=6.667 setup_slack_ns=0.25522
     hold_slack_ns=0.019577 timed_endpoints=31168 exceptions=12 excepted_endpoints=368 max_delays_ns=6.667
   SIGNOFF PASS wetland_demux_rect: 29 passed; not applicable: lock, frozen, rebuilt, levels, record

The lock is not applicable in a clone without the project's lock folder, and the
record is what the run writes.

Own checks
----------

Each level's own checks stopped at the hand-off check, whose broken copy that
adds 0.05 ns of hold to every ADC pin must exceed what the integration notes
publish. Commit 898f475 still published release 4.2's 0.97 and 0.45 ns (L) and
0.85 and 0.40 ns (derivative), and the new layouts need at most 0.912 and
0.411 ns, and 0.780 and 0.362 ns:

.. code-block:: text

   check_handoff: func slow liberty ADC hold of 0.912 ns is within the 0.97 ns that the integration notes publish
   check_handoff: the ADC pins needing 0.05 ns more hold in the slow liberty passes where it must fail
   21 passed, 1 failed

The notes now publish 0.92 and 0.42 ns, and 0.79 and 0.37 ns. The checks behind
the hand-off check did not run here. On the same layouts, byte for byte, every
own check of both levels passed in the work tree with those notes and with the
final netlist's broken copy moved to the adjacency unit (run S31). The release
run S33 runs all of them from a clean clone.

Layouts
-------

=============================================  ================================================================
File                                           SHA-256
=============================================  ================================================================
``build/flow/final.def``                       8d2990a13ee21152847b81693e7cbaaf3723eb669d55a0e55b520ce900c121eb
``build/flow/final.gds``                       763fa8109e957a34b13622d2fbe4339a1125639bf467ae9fb6cd09d98d440bb6
``build/wetland_demux_rect/flow/final.def``    2fb899af10a6a9727a2b4a832a90862e09643558dc284381b5b8ea97b8bc624a
``build/wetland_demux_rect/flow/final.gds``    0bb75a180e2942da0e3086c0fef44728123a9c9077f3878057e6bf947a7c3883
=============================================  ================================================================

=====================================  =====================  =====================  =====================
Figure (sign-off)                      L, release 4.2         L, S32                 derivative, S32
=====================================  =====================  =====================  =====================
setup slack, func, slow                +0.236 ns              +0.221 ns              +0.255 ns
hold slack, fast                       +0.051 ns              +0.058 ns              +0.020 ns
port skew                              0.403 ns               0.356 ns               0.473 ns
cells after routing                    52,593                 53,084                 52,866
cell area                              825,004 um2            827,588 um2            829,451 um2
workload power (typical)               40.42 mW               40.29 mW               40.15 mW
static drop, VDD and VSS               0.103%, 0.103%         0.112%, 0.084%         0.093%, 0.077%
coverage, lines and branches           99.854%, 99.822%       99.852%, 99.820%       99.852%, 99.820%
mutants, all and control               26 of 30, 18 of 20     26 of 30, 18 of 20     26 of 30, 18 of 20
excepted endpoints                     370                    368                    368
=====================================  =====================  =====================  =====================

The record check of a later run compares with these rows. Release 4.2's
recorded excepted endpoints (370) and timed endpoints (31,306) are now 368 and
31,168, which the work tree's first sign-off of the new layouts had already
shown (run S31); which endpoints left was not looked into. 

The run was stopped after the derivative's sign-off command, 72 minutes after it
started, since its own checks would stop at the same broken copy. The SRAM input
monitors, the mutant proofs and the bench's kills of the proofs' counterexample
mutants did not run here. Outside it, on the same RTL, ``make sim-monitors``
passed its 12 runs (CI on 898f475) and ``make prove-survivors`` gave 10 of 10
cases as expected.
