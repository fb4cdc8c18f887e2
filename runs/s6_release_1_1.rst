S6: release 1.1, whole sign-off from a clean checkout
======================================================

``make signoff-release-1.1 SIGNOFF_ARGS=--record`` ran in a fresh clone of commit
69d36db, with an empty build folder and an empty home folder. It built release
1.0's layout, the patched sources of release 1.1, their synthesis, the netlist
patch and its check, and the ECO stages on release 1.0's routed database, then
ran the whole sign-off command on the level ``wetland_demux_eco1`` and the
project's own checks on release 1.1's files. The sign-off command took 27
minutes, DRC with the kit's extra rules being most of it. The final DEF is the
same file as E3's, byte for byte.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 10 s
   PASS  structure    7 of 7 items passed, 52 s
   PASS  antenna      1 of 1 items passed, 75 s
   PASS  placement    3 of 3 items passed, 98 s
   PASS  crossings    9 of 9 items passed, 118 s
   PASS  grid         7 of 7 items passed, 120 s
   PASS  equiv        6 of 6 items passed, 158 s
   PASS  parasitics   3 of 3 items passed, 158 s
   PASS  electrical   19 of 19 items passed, 160 s
   PASS  slack        36 of 36 items passed, 168 s
   PASS  corners      12 of 12 items passed, 169 s
   PASS  frozen       7 of 7 items passed, 253 s
   PASS  clocks       16 of 16 items passed, 279 s
   PASS  constrained  19 of 19 items passed, 279 s
   PASS  exceptions   3 of 3 items passed, 279 s
   PASS  bench        16 of 16 items passed, 279 s
   PASS  macros       11 of 11 items passed, 279 s
   PASS  sdc          23 of 23 items passed, 280 s
   PASS  coverage     3 of 3 items passed, 341 s
   PASS  routing      6 of 6 items passed, 359 s
   PASS  gatesim      24 of 24 items passed, 518 s
   PASS  power        4 of 4 items passed, 532 s
   PASS  lvs          11 of 11 items passed, 585 s
   PASS  ir           2 of 2 items passed, 611 s
   PASS  rtl          7 of 7 items passed, 613 s
   PASS  mutants      2 of 2 items passed, 652 s
   PASS  drc          3 of 3 items passed, 1610 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_frame_cycles=511.53 synth_cells=48033 die_area_um2=3.1975e+06 core_area_um2=3.1418e+06
     cell_area_um2=8.4687e+05 wire_length_um=2.9124e+06 power_mw=50.648 period_ns=7.5 setup_slack_ns=0.23499
     hold_slack_ns=0.05229 timed_endpoints=31499 exceptions=12 excepted_endpoints=370 max_delays_ns=7.5
   SIGNOFF PASS wetland_demux_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

``--record`` wrote the level's figures to ``runs/signoff.csv`` beside release
1.0's, which the release run compares against.

The change
----------

The frozen check compared the final layout with release 1.0's final DEF. Ports,
pins, pin order and outline are unchanged. Placement and the clock tree differ
only by the listed exceptions: the 44 gates that the new cones left without a
load, the 42 new flip-flops and their 7 clock leaf buffers. The goals hold the
change to its targets:

=====================  ======  =======
Figure                 Target  S6
=====================  ======  =======
cells added            400     358
cells removed          n/a     44
cells moved            0       0
cells resized          n/a     0
nets rerouted          1,000   741
=====================  ======  =======

==================================  ===========  ===========
Figure (sign-off)                   release 1.0  release 1.1
==================================  ===========  ===========
setup slack, func, slow             +0.912 ns    +0.235 ns
hold slack, func, fast              +0.051 ns    +0.052 ns
setup slack, shift, slow            +4.952 ns    +4.953 ns
placed cells                        54,957       55,271
cell area                           841,303 um2  846,866 um2
wire length                         2.8745 m     2.9124 m
power (workload, typical)           50.51 mW     50.65 mW
static drop, VDD                    0.084%       0.085%
timed endpoints                     31,289       31,499
==================================  ===========  ===========

The worst setup paths start at the crossing's held address
(``u_cdc_handshake.req_addr``) and end at ``u_csr.rsp_rdata``, through the new
read-data cones. The register block sits south of bank 3, about 1 mm from the
crossing's registers, and the change cannot move either. Release 1.0's worst
paths in the FFT butterfly keep their slack.

Own checks
----------

The own checks ran on release 1.1's files and passed, and each failed on its
broken input: scan shift through all eight chains of the final netlist (chains 0
to 6 hold 848, 848, 848, 856, 865, 863 and 852 flip-flops, chain 7 holds 100),
the reset check on the patched RTL and on release 1.1's synthesis with ID
0x57440002, the twelve hand-off views and their broken copies, the clock trees
(``core_clk`` 0.857 to 1.655 ns at the slow corner, SRAM leads 0.578 to 0.664 ns),
TopMetal2, and the peak table (read port R2 at +2.759 ns, as in release 1.0).

Mutants
-------

The draw comes from the patched RTL. 26 of 30 mutants over all modules were
caught (86.7%, bar 85%) and 17 of 20 in control logic (85%, bar 70%). The draw
included the new ``last_rank`` condition of the detector, which run ``chain``
catches. Release 1.0's control survivor ``peak_detect.sv:142`` (now line 145),
``power_valid`` inverted in the load of ``second_rise``, is caught by case
``peak_counts``, whose rise through bin 0 of beam 5 then becomes a false peak.

The four survivors over all modules are release 1.0's, with the reasons given in
``runs/s3_release.rst``. The three control survivors were drawn in release 1.0
too, and no record gave their reasons before. From reading the RTL, none of them
changes an output under legal stimulus, which was not proved:

- ``target_fifo.sv:128``, ``read_done`` without reset: it feeds only
  ``captured_valid``, which has its own reset. The core reset lasts at least 16
  core cycles with the clock running, and the synchronizer holds the internal
  reset for two more edges. At each of those edges ``read_done`` loads
  ``read_enable``, which the reset holds at 0, so it is 0 when the reset ends.
- ``axi_lite_slave.sv:148``, ``core_running`` stuck at 0 in the read branch: the
  branch then loads SLVERR and zero data in every cycle of a read's wait, but the
  finished transfer has priority, so every answered response is unchanged,
  including reads during and right after a core reset, which run ``resets``
  performs. Only ``s_axi_rresp`` and ``s_axi_rdata`` while ``s_axi_rvalid`` is low
  differ, and the interface does not define them there.
- ``assign_unit.sv:303``, step 5 stuck at 1: the product is still taken at step 6
  from the values loaded at step 5, and the owner bit is loaded from the gain
  word at step 6 instead of step 5. The gain word is the adjacency SRAM's output,
  read once at step 2 of each candidate and stable until the next read, because
  register accesses to the SRAM wait for an idle assignment. The proof cuts the
  SRAM out and treats its output as free, which leaves this mutant undecided.

Not checked
-----------

The rtl check rests 439 of 20,009 compare points on random cycles, as in release
1.0. DRC did not check the density rules. The bench does not place a
``PEAK_LOST`` clear on a known core cycle (``doc/design_review.rst``, E9).
