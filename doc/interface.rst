Wetland-DEMUX interface
=======================

Wetland-DEMUX is delivered as release 4.3. Its function, register map, ``ID``
(0x57440002), ports and latencies are release 4.2's, cycle for cycle, and a core
reset at any moment leaves every word of the adjacency SRAM intact (Resets).

The netlist is laid out as the L (``wetland_demux``) and as the rectangular
derivative (``wetland_demux_rect``). Both have the ports and registers below,
cycle for cycle, and only the places of their pins differ (the integration
notes, Pins and Rectangular derivative). This document gives everything that is
seen at the ports and registers, with the outcome wherever two requests can meet
on one address or resource. The function behind the ports is in the
specification.

Ports
-----

=================  =====  =====  ============  ===========================================
Port               Dir    Width  Clock         Description
=================  =====  =====  ============  ===========================================
``core_clk``       in     1                    datapath clock, 6.667 ns
``core_rst_n``     in     1      async         core reset, active low
``fabric_clk``     in     1                    control clock, 15.0 ns
``fabric_rst_n``   in     1      async         fabric reset, active low
``adc_i``          in     10     core_clk      sample I, signed
``adc_q``          in     10     core_clk      sample Q, signed
``adc_chirp``      in     1      core_clk      chirp-start strobe, with sample 0
``tgt_valid``      out    1      core_clk      target word valid
``tgt_ready``      in     1      core_clk      target word accepted
``tgt_data``       out    32     core_clk      target word
``s_axi_awaddr``   in     12     fabric_clk    write address (byte address)
``s_axi_awprot``   in     3      fabric_clk    ignored
``s_axi_awvalid``  in     1      fabric_clk
``s_axi_awready``  out    1      fabric_clk
``s_axi_wdata``    in     32     fabric_clk
``s_axi_wstrb``    in     4      fabric_clk    must be 4'b1111
``s_axi_wvalid``   in     1      fabric_clk
``s_axi_wready``   out    1      fabric_clk
``s_axi_bresp``    out    2      fabric_clk
``s_axi_bvalid``   out    1      fabric_clk
``s_axi_bready``   in     1      fabric_clk
``s_axi_araddr``   in     12     fabric_clk    read address (byte address)
``s_axi_arprot``   in     3      fabric_clk    ignored
``s_axi_arvalid``  in     1      fabric_clk
``s_axi_arready``  out    1      fabric_clk
``s_axi_rdata``    out    32     fabric_clk
``s_axi_rresp``    out    2      fabric_clk
``s_axi_rvalid``   out    1      fabric_clk
``s_axi_rready``   in     1      fabric_clk
``irq``            out    1      fabric_clk    interrupt, active high, level
``scan_en``        in     1      test          scan shift enable
``test_mode``      in     1      test          bypasses the reset synchronizers
``scan_in``        in     8      test          scan chain inputs
``scan_out``       out    8      test          scan chain outputs
=================  =====  =====  ============  ===========================================

In functional mode ``scan_en`` and ``test_mode`` must be held low.

ADC input
---------

One sample is taken in every ``core_clk`` cycle while ``ENABLE`` is set and the
core is out of reset. A sample with ``adc_chirp`` high starts a chirp. The
framing rules are in the specification (Frames and the chirp strobe).
``adc_chirp`` is a one-cycle strobe, and a strobe in two consecutive cycles is
two strobes (the second discards a one-sample frame and counts as early).

Target stream
-------------

``tgt_valid`` and ``tgt_ready`` follow the usual valid and ready rules: a word is
transferred in a cycle where both are high, and ``tgt_data`` stays stable while
``tgt_valid`` is high and ``tgt_ready`` is low. The word format is:

=======  ========  ================================================
Bits     Field     Value
=======  ========  ================================================
31       last      1 on the final word of a frame
30       moved     1 when the target was reassigned to a neighbour
29:25    frame     low 5 bits of the frame number
24:22    beam      beam of the target
21:16    bin       FFT bin, 0 to 63
15:0     power     upper 16 bits of I^2 + Q^2
=======  ========  ================================================

Every frame ends with exactly one word with last set, unless ``ENABLE`` or a
core reset cuts it or its last word is dropped. A stall that fills the path drops
whole later frames, last words included, so a consumer separates frames by the
frame field as well as by last. A frame with no surviving target sends one word
with last set, its frame number and every other field zero.
The stream may stall for any time. The path holds at most 256 words. When it is
full a word is dropped, ``DROP_COUNT`` is incremented and ``STATUS.OVERFLOW`` is
set. One place is kept for words with last set, so a frame's last word is dropped
only when all 256 places are taken.

Latency
~~~~~~~

The target words of a frame leave after its transform and its assignment, so
their first word follows the frame's last sample by several hundred cycles, which
depend on the frame's peaks (569 cycles in the bench's workload, 567 to 570 in its
``strobes`` run).

AXI4-Lite transfers
-------------------

- ``s_axi_awready`` and ``s_axi_wready`` rise together for one cycle, only when
  ``s_axi_awvalid`` and ``s_axi_wvalid`` are both high. An address phase without
  its data phase waits.
- ``s_axi_arready`` rises for one cycle when ``s_axi_arvalid`` is high.
- One transfer is handled at a time. When a write and a read are both valid in an
  idle cycle, the write is taken first. A write counts as valid once
  ``s_axi_awvalid`` and ``s_axi_wvalid`` are both high.
- The readies stay low while the fabric domain is in reset, and from at most four
  ``fabric_clk`` cycles after ``core_rst_n`` falls until the core reset ends. A
  transfer accepted after ``core_rst_n`` falls ends with SLVERR and has no effect.
  After either reset the readies stay low until the handshake is idle.
- Responses: OKAY (2'b00), SLVERR (2'b10), DECERR (2'b11). Read data is zero with
  any error response.
- ``s_axi_bresp`` holds from one write response to the next, and ``s_axi_rresp``
  and ``s_axi_rdata`` hold from one read response to the next. They change only in
  the cycle in which their valid rises, or when a fabric reset clears them.

A transfer takes about four ``fabric_clk`` and four ``core_clk`` cycles of
handshake, plus the wait for the assignment unit on an adjacency access (at most
one frame, 512 ``core_clk`` cycles). A write takes effect in the core between its
address handshake and its response, so an event in those cycles may see the old
or the new value.

Registers
---------

Byte addresses, 32-bit registers. Reserved bits read zero and ignore writes.

=============  ============  ==================  ===========  ===================================================
Address        Name          Access              Reset        Bits
=============  ============  ==================  ===========  ===================================================
0x000          ID            RO                  see ID       [31:0] register map identifier (ID below)
0x004          CTRL          RW                  0            [0] ENABLE
0x008          STATUS        RO, W1C [2:0]       0            [0] OVERFLOW, [1] EARLY, [2] FRAME,
                             and [4]                          [3] ASSIGN_BUSY, [4] LOST
0x00C          IRQ_ENABLE    RW                  0            [2:0] mask for STATUS[2:0], [4] mask for
                                                              STATUS[4]
0x010          THRESHOLD     RW                  0            [15:0] peak threshold
0x014          FRAME_COUNT   RO, write clears    0            [31:0] frames whose assignment ended, wrapping
0x018          DROP_COUNT    RO, write clears    0            [15:0] dropped target words, saturating
0x01C          EARLY_COUNT   RO, write clears    0            [15:0] early strobes, saturating
0x020          PEAK_LOST     RO, write clears    0            [15:0] lost peaks, saturating
0x100 + 4 i    COEF[i]       RW                  0            [11:0] coefficient h[i], i = 0 to 31, signed
0x400 + 4 a    ADJ[a]        RW                  not reset    [31:0] adjacency word a = {edge, distance}
=============  ============  ==================  ===========  ===================================================

STATUS bits:

- OVERFLOW is set when a target word is dropped.
- EARLY is set when an early strobe discards a partial frame.
- FRAME is set when a frame's last word is pushed or dropped.
- ASSIGN_BUSY shows that the assignment unit is deciding a frame.
- LOST is set when a beam has lost peaks (see Lost peaks below).

Writing 1 to bits 2:0 and 4 clears them, and a bit that is set again in the same
cycle stays set. Events are registered before they reach
STATUS and the counters, which therefore change one ``core_clk`` cycle after the
event. A counter cleared in the cycle of an event restarts at that event's count
(1 for the frame, drop and early counters). ``irq`` is high while any of
STATUS[2:0] AND IRQ_ENABLE[2:0] is set, and also while STATUS[4] and
IRQ_ENABLE[4] are both set. It is synchronized into ``fabric_clk`` and
registered, so it follows STATUS by one ``core_clk`` cycle and up to three
``fabric_clk`` cycles.

A write to ID or to another read-only register is ignored with OKAY. An address
that is not a multiple of 4 is unmapped.

The FIR pairs coefficient h[8m + p] with the sample 8m positions back in branch p
(the specification, Polyphase FIR). To load a prototype low-pass filter
f[0..31], given in delay order, write h[8m + p] = f[8m + 7 - p], that is, each
group of eight in reverse.

ENABLE starts and stops the datapath. While it is clear, the ADC input, the
channelizer, the frame store control, the FFT engine, the detector, the
assignment unit and the target-word register are held in a synchronous clear. The
target FIFO, the registers and the counters are not cleared, and words already in
the FIFO keep draining. A frame cut by ENABLE falling sends no further words.
After ENABLE rises, processing starts with the next strobe.

The adjacency word at address a = {e[2:0], j[4:0]} holds the gain and owner bit for
the edge between beams e and e + 1 (mod 8) at distance j from it:

=======  ===========  ==================================================
Bits     Field        Use
=======  ===========  ==================================================
31       owner_down   reassign a candidate of beam e to beam e + 1
30:16    gain_down    leakage gain for a candidate of beam e, bin 32 + j
15       owner_up     reassign a candidate of beam e + 1 to beam e
14:0     gain_up      leakage gain for a candidate of beam e + 1, bin 32 - j
=======  ===========  ==================================================

Gains are unsigned with 15 fraction bits.

Lost peaks
~~~~~~~~~~

The detector counts the peaks that the peak table cannot hold. The found peaks of
a beam are the bins that pass the peak test (the specification, Peak detection)
over the beam's 64 bins, at most 32. When a beam has more found peaks than
``PEAK_DEPTH`` (3), its lost peaks are the difference, otherwise 0.

The lost-peak event of a beam is the cycle in which the detector writes the beam's
last rank through W0. In that event a beam with lost peaks adds them to
``PEAK_LOST`` and sets ``STATUS.LOST``. Both show the new value two ``core_clk``
cycles after the event, one cycle later than the event's own register stage, as
for the other counters. ``PEAK_LOST`` saturates at 0xFFFF. A write to it with any
data (``WSTRB`` 4'b1111) clears it, and a write in the cycle in which a lost-peak
event reaches the counter leaves the event's count.

A beam that has been counted stays counted when ``ENABLE`` falls later in its
frame. A beam whose W0 writes are cut, by ``ENABLE`` falling before its last rank
is written or by a core reset, counts nothing. A core reset clears ``PEAK_LOST``
and ``STATUS.LOST``.

ID
~~

``ID`` identifies the register map, not the release or the speed grade. A
release that keeps the map keeps the value, so software can read from ``ID``
which registers exist but cannot tell such releases apart. The delivered block
reads 0x57440002.

==========  =======================================================
ID          Register map
==========  =======================================================
0x57440002  every register of this document
0x57440001  this document's map without ``PEAK_LOST``, ``STATUS[4]``
            and ``IRQ_ENABLE[4]``
==========  =======================================================

Requests that meet
------------------

==============================================  ================================================================
Case                                            Outcome
==============================================  ================================================================
W0 and W1 on one peak-table entry in a cycle    W0 is written, W1 is lost.
Read of an entry written in the cycle before    The read returns the written value.
ADJ access while the assignment runs            Waits until the assignment is idle, then is performed. The
                                                frame in progress uses the old word and the next frame the new.
Assignment due during an ADJ access             The assignment starts after the access, at most 2 cycles later.
COEF write while ENABLE is set                  Ignored, SLVERR.
THRESHOLD write while frames run                Applies from the first frame whose first FFT stage 3 result
                                                reaches the detector after the write is performed.
CTRL write clearing ENABLE in mid-frame         The datapath is cleared at once, see ENABLE.
Write with WSTRB other than 4'b1111             Ignored, SLVERR, on read-only registers too (DECERR on an
                                                unmapped address).
Unmapped address                                DECERR, read data zero, write ignored.
Write and read valid in one idle cycle          The write is taken first, the read after its response.
Target path full                                The word is dropped and counted, see Target stream.
Strobe in mid-frame                             The partial frame is discarded and restarts in the same set,
                                                EARLY_COUNT and STATUS.EARLY are updated. Frames already
                                                completed are still transformed and reported.
Strobe while a completed frame is still in      The completed frame is finished from its own samples. The new
the channelizer                                 frame's taps before the strobe read zero.
AXI access during a core reset                  Readies go low within four ``fabric_clk`` cycles. A transfer
                                                accepted before the core reset was seen ends with SLVERR, see
                                                Resets.
STATUS W1C in the cycle a bit is set            The bit stays set.
PEAK_LOST write in the cycle a lost-peak        The count restarts at that event's lost peaks.
event reaches it
==============================================  ================================================================

Resets
------

Each reset is asserted asynchronously and released synchronously to its own
clock through two flip-flops.

============================  ==================================================================
Event                         Effect
============================  ==================================================================
``core_rst_n`` alone          Every core register, counter and the datapath are cleared, the
                              target FIFO is emptied and ``tgt_valid`` is low. The adjacency SRAM
                              keeps its contents, and the word of an ``ADJ`` write that the reset
                              cuts holds its old or its new value. ADC samples are ignored until
                              ENABLE is set again. The fabric side sees the core in reset within
                              four ``fabric_clk`` cycles: its readies go low, and a transfer whose
                              request is up without an acknowledge ends with SLVERR. A write that
                              the core had performed just before the reset may still have taken
                              effect (only an ADJ write survives a core reset). The first transfer
                              after the reset is accepted once the handshake is idle, within about
                              four cycles of each clock.
``fabric_rst_n`` alone        The AXI slave returns to idle and gives no response for a transfer
                              in flight. A write already requested may still take effect in the
                              core, exactly once, with its own address and data. Core registers
                              are not changed. ``irq`` is low until the reset ends. If the core
                              had taken the cut request and is still performing it (an ADJ
                              access waiting for the assignment), it finishes that access without
                              acknowledging it, and the first transfer after the reset waits for
                              it. The first transfer after the reset is accepted once the handshake
                              is idle, within about four cycles of each clock.
both                          Both of the above. The first transfer after the later reset is
                              accepted once the handshake is idle, within about four cycles of
                              each clock.
============================  ==================================================================

Minimum assertion lengths: ``fabric_rst_n`` 4 ``fabric_clk`` periods (60 ns at
15 ns), ``core_rst_n`` 8 ``fabric_clk`` periods (120 ns at 15 ns). No port accepts
a transfer while the logic behind it is in reset.

Test mode
---------

In test mode (``test_mode`` high) the reset synchronizers pass ``core_rst_n`` and
``fabric_rst_n`` directly. With ``scan_en`` high every flip-flop shifts from
``scan_in[i]`` to ``scan_out[i]`` along chain i, and every clock gate is open.
Chains 0 to 6 are clocked by ``core_clk`` and chain 7 by ``fabric_clk``. To leave
test mode, hold both resets asserted while ``test_mode`` falls and for their
minimum length after it.

Differences between releases
----------------------------

Every port, register, latency and target word not named below is the same in
every release, cycle for cycle.

=======  ==========  ==========  ================================================================
Release  ID          core_clk    Change at the ports and registers
=======  ==========  ==========  ================================================================
1.0      0x57440001  7.5 ns      The first release, without the lost-peak count (``PEAK_LOST``
                                 unmapped, no ``STATUS[4]`` or ``IRQ_ENABLE[4]``).
1.1      0x57440002  7.5 ns      Adds the lost-peak count (``PEAK_LOST``, ``STATUS[4]``,
                                 ``IRQ_ENABLE[4]``) and the new ``ID``.
2.0      0x57440002  7.5 ns      None. Release 1.1's ports, registers, ``ID`` and latencies.
3.0      0x57440002  6.667 ns    Release 2.0's RTL at the shorter period. Every latency in
                                 ``core_clk`` cycles is release 2.0's, and only its length in
                                 nanoseconds follows the shorter period.
4.0      0x57440002  6.667 ns    Release 3.0's netlist in two outlines, the L and the
                                 rectangular derivative, with the same ports and registers,
                                 cycle for cycle. Only the pins' places differ.
4.1      0x57440002  6.667 ns    None. ``fabric_clk`` is timed at its specified 15 ns, where
                                 releases 3.0 and 4.0 timed it at 13.25 ns.
4.2      0x57440002  6.667 ns    None. Adds proofs only and changes no view.
4.3      0x57440002  6.667 ns    None. A core reset at any moment leaves every adjacency word
                                 intact. Both levels are laid out again.
=======  ==========  ==========  ================================================================

Release 2.0 computes the DFT one butterfly a cycle, and its latency from a
group's branch 7 output to beam 0 stays 6 cycles, so every port of release 2.0
changes in the same cycle as release 1.1's. The locked testbench's twelve runs
gave the same output trace, cycle for cycle, on both releases' RTL in functional
mode.
