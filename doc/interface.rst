Hatfield-STSV interface
=======================

This page defines what can be seen at the ports and registers of ``stsv_top`` and of its correlator partition
``stsv_corr``. The reference model (``model/stsv_model.py``) and the testbench are written from it, so every rule
that changes an output is stated here once. Cycle counts are in ``core_clk`` cycles unless a sample clock is named.

Data formats
------------

.. list-table::
   :header-rows: 1

   * - item
     - format
   * - beat
     - 96 bits, 8 chips. Chip ``k`` (0 first in time) is bits ``[12k+11:12k]``, I in ``[12k+11:12k+6]`` and Q in
       ``[12k+5:12k]``, each a 6-bit two's complement sample
   * - sample clamp
     - a sample of -32 is used as -31, so every product of a sample and a polarity sign lies in -31 to +31
   * - polarity word
     - 32 bits, one per pulse, bit ``j`` is pulse ``32w+j`` of the STS (word ``w``, bit 0 first). Bit value 1 is a
       positive pulse (sign +1), 0 a negative one (sign -1)
   * - frame number
     - 4 bits, the frame's number modulo 16, given by the ranging controller with both the preamble timing and the
       polarity stream
   * - bank word
     - 32 bits, ``{I[15:0], Q[15:0]}``, I in the upper half, each two's complement
   * - phase
     - 16 bits unsigned, ``65536`` per full turn, 0 on the positive I axis, counting towards positive Q

Frames, segments and the window
-------------------------------

Beats are numbered from the beat that carries ``sof``, which is beat 0. The preamble timing of a frame gives the
STS start beat ``S`` (``pre_start``), the chip offset ``c`` (``pre_offset``, 0 to 7) and the frame number.
A frame has four segments. Each segment has ``L = 32 * W`` pulses, where ``W`` is ``SEG_CFG.words`` (0 means 128,
so the default segment is 4,096 pulses), and consecutive segments are ``G`` beats apart (``SEG_CFG.gap``). Pulse
``p`` of segment ``s`` (``p`` from 0) is beat ``B(s, p) = S + s * (L + G) + p`` and uses polarity bit ``s * L + p`` of
the frame. ``G`` must be at least 40. A segment and its gap must also last at least 220 core cycles (``L + G`` of
100 beats or more at 62.4 Mbeat/s), because the verifier needs about 150 cycles for one segment and the next
segment's writeback blocks that bank for 68, and one-word segments need a gap of 104 beats or more, so that each
accepted-segment sum has read its partition bank before the next frame to write that bank does. ``SEG_CFG`` refuses a gap
below 40 and one-word segments with a gap below 104 (see Registers). The standard segment and gap span 4,160 beats.

Chips are numbered through the frame, chip ``8b + k`` being chip ``k`` of beat ``b``. The window of segment ``s``
has ``TAPS`` taps, where ``TAPS`` is the partition's sizing parameter (40 in this design, set at the first synthesis
to bring the partition nearest its planned size). Tap ``t`` (0 to ``TAPS - 1``) is the complex sum

.. code-block:: text

   acc_I[s][t] = sum over p in 0..L-1 of sign(s*L + p) * clampI(chip 8*B(s,p) + c + t)
   acc_Q[s][t] = likewise with Q

An accumulator holds 18 bits, which is exact, since 4,096 * 31 = 126,976. The bank layout and the verification
always span 64 taps, and taps ``TAPS`` to 63 are written as 0. With 64 taps the last tap of the last pulse reads
beat ``B(s, L-1) + 8`` at most, so the partition ends a segment's window 8 beats after its last pulse whatever
``TAPS`` is.

The partition writes the window of segment ``s`` into its bank ``b`` at address ``s * 64 + t`` as
``{sat16(acc_I >>> k), sat16(acc_Q >>> k)}``, where ``k`` is ``SEG_CFG.shift`` (0 to 3), ``>>>`` is an
arithmetic shift (rounding towards minus infinity) and ``sat16`` clips to -32,768 and 32,767. One frame fills one
256-word bank.

Verification of a segment
-------------------------

The top reads the window of each segment back from the partition and computes, with ``m[t] = |I[t]| + |Q[t]|``
(17 bits, from the 16-bit bank values):

.. list-table::
   :header-rows: 1

   * - result
     - definition
   * - peak ``P``, peak tap ``tp``
     - ``P`` is the largest ``m[t]``, ``tp`` the smallest tap that has it
   * - first path ``fp``
     - the smallest tap ``t <= tp`` with ``16 * m[t] >= F * P``, where ``F`` is ``TEST_CFG.fp_frac``
   * - early count ``E``
     - the number of taps ``t < fp`` with ``64 * m[t] >= R * P``, where ``R`` is ``TEST_CFG.early_frac``
   * - early test
     - passes when ``E <= TEST_CFG.early_max``
   * - first-path amplitude ``A``
     - ``m[fp]``
   * - first-path value
     - ``I[fp]`` and ``Q[fp]``

A segment is accepted when its early test passes. The number of accepted segments of a frame, 0 to 4, is reported
in the antenna's status register.

Verdict of a frame
------------------

After segment 3 of antenna N, with the four segments' results indexed by ``s``:

.. list-table::
   :header-rows: 1

   * - test
     - passes when
   * - delay
     - ``max(fp) - min(fp) <= 1``
   * - amplitude
     - ``8 * max(A) <= TEST_CFG.amp_ratio * min(A)``
   * - coherence
     - ``16 * (|sum I_fp| + |sum Q_fp|) >= TEST_CFG.coh * sum(|I_fp| + |Q_fp|)``, the sums over the four segments
       of each segment's own first-path value
   * - early
     - every segment is accepted

The verdict is 1 (accept) when all four tests pass, and 0 otherwise. The reported first path is ``min(fp)``. The
phase is ``cordic(sum I_fp, sum Q_fp)`` with the same 18-bit sums, computed exactly as follows, with integer
arithmetic on at least 21 bits:

.. code-block:: text

   if x < 0:  x, y, z = -x, -y, 32768   else:  z = 0
   for i in 0..13:
       if y >= 0:  x, y, z = x + (y >>> i), y - (x >>> i), z + T[i]
       else:       x, y, z = x - (y >>> i), y + (x >>> i), z - T[i]
   phase = z mod 65536
   T = 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1

``T[i]`` is ``round(atan(2^-i) * 65536 / (2 pi))``. Both updates of one step use the values from before the
step.

Accepted-segment sum
--------------------

After each verdict of antenna N, whatever its value, the top sums the accepted segments' windows tap by tap,
in 18 bits, and writes ``{sat16((sum_I + 2) >>> 2), sat16((sum_Q + 2) >>> 2)}`` into its own bank ``f % 2`` at
address ``N * 64 + t``, where ``f`` is the frame number. A frame with no accepted segment writes zeros. An antenna
that gives no verdict for a frame leaves its 64 words of that bank as they were.

Every antenna has its own sum, which starts in the cycle after the verdict unless the antenna's sum of the frame
before still runs. For every accepted ``SEG_CFG`` value and beats at 62.4 Mbeat/s or less, each sum has read its
partition bank before a later frame writes it and is complete before the next verdict of its antenna, also when
frames are aborted, since an aborted frame leaves the partition's bank choice. A verdict that finds the previous one
still waiting replaces it.

Ports of ``stsv_top``
---------------------

All ports but the clocks, resets and ``rxN_*`` are timed on ``core_clk``, except ``s_axi_*`` on ``axi_aclk``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1
     - core clock, 140 MHz, and its reset (asynchronous assert, active low)
   * - ``axi_aclk``, ``axi_aresetn``
     - in
     - 1
     - AXI4-Lite clock, ``core_clk`` divided by two with rising edges aligned, and its reset
   * - ``rxN_clk``, ``rxN_rst_n``
     - in
     - 1
     - sample clock of front end N (62.4 MHz, asynchronous to core) and its reset. The four come from one
       synthesizer, so they have one frequency and unrelated phases. A sample clock may stand still while its
       reset is held low. That antenna then never arms, and the others work on
   * - ``rxN_valid``, ``rxN_sof``, ``rxN_beat``
     - in
     - 1, 1, 96
     - a beat in each ``rxN_clk`` cycle with ``rxN_valid`` high. ``rxN_sof`` marks beat 0 of a frame. No ready
   * - ``preN_valid``
     - in
     - 1
     - preamble timing of antenna N, one cycle
   * - ``preN_frame``, ``preN_start``, ``preN_offset``
     - in
     - 4, 18, 3
     - frame number, STS start beat ``S``, chip offset ``c``
   * - ``pol_valid``, ``pol_ready``
     - in, out
     - 1
     - polarity word handshake, a word moves at a rising edge with both high. ``pol_ready`` is a register output
   * - ``pol_first``, ``pol_frame``, ``pol_data``
     - in
     - 1, 4, 32
     - first word of a frame, its frame number (read with ``pol_first`` only), the word
   * - ``rngN_valid``
     - out
     - 1
     - one cycle, a verdict of antenna N
   * - ``rngN_frame``, ``rngN_index``, ``rngN_phase``, ``rngN_verdict``
     - out
     - 4, 6, 16, 1
     - frame number, first path ``min(fp)``, phase, verdict. Held until the next verdict
   * - ``s_axi_*``
     - 
     - 
     - AXI4-Lite slave, 12-bit address, 32-bit data (``awaddr``, ``awprot``, ``awvalid``, ``awready``, ``wdata``,
       ``wstrb``, ``wvalid``, ``wready``, ``bresp``, ``bvalid``, ``bready``, ``araddr``, ``arprot``, ``arvalid``,
       ``arready``, ``rdata``, ``rresp``, ``rvalid``, ``rready``)
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - scan shift enable, test mode (clock gates open, reset synchronizers bypassed). Both 0 in function
   * - ``scan_in``, ``scan_out``
     - in, out
     - 23
     - chains: ``5N + k`` is chain ``k`` of partition N (0 to 3 on ``core_clk``, 4 on ``rxN_clk``), 20 and 21 the
       top's ``core_clk`` chains, 22 its ``axi_aclk`` chain

Ports of ``stsv_corr``
----------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1
     - core clock and its reset, synchronized for deassertion inside the partition
   * - ``smp_clk``, ``smp_rst_n``, ``smp_valid``, ``smp_sof``, ``smp_beat``
     - in
     - 1, 1, 1, 1, 96
     - the front end's sample interface, as ``rxN_*`` at the top. Inputs are captured on the falling edge of
       ``smp_clk``
   * - ``pre_valid``, ``pre_frame``, ``pre_start``, ``pre_offset``
     - in
     - 1, 4, 18, 3
     - preamble timing
   * - ``pol_valid``, ``pol_first``, ``pol_frame``, ``pol_data``
     - in
     - 1, 1, 4, 32
     - polarity words from the broadcast, no handshake: a word is taken in every cycle with ``pol_valid`` high
   * - ``pol_ready``
     - out
     - 1
     - register output. While it is high the partition can take 4 more words than it has been sent
   * - ``rd_req``, ``rd_bank``, ``rd_addr``
     - in
     - 1, 1, 8
     - bank read request, one per cycle with ``rd_req`` high
   * - ``rd_valid``, ``rd_data``
     - out
     - 1, 32
     - read data, in the order of the requests
   * - ``seg_done``, ``seg_abort``
     - out
     - 1
     - one cycle: a segment's window is in its bank, or the frame has ended early
   * - ``seg_index``, ``seg_bank``, ``seg_frame``
     - out
     - 2, 1, 4
     - segment, bank and frame number of that event
   * - ``stat_armed``, ``stat_frame``
     - out
     - 1, 4
     - the partition is armed for frame ``stat_frame``
   * - ``stat_lost``, ``stat_aborts``, ``stat_missed``
     - out
     - 16, 8, 8
     - saturating counts of beats lost to a full FIFO, frames ended early, and preamble timings refused
   * - ``cfg_words``, ``cfg_gap``, ``cfg_shift``
     - in
     - 7, 8, 2
     - ``SEG_CFG`` fields, taken when the partition arms
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 5, 5
     - chains 0 to 3 on ``core_clk``, 4 on ``smp_clk``

Partition operation
-------------------

**Beats.** Each beat with ``smp_valid`` is written into an 8-entry asynchronous FIFO together with ``smp_sof`` and a
loss flag. A beat that finds the FIFO full is dropped and counted in ``stat_lost``, and the next beat that is stored
carries the loss flag. The core side reads at most one beat every two cycles, which is 70 Mbeat/s. ``stat_lost`` is
cleared by either reset.

**Counting.** The core side counts beats from the last ``sof`` it read, the ``sof`` beat included. A ``sof`` while
the partition is armed ends that frame early (abort), starts a new count and lets the partition arm again.

**Arming.** ``pre_valid`` arms the partition for frame ``pre_frame`` when all of these hold: the partition is not
armed, a ``sof`` has been read since its last reset (of either domain), lost beat or abort, and ``pre_start`` is
greater than the number of beats read since that ``sof``. Otherwise the timing is refused and counted in ``stat_missed``. The first frame
after a core reset uses bank 0. The bank changes only when a frame completes (see Ending early), so a frame armed
after an aborted one uses the aborted frame's bank. The frame keeps the ``cfg_words``, ``cfg_gap`` and ``cfg_shift``
that it armed with, the shift until its last writeback ends.

**Skew between antennas.** A partition can hold polarity for 128 pulses beyond the one it is correlating, so a
frame's STS must reach every antenna within 64 beats of the first one. Sample clocks of different frequency would
let that skew grow over a frame until one FIFO overflows and its frame is aborted.

**Polarity.** An armed partition takes the word with ``pol_first`` high and ``pol_frame`` equal to its own frame
number as word 0 of the frame, and every later word with ``pol_valid`` high as the next word. Words before that
first one are discarded. An unarmed partition discards every word. At most 8 words are held. Words after the
frame's last one are taken while the partition is still armed, so the broadcast must stop at the frame's end.
``pol_ready`` is 0 while the partition is unarmed or in reset. It is 1 while at most 3 words are held, except that
once the frame's first two words have arrived it stays 0 until 48 pulses of the frame have been correlated. That
rise tells the broadcast that every antenna within the skew limit has armed.

**Correlation.** From beat ``S`` on, pulses are correlated as defined above. A pulse whose polarity word has not
arrived waits, and beats then collect in the FIFO. After a segment's last pulse and its 8-beat tail, the 64 taps are
written to the bank in tap order, one per cycle, and ``seg_done`` follows the last write with the segment's index,
bank and frame. After segment 3 the partition disarms.

**Ending early.** An armed partition aborts its frame as soon as a lost beat is known on the core side (it does not
wait to read the flagged beat, since a partition stalled for polarity never would), on a ``sof``, when its FIFO has
been empty for 64 consecutive cycles, and when ``smp_rst_n`` is asserted. The empty-FIFO count runs from arming until
the last tail beat of segment 3 has been read, which is also when ``stat_armed`` falls. An abort during a writeback
stops the writes and gives no ``seg_done`` for that segment, unless the writeback is segment 3's of a complete frame
(see below). ``seg_index`` of an abort names the segment in progress,
or in a gap the next one. A ``sof`` that comes in place of the last tail beat of segment ``s`` names ``s``, since
that window is not complete. The taps are cleared in the cycle after the abort, so a frame armed by the same ``sof``
may start its STS at any later beat. During a complete frame's segment 3 writeback the writeback itself clears
them, and pulses of a new frame wait for its end. Words that a cut writeback had already written keep their new values, so
after such an abort the bank holds new words from tap 0 up to some tap and old words above it. A lost beat or a
reset that is seen in the cycle right after the last tail beat of segment 3 is read still aborts the frame, and its
``seg_index`` is then 0, since the segment count has wrapped. Otherwise the frame is complete at the end of that
cycle, and no later cause aborts it. A frame that arms during the complete frame's segment 3 writeback (about 70
cycles) and is aborted in that time leaves the writeback running, and its ``seg_abort`` comes after the complete
frame's last ``seg_done``. An aborted partition raises ``seg_abort`` once with the
frame number, disarms, discards the rest of the frame's beats and polarity, and needs a new ``sof`` before it can
arm again. The top gives no verdict for an aborted frame.

**Reading.** The top may have at most 8 reads outstanding. A read is answered with ``rd_valid`` 4 cycles after its
request when nothing blocks it. A read of the bank that a writeback is using waits until that writeback ends and then
returns the words as written. Answers keep the order of the requests, so a read of the other bank waits only behind
an earlier read that waits.

Top operation
-------------

**Polarity broadcast.** The broadcast is idle or running.

- Idle: a word without ``pol_first`` is discarded. A word with ``pol_first`` is held in the broadcast's two-word
  input queue, with the word after it, and no further word is taken until a run removes them.
- The first partition to arm (``stat_armed``) sets the frame ``F`` and starts the run. Every partition armed for
  ``F`` takes part, and one that arms for ``F`` later joins while the join window is open.
- Before the run has found its first word, a held first word of an older frame (``F - pol_frame`` modulo 16 from 1
  to 8) is discarded, one of a newer frame is held, and one of frame ``F`` starts the frame's words. A word without
  ``pol_first`` that comes before it is discarded.
- Join window: the frame's first two words stay in the broadcast's two-word queue, and each partition taking part
  gets both as soon as it is armed. The window closes when a partition that holds both raises ``pol_ready`` again,
  which it does once 48 pulses of the frame are correlated. With every preamble timing at least 24 beats before its
  antenna's ``S`` and every STS within 64 beats of the first, each antenna arms before that. A partition that arms
  for ``F`` after the window gets no words of ``F``, starves and aborts.
- Running: each partition taking part and still armed for ``F`` gets the next word whenever its own ``pol_ready``
  is 1, and a word leaves the queue when every one of them has it, so the earliest antenna runs at most two words
  ahead of the latest. A partition that aborts, or aborts and arms again for another frame, neither holds the others
  back nor gets further words of ``F``. A word with ``pol_first`` inside a run is taken as an ordinary word of the
  running frame. The run ends when the last of ``4 * L / 32`` words leaves the queue, and the broadcast is idle again.
- The broadcast returns to idle as soon as no partition is still armed for ``F``. Words of ``F`` still in the queue
  are then handled as in idle. ``F``'s first word, still at the head while the join window is open, is held with the
  word after it, and a later word of ``F`` is discarded. A first word that reaches the broadcast in idle is held in
  the same way. A held word is discarded as an older frame once a frame 1 to 8 numbers after it arms, starts the run
  of its own frame if that arms again, and leaves a frame 9 to 15 numbers after it without words. A partition still
  armed for another frame when the broadcast returns to idle starts the next run then.

``ARM_CFG.wait`` has no effect on the broadcast, so no value of it can starve an armed antenna.

No polarity word is lost or repeated between the port and an armed partition.

**Verification.** Each antenna's verifier reads the window of a segment after its ``seg_done``, from the bank that
``seg_done`` named, and drops the frame on ``seg_abort`` or when a segment index comes out of order. Segment 0 always
opens a new frame, and its ``seg_frame`` names the frame. A segment that completes while another one of the same
antenna is still waiting for the verifier also drops the frame. After segment 3
it raises ``rngN_valid`` with the verdict. The verdict must come within 360 cycles of the ``rxN_clk`` edge that takes
the beat of the frame's last pulse.

Registers
---------

Addresses are byte addresses on the 12-bit AXI4-Lite port. Every access is a whole 32-bit word, ``wstrb`` is
ignored, and ``awprot`` and ``arprot`` are not used. Address bits [1:0] are ignored. Reserved bits read 0.

``s_axi_rvalid`` of a register read, and ``s_axi_bvalid`` of a write, go high at the second rising edge of
``axi_aclk`` after the edge that accepts the transaction. ``s_axi_rvalid`` of a bank read goes high at the fourth
edge, and one edge later for every two core cycles, or part of two, in which the read waits for the bank (see Where
requests meet). A write takes effect at the third rising edge of ``core_clk`` after the ``axi_aclk`` edge that
accepts it.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - fields (reset value)
   * - 0x000
     - ``ID``
     - RO
     - 0x53545356
   * - 0x004
     - ``SEG_CFG``
     - RW
     - ``[6:0]`` words (0), ``[15:8]`` gap (64), ``[17:16]`` shift (2). A write with a gap below 40, or of words 1
       with a gap below 104, is refused
   * - 0x008
     - ``TEST_CFG``
     - RW
     - ``[3:0]`` fp_frac (8), ``[9:4]`` early_frac (16), ``[13:10]`` early_max (2), ``[21:14]`` amp_ratio (16),
       ``[26:22]`` coh (12). A frame verified while ``TEST_CFG`` changes may be judged with old and new fields
       mixed
   * - 0x00C
     - ``ARM_CFG``
     - RW
     - ``[11:0]`` wait (256), read and written but without effect
   * - 0x010
     - ``EVENT``
     - RW1C
     - bit N is set when antenna N gives a verdict, cleared by writing 1
   * - 0x014
     - ``STATUS``
     - RO
     - ``[3:0]`` armed partitions (0), ``[7:4]`` partitions taking part in the current run (0), ``[9:8]`` broadcast
       state, 0 idle and 2 running (0), ``[15:12]`` frame ``F`` (0)
   * - 0x020 + 4N
     - ``ANT_STAT``
     - RO
     - ``[3:0]`` frame of the last verdict (0), ``[4]`` verdict (0), ``[7:5]`` accepted segments (0), ``[13:8]``
       first path (0), ``[31:16]`` phase (0)
   * - 0x030 + 4N
     - ``ANT_COUNT``
     - RO
     - ``[7:0]`` verdicts given (modulo 256), ``[15:8]`` frames aborted and ``[23:16]`` timings refused (both
       saturating at 255)
   * - 0x040 + 4N
     - ``ANT_LOST``
     - RO
     - ``[15:0]`` beats lost (``stat_lost``)
   * - 0x800 to 0xBFC
     - ``BANK0``
     - RO
     - top bank 0, word ``(address - 0x800) / 4``
   * - 0xC00 to 0xFFC
     - ``BANK1``
     - RO
     - top bank 1

A read of an unmapped address returns 0 with ``SLVERR``. A write to a read-only or unmapped address changes nothing
and returns ``SLVERR``, and so does a refused ``SEG_CFG`` write, which leaves every field as it was. Changing
``SEG_CFG`` while any partition is armed is not allowed, and its effect is undefined. A change once ``STATUS[3:0]``
shows no partition armed acts on later frames only, since each frame keeps the shift it armed with until its last
writeback ends.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - partition read and writeback on one bank
     - the read waits until the writeback of that segment ends and returns the new words, and later reads wait
       behind it
   * - AXI read of antenna N's area of a top bank and N's sum writing it
     - a read that reaches the bank in or before the cycle of N's verdict returns the old word. A later read waits
       until the sum for that antenna ends and returns the new word. A read of another antenna's area waits only in
       the cycles in which a sum word is written to that bank
   * - AXI write and read in the same cycle
     - the slave serves one transaction at a time, the write first, so the read returns the new value
   * - verdict and ``EVENT`` clear in the same cycle
     - the bit stays set, the verdict is not lost. A clear removes only verdicts raised before the cycle in which it
       takes effect (see Registers)
   * - AXI read of ``ANT_STAT`` in the verdict's cycle
     - either the whole old or the whole new value, never a mix
   * - two antennas' sums
     - run at the same time, each on its own partition's read port. They share one write port into the top banks,
       granted round robin, so the order of their writes is free and has no effect on the words
   * - a sum and the next frame of its antenna to arm
     - the next frame writes the other partition bank, and so does every frame armed after an aborted one, until a
       frame completes. The sum's bank is not written while the sum reads it
   * - ``SEG_CFG`` write and a segment 3 writeback after ``STATUS[3:0]`` has fallen
     - the writeback keeps the shift that its frame armed with

Resets
------

.. list-table::
   :header-rows: 1

   * - reset asserted alone
     - outcome
   * - ``core_rst_n``
     - every core register of both levels returns to its reset value and the configuration to its defaults. Frames in
       progress end with no verdict, and polarity words that the block has already taken are discarded. The beat
       FIFOs are cleared and take no beat. ``pol_ready`` is 0. The reset reaches the AXI port at the first rising
       edge of ``axi_aclk`` that comes two or more ``core_clk`` edges after the edge that first sees the pin low,
       and no transaction is accepted after that edge. A transaction
       accepted at or before that edge and not answered before it completes with ``SLVERR`` and data 0. One
       answered earlier completes as without the reset, and a register read then returns the value held before
       the pin fell
   * - ``axi_aresetn``
     - the AXI port is idle: no ready and no response, and a transaction in progress is dropped. The core and
       the configuration go on unchanged. Pending ``EVENT`` bits are kept
   * - ``rxN_rst_n``
     - the FIFO of partition N is cleared and takes no beat. A frame in progress on antenna N ends with no verdict
       (``seg_abort``). A frame that is complete (see Ending early) keeps its verdict. The other antennas go on
       unchanged. The bank choice is in the core domain and is not reset, so the next frame writes the aborted
       frame's bank, as after any abort

After any reset ends, the first accesses are as follows. On ``core_clk`` and ``axi_aclk``, cycle 1 is the cycle
whose inputs are sampled at the first rising edge that sees the reset pin high (for the AXI port, both pins). A
beat in cycles 1 and 2 of ``rxN_clk`` is dropped without being counted, and beats from cycle 4 on are taken.
Preamble timing, polarity words and reads in core cycles 1 and 2 after ``core_rst_n`` are ignored, ``pol_ready``
stays 0 in them, and all three are taken from cycle 4 on. The AXI port accepts nothing in ``axi_aclk`` cycles 1 and
2 after the later of the two resets ends, and accepts a transaction from cycle 4 on. What happens in cycle 3 is left
to the implementation, and no test depends on it. Cycle 1 of ``rxN_clk`` is the cycle whose beat is driven at the
edge that first sees the reset pin high.

No reset clears the SRAM banks of either level. Their words keep whatever they held, and the testbench treats
them as unknown after a core reset.

Between the core and the AXI registers every event is a level held for at least two core cycles or a toggle
compared with its previous value. Both ends of each such pair are cleared at the same ``core_clk`` edge when either
reset is asserted, since one synchronizer on ``core_clk`` gives both ends a synchronous clear, and an event that the
core holds for the AXI side is kept across an AXI reset. When both resets are asserted together the pair is cleared
at the first edge, so the clocks need not run during a power-on reset.
