S9: release 2.0 signed off
==========================

``make signoff SIGNOFF_ARGS=--record`` ran in a clean clone of commit a2d5600,
with an empty build folder and an empty home folder, and took 31 minutes of wall
time (DRC alone 1,503 s). It rebuilt release 2.0 from synthesis to GDS, ran the
sign-off command, recorded its figures in ``runs/signoff.csv`` and ran every own
check, each of which passed and failed on its broken input.

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 248 s
   PASS  slack        36 of 36 items passed, 251 s
   PASS  power        4 of 4 items passed, 633 s
   PASS  lvs          11 of 11 items passed, 672 s
   PASS  mutants      2 of 2 items passed, 734 s
   PASS  drc          3 of 3 items passed, 1503 s
   PASS  goals        5 of 5 items passed, 0 s
   figures: bench_frame_cycles=511.53 synth_cells=43614 die_area_um2=3.1297e+06 core_area_um2=3.0746e+06
     cell_area_um2=8.1103e+05 wire_length_um=2.9077e+06 power_mw=35.453 period_ns=7.5 setup_slack_ns=0.70492
     hold_slack_ns=0.040412 timed_endpoints=31306 exceptions=12 excepted_endpoints=370 max_delays_ns=7.5
   SIGNOFF PASS wetland_demux: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The capture flip-flops beside the SRAM pins cleared S8's capacitance miss: the
worst SRAM output now drives 10.96 fF against 64 fF. The worst setup path lies
in the butterfly's pre-sum (``leg_data`` to ``sum_re_im``), and the worst hold
path is a scan input of the DFT's stage 1 at the fast corner.

Release 2.0 against the baseline
--------------------------------

=====================================  ===================  ===================
Figure                                 B1 (release 1.1)     S9 (release 2.0)
=====================================  ===================  ===================
synthesized cells                      48,033               43,614
logic cells (buffers and ties aside)   45,927               41,966
cells after routing                    55,114               50,800
cell area after routing                842,366 um2          811,026 um2
die area                               3,197,495 um2        3,129,731 um2
setup slack, slow corner               +0.680 ns            +0.705 ns
hold slack, fast corner                +0.021 ns            +0.040 ns
power on the workload                  50.06 mW             35.45 mW
static IR drop, VDD and VSS            0.151%, 0.096%       0.090%, 0.070%
peak table, 90% of its cells           443 x 219 um         398 x 272 um
peak-table read ports R0, R1, R2       +3.203, +2.835,      +3.520, +3.682,
                                       +3.310 ns            +3.600 ns
lines and branches covered             97.5%, 94.1%         99.9%, 99.6%
mutants caught, all and control        26 of 30, 17 of 20   26 of 30, 17 of 20
hold delay cells                       201                  200
=====================================  ===================  ===================

Power by group (``make power-groups``, typical corner, run ``test=workload``):

=====================  ===========  ===========
Group                  B1           S9
=====================  ===========  ===========
SRAMs                  5.504 mW     5.484 mW
clock trees            9.863 mW     6.828 mW
registers              26.622 mW    16.280 mW
logic                  8.070 mW     6.860 mW
total                  50.059 mW    35.453 mW
=====================  ===========  ===========

The four FFT banks draw 5.47 mW, against the plan's estimate of 23.8 mW from
the macro's energy per access (run M1 explains the gap). The registers fell most
in the DFT (6.03 to 1.99 mW), the FIR (5.73 to 2.61 mW), the assignment unit
(1.64 to 0.14 mW) and the FIFO (1.34 to 0.20 mW), and the clock trees with them,
since the branches behind closed gates stop too.

Own checks
----------

.. code-block:: text

   scan: 6025 scan flops in 8 chains, shift period 40.0 ns
   scan: PASS
   clock_trees: PASS, 8 tree figures and 24 SRAM leads from build/flow/final.def
   top_metal2: PASS, no shape on TopMetal2, so its 5 um spacing between wide parallel lines holds
   peak_table: 90% of the cells in a 398 x 272 um box from (1774, 554), 60% full
   peak_table: read port R0, 22 data registers, worst setup slack 3.520 ns
   check_handoff: func slow liberty ADC pins need setup -1.103 to -0.462 ns and hold 0.820 to 1.400 ns

Hold at the 1,672 SRAM inputs, read afterwards in one timer session a corner on
S9's final layout and its hand-off parasitics, without sign-off's 5% derate: the
worst is bank 1's ``B_DIN[1]`` at +0.25 ns at the slow corner and +0.11 ns at the
fast corner, both above sign-off's worst hold path of the whole block
(+0.040 ns).

The chains hold 846, 846, 847, 846, 847, 846, 847 and 100 flip-flops. Every SRAM
leads the first flip-flop of its port row, by 0.532 to 0.679 ns at the slow
corner and 0.211 to 0.300 ns at the fast corner, with 200 hold delay cells in
the whole layout. The four-state reset check passed on the RTL and on the
synthesized netlist from three seeds.

The hand-off views, in bytes: ``wetland_demux.gds`` 62,741,238,
``wetland_demux.lef`` 139,625, ``wetland_demux.v`` 6,352,139, the four timing
models 612,250 to 628,419, each SPEF 82,437,876, each SDC about 85,400, and
``edge_pins.csv`` 10,075.

What went unchecked: the density rules, since the block carries no fill, and the
inside of the SRAM macros, which DRC takes as the kit's black boxes. The seven
surviving mutants are listed in the README.
