B1: release 1.1's function, folded into the RTL, in release 1.0's floorplan
===========================================================================

Run B1 is the baseline of release 2.0. Release 1.1's change was applied to the
RTL, bench, model and cases themselves, the ECO level was retired, and the folded
design was built from a clean clone of commit 130db42 through the flow of release
1.0, with release 1.0's outline, macros, settings and synthesis script.
``make signoff SIGNOFF_ARGS=--record`` ran with an empty build folder and an
empty home folder and took 30 minutes of wall time, while other jobs loaded the
machine (DRC alone took 1,489 s, against 677 s in run S7).

.. code-block:: text

   PASS  slack        36 of 36 items passed, 222 s
   PASS  gatesim      24 of 24 items passed, 479 s
   PASS  power        4 of 4 items passed, 502 s
   PASS  lvs          11 of 11 items passed, 606 s
   PASS  mutants      2 of 2 items passed, 642 s
   PASS  drc          3 of 3 items passed, 1489 s
   figures: bench_frame_cycles=511.53 synth_cells=48033 die_area_um2=3.1975e+06 core_area_um2=3.1418e+06
     cell_area_um2=8.4237e+05 wire_length_um=2.8474e+06 power_mw=50.059 period_ns=7.5 setup_slack_ns=0.68042
     hold_slack_ns=0.02092 timed_endpoints=31499 exceptions=12 excepted_endpoints=370 max_delays_ns=7.5
   SIGNOFF PASS wetland_demux: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every own check passed and failed on its broken input: the scan shift through
the eight chains (854, 854, 854, 855, 854, 854, 855 and 100 flip-flops), the
four-state reset check on the RTL and the synthesized netlist, the clock trees,
TopMetal2, the peak-table report and the hand-off views.

Figures
-------

=====================================  ====================  ====================
Figure                                 Release 1.1 (S6)      B1
=====================================  ====================  ====================
synthesized cells                      48,033                48,033
cell area after routing                846,866 um2           842,366 um2
setup slack, slow corner               +0.235 ns             +0.680 ns
hold slack, fast corner                +0.052 ns             +0.021 ns
power on the workload                  50.65 mW              50.06 mW
peak-table read ports R0, R1, R2       release 1.0's         +3.203, +2.835, +3.310 ns
lines and branches covered             97.5%, 94.1%          97.5%, 94.1%
mutants caught, all and control        26 of 30, 17 of 20    26 of 30, 17 of 20
SRAM clock lead, slow corner           0.578 to 0.664 ns     0.556 to 0.719 ns
=====================================  ====================  ====================

The worst setup path lies inside the butterfly (``sum_re`` to ``scaled_re``), and
the register block's read-data cones, which limited release 1.1, are now placed
with the rest of the logic. The worst hold path at the fast corner runs from
``scan_in[1]`` to a port-row flip-flop's scan input, 21 ps over the bar.

Power by group and cells by unit are in :doc:`m1_measurement`.

What went unchecked
-------------------

- The placer fixed the north pins of B1 anew, so 33 of the 135 north pins stand
  in another place of the order than in release 1.1. B1 is a baseline and not a
  release for the chip. Release 2.0 places the north pins in release 1.1's order.
- The control unit test (``make unit``) still expected release 1.0's register
  map at commit 130db42, so it failed there. It is not part of ``make signoff``
  and was brought to release 1.1's map in a later commit.
