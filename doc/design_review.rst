Design review
=============

The plan was reviewed against the requirements before design work started. Each
fault below was shown with a concrete failing case and has been fixed in
:doc:`spec`. A second reading added S1 to S4. The last column names the bench run
(``+test=NAME``), assertion or layout run that covers the case.

Serious
-------

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - Item
     - Failing case
     - Fix
     - Covered by
   * - R1
     - An adjacency word addressed by edge and bin served two distances. A real
       target of beam 3 at bin 1 (power 450) was dropped against beam 2 at bin 33
       (1000, gain 0.5), or a leak of 500 was kept with a gain of 0.001.
     - The word is addressed by edge and distance j from the edge and holds a gain
       and an owner bit for each direction. Bin 0 is never tested.
     - Run ``adjacency_bins`` (bins 1, 28, 33, 60 on adjacent beams).
   * - R2
     - One pass in beam order tested half the bins against undecided sources. At bin
       34 with gain 0.5, beam 2 (real, 2000) was dropped against beam 3's leak (5000)
       before beam 3 was dropped against beam 4 (10000).
     - Bins below 32 are decided in a rising pass over the beams, bins from 32 in a
       falling pass. A copy of each entry's valid bit and bin half skips
       non-candidates.
     - Run ``chain`` (real, leak, real at one bin, in each half).
   * - R3
     - With strobes 514 samples apart, one slot-3 write held beams 6 and 7 of one
       time index and 0 and 1 of the next, two of them in one bank. A fixed schedule
       also transformed a set that had never been written.
     - An eight-word staging buffer writes only complete half-groups in slot 3. The
       engine transforms only sets completed since reset or enable. An early strobe
       restarts the partial frame in the same set and is counted.
     - Run ``strobes`` (spacings 513, 514, 515, a mid-frame strobe, the first frame
       after enable); assertion that no slot writes one bank twice.
   * - R4
     - The frame's final candidate (beam 7, bin 40, power 300) was dropped, so no word
       carried last. A frame without survivors sent nothing, and a full FIFO could
       drop the flagged word.
     - Each word waits in a one-word register until the next target or the frame's
       end. A frame without survivors sends an end-of-frame word. One FIFO place is
       kept for words with last set.
     - Runs ``last_word`` and ``fifo_full`` (stalled stream).
   * - R5
     - A fabric reset 12 ns after a write's request cleared the held address and data,
       and the core wrote 0 to address 0x000. A core reset just before the fabric
       sampled the read data returned mixed bits with OKAY.
     - Held payload registers have no reset and load only while request and
       synchronized acknowledge are low. After either reset the fabric waits for the
       acknowledge to be low. The core reset is marked in the fabric domain, and the
       transfer ends with SLVERR.
     - Run ``resets`` (each reset in each cycle of a write and of a read, at minimum
       length, and an access in the first cycle after each reset).
   * - R6
     - The column east of the banks (about 317 um) could not hold the 416.6 um
       adjacency SRAM, and turning it would leave its Metal4 supply pins parallel to
       the Metal5 straps.
     - No macro is turned. The adjacency SRAM sits in the east block's northeast
       corner, the FIFO along its south edge, both MX with pins north.
     - Floorplan check in CI (macro orientation), peak-table footprint report of each
       placement run.
   * - S1
     - The core-in-reset mark is asserted asynchronously. With both readies high and
       ``core_rst_n`` falling at a ``fabric_clk`` edge, the master took its address
       and data phases while the slave's state flip-flops saw the mark and took no
       transfer, so no response ever came.
     - The mark passes two more fabric flip-flops before any logic uses it. The core
       reset's minimum length (8 ``fabric_clk`` periods) lets the fabric see it
       before the core leaves reset.
     - Run ``resets`` (core reset in each cycle of a transfer).
   * - S2
     - The plan clocked the SRAM 0.6 ns after its port rows. With 0.35 ns of
       clock-to-output and 1.0 ns of hold, the hold slack at every data input fell from
       -0.65 ns to -1.25 ns, and the read path lost 0.6 ns.
     - The SRAM clock pins are clocked about 0.6 ns before their port rows, which
       leaves about -0.08 ns of hold at the data pins and about 2.0 ns on the read path.
     - Runs S1 and S2: the SRAM clocks lead their port rows by 0.66 to 0.71 ns at
       the slow corner, and hold passes at both corners (+0.050 ns at the fast one).

Minor
-----

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - Item
     - Failing case
     - Fix
     - Covered by
   * - R7
     - AWREADY was taken in one cycle and the core reset in the next, so WREADY
       stayed low and no response could be given.
     - AWREADY and WREADY rise together, only with both valids.
     - Run ``resets`` (address phase before data phase with a core reset between).
   * - R8
     - A moved entry of beam 2 at bin 30 (4000) dropped beam 3's real target (3000,
       gain 0.8), though the moved tone lies 1.5 channels away.
     - Only entries that are valid and not moved act as sources.
     - Run ``moved_source``.
   * - R9
     - SRAM data inputs missed hold by about 0.7 ns at the slow corner, at 473 pins.
     - Superseded by S2: the SRAM clocks lead their port rows, and delay cells take
       the rest.
     - Run S2: hold passes at both corners with 180 delay cells in the whole design
       (553 hold buffers at depth 4 in run R2, 315 of them at SRAM inputs).
   * - R10
     - At about 300 um the channel held about 290,000 um2 of logic, 69 to 78% before
       the clock tree, while the northwest corner was nearly empty.
     - The channel is widened to about 370 um, and the engine may spread west of
       banks 0 and 2.
     - Placement density map of the trial placement.
   * - R11
     - Leaving test mode did not force a reset, so the bypassed reset synchronizers
       could keep a released state from the last shift.
     - Both resets are held asserted while ``test_mode`` falls and for their minimum
       length after it.
     - The scan shift simulation ends that way; run ``resets`` checks the exit.
   * - R12
     - An adjacency write in mid-frame landed on an unpredictable candidate.
     - Adjacency accesses wait until the assignment is idle, coefficient writes are
       accepted only while disabled, and the threshold is sampled once per frame.
     - Runs ``adjacency_change`` and ``registers``.
   * - S3
     - The threshold was sampled at frame start, which happens while beam 7 of the
       frame before last is still in the detector, so one frame could use two
       thresholds.
     - The threshold is sampled when a frame's first stage 3 result enters the
       detector and held to its last beam.
     - Run ``threshold_change``.
   * - S4
     - The FIR history after a strobe was not defined. Zero fill, one delay line and
       per-branch memories all fit the plan and gave different first three points
       when the strobe phase was not a multiple of eight.
     - Taps before the latest strobe read as zero, and later frames of the same chirp
       keep their history.
     - Run ``strobes`` (strobes at all eight sample phases, with a completed frame
       still in the pipeline).
   * - S5
     - With the stream stalled past one frame, the next frame's last word found no
       place, because the one kept place already held the last word of the frame
       before.
     - A frame's last word is dropped when all 256 places are taken, so a stall
       that fills the path drops whole later frames, last words included, and a
       consumer separates frames by the frame field as well as by last
       (:doc:`interface`, Target stream).
     - Run ``fifo_full`` (the stream held stalled while later frames arrive).

Found during implementation
---------------------------

These cases were found while closing the block and preparing its hand-off. None
of them changed the architecture.

.. list-table::
   :header-rows: 1
   :widths: 6 10 32 26 26

   * - Item
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - I1
     - serious
     - The delivered SDCs sourced the sign-off command's helper from a path of the
       build machine and needed the shared constraint script beside them. An
       integrator's timer stops at the first line.
     - The delivered SDCs are written by the timer from the routed layout, with
       every port budget's reference pin resolved to a register clock pin.
     - ``make check-handoff`` reads each SDC in a plain timer session. Copies with
       a ``source`` line and with an unknown reference pin fail.
   * - I2
     - minor
     - Only functional timing models were delivered, so the chip's scan shift
       timing had no model with the resets released and the shift period.
     - Shift models at the slow and fast corners, each from a session of its own.
       The functional models already time ``scan_in`` and ``scan_out``, because
       the scan flop's scan-data check has no condition on the enable.
     - ``make check-handoff``: every chain's ports on its own clock, no arcs on the
       resets.
   * - I3
     - minor
     - Synthesis reads the kit's standard-cell Liberty (revision 0.1.4), while the
       flow, the views and sign-off read the layout platform's copy (0.1.3). One
       timer session on the final layout gave +0.536 ns of setup slack at the slow
       corner with 0.1.4 and +0.823 ns with 0.1.3.
     - None in the design, since slack is positive with either. The hand-off check
       reads the same views as sign-off, and the integration notes ask for one
       revision across the chip.
     - Integration notes, Views.
   * - I4
     - minor
     - The scan shift check fell back to the placed netlist and the clock-tree
       check to estimated wires when a final file was missing, so a missing input
       could pass.
     - Both read exactly the final layout's files and fail without them.
     - ``scan-shift-broken`` and ``clock-trees-broken`` remove the file once.
   * - I5
     - minor
     - Bit 1 of the FIR's four-tap sum stuck at 1 changed no target word, because
       no sum of the cases fell on a rounding tie.
     - Case ``fir_ties``: every FIR sum of I is a tie, with even and with odd
       quotients, and a misrounded step changes the target's power.
     - Run ``strobes``, which plays the case after its own.
   * - I6
     - minor
     - At depth 3 the detector's write port reads ``done_power`` and
       ``done_bin`` at rank 3, one past their last entry, while it is idle between
       beams (the rank counter rests at 3). Synthesis warns that simulation gives
       x there.
     - None. The write enable is low whenever the rank is 3, so no entry takes the
       value.
     - Reading of ``peak_detect.sv``. No test can observe the value.

Release 1.1
-----------

The plan of the lost-peak count was reviewed in the same way, against the released
specification and RTL, before the change was written. Ordinary counting held: a
group holds at most four peaks, one a lane, and W0 writes exactly the smaller of
the found count and ``PEAK_DEPTH`` valid entries, across the bin 63 to bin 0 wrap
and for equal powers. E1 to E5 are the review's faults. E6 to E9 were found while
the change was made.

.. list-table::
   :header-rows: 1
   :widths: 6 10 32 26 26

   * - Item
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - E1
     - serious
     - Beam 0 of a frame finds five peaks and is written near cycle 362, so the
       count rises by 2. ``CTRL`` is written to 0 at cycle 400. The plan also said
       that a discarded frame counts nothing, which the model and the RTL could
       read in opposite ways.
     - A beam is counted in the cycle in which its last rank is written through
       W0, stays counted when ``ENABLE`` falls later, and counts nothing when its
       W0 writes are cut.
     - Case ``lost_beams`` (``ENABLE`` falling 0 to 33 cycles after the first
       counted beam, a core reset among the W0 writes) in the runs
       ``adjacency_bins``, ``last_word`` and ``resets +part=2``.
   * - E2
     - serious
     - ``STATUS`` and the counters are clocked by a gate that opened only on the
       old events and on register writes. Lost-peak events come with the W0 writes
       (cycles 365 to 512 of the window) and the other events during the
       assignment, so with the old enable the new bits never load and ``irq``
       never rises.
     - The count gate's enable also opens on a lost-peak event and on a write to
       ``PEAK_LOST``. The ECO replaces the fan-in cone of the gate's enable like a
       changed register's, and the equivalence checks prove the gate as an enable.
     - Case ``peak_counts`` in the run ``chain``: a lost-peak event with no other
       event within 100 cycles, read on the RTL and, through the gate-level runs of
       the sign-off command, on the ECO netlist. Removing the event from the enable
       makes that run and ``workload`` fail.
   * - E3
     - serious
     - The count gate drives 67 flip-flops in clusters of eight, and the ECO adds
       17 sinks to it and 42 loads to the scan-enable tree. Either a leaf exceeds
       the fanout limit of 8 or new buffers appear, which the frozen clock tree
       rejects unless listed.
     - New leaf buffers carry the new sinks and loads in groups of at most eight:
       7 on the clock trees (``eco1_clkbuf_*``), 6 on scan enable and 6 on the
       core reset. The clock buffers are listed as exceptions of the frozen clock
       tree.
     - The electrical, clocks and frozen checks of ``wetland_demux_eco1``, and the
       own clock-tree check on release 1.1's parasitics.
   * - E4
     - minor
     - Release 1.0 closed at +0.051 ns of hold, and the incremental route moves
       neighbouring wires.
     - Setup and hold are repaired after the incremental route on every failing
       path, old ones included, and the repair cells count as new cells.
     - The slack check of ``wetland_demux_eco1`` at both corners in both modes.
   * - E5
     - minor
     - Chains 0 to 6 hold 848 or 849 flip-flops in release 1.0, and chip test
       patterns depend on the lengths.
     - The integration notes give every chain's length in both releases.
     - The scan shift check on release 1.1's final netlist.
   * - E6
     - serious
     - Synthesis of the patched RTL rebuilt unchanged logic with other gates and
       numbers (the enable of the first coefficient gate is a ``nor2`` in release
       1.0 and an ``and2`` in release 1.1). Comparing cones by structure marked
       about 4,700 unchanged endpoints as changed.
     - The patch compares the two netlists by function. Every endpoint that
       simulation calls equal is proved equal, and the new cones reuse every net of
       the routed layout that is proved to compute the same function.
     - The patch check: the patched routed netlist against release 1.1's synthesis
       register by register, which fails on a patch with one pin left on its old
       net. Sign-off's equivalence of the final netlist with the synthesis.
   * - E7
     - serious
     - The first ECO hung new loads on the driver's side of nets that release 1.0's
       repair had split with buffers, and spread chains of small gates over the
       1 mm between the crossing's register interface and the register block.
       Setup read -1.1 ns.
     - New inputs read the nearest buffered copy of their net, placement pulls
       are weighted, and a load over 120 um from its driver gets a buffer.
     - Run E1.
   * - E8
     - minor
     - The ECO's own timer read +0.610 ns of setup where sign-off read +0.122 ns,
       because sign-off scales the extracted capacitance to maximum RC and the
       ECO's new nets are long.
     - The ECO stages time their extraction with the same spread and repair setup
       to a margin of 0.15 ns.
     - Run E2.
   * - E9
     - minor
     - A write to ``PEAK_LOST`` in the cycle of a lost-peak event must leave the
       event's count. The bench cannot place a register write on a known core
       cycle from the ports, so a design in which the clear wins in that cycle
       passes it too.
     - None in the design. The bench checks that every read after a clear is a sum
       of whole beams from the clear on, in 18 clears placed across the events, and
       a design in which the event wins over the clear fails it. For the same
       reason the bench cannot tell a beam counted at its first rank from one
       counted at its last, since only the point of an ``ENABLE`` cut would move.
     - Case ``lost_beams`` at the ports. The control unit test places a clear of
       ``PEAK_LOST`` and a write of 1 to ``STATUS[4]`` one core cycle before, in
       and one cycle after a lost-peak event, and fails on the patch
       ``peak_lost_clear_wins``, in which the clear drops the event.

Release 2.0
-----------

The plan of release 2.0 was reviewed in the same way, against the whole plan,
the released specification, interface notes, run records and the butterfly, DFT,
detector and twiddle RTL. The outline at 52% for about 44,000 cells, the
identities of the three-product multiply, the unity twiddle's own path and the
new clock gates held open in shift by ``scan_en`` held. V1 to V5 are the review's
faults. V6 to V9 were found while the release was laid out.

.. list-table::
   :header-rows: 1
   :widths: 6 10 32 26 26

   * - Item
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - V1
     - serious
     - The three-product multiply overflowed the table and the pre-sum. For
       T(1) = (2038, -201), d - c = -2239 wraps to 1857 in 12 bits, so an impulse
       of 4096 at time index 1 gives 1948 instead of -100 at stage 1. 29 of the
       30 nonzero exponents overflow. Legs of +-17,500 give a + b = 140,000, which
       wraps in 18 bits.
     - c stays 12 bits, c + d and d - c are 13 bits in the table, a + b is 19 bits
       and the products are summed in 31 bits (:doc:`spec`, 64-point FFT).
     - The butterfly unit test: every output against the model at all 30 nonzero
       exponents and the unity path, with every full-scale corner of the legs and
       both cases above. The twiddle check: the table elaborated with literal
       overflow fatal, which fails on copies with one entry widened.
   * - V2
     - minor
     - The plan's text had the SRAM clock 0.6 ns after its port rows, which gives
       -1.28 ns of hold at ``A_DIN``.
     - The SRAM clock pins lead their port rows by about 0.6 ns, with at most one
       delay cell on each input, as the released layout already did.
     - The clock-tree check, which fails where an SRAM is not clocked before the
       first flip-flop of its port row and fails on a copy whose SRAM branch
       buffers are delay cells; hold at the SRAM inputs at both corners and the
       200 hold delay cells of run S9.
   * - V3
     - minor
     - The plan kept ``ID`` 0x57440002 while a latency may change, and a later
       metal-only change could not set a new ID.
     - The ID names the register map, which release 2.0 keeps. Each ID bit comes
       from a tie cell of its own, and the 32 ties stand as one group beside the
       register block.
     - The bench's ID reads (run ``registers``). The floorplan check finds the 32
       ties, each driving its bit, in one group by the read data, and fails on
       copies with a tie missing, floating or moved away.
   * - V4
     - minor
     - One lock cannot serve every release: the lock holds the current job's
       bench, which release 1.0's commit does not have.
     - The locked limits do not change, release 2.0's goals stand in its own
       configuration, and old releases are rebuilt from their commits, where only
       the lock check compares the newer bench.
     - None.
   * - V5
     - minor
     - Removing datapath resets saves nothing, because every flip-flop of the kit
       has a reset pin. The plan put the four banks at about 23.8 mW of the
       workload's 50.65 mW.
     - The reset lever is dropped. The power split was measured before any change:
       sign-off puts the banks at 5.49 mW, since the workload runs the banks at
       about half of full throughput and sign-off weights the access energies by
       independent enable probabilities, and the registers at 26.6 mW.
     - Run M1 (B1's split) and run S8 (release 2.0's).
   * - V6
     - minor
     - The plan's squarer lever: synthesis already builds ``x*x`` as a squarer
       (411 logic cells against 975 for a product), and squarers written by hand
       came out 44% larger.
     - The power lanes keep I^2 + Q^2 as written. Their gates are the lever there.
     - Run M1's operator table.
   * - V7
     - serious
     - Placement regions naming only a unit's flip-flops acted as fences against
       every other cell, so the units' gates were placed outside them, up to 1 mm
       from their flip-flops. Setup read -9.79 ns at placement.
     - Fences hold every cell of a unit, found by walking back from its
       flip-flops, and are removed before repair and legalization.
     - Runs P3 and P4.
   * - V8
     - minor
     - The walk gave the coefficient bank's read multiplexer to the register block,
       which it feeds, so 384 coefficient bits crossed the gap between the bank
       columns to the register block's fence, and global routing overflowed there.
     - The walk does not start from the register block and the crossing, which
       only read other units' registers.
     - Runs P7 and P8.
   * - V9
     - minor
     - The peak table's fence covered the rows along the adjacency SRAM's pins, and
       the channel fences those along the banks' pins, so port-row flip-flops were
       placed away from their SRAMs. The adjacency address missed by 0.9 ns.
     - Every fence keeps 40 um from an SRAM's pin edge, and the adjacency SRAM's
       port rows join the peak table's fence.
     - Runs P8 and P9, and the SRAM clock lead in the clock-tree check.

Release 2.1, withdrawn
----------------------

A release 2.1 was planned to blank bins 63, 0 and 1 of every beam as a
metal-only change on release 2.0's routed layout, with the spare cells and the
ID's tie cells. Its plan was reviewed in the same way, against the whole plan,
the released specification, interface and integration notes, the detector and
ID RTL and the sign-off command's frozen table. The change could have been
built: bin 1 is lane 0's middle peak at k = 2, bins 63 and 0 share lane 3's wrap
slot at k = 15, the found count reads the group powers, the detector's seven
spare clusters hold 84 spares, one ID bit changes, and the frozen table can
express a metal-only change. W1 withdrew the plan, and nothing of it was built.
W2 and W3 stand as rules for any later metal-only change.

.. list-table::
   :header-rows: 1
   :widths: 6 10 32 26 26

   * - Item
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - W1
     - serious
     - With ``THRESHOLD`` 1000 and bins 0, 1 and 2 at 400, 9000 and 500, bin 1 is
       a local maximum above the threshold, and the blanking drops it and counts
       nothing. The requirements have the detector report each beam's strongest
       local maxima above the threshold, and with no spare flip-flop or stored
       reserved bit the blanking cannot be made optional.
     - None as a metal-only change. The plan was withdrawn, and the spares stay in
       place for a change that the requirements allow.
     - None.
   * - W2
     - serious
     - Tying lane 3's wrap peaks low makes ``wrap_power[3]`` and ``wrap_bin[3]``
       constant. A reference synthesized from the patched RTL removes them, so
       the register-by-register equivalence would not match the next state of
       ``group_power[3]``.
     - For any later metal-only change, the RTL patch is written at exactly the
       netlist's cut point, and equivalence is run on the rewired netlist before
       routing.
     - None, since nothing was built.
   * - W3
     - serious
     - A metal-only change starts from release 2.0's layout rebuilt from its
       commit, and the frozen check compares with that rebuild, not with the
       released GDS. A rebuild that differs in one route would pass every check
       and give metal layers that do not match the reused masks.
     - The release run records the SHA-256 digests of the final DEF and GDS, and
       a later metal-only change must fail unless its rebuilt start matches them.
     - Run S17's record gives the digests of release 3.0's final DEF and GDS. No
       flow compares with them yet, since no metal-only change has been made.
   * - W4
     - minor
     - Release 2.0 kept ``ID`` 0x57440002 because its register map did not
       change, and release 2.1 would have changed it with the same map, so what
       the ID identifies was not defined.
     - The ID identifies the register map, and :doc:`interface`, ID, lists the
       map behind each value.
     - :doc:`interface`, ID, and the bench's ID reads (run ``registers``).
   * - W5
     - minor
     - The plan named an assignment row for bin 0, which has no source and reads
       no adjacency word. Only the words at distance 31 would no longer have
       been read.
     - None, moot with the plan withdrawn.
     - None.
   * - W6
     - minor
     - The blanking was not symmetric at a plateau. Bins 62 and 63 equal above
       bin 61 give a peak at 62, while bins 1 and 2 equal above bin 3 give none,
       because bin 2 does not rise.
     - None, moot with the plan withdrawn.
     - None.

Release 3.0
-----------

The plan of release 3.0, the 150 MHz speed grade, was reviewed in the same way,
against the whole plan, the released specification, interface and integration
notes, run records, constraints, the butterfly, engine, detector and assignment
RTL and the SRAM Liberty. These held: release 2.0's butterfly path, at +0.705 ns
with 7.5 ns, misses by 0.705 - 0.833 = -0.128 ns with the same netlist at
6.667 ns, the peak table's read ports keep +2.69 ns, the power scales to about
39.9 mW, the SRAMs have no minimum period, a word written in FFT stage s is first
read in stage s + 1 about 150 cycles later, hold does not depend on the period,
and the reset lengths are counted in ``fabric_clk`` periods, which do not change.
X1 to X6 are the review's faults. X7 to X9 were found while the release was
laid out.

.. list-table::
   :header-rows: 1
   :widths: 6 10 32 26 26

   * - Item
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - X1
     - serious
     - The plan scaled the port budgets with the period, the ADC input delay from
       2.7 to 2.4 ns and the target stream and other ports from 3.75 to 3.333 ns.
       Sign-off reads each budget alone, so a smaller external delay gives the
       block more time, and the neighbours' delays do not shrink with this
       block's clock. The budgets of ``irq`` and the fabric scan ports, whose
       clock does not change, would simply have been relaxed.
     - Every port budget keeps its figure in nanoseconds. Only the core period
       and the bound on the crossings and the reset inputs change
       (:doc:`spec`, Timing budgets).
     - The sign-off command's timing and constraint checks at the grade's limits,
       runs S16 and S17.
   * - X2
     - serious
     - The detector's rank merge is a one-cycle loop. With the list at
       {900, 800, 700}, group n brings 850 and group n + 1 brings 750. The right
       list is {900, 850, 800}. With a register inside the loop, group n + 1
       merges against the old list and gives {900, 800, 750}, so the 850 peak is
       lost.
     - The specification states the loop, and only the group's own comparisons
       and zero flags may move to an earlier stage (:doc:`spec`, Peak
       detection). The merge had +0.443 ns in run T2 and is unchanged.
     - The locked bench, and the back-end unit test's case ``consecutive_groups``
       at depths 3 to 6, in which a peak and a weaker one in back-to-back groups
       (middle groups, and the last middle group with the wrap group) compete for
       the last place of a full list. The fault ``rank_merge_stale_list``, a
       merge against a list one group stale, which the sign-off command's fault
       check plants, fails that case and the older cases ``mixed`` and ``fill``.
   * - X3
     - serious
     - The plan's floorplan levers for the bay west of banks 0 and 2 did not
       fit. The channel's height is the north strip's less two bank heights,
       which the outline fixes, and a bank block moved west by more than about
       80 um takes the gap off the notch's inner corner.
     - The bay is used by spreading logic into it, and the choice is judged at
       global route.
     - Run T2 in release 2.0's outline: after repair, 12 edges of the global
       routing grid over the router's adjusted capacity, every one with free
       tracks, eight of them at the north mouth of the gap between the bank
       columns and none in the bay. Run P10: placing for routability as well as
       timing moved the FFT engine's west end into the bay and cut the congested
       edges at global route from 13 to 3, with setup from +0.343 to
       +0.511 ns.
   * - X4
     - minor
     - The reset inputs kept the 7.5 ns bound while the crossings went to
       6.667 ns.
     - Both reset inputs are bounded at 6.667 ns with the crossings
       (:doc:`spec`, Clocks and resets).
     - The sign-off command's constraint check, runs S16 and S17.
   * - X5
     - minor
     - The plan overstated the SRAM read margin as about 1.4 ns at 6.667 ns and
       0.7 ns at 6.0 ns. With the measured leads of 0.53 to 0.68 ns, the derated
       clock branches and the scan multiplexer it is about 1.1 and 0.4 ns.
     - The plan and :doc:`spec`, SRAM timing, give the corrected figures, and
       the grade stops at 150 MHz.
     - Run T2: the SRAM read paths have +0.757 to +1.208 ns at global route.
   * - X6
     - minor
     - The locked die area goal is release 1.0's outline, which at 52% allows at
       most 5.6% more cell area than release 2.0's 656,118 um2 before scan. The
       cell count alone does not hold that.
     - Cell area is a goal from the trial on, beside the cell count. The routed
       cell area may not exceed release 1.0's 841,303 um2.
     - Run T2's synthesis, 668,162 um2 before scan (1.8% over release 2.0), and
       the freeze's synthesis, 665,408 um2, which snaps to release 2.0's outline
       inside release 1.0's (:doc:`spec`, Floorplan). The routed cell area
       against the goal in runs S16 and S17.
   * - X7
     - serious
     - At 6.667 ns the timing-driven placement's repair put inverter pairs on 61
       SRAM outputs, which the removal of capture buffers did not take out, and
       later repair made them buffers. Bank 1's read path fell to +0.398 ns, and
       the specification allows nothing between an SRAM output and its capture
       flip-flop. The sign-off command passed the layout (run S14).
     - The SRAM output nets are closed to every repair from the first placement
       on (:doc:`spec`, Floorplan).
     - The floorplan check in CI, which fails where any load but a flip-flop's
       data pin hangs on an SRAM output, and its broken copy
       ``sram_output_buffered``. Run S15.
   * - X8
     - minor
     - The locked testbench clocks ``fabric_clk`` at twice the core period, 13.26
       to 13.42 ns at 6.667 ns, and the power check refuses a workload clock that
       runs faster than its mode signs it off, which was 15 ns (run T2).
     - Releases 3.0 and 4.0 timed ``fabric_clk`` at 13.25 ns, which covers its
       15 ns. Closed in release 4.1: the testbench runs ``fabric_clk`` at 15.0 to
       15.1 ns whatever the core period, and the functional constraints time the
       specified 15 ns (Z1, Z4).
     - The sign-off command's power check, runs S16 and S17, and for release 4.1
       runs S23 and S24.
   * - X9
     - minor
     - Hold repair built its delays from the two smaller delay cells and strung
       two ahead of four inputs of the target FIFO's SRAM (run S15), where the
       specification allows one because the SRAM clock leads its port rows.
       Release 2.0's layout has five such inputs on the adjacency SRAM (run S12),
       which no check had counted.
     - Hold repair uses the largest delay cell alone, which needs one at every
       SRAM input and 94 delay cells in the block instead of 164.
     - The own check ``make check-sram-inputs`` on the final layout, which also
       fails on a copy with two more delay cells ahead of one input. Runs S16
       and S17.

Release 4.0
-----------

The plan of release 4.0, the rectangular derivative ``wetland_demux_rect``, was
reviewed in the same way, against the requirements, release 3.0's specification,
the flow scripts, the run records and the SRAM LEFs. The plan first proposed a
1.6:1 rectangle at 52%, about 1,938 x 1,211 um. These held: the core area of
2,300,442 um2 and the macro area of 530,822 um2, the pin counts and pitches on
every edge, the unchanged port budgets, a static drop far under 3% on the new
grid, CI at about 930 s with a second level, and a byte-identical L, since run
S18 had already rebuilt the release layout byte for byte. Y1 to Y6 are the
review's faults.

.. list-table::
   :header-rows: 1
   :widths: 6 10 32 26 26

   * - Item
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - Y1
     - serious
     - The 1.6:1 rectangle had no room for the fabric pins and the AXI slave.
       Its core is about 1,920 um wide and the bank block with its gap takes
       1,546 um, which leaves 374 um against the L's 676 um (a 346 um bay west
       of bank 0 and a 331 um detector column). The L's 117 fabric-side north
       pins run from 9.12 to 287.52 um, west of bank 0, and the pin script
       stops where they would pass bank 0's halo. Pins above bank 0 cannot reach
       down through its Metal1 to Metal4 obstructions. Moving the bank block
       east leaves about 64 um for the detector, and moving the fabric pins east
       puts ``core_clk`` in a corner, with the ADC pin registers' early branch at
       the far end of the tree. Without the bay the engine's channel is run
       P10's case before spreading, with 13 congested edges instead of 3 and
       about 0.17 ns less setup.
     - The derivative keeps the L's box width and its whole north strip (banks,
       bay, detector column and north pin offsets) over a full-width south band
       of 351.54 um that replaces the east block. The box is 2,237.76 x
       1,050.84 um (:doc:`spec`, Rectangular derivative).
     - Runs T3a to T3e, placed and routed globally and judged against run P10
       and release 3.0's L built by the same scripts
       (``runs/t3_trial_derivative.rst``). The floorplan check holds the
       derivative's north pins to the L's offsets and its bank block to the L's
       arrangement (banks 0 and 1 against the north edge, banks 2 and 3 on the
       strip's floor, a 140 um gap over the middle of the box).
   * - Y2
     - serious
     - The south band's east end was short of room. In the 1.6:1 rectangle the
       FIFO and the adjacency SRAM stacked at the east edge left a band of
       94.5 um for the peak table and the assignment unit, about 141,000 um2
       against the L's fence of 186,600 um2.
     - With Y1's outline the band is 351.54 um high, and the two macros with
       their halos and port rows take about 200 um of it wherever they stand.
       The trial placed the band's macros and units, and the two macros stand
       side by side on the south edge (:doc:`spec`, Rectangular derivative).
     - Runs T3a to T3e at global route, with 23 edges over the adjusted
       capacity and +0.482 ns in T3e. The peak table's footprint from
       ``make peak-table``, 90% of its cells in 349 x 280 um, and its read
       ports at +2.52 to +2.83 ns at placement and +2.15 to +2.53 ns at global
       route.
   * - Y3
     - minor
     - The power goal of at most release 3.0's 40.4 mW fails a derivative that
       only matches the L's 40.417 mW, and about 24 mW of that (SRAMs and
       registers) does not depend on wire length.
     - The derivative's goal is the grade's budget of 49.0 mW, and the record
       compares the two levels.
     - The goal ``power_mw`` of at most 49.0 in the derivative's sign-off
       configuration. Both levels' power in one ``make signoff``, run S20.
   * - Y4
     - serious
     - Both levels' views name the cell ``wetland_demux``, since there is one
       netlist and the locked testbench instantiates ``wetland_demux``. The
       LEF, GDS, Liberty, SPEF and netlist of both outlines share the name, and
       the hand-off check, which expected that name and those file names, would
       have passed the derivative with the L's LEF.
     - The cell name stays, and the level's name goes into the folder and file
       names. The hand-off check takes each level's outline and pin edges from
       its settings, so that a view of the other level fails.
     - ``make check-handoff``, and its broken copy that gives the derivative the
       L's LEF, which must fail.
   * - Y5
     - serious
     - The plan had the correction block's owner mirror one pin list. The L's
       samples sit on the notch's west-facing edge and its strobe on the
       south-facing edge, each counted from the inner corner, and the derivative
       has no inner corner.
     - The derivative publishes its own south-edge row with the offset
       reference of each edge (:doc:`spec`, Pins).
     - The derivative's ``edge_pins.csv``, which states each edge's offset
       reference. The floorplan check, which fails on its broken copies
       ``adc_row_order`` and ``adc_off_edge``.
   * - Y6
     - minor
     - The plan's outline figures were not snapped, and 1.6:1 had been applied
       to the core, not the box.
     - The plan quotes the snapped box, 2,237.76 x 1,050.84 um with 274 rows
       and 51.97%.
     - The floorplan stage's outline report, ``floorplan: box 2237.76 x 1050.84
       um, 274 rows, core 2301784 um2 against 2300442 um2 asked, utilization
       51.97%``. The floorplan check, which fails on its broken copy
       ``outline_row_added``.

Release 4.1
-----------

The plan of release 4.1, which times ``fabric_clk`` at its specified 15 ns and
lets the testbench read its cases from ``tests/cases``, was reviewed in the same
way, against the requirements, release 4.0's specification, testbench,
constraints, flow scripts and run records. These held: the minimum reset lengths
and the 6.667 ns bound on resets and crossings do not depend on the clock ratio,
the AXI budget at 15 ns leaves 7.8 ns inside the block, the frame cycle count is
set by the ADC stream alone, and shift mode does not change. Z1 to Z7 are the
review's faults.

.. list-table::
   :header-rows: 1
   :widths: 6 10 32 26 26

   * - Item
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - Z1
     - serious
     - The bench took its ``fabric_clk`` detune from the test name's length
       modulo 5 and alternated its sign. The workload got -0.56%, so at 15 ns it
       would clock ``fabric_clk`` at 14.916 ns, faster than it is signed off, and
       the power check would fail as in run T2, leaving power and IR without a
       figure at both levels.
     - The detune is upward only, so every run clocks ``fabric_clk`` at 15.0 to
       about 15.1 ns, whatever the core period.
     - The power and IR checks of both levels in runs S23 and S24, with the
       periods that every bench run prints at its start.
   * - Z2
     - serious
     - Bringing the derivative's port skew down to the L's 0.403 ns moves its ADC
       pin registers at least 0.081 ns later, and its ADC pins would then need
       about 0.92 ns of hold slow and 0.43 ns fast, against the 0.85 and 0.40 ns
       that :doc:`integration` publishes. The branch's lead is one flow setting
       that moves the L's too, and the hand-off check only printed the hold.
     - The derivative's port skew stays at 0.484 ns, within the 0.5 ns limit,
       because the early ADC branch sets the hold that the pins need. The
       hand-off check fails a level whose functional models need more hold at
       the ADC pins, at either corner, than :doc:`integration` publishes for it.
     - ``make check-handoff`` on both levels, and its broken copies that add
       0.05 ns of hold to every ADC pin at each corner, which must fail.
   * - Z3
     - serious
     - The reset sweep asserted each reset half a fabric period later at each
       step. At 2:1 a step is one core cycle, but at 15 / 6.667 ns it is 1.125
       core cycles, so with the fabric edge on a core edge the core and double
       resets landed in core cycles 0 to 5, 7 to 14 and 16, and cycles 6 and 15
       of a transfer never got one.
     - The core and double resets step by one core period over the transfer's
       length in core cycles, and the fabric reset by half a fabric period. The
       bench reports the core cycles that each sweep reset in and fails where
       one is missed.
     - Run ``resets +part=1`` and ``resets +part=2``, with the sweep's printed
       core cycles.
   * - Z4
     - serious
     - A fresh layout at 15 ns would move what was handed off. Only fabric setup
       gets looser, yet a rebuild stitches all eight chains again by location,
       so the chip's test patterns would change, and the ADC branch's join
       accepts any arrival up to its target plus 0.05 ns, so the L's lead could
       fall from about 0.40 to 0.30 ns, and its pins would then need about
       1.07 ns of hold at the slow corner with no check failing.
     - Synthesis, placement, clock trees and routing keep 13.25 ns as their own
       target for ``fabric_clk``, the flow setting ``layout_fabric_period``, so
       both levels keep release 4.0's netlist and layouts, and the block is
       signed off and handed off at 15 ns.
     - Runs S23 and S24, with both levels' final DEF and GDS digests against
       release 4.0's release record S21.
   * - Z5
     - minor
     - The lock still held the testbench, so the first edit of the bench would
       fail the lock check.
     - The lock holds the limits of both levels alone for this release.
     - ``signoff lock``.
   * - Z6
     - minor
     - The old period stood in two more places: the design description's bench
       clock period (13.334 ns, which the bench check's 1% rule would fail at
       15 ns) and the hand-off check's clock table (13.25 ns).
     - Both follow the constraints, at 15 ns.
     - The bench check of runs S23 and S24, and ``make check-handoff``, which
       reads the delivered functional constraints at 15 ns.
   * - Z7
     - minor
     - :doc:`integration` let a chip run ``fabric_clk`` down to 13.25 ns, which
       release 4.1 no longer signs off.
     - The notes give 15 ns as the shortest period.
     - None, a document change.

Release 4.3
-----------

Release 4.3 mends T1, which a simulation of the reset sweep with the adjacency
SRAM's inputs printed showed after release 4.2. The fix was worked through the
RTL of every unit that forms the SRAM's inputs, register by register.

.. list-table::
   :header-rows: 1
   :widths: 6 10 32 26 26

   * - Item
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - T1
     - serious
     - An ``ADJ[7]`` write whose access the SRAM takes at an edge, with
       ``core_rst_n`` falling 0.84 ns later. The synchronized reset clears the
       SRAM's input registers at once, so ``A_ADDR``, ``A_DIN``, ``A_MEN`` and
       ``A_WEN`` change between edges, inside the address hold of about 1.4 ns
       and the enables' setup of about 0.85 ns that the slow Liberty asks. Another
       word, or a word with bits of neither value, can be written, and candidate
       reads see the same changes. The registers that feed the SRAM's inputs were
       cleared the same way, so at the edge that the reset reaches an address or
       write select could be loaded half-changed. No timing check covers the
       reset's assertion, and zero-delay simulation writes the right word.
     - Every input of the SRAM, and every register that forms its address, data
       and write select, changes only on ``core_clk`` edges, and only the
       enable can be caught by the reset's arrival (:doc:`spec`, Clocks and
       resets).
     - Run ``resets +part=1`` of the testbench, which asserts the core reset
       within the cycles of ``ADJ`` writes and candidate reads and reads every
       word back, and ``make sim-monitors``, whose monitors of the SRAM's inputs
       and of their next values fail every run on a change between clock edges.
       It fails on release 4.2's RTL and on the two faults planted for it
       (run S31).

Mutants that survive the bench
------------------------------

The sign-off command's mutant check draws 30 mutants over all modules and 20 in
control logic. Seven survived the bench of releases 2.0 to 4.0 in runs S9, S11,
S12 and S22. B1 also left seven, five of them the same. Release 4.1's bench
checks that every AXI response holds between its valids, which catches the read
error branch's mutant, so six survive it. On release 4.3's RTL the check sets
``held_word``'s mutant aside by rule and draws peak-table entry 3 without its
reset in its place, which survives as well (run S31).
Three of the eight change a port or an SRAM pin under legal stimulus and are
caught by a unit test, which the sign-off configuration plants as a fault
(``tests/cases/faults``). The other five change nothing that legal stimulus can
observe, and each is proved so by a miter of its unit and a mutated copy
(``tests/formal``, ``make prove-survivors``). ``held_word``'s proof stays,
although the check no longer counts that mutant. The miter drives both copies from
the same inputs and compares every output where its neighbour reads it, under
the rules that the specification states: scan and test mode low, each reset
asserted asynchronously and at least as long as the proof needs (no more than
its minimum length), the clock ratio where the two clocks meet, and the
response rule of the register block. Inputs that a neighbour returns from what
it was given (SRAM and peak-table read data, the register block's responses)
are shared by both copies. k-induction with the solver closes each proof, and
the same miter finds a counterexample on a mutant of the same unit that the
testbench kills (``tests/cases/mutants``; ``make bench-kills`` runs the bench on
each). Run S32 gives the depths and times.

.. list-table::
   :header-rows: 1
   :widths: 26 40 34

   * - Mutant
     - Effect
     - Covered by
   * - ``adjacency_ram``: ``axi_start || rd_en`` stuck at 1 in the SRAM enable
     - The adjacency SRAM is enabled in every cycle. No output changes, but its
       read power does.
     - The back-end unit test counts the SRAM's enables against the candidates
       and register accesses. Fault ``adjacency_sram_always_enabled``.
   * - ``assign_unit``: ``step == 4'd2`` stuck at 0 in ``pair_base``
     - Step 2 reads ranks 4 and 5 of the next candidate's source beam. At the
       bench's depth of 3 no rank 4 exists.
     - The back-end unit test at depths 5 and 6. Fault
       ``pair_base_next_source``.
   * - ``axi_lite_slave``: ``core_running`` stuck at 0 in the read error branch
     - The read response turns to SLVERR with zero data in every wait cycle and
       is right again when ``s_axi_rvalid`` rises.
     - The control unit test, which requires every response to hold between its
       valids. Fault ``read_wait_slverr``. From release 4.1 the bench's own
       response check as well.
   * - ``sync_2ff``: the first stage of the crossing's request synchronizer is
       never reset
     - Visible only if the fabric's request is high when the core reset is
       released. The crossing drops the request within about three fabric cycles
       of a core reset, well inside its minimum length, and starts no request
       until the core is seen running again.
     - Proof ``control_crossing``: the three reset synchronizers, the AXI slave
       and the crossing, any AXI master, two or three core edges a fabric
       period, a core reset over at least 7 fabric edges. Induction at depth 12.
       With a core reset over one fabric edge the mutant sends the register
       block a request that the original does not.
   * - ``assign_unit``: ``held_word`` is never reset
     - The stale word reaches ``push_data`` only while ``push_valid`` is low, and
       the FIFO loads a word only when it is accepted.
     - Proof ``held_word``: ``push_data`` compared while ``push_valid`` is high,
       the write-back and adjacency addresses while enabled, every other output
       in every cycle, a reset over at least one clock edge and no rule on the
       detector's or the register block's inputs. Induction at depth 28
       (14 cycles). The sign-off check sets this mutant aside from release 4.3.
   * - ``target_fifo``: ``read_done`` is never reset
     - The flip-flop loads ``read_enable``, which is low in reset, at the first
       clock edge of a reset, and every legal reset spans 16 edges or more.
     - Proof ``read_done``: ``tgt_data`` compared while ``tgt_valid`` is high, the
       SRAM's pins while enabled, any consumer, a reset over at least one clock
       edge. Induction at depth 20 (10 cycles). With no edge inside a reset the
       mutant changes ``tgt_valid``.
   * - ``assign_unit``: ``issue`` stuck at 1 in ``start || issue``, the enable of
       the next-candidate registers' clock gate
     - The next-candidate registers load in every cycle the value they already
       hold. Only their clock power changes, which no port or SRAM pin shows.
     - Proof ``next_candidate_gate``: the outputs compared as in ``held_word``,
       with the clock gate cell modelled as a latch and an AND, a reset over at
       least one clock edge and no rule on the inputs. Induction at depth 28
       (14 cycles).
   * - ``peak_table``: entry 3 (beam 1, rank 0) is never reset
     - The entry keeps its old value through a reset, but the detector writes
       every rank of every beam through W0 before the assignment, the only
       reader, starts on a frame set completed since the reset.
     - Proof ``peak_entry``: the read ports compared once W0 has written every
       entry since the reset, entry 3 held equal once written, no reset length.
       Induction at depth 3.
