S12: sign-off with the planted faults
=====================================

``make signoff`` ran in a clean clone of commit fee617b, with an empty build
folder and an empty home folder, after the sign-off configuration gained four
``[[fault]]`` entries (``doc/design_review.rst``, Mutants that survive the bench
and E9). The build inputs are those of S11. It took 24 minutes of wall time
and ended with exit 0.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 541 s
   PASS  drc          3 of 3 items passed, 1131 s
   PASS  faults       4 of 4 items passed, 62 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_frame_cycles=511.53 synth_cells=43614 die_area_um2=3.1297e+06 core_area_um2=3.0746e+06
     cell_area_um2=8.1103e+05 wire_length_um=2.9077e+06 power_mw=35.453 period_ns=7.5 setup_slack_ns=0.70492
     hold_slack_ns=0.040412 timed_endpoints=31306 exceptions=12 excepted_endpoints=370 max_delays_ns=7.5
   SIGNOFF PASS wetland_demux: 31 passed; not applicable: frozen, rebuilt, levels

Each fault was planted in a copy of the project, where its unit test passed
without it and failed with it, printing the expected error:

==================================  ==================  ==============================
Fault                               Unit test           Error printed
==================================  ==================  ==============================
``read_wait_slverr``                control             read response changed
``peak_lost_clear_wins``            control             ERROR read 020:
``adjacency_sram_always_enabled``   back end, depth 3   adjacency SRAM enabled in
``pair_base_next_source``           back end, depth 5   ``: got`` (a target word)
==================================  ==================  ==============================

The final DEF is S9's, byte for byte, every hand-off view has S10's size, and
every own check passed and failed on its broken input. ``bash .ci/run`` from a
fresh clone of the same commit with an empty home folder, run beside S12,
passed its 7 steps in 640 s: the unit tests (93 s), the bench, coverage,
mutants and faults (342 s), placement (31 s), the proof of the placed netlist
against the RTL (43 s), the early sign-off on the placed layout (35 s), the
floorplan check (9 s) and its ten broken copies (87 s).
