Hatfield-STSV test plan
=======================

The top-level testbench (``tb/stsv_tb.sv``, top module ``stsv_tb``) drives ``stsv_top`` through its ports only and
checks everything it can see there. Each run reads one case file, ``tests/cases/<run>.hex``, builds the beats and the
polarity words of every frame from the stimulus rules of the verification page, and compares the verdicts, the
registers and the top banks with the results that the reference model wrote into the case. The bench was written
from the interface page without reading the RTL.

Operation
---------

Frames run one after the other. For each frame the bench starts the four front ends (antenna ``a`` follows antenna
0 by its skew in ``rxN_clk`` cycles), gives each antenna its preamble timing after the beat named in the case, and
lets the polarity generator run ahead, so the first word of a frame is normally offered long before that frame's
timing. It then waits for the verdicts and for the accepted-segment sums, and reads ``EVENT``, ``ANT_STAT``,
``ANT_COUNT``, ``ANT_LOST``, ``STATUS`` and every known word of the frame's top bank over AXI4-Lite.

A case can mark a frame to follow the one before it. The frame before then ends at its last tail beat, the next
``sof`` comes in the following ``rxN_clk`` cycle, and the bench takes the verdicts of the first frame while it sends
the second. Frames that follow one another are checked after the last of them, and the last two each against its own
top bank. A case can also pace a frame's polarity by one antenna: every word after the first is held until that
antenna sends the beat of the word's first pulse, so that its partition runs out of words and gets each one around
the cycle in which it needs it.

While frames follow one another, the sum of a frame is overwritten by that of the frame two later, so the
readback after the last frame cannot show a sum that was left out. The bench therefore polls the top banks while
such frames run, one word at a time from each area whose next sum it has not seen yet, at a tap where that sum
differs from the words before it and from the sum after it. Each area must show the sums of its frames in verdict
order. A read that returns a later frame's sum first fails, and so does one that returns neither the expected sum
nor the words before it. After the frames every sum of an area but the last must have been seen, and the readback
checks the last one in full.

A frame can carry its own ``SEG_CFG``. The bench writes it before that frame, while no partition is armed, and
reads it back. A frame that follows another keeps the value of the one before, since the register must not change
while a partition is armed.

A case can also cut a frame right after the last tail beat of its segment 0 and start the next frame at once. From
the edge that stores that tail beat, antenna ``a`` sends ten beats at eight per ``a + 1`` core cycles, far faster
than a partition reads, so that its FIFO overflows about ``a + 1`` core cycles after it has stored the tail beat.
Four ``rxN_clk`` cycles without beats follow, in which the partition reads what its FIFO still holds, and then the
``sof`` of the next frame. The cut frame must give no verdict and count as aborted, and ``ANT_LOST`` must have grown
by 1 to 10 when the next frame has been checked. Like the burst of the ``loss`` run, these beats are faster than any
front end and serve only to lose a beat at a chosen time.

A case can also end a frame by the ``sof`` of the next one after a given number of beats, and name antennas whose
sums are read back in full while frames follow one another. Each such sum is read from 270 core cycles after its
verdict, taps 0 to 39 in groups of eight, since taps 40 to 63 are 0 and a whole area takes about 770 cycles over
AXI, more than a sum has after an aborted frame. A word that differs from the model fails, and so does a read
answered after the verdict of the frame two later, which overwrites the area.

``core_clk`` runs at the period that sign-off passes (``+period_ns``, 7.14 ns) and ``axi_aclk`` is made from it by
division by two with aligned rising edges. The sample clocks run at 16.02 ns, each with its own phase and a period
offset of +0.02 %, -0.01 %, +0.04 % and -0.03 % so that they drift against each other and against the core. A case
that gives an ``rxN_clk`` period (the rate case) gets exactly that period on all four clocks.

The offsets are kept small because all four sample clocks come from one synthesizer. The interface page does not
bound the frequency difference between them, and the design has a limit: with offsets of +0.25 % on antenna 2 and
-0.35 % on antenna 3 (0.6 % apart), antenna 3 loses one beat late in each full-size workload frame and gives no
verdict, while at 0.3 % apart every frame passes.

The bench computes ``ANT_COUNT`` itself from what it drove. A timing is refused when no ``sof`` reached the
partition since its last reset, and a taken timing without a verdict counts as an aborted frame. Counts, ``EVENT``
and ``ANT_LOST`` are taken as 0 after the power-on reset.

Timing that the interface leaves open is given to the bench as a window, and inside a window either the old or the
new value passes:

.. list-table::
   :header-rows: 1

   * - quantity
     - window
   * - ``rngN_valid`` to ``EVENT``, ``ANT_STAT`` and ``ANT_COUNT``
     - 16 core cycles
   * - ``rngN_valid`` to the readback of the frame's top bank
     - 2,048 core cycles
   * - longest wait for a verdict after the last pulse
     - 1,500 core cycles (the deadline check itself is 360)

Reads of a top bank while a sum runs need no window, because the interface page states their outcome by the cycle
of the verdict. A read of antenna N's area taken after the cycle in which ``rngN_valid`` is high (its ``arvalid`` and
``arready`` meet at a later edge) reaches the bank after that cycle, so it must return N's new word. A read answered
before that cycle must return the old word. The page does not give the cycles from the handshake to the bank, so a
read taken up to that cycle and answered after it may return either word. Reads of an area whose sum does not run
must return the words that the bench expects there.

The verdict latency is counted in ``core_clk`` rising edges from the falling ``rxN_clk`` edge that captures the
beat of the frame's last pulse to the edge that raises ``rngN_valid``. Every run prints the worst one as
``FIGURE verdict_latency_cycles`` and fails when a verdict comes later than 360 cycles.

Runs
----

Review findings are those of the design review (R rows, and S rows for the second reading).

.. list-table::
   :header-rows: 1
   :widths: 10 30 40 20

   * - run
     - drives
     - checks
     - covers
   * - ``workload``
     - two full-size frames (4,096-pulse segments) on all four antennas at 62.4 Mbeat/s. In each frame one antenna
       starts its STS last and the others start about 30 beats earlier, so that they get polarity words in the
       cycles in which they use up a word (antenna 3 last in frame 0, antenna 0 in frame 1)
     - every verdict, index and phase, ``ANT_STAT``, the CIR words in the top bank, latency. Its activity is used
       for power
     - R10 (latency)
   * - ``rate``
     - all four ``rxN_clk`` at 14.28 ns, two core cycles, with a beat in every cycle, through whole full-size frames. Frame 0 follows
       a false start on every antenna (a ``sof``, a timing of frame 15 and 16 beats), and its STS starts at beat
       29, so its first pulses arrive soon after the aborted window has been cleared. Frame 1 has constant
       polarity with full-scale negative samples and four full-scale accepted segments. It follows frame 0 at
       once, with its STS at beat 28, and antenna 0 sends the last tail beat of frame 0, so the first pulses of
       frame 1 reach partition 0 while the last window of frame 0 is still being written back
     - no beat lost (``ANT_LOST`` unchanged), each false start counted as an aborted frame, verdicts, top-bank
       words, ``FIGURE beat_rate_mbeat_s``. A pulse taken into the taps during the writeback changes both windows
     - R8, R9
   * - ``offsets``
     - chip offsets 0 to 7 on every antenna (frames 0 to 7). In frames 8 and 9 every antenna has four paths of
       amplitude 40 at delays 0 to 3, with chip offsets four apart, so that every I and Q lane of the beat carries
       -32. Frame 10 then has a weak window on antenna 3, in the other partition bank
     - top-bank words tap by tap, verdicts, latency. A lane that used -32 as it is, or a first read of frame 10
       from the old bank, changes the words
     - R8, R10
   * - ``attacks``
     - early-tap, cicada-like, delay, amplitude and coherence failures, a clean frame, and an amplitude ratio at
       the limit. In that last frame ``8 * max(A)`` exceeds ``amp_ratio * min(A)`` by 1 to 768 on antennas 0 to 2,
       which fail, and falls short of it by 0 to 768 on antenna 3, which passes
     - verdict 0 or 1 as expected, index, phase, accepted count in ``ANT_STAT``
     -
   * - ``rx_resets``
     - ``rx2_rst_n`` alone, in four frames under one configuration. In frame 0 it comes in mid-frame, with beats
       carrying ``sof`` in cycles 1 and 2 after it and then a refused timing. In frame 2 it is pulsed during the
       preamble, before antenna 2's timing. After each, a second pulse ends three cycles before the next frame's
       ``sof``
     - no verdict from antenna 2 in frames 0 and 2, the other three unchanged and without a stall, the timings
       refused (``sof`` of cycles 1 and 2 dropped), ``ANT_LOST`` not counting them, frames 1 and 3 pass with their
       ``sof`` in cycle 4. The counters are checked as running totals over the four frames
     - R1, S5
   * - ``rst_core``
     - ``core_rst_n`` alone in mid-frame with reads in flight, after an odd number of AXI transfers. The polarity
       generator is not reset, goes on with the old frame and offers a word in the reset and in cycles 1 and 2.
       Preamble timing comes in core cycles 1, 2 and 4, and an ID read waits at the AXI port through the reset
     - no verdict in that frame, ``pol_ready`` 0 in reset and cycles 1 and 2, timing of cycles 1 and 2 ignored
       and of cycle 4 refused, the waiting read offered in AXI cycles 1 and 2 and answered OKAY later, AXI reads
       held off until cycle 3 and answered OKAY or SLVERR with 0, defaults read back, configuration written
       again, later frames pass
     - R1, R3, S6
   * - ``rst_axi``
     - ``axi_aresetn`` alone in mid-traffic in frame 1, with a transfer in flight, after an odd number of
       transfers and with the ``EVENT`` bits of frame 0 still set. An ``EVENT`` read is offered from cycle 1
     - verdicts unchanged, no ready in cycles 1 and 2, the ``EVENT`` read offered in cycles 1 and 2 returns the
       pending bits, no response to a dropped transfer
     - R7, S6
   * - ``silent``
     - an antenna without beats or timing, an antenna with beats but no timing, a frame whose polarity the
       generator leaves out. In frame 5 antenna 3 stops sending in the middle of segment 1, and in frame 6
       antenna 1 gets its preamble timing 40 beats after its ``S``. The gap is 57 beats, the only one with bit 4
       set
     - the other antennas pass, the top reads the bank that the partition names after a missed frame (frames 1
       and 2), the frame after the missing polarity passes (frames 3 and 4). Partition 3 aborts on its empty
       FIFO, counts one aborted frame, is no longer armed after the frame and holds no other antenna back. The
       late timing is refused and counted in ``ANT_COUNT``
     - R2, S2, S4
   * - ``polstall``
     - ``pol_valid`` held high whenever a word is available, large ``sof`` skews that stall partitions. Frame 2 is
       paced by antenna 1, whose STS comes first: its words arrive in the cycle in which the word before is used
       up or one cycle later, and at each segment start after the pulse is due. Frame 3 follows frame 2
       at once, with its STS 150 beats later than usual. Frames 4 to 8 then follow one another at once with
       two-word segments and a gap of 40 beats, and frames 9 to 13 with one-word segments and a gap of 104, the
       shortest settings that ``SEG_CFG`` takes. Their STS comes 28 beats after the ``sof``
     - exact verdicts and top-bank words, which fail if a word is lost or repeated or a pulse takes a stale sign.
       Frame 3 writes its windows while the sums of frame 2 still read theirs, so both frames' top-bank words
       fail if the two frames share a partition bank. Every sum of frames 4 to 13 must reach its top-bank area,
       equal to the model, before the sum of the frame two later (see Back to back frames below)
     - R4, C1, C2
   * - ``axi``
     - eight frames with random AXI reads and writes, with random ready delays. While a verdict is due, most
       accesses read ``ANT_STAT`` and ``EVENT`` of that antenna or clear its ``EVENT`` bit. In frames 0, 2, 4 and
       6 antennas 0 to 3 in turn have their area read right up to their verdict and right after it (see Reads
       around a verdict below). After the verdicts most accesses read the areas whose sums run. At each quiet
       point a write and a read offered in the same cycle, ``wstrb`` other than 0xF, ``awvalid`` and ``wvalid``
       in either order, and ``SEG_CFG`` values on both sides of each of its refusal rules (ten values after frame
       0, one refused value after each later frame)
     - one ``EVENT`` bit per verdict, ``ANT_STAT`` old or new and never a mix, bank words as the interface page
       gives them around a verdict. At least one sum must be read both before and after it. The read after a
       write in the same cycle returns the new value, SLVERR and data 0 for unmapped reads, SLVERR for writes to
       read-only or unmapped addresses and for refused ``SEG_CFG`` values, which must read back unchanged,
       reserved bits 0
     - R7, C4, C5
   * - ``loss``
     - the first polarity word of a frame held back so long that every FIFO overflows. Frame 2 is cut right after
       the last tail beat of its segment 0 (see Operation), and frame 3 follows with its STS at beat 13 and its
       timing after beat 4. After frame 3, antenna 3 sends beats without ``sof`` at 2.5 ns, 480 of them and then
       82,000 while ``ANT_LOST`` 3 is read
     - no verdict in frames 0 and 2, ``ANT_LOST`` grows on every antenna, frames 1 and 3 pass. The first pulses of
       frame 3 arrive about 45 core cycles after the loss, so a writeback of segment 0 that the loss failed to stop
       would still hold the partition, whose FIFO would then overflow. After ``n`` beats sent in a time that allows
       at most ``r`` reads of the FIFO, ``ANT_LOST`` 3 has grown by at least ``n - r - 8`` and at most ``n``, and it
       is above 255 after the first 480. It never falls, reaches 65,535 and stays there. The other antennas lose
       nothing
     - S1
   * - ``abort_bank``
     - 25 frames at two-word segments and a gap of 40, in rows: frame ``f``, then ``f + 1`` right after it, armed
       at its beat 36 and ended 8 beats later by the ``sof`` of ``f + 2``, then two more frames back to back. In four
       rows every antenna arms ``f + 1``; in one row only antenna 1 arms it and a 3-cycle ``rx1_rst_n`` pulse ends it
       at the same beat, followed by ``sof`` beats in sample cycles 1 and 2 after the reset and a timing that must be
       refused
     - every accepted-segment sum of one antenna per row read back over AXI while the frames run (taps 0 to 39,
       since taps 40 to 63 are 0) and compared word for word with the model, the other antennas by the usual polls,
       the last two frames of each row read back whole, no verdict for an aborted frame, and a verdict that is due
       across an aborted frame kept. A sum that takes words of a later frame fails, and so does one that is not
       read back by the verdict of the frame two later
     - C3, E3
   * - ``arm_silent``
     - one frame of four-word segments and a gap of 40. Antennas 0 to 2 get their ``sof`` 0, 14 and 27 beats apart
       and their three timings together in one core cycle, 29, 43 and 56 beats before their ``S``. Antenna 3 sends
       beats but gets no timing. ``pol_valid`` stays high whenever a word is available
     - verdicts, top-bank words and counts of antennas 0 to 2, and no verdict and nothing counted on antenna 3. The
       expected results follow the frame protocol of the integration notes rather than the model: an armed antenna
       that starves, aborts or loses a beat fails the run. So does the case itself when a timing reaches the block
       less than 24 beats before its ``S`` or the STS reaches the armed antennas more than 64 beats apart, since
       the block then owes no verdict
     - R2
   * - ``arm_skew``
     - three frames of four-word segments and a gap of 40, back to back. In frame 0 the STS reaches antennas 0 to 3
       21 beats apart through their ``sof`` (63 beats from first to last), and in frame 1 in the other order through
       ``S``. Every timing comes 30 beats before its antenna's ``S``, so the first antenna is some 33 beats into its
       STS when the last one arms. Frame 2 has the usual small skews. ``pol_valid`` stays high
     - every verdict and top-bank word of the three frames, with the protocol checks of ``arm_silent``. An antenna
       whose first words come too late for its ``S``, or that arms after the broadcast has moved past them, starves
       and fails the run
     - R2
   * - ``seg_cfg``
     - twelve frames, each on one antenna in turn and with its own ``SEG_CFG`` (words 2 to 6, gap 40 to 80, every
       shift unlike the one before). From 4 core cycles before the partition takes the frame's last tail beat the
       bench reads ``STATUS`` without a pause, and right after the first read that shows no partition armed it writes
       the next frame's ``SEG_CFG`` (frame 0's after the last frame). In our run that read came 12 or 13 cycles
       after the tail beat, so the write lands in the writeback of segment 3
     - verdict, index, phase, accepted count and top-bank sum of each frame as its own ``SEG_CFG`` gives them. Each
       frame is drawn so that segment 3 scaled with the next frame's shift changes its verdict or its sum, so a
       writeback that takes the new shift fails. The run also fails when ``STATUS`` never showed the antenna armed or
       the first clear read is taken more than 16 cycles after the tail beat, since the write could then miss the
       writeback
     - F1
   * - ``wb_abort``
     - 27 frames of two-word segments and a gap of 40, in pairs. Frame ``f`` completes on all four antennas, antenna
       0 sending its last tail beat, and ``f + 1`` follows in the next sample cycle. Only antenna 0 sends beats and a
       timing in ``f + 1``, at its beat 3 with ``S`` at 300, so its partition arms while segment 3 of ``f`` is still
       being written back. The ``sof`` of ``f + 2`` ends ``f + 1`` 20 to 29 beats after its own ``sof``, 47 to 67
       core cycles after the last tail beat of ``f``, in ten pairs. A 3-cycle ``rx0_rst_n`` pulse at beat 24 (56
       cycles) ends it in one pair, and in two more the ``sof`` comes after the writeback (70 and 74 cycles). Frame
       numbers go up by three, so the complete frames alternate between the top banks
     - verdict, index, phase and top-bank sum of every ``f``, antenna 0 included, no verdict for ``f + 1``, which
       counts as aborted. A complete frame that loses its verdict or part of its segment 3 window fails the run.
       Each end is noted in core cycles from the last tail beat of ``f``
     - E2
   * - ``finish_race``
     - 12 pairs of frames on all four antennas at 14.4 ns, two-word segments and a gap of 40. The last polarity word
       of ``f`` is held until every antenna is 3 beats past its first pulse, so that the partitions finish ``f`` with
       the ``sof`` of ``g`` already waiting in the FIFO. The timing of ``g`` comes 74 to 85 cycles after that word is
       handed over, one value per pair, so that in one pair it arms ``g`` on the old count two cycles after ``f``
       completes and ``g``'s own ``sof`` aborts it in the next cycle
     - every ``f`` gives its verdict, equal to the model, and ``g`` none. ``ANT_COUNT`` counts each timing of ``g``
       as either refused or aborted. A partition whose abort of ``g`` cuts the segment 3 tags of ``f`` fails the run
     - E2 (the cycles right after completion)

The last five runs came with the design's changes of rows C3, R2, F1 and E2, and each fails on the RTL of release 1.3
(run record r37). ``abort_bank`` fails there on the closed and kit-update RTL, where the sum of ``f`` is still running
at the verdict of ``f + 2`` and takes words of ``f + 2`` (21 errors, as in run record r35). In ``arm_silent`` and
``arm_skew`` armed antennas starve, lose beats and abort, so that ``arm_silent`` gives no verdict and ``arm_skew``
only those of its last frame. ``seg_cfg`` fails in all twelve frames, and in ``wb_abort`` antenna 0 loses the verdict
of ``f`` for every end 47 to 65 cycles after its last tail beat and for the reset (10 errors).

The readback in ``abort_bank`` has 36 to 42 cycles to spare: its last read is answered 994 to 1,001 cycles after
the verdict and the next verdict of that antenna comes 1,036 to 1,040 cycles after it (a probe of commit
``0d6d158``, run record r38). A slower sum that is still inside the specification's 783-cycle budget, or an AXI
port one cycle slower, would fail the run.

Every run also checks the port rules that hold at all times: a verdict only where one is expected and at most one per
antenna and frame, ``rngN_*`` held between verdicts, ``pol_ready`` 0 while ``core_rst_n`` is asserted, no AXI ready in
reset or in cycles 1 and 2 after it, AXI responses only for accepted transfers and held until taken. A ``core_rst_n``
alone is the exception: it reaches the AXI port through the link synchronizer, so a ready in its first two
``axi_aclk`` cycles is allowed, and a transaction that the reset overtakes may end with SLVERR and data 0. The AXI
master changes address, data and strobes to random values as soon as the slave has taken them, so a slave that samples
them later answers for the wrong address.

Not covered by the bench
------------------------

S3 is a timing check of the sample ports against the clock pin and R11 is a clock-tree check, so neither is a bench
item. ``$isunknown`` checks on ``pol_ready``, ``rngN_*`` and the AXI handshake are in the bench, but Verilator
simulates two states and cannot raise them. The four-state simulation after reset checks the control outputs for
unknowns (``pol_ready``, ``rngN_valid``, ``rngN_verdict``, the AXI handshake and five outputs of each partition).
It does not sample the data outputs ``rngN_frame``, ``rngN_index`` and ``rngN_phase``.

The interface page gives the outcome of a top-bank read during a sum by the cycle in which the read reaches the
bank, which the ports do not show, and the bench bounds that cycle only by the handshake and the response. A lock
of N's area that starts one cycle late therefore passes. With the lock taken from the start of the sum job alone,
and not from the verdict waiting in its slot, a copy of the RTL passes the ``axi`` run.

No run catches the mutants below, from sign-off's mutant checks of ``stsv_top`` on the frozen RTL (run r17) and on
the RTL of run r31, where the first three rows are survivors 7, 13 and 25. None of them changes an output of
``stsv_top`` under the inputs that the interface page allows. We tried survivors 13 and 25 in a copy of the
RTL, with the mutant in the one instance that sign-off names, against a copy of the bench that prints every output of
``stsv_top`` whenever it changes at a ``core_clk`` edge.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - mutant
     - why no run fails
   * - ``stsv_pol_bcast``: ``armed`` not reset
     - ``armed`` loads ``stat_armed`` of the partitions in every cycle, and those are cleared by the same
       ``core_rst_n`` at once. The register differs only until the first clock edge in reset, while everything
       that reads it is held in reset, and ``STATUS`` is only read out through the register file, which takes no
       command in that time.
   * - ``stsv_reset_sync``: ``first_stage`` of a partition's core reset stuck at 1 (``u_corr3``), so the
       partition leaves reset one core cycle before the top
     - The partition then runs one cycle while the top is still in reset, up to the second rising edge that sees
       ``core_rst_n`` high. Every valid and request that it takes in that cycle is 0. Preamble timing, polarity
       words and reads come from top registers that the top's own synchronizer releases only after that edge, and
       the beat FIFO's read side has its own synchronizer and reads as empty. Only the partition's accept flag
       rises early. It gates the preamble timing, but the top's timing register is still 0 at the one edge where
       the flag differs, so from the third edge on the partition holds the same state as with the RTL. With
       ``test_mode`` at 1 both synchronizers are bypassed. With the mutant in partition 3, its reset and accept
       flag rose 7.14 ns early after each ``core_rst_n``, and in all twelve runs every output of ``stsv_top``
       changed in the same cycles to the same values as with the RTL. Every run passed.
   * - ``stsv_verify``: the end condition of the final tests inverted for ``frame_bank`` (``u_verify1``)
     - ``frame_bank`` is then loaded in the cycles in which the tests are still running, and not in the one in
       which they end. The tests are always running in their first cycle, because both shift-and-add engines
       start in ``S_FINAL``, so ``frame_bank`` takes ``job_bank`` at least one cycle before the verdict.
       ``job_bank`` changes only when a job starts from idle. ``stsv_cir_acc`` reads ``frame_bank`` only in the
       cycle of the verdict, when both hold the same bank. With the mutant, ``frame_bank`` of antenna 1 changed
       28 cycles before it does in the RTL, the sum engine took the same partition bank at every verdict, and all
       twelve runs passed with the same outputs as the RTL.
   * - ``stsv_pol_buf``: entry 6 kept when a word is used up
     - The entry only matters when the buffer holds eight words as a word is used up. A partition's ``pol_ready``
       falls three cycles after the word that takes it past three, and the broadcast, which holds two words and
       then takes one every two cycles, gets at most three more words to it in that time. So a partition holds
       six words, or seven if it uses one up in those cycles. On the RTL of run r31 six was the largest count in
       every run, the paced frame of ``polstall`` included, which puts a word into the buffer in the cycle in which
       the one before is used up. The present broadcast sends each partition its words at that partition's own
       pace, and with a count probe in a copy of the RTL five is the largest count in all sixteen runs at commit
       ``c41ab5b``.

The partition's own mutant check draws its mutants in ``stsv_corr`` alone, and its bench is the partition
testbench. Counted with this bench as well (run r38), it caught all of them but the ones below, which only the
partition testbench sees, and the mutant of ``empty_count`` named at the end of this page, which neither bench can
see. Each of the ones below changes an output of ``stsv_corr`` that the top reads in no cycle in which it differs.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - mutant
     - why the top-level bench cannot see it
   * - ``stsv_corr_ctrl``: ``seg_frame`` not reset, or not loaded on an abort
     - The verifier reads ``seg_frame`` with ``seg_done``, in whose cycle it is loaded from the writeback, and with
       ``seg_abort`` only to match it against the frame it holds open. A frame is open only from a ``seg_done`` of
       that frame, which loaded the same number, so the held value names it whenever the match counts. With
       ``seg_frame`` not loaded on an abort, in a copy of the RTL, all sixteen runs pass at commit ``c41ab5b``.
   * - ``stsv_corr_ctrl``: bit 0 of ``abort_segment`` stuck at 0
     - The verifier drops the open frame on a ``seg_abort`` that names it, whatever the segment, and reads
       ``seg_index`` only with ``seg_done``. With the mutant in a copy of the RTL all sixteen runs pass at commit
       ``c41ab5b``.
   * - ``stsv_corr_ctrl``: ``seg_abort`` never raised
     - Every frame starts with segment 0, which the verifier takes as a new frame whatever it holds, and an
       aborted frame never completes segment 3. The verifier only spends longer on segments that lead to no
       verdict.
   * - ``stsv_corr_ctrl``: bit 1 of ``frame`` inverted when the partition disarms
     - The broadcast reads ``stat_frame`` only with ``stat_armed``, both registered in the same cycle, and the
       segment events take the frame from registers loaded before the partition disarms.
   * - ``stsv_pol_buf``: ``pol_ready`` not cleared when the frame ends or aborts
     - It stays high for one more cycle, in which the broadcast already sees the partition unarmed, since it
       registers ``stat_armed`` in the same cycle.

The ``loss`` run catches ``stsv_corr_ctrl``: ``abort`` ignored in ``tag3_last``, which only the partition testbench
saw before. The mutant lets the writeback of a segment run when the abort comes two cycles after the partition has
read the segment's last tail beat. A receive reset cannot abort in that cycle, because it empties the FIFO at once and
reaches the control two cycles later, so either the tail beat is not read or the abort comes a cycle later. A lost
beat can, and the cut of frame 2 aborts the frame of antenna 1 exactly then. The writeback that the mutant keeps
running still holds partition 1 when the first pulses of frame 3 arrive, its FIFO overflows and antenna 1 gives no
verdict for frame 3. In simulation of the RTL the cut aborts antennas 0, 2 and 3 one, four and five cycles after
that read, which is before the writeback, in the cycle that would start it and in its first cycle.

Back to back frames
-------------------

The ``polstall`` run has two rows of frames that follow one another at once. Frames 4 to 8 have two-word segments
and a gap of 40 beats, and the verdicts of one antenna come 924 to 938 core cycles apart. Frames 9 to 13 have
one-word segments and a gap of 104 beats, the setting of review row C1, and their verdicts come 1,070 to 1,083
cycles apart. In both rows every sum must appear in its area in verdict order and equal to the model, so a sum that
is left out, or that reads windows which the frame two later has already written into the partition bank, fails
the run. The run passes on the RTL with one sum engine per antenna, with 20 polls of the top banks in each row:

.. code-block:: text

   note 240985.710 ns: 20 polls of the top banks while frames followed one another
   frame 8 (number 8) done at 293307.630 ns, verdicts 1111, errors so far 0
   note 293307.630 ns: SEG_CFG 0x26801 from frame 9
   note 348456.990 ns: 20 polls of the top banks while frames followed one another
   frame 13 (number 13) done at 400778.910 ns, verdicts 1111, errors so far 0

Frames 4 to 8 failed on the earlier RTL, whose sum unit served the antennas one after the other from one slot per
antenna. A verdict that found its antenna's sum still queued replaced it, so sums were missing and some words held
no frame's sum (172 errors). With the expected sum of frame 11 on antenna 2 changed by one in a copy of the case,
the run fails at the first poll of that area (``top bank 1, antenna 2: tap 10 is 0x0001fffd, expected 0x0001fffc of
frame 11 or 0x00020006 before it``).

Reads around a verdict
----------------------

In frames 0, 2, 4 and 6 of the ``axi`` run, antennas 0 to 3 in turn have their area read while their verdict is
due. From 150 core cycles after the antenna's last pulse half the accesses read its area, at taps where the coming
sum changes the word. From 230 cycles on the reads follow one another without a pause, one every 16 cycles, up to
the first read that starts after the verdict. The verdict comes 265 to 267 cycles after the last pulse (run r32's bench runs), so one read
is taken shortly before it and one 1 to 8 cycles after it, and that one is answered about 275 cycles after the
verdict, when the sum ends. A sum counts as read both ways when its area returned an old word, taken at most 32
cycles before the verdict, and later a new word. Frame 0 has no known old words, so frames 2, 4 and 6 can meet the
rule, and all three do (here at commit ``c41ab5b``):

.. code-block:: text

   traffic: 6 ANT_STAT reads within 16 cycles of a verdict, 1 EVENT bits read while open, 450 reads of a bank being summed, 3 sums read within 32 cycles before their verdict, 3 of them also after

Odd frames keep the accesses to ``ANT_STAT`` and ``EVENT`` around their verdicts. The rule could not be met
before, since it was written for sums served one after the other (0 sums read both ways, 329 reads of a bank being
summed). In copies of the RTL, the run fails when the lock of an area is removed (``bank 0 word 152 is 0x00020001,
expected the new 0x000d0003, taken 2 cycles after the verdict``) and when ``SEG_CFG`` takes one-word segments with a
gap of 103 (``write 0x00016701 to 0x004: resp 0, expected SLVERR``).

Running
-------

``make bench`` builds the bench into ``build/bench/`` and runs all seventeen runs of ``BENCH_TESTS`` in
``tb/bench.mk``, and ``make bench-one TEST=name`` runs one. Each run writes ``build/bench/<run>.log``. Sign-off's
bench takes twelve runs at most. The bench plusargs of ``designs/stsv_top.json`` hold every run of ``BENCH_TESTS``
but ``rst_axi``, ``arm_silent``, ``arm_skew``, ``seg_cfg`` and ``wb_abort``, which run as an extra bench of
``stsv_top`` in ``signoff/stsv_top.toml``. Sign-off counts an extra bench for its coverage and mutant checks but not
at a release. The partition's sign-off takes the partition testbench as its bench instead, as described under
Partition testbench. ``make ci`` runs all seventeen too, with the partition and link benches. On the build machine
the sixteen runs took 15.5 s together at commit ``c41ab5b`` (the first twelve 12.8 s), none more than 1.8 s, after a
Verilator build of just under two minutes. Sign-off's bench check builds and runs its
own copy.

Link reset bench
----------------

The link reset bench (``tb/stsv_link_tb.sv``, top module ``stsv_link_tb``) checks the AXI command pair of
``stsv_top`` when its two ends see their link reset at different times. It forces one of the two link-reset nets,
``link_core_rst_n`` and ``link_axi_rst_n``, to follow the other by a delay ``D`` of 0, 150 ps, 250 ps or 1 ns, each
non-zero delay in both orders, with the reset pin asserted 0.1, 0.2 and 0.6 ns before a ``core_clk`` edge: 21
repeats in all. A repeat fails when the two nets did not fall ``D`` apart, since it would then not test what it
names. Before the repeats the bench pulls each net low for a moment to find whether one drives the other, because
forcing the driving net to a delayed copy of the other would loop.

Each repeat runs a short frame on antenna 0 up to its verdict and then has two cases:

- ``axi_aresetn`` alone, with the ``EVENT`` bit of that verdict pending and an ``EVENT`` clear as the last command
  before it. ``EVENT`` must read back 0x1 with OKAY afterwards, so a pair that runs the clear again fails.
- ``core_rst_n`` alone while a read of antenna 0's area of the top bank waits behind that frame's sum. The read must
  be answered exactly once, with SLVERR and data 0, and the next ID read with OKAY.

After the repeats come 24 ``core_rst_n`` pulses, each 0 to 2 cycles after a write or a read is taken, at each non-zero
delay in both orders, over a stream of writes and reads whose answers are known (an ``ARM_CFG`` write, a write to
``ID``, an ``ID`` read and an unmapped read). Every accepted transfer must get exactly one response and none may come
unasked. In our run at commit ``c41ab5b`` the pulses overtook 12 writes and 12 reads among 71 transfers. Both nets are
the link synchronizer's output there, which changes at a ``core_clk`` edge, so no delay up to 1 ns puts an edge
between the two (``FIGURE link_edges_between 0``).

The last 18 runs model a reset that lands just inside the setup window of an edge and reaches the loads of one net
up to 200 ps apart, so that some flops take the net's value from before the fall and the rest its value after it.
RTL gives every reader one value, so the bench lets the edge pass with the fall seen everywhere and then writes into
the late group what it would have taken, from values sampled at the fall. Each case runs with either group late and
with the reset 0.05, 0.1 and 0.15 ns before the edge, and fails when the bench is not at the edge that it names:

- ``axi_aresetn`` alone at the edge that would take a ``TEST_CFG`` write, with an ``EVENT`` clear as the last
  command and bit 0 set again by a verdict. ``cmd_toggle`` and ``sent`` or the command fields are late. ``EVENT``
  must read 0x1 and ``TEST_CFG`` keep its value.
- ``core_rst_n`` alone at the edge that takes ``host_valid`` for a bank read, with an ``ID`` read's answer in
  ``rsp_data``. ``done_toggle`` and ``bank_wait`` or ``rsp_error`` and ``rsp_data`` are late. The read must end
  with ``SLVERR`` and 0 or ``OKAY`` with the bank word.
- ``core_rst_n`` alone at the edge that answers a ``TEST_CFG`` read, with every field of the register inverted from
  its reset value. Either half of ``rsp_data`` is late. The read must end with ``SLVERR`` and 0 or ``OKAY`` with
  exactly the old or the reset value.

The phase changes nothing in a simulation without delays, since the bench imposes the split, and only the named
flops are split, not the other loads of the same nets. Case 2 lands between two ``axi_aclk`` edges in every run,
which the bench checks, because a split on an ``axi_aclk`` edge is cleared before the AXI side can act on it even
without the mend.

The bench reaches inside ``dut``, which sign-off's benches may not do, so it is not a sign-off bench. It runs in
Icarus, which follows a forced internal net where Verilator does not. ``make link-bench`` builds it into
``build/link_bench/`` and runs it in about 34 s, and ``make ci`` runs it with the other two benches. On the RTL of
release 1.3 the skew repeats fail 16 checks (run record r37): in 12 repeats ``axi_aresetn`` alone clears the pending
``EVENT`` bit, and in 4 the overtaken read is answered OKAY. On commit ``af968e5`` the split runs fail 12 checks (run
record r38): ``EVENT`` reads 0x0 after the first case, the bank read ends ``OKAY`` with the ``ID`` value, and the
``TEST_CFG`` read ends ``OKAY`` with 0x0304f6f7 or 0x04fb0908.

Partition testbench
-------------------

The partition testbench (``tb/stsv_corr_tb.sv``, top module ``stsv_corr_tb``) drives one ``stsv_corr`` as ``dut``
and checks every output of the partition at its own ports. The top-level bench sees a partition only through the
verdicts, so a fault that moves ``seg_index``, a counter or the order of the read answers without changing a verdict
is found here only. Like the top-level bench, it was written without reading the RTL, from the sections of the
interface page on data formats, frames and windows, the partition's ports and operation, meeting requests and resets.
It needs no case file, because it builds each frame itself and computes the windows from the interface formula.

A frame is described by its ``SEG_CFG`` fields, ``S``, chip offset, frame number and the kind of samples and
polarity. Samples are xorshift32 values, edge values (-32, -31, -1, 30, 31) or full scale, and the polarity words
are xorshift32 values, all 0 or all 1. The bench sums the 40 taps of each segment, shifts and saturates them, and
expects taps 40 to 63 as 0. After every ``seg_done`` it reads the 64 words of that segment from the bank that
``seg_bank`` names, and between those reads it sends random reads at 30 % of the cycles, to either bank, to the
other bank only or to the bank in use, depending on the frame.

Stimulus follows the ports as the top drives them. Beats change on the rising edge of ``smp_clk`` (16.02 ns, 14.4 ns
in the second half of the frames run and 14.28 ns in the rate run). Polarity words go out only while fewer than 4
have been sent since ``pol_ready`` was last seen high, which is the most the interface allows, and a frame gets
exactly its ``4 * L / 32`` words. Reads are pipelined, at most 8 outstanding. Idle inputs carry random values, so a
port that samples them without its valid fails.

Checks
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - item
     - rule checked
   * - windows
     - every word read back equals the formula once its ``seg_done`` has come. A word of a segment whose writeback may
       be running is either the old or the new word. After an abort or a core reset, taps further from the tail beat
       than the cycles since that beat still hold the old word, because taps are written one per cycle in tap order
   * - reads
     - answers come in request order. A read that no writeback can hold and that waits behind no held read is answered
       in exactly 4 cycles, whichever bank the writeback uses. A read of the bank in use issued between 56 and 8
       cycles before ``seg_done`` waits for the writeback and returns the new word
   * - segment events
     - one ``seg_done`` per segment, in order, never before the segment's tail beat was sent and within 200 cycles
       of it, with segment, bank and frame. Bank 0 for the first frame armed after ``core_rst_n``, then the other
       bank after each complete frame, while a frame armed after an abort takes the aborted frame's bank.
       ``seg_abort`` once per cause with its segment, bank and frame, and no event of that frame after it. A frame
       that arms and aborts while segment 3 of the complete frame before it is still written back gets its
       ``seg_abort`` after that segment's ``seg_done``
   * - arming
     - ``stat_armed`` within 12 cycles of an accepted timing and ``stat_frame`` equal to the frame while armed,
       ``stat_armed`` high at ``seg_done`` of segments 0 to 2 and low at segment 3. ``pol_ready`` low whenever the
       partition is unarmed, in reset and in core cycles 1 to 4 after it
   * - counters
     - ``stat_aborts``, ``stat_missed`` and ``stat_lost`` never above what the bench caused, never falling outside a
       reset, one step at a time for the first two, and equal to the bench's count at checkpoints, saturating at
       255, 255 and 65,535
   * - aborts
     - within 40 cycles of a sof or a reset, or of the ``seg_done`` that the abort waits for. For an empty FIFO,
       never sooner than 64 cycles after the timing or the last beat and within 104. A timing before the next sof is
       refused, except after an abort by sof
   * - cut writebacks
     - after an abort near the last tail beat of a segment, every word of the bank is read back. The segment holds
       the new words in a run of taps from tap 0 and the old ones after it, no other word has changed, and the
       segment has no ``seg_done``. Over cases that differ only in the time of the cause, the abort names the
       segment and then the next one, and each cycle later leaves at most one more new word
   * - reset values
     - every output at its reset value while ``core_rst_n`` is asserted

Some outputs and cases are not fixed by the interface page, and the bench takes the following rules for them.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - rule the bench takes
   * - ``seg_index``, ``seg_bank``, ``seg_frame`` between events
     - held from the last event, 0 after ``core_rst_n``
   * - ``stat_frame`` while unarmed
     - held from the last armed frame, 0 after ``core_rst_n``
   * - abort in the tail of segment ``s``, before its last tail beat is read
     - names segment ``s``, whose window is not yet complete
   * - abort after the tail beat of segment ``s`` (0 to 2) was read, during its writeback
     - names segment ``s + 1`` and gives no ``seg_done`` for ``s``
   * - cause after the last tail beat of segment 3 was read
     - the partition is no longer armed, so segment 3 is written and gets its ``seg_done``. A cause that is known
       as that beat is read may still abort, naming segment 3 or 0, with no ``seg_done``
   * - ``smp_rst_n`` and the bank order
     - only ``core_rst_n`` restarts the bank order at 0
   * - latency of a read
     - ``rd_valid`` is high in the fourth cycle after the one in which ``rd_req`` is high
   * - core cycles after ``core_rst_n``
     - the inputs sampled at the first rising edge that sees ``core_rst_n`` high are those of cycle 1
   * - beats after ``core_rst_n``
     - the cycle rule is given for ``smp_rst_n`` only, so no beat is sent in the first 20 core cycles after the
       release

Several figures come from the design's own numbers. A pause of 27 idle sample cycles puts two beats 62.8 core
cycles apart, so the FIFO is never empty for 64 cycles and no abort may follow, while 100 idle cycles must abort.
With ``core_clk`` held, the FIFO keeps exactly 8 beats and every later beat is lost, so ``stat_lost`` must grow by
exactly the beats sent beyond 8. A partition stalled for polarity gets beats 12 sample cycles apart, so it must
abort after exactly one lost beat.

At the standard periods the two clocks come back to one phase every 119 sample cycles (267 core cycles). Every case
of a tail sweep sends its sof at that phase, so a case differs from the one before only in the cause, which comes
exactly one core cycle later. The lost beat of a sweep is made by holding ``core_clk`` while 12 beats arrive, so at
least 4 of them find the FIFO full.

Runs
~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 50 40

   * - run
     - drives
     - checks
   * - ``workload``
     - three full-size frames back to back at 16.02 ns, with ``SEG_CFG`` at 4,096-pulse segments, a gap of 64 and
       shift 2. Each ``sof`` comes in the sample cycle after the last tail beat of the frame before. Frame 1 arms
       at its beat 4 with ``S`` at 28, as frame 1 of the top's rate case, so its first pulses arrive while segment
       3 of frame 0 is written back, and frame 2 arms at its beat 12 with ``S`` at 40. Polarity words come with
       random gaps, and reads go to either bank in 30 % of the cycles
     - windows, reads, events, ``stat_lost`` unchanged, ``FIGURE cycles``. Its activity gives the partition's
       power
   * - ``rate``
     - the same frames at 14.28 ns, two core cycles, with a beat in every sample cycle and no gaps in the polarity
       words. The wait of frame 1's first pulses for the writeback leaves about five beats in the FIFO, which
       stay there because beats come exactly as fast as the partition reads them, so frame 2 arms at its beat 12
       with ``S`` at 40 and not earlier
     - as ``workload``, and ``FIGURE beat_rate_mbeat_s``: the lowest over the frames of the beats driven from the
       ``sof`` to the last tail beat, divided by that time plus one sample period, counted only when
       ``stat_lost`` did not change
   * - ``frames``
     - eight frames twice, the second time at 14.4 ns: words 2, 3, 5, 12 and 17, gaps 40, 41, 57, 64, 83 and 200,
       every shift and chip offset, ``S`` from 18 to 1,100, discarded polarity words before and after arming, a
       first word 2 or 4 beats after ``S``, random idle beats and pauses before tail beats, a second timing while
       armed
     - windows, reads, events, a refused timing that leaves the frame alone
   * - ``scale``
     - words 34 (1,088 pulses) and 0 (4,096 pulses), full-scale samples with all-0 and all-1 polarity
     - saturation at shift 0, the 18-bit sum at shift 2, the -32 clamp
   * - ``aborts``
     - sof before ``S``, in segment 1, in the tail of segment 1, in the gap after segment 1, in the writeback of
       segment 2 and in place of the last tail beat of segment 3, each followed by the next frame. Pauses of 27 and
       100 beats, an armed partition with no beats, a withheld polarity stream, ``smp_rst_n`` in segment 3,
       ``core_rst_n`` in segment 1, timings at and below the beats read, 258 aborts in a row
     - abort segment, bank and frame, no later event, refused timings before the next sof, one lost beat,
       ``stat_aborts`` at 255
   * - ``resets``
     - ``smp_rst_n`` with sof beats during it and in cycles 1 and 2, a frame whose sof is in cycle 4 after another
       ``smp_rst_n``, ``core_rst_n`` with beats during it and timings and reads in cycles 1, 2 and 4
     - cycles 1 and 2 ignored and cycle 4 taken, one refused timing, bank 0 after ``core_rst_n``, bank words kept
       over ``core_rst_n``
   * - ``lost``
     - ``core_clk`` held while 300, 40 and 65,560 beats arrive, ``smp_rst_n`` and ``core_rst_n`` after a loss, 262
       refused timings
     - ``stat_lost`` exact and saturating, cleared by either reset, a refused timing after a loss, ``stat_missed`` at
       255
   * - ``edges``
     - sof in place of the last tail beat of segments 1 and 3, and a frame with ``S`` of 20 that follows an abort by
       sof. At two-word segments and a gap of 40, a frame ended two beats after arming by a sof, by ``smp_rst_n`` and
       by an empty FIFO, each between two complete frames, and ``core_rst_n`` after the last of them, when the bank
       choice is 1
     - as above, and both banks read back whole after each of the three: the frame after the aborted one writes
       the aborted frame's bank and the bank of the last complete frame keeps its windows. After ``core_rst_n`` the
       next frame uses bank 0
   * - ``tails``
     - ``smp_rst_n``, and a beat lost while ``core_clk`` is held, at each core cycle from 0 to 15 after the beat two
       before the last tail beat, in segments 0 to 3, one frame per case and 128 cases in all. Both banks hold known
       words before the first case
     - abort segment and frame, cut writebacks, the order of outcomes over each sweep, a sweep that starts before
       the last tail beat is read and, for segments 0 to 2, ends inside the writeback
   * - ``seg_cfg``
     - six frames with words 2, 3, 2, 4, 34 and 3, gaps 40, 57, 64, 45, 64 and 71 and shifts 0, 2, 1, 3, 0 and 2.
       At the first falling edge after ``stat_armed`` falls, ``cfg_words``, ``cfg_gap`` and ``cfg_shift`` change to
       the next frame's values (the first frame's after the last), before segment 3 is written back. The 34-word
       frame has full-scale samples, which saturate at its shift 0 and not at the shift after it
     - windows, so segment 3 must keep the shift that its frame armed with. The run also fails when
       ``stat_armed`` falls with other than segment 3 still to come, since the change would then miss the
       writeback
   * - ``wb_abort``
     - a complete frame of two-word segments, a gap of 40 and shift 2, and in the next sample cycle the sof of a
       frame that arms at its beat 3, with ``S`` at 300, while segment 3 of the complete frame is still being
       written back. A third sof ends that frame 32 beats after its own sof and then at each beat from 30 down to 8,
       21 to 74 cycles after the last tail beat, and ``smp_rst_n`` ends it at beats 24 and 12: 26 cases. Up to beat
       17 the end falls while taps below ``TAPS`` are written, later while taps 40 to 63 are
     - the complete frame's ``seg_done`` of segment 3 with its bank and frame, and its 64 words read back whole,
       then the ``seg_abort`` of the armed frame naming segment 0, its bank and frame, and the frame after it on
       that bank. A complete frame without its ``seg_done``, or with part of its window, fails the run

The eleven runs take about three seconds together, of which ``tails`` and ``rate`` take 0.7 s each and
``workload`` 0.5 s. ``make corr-bench`` builds the bench into ``build/corr_bench/`` and runs them all, and each run
writes ``build/corr_bench/<run>.log``. They are the bench of ``designs/stsv_corr.json``, so the partition's sign-off
takes its bench, coverage and mutant figures, the beat rate and the workload for power from them, and runs them on
the netlists. Sign-off's benches may not reach inside the design, which is why the top-level bench could not take the
partition's port rules over.

At 14.28 ns a third frame cannot follow with ``S`` at 28 as well. ``stat_armed`` falls 15 core cycles after the last
tail beat of frame 1 is sent instead of 6, so with its timing at beat 4 the partition is still reading frame 1 and
refuses it. With the timing at beat 12 it arms and then loses a beat. The top's rate case has two frames and does
not reach this. The integration notes give the limit (Frame protocol).

The bank rule is checked at every frame that follows an abort: its first event must name the aborted frame's bank.
At commit ``c41ab5b`` that check runs 267 times in ``aborts``, 111 in ``tails``, 25 in ``wb_abort`` and 5 in
``edges``. On the RTL of release 1.3, ``seg_cfg`` and ``wb_abort`` fail (run record r37), and so do ``aborts``,
``edges`` and ``tails`` on its closed and kit-update RTL, whose partition changes bank at every arming. With ECO 2's
change in that RTL, ``wb_abort`` gets no ``seg_done`` for the complete frame at every end from beat 28 (65 cycles
after the tail beat) down, until the run stops at 20 errors.

The ``edges`` run found three faults in the first partition RTL. A sof in place of the last tail beat of segment 1
named segment 2 in ``seg_abort`` (and segment 0 after segment 3), because the segment count had already moved on
when the beat was read. A frame whose STS started 20 beats after the sof that aborted the previous frame lost a
beat, because the abort flushed the taps by shifting them out for 64 cycles and pulses waited behind the flush. The
partition now names the segment of the aborting beat and clears the taps in the cycle after an abort, and the run
passes.

The ``tails`` run was added for the mutant ``stsv_corr_ctrl``: ``abort`` stuck at 0 in the logic of ``tag3_last``,
which the six other runs left alive (run r11) and which a sof cannot reach, because the beat after the last tail
beat is read too late. With that mutant, the lost beat at delay 7 of the segment 0 sweep, one cycle after the abort
first names the next segment, leaves the writeback running, and the run fails on the ``seg_done`` that follows the
abort. The ``smp_rst_n`` sweeps pass with the mutant in.

In run r17, sign-off's mutant check of ``stsv_corr`` found the two benches together catching 30 of 30 mutants over
all modules and 19 of 20 in control logic, and proved two more equivalent. The top-level bench alone then caught 21
of 30 and 14 of 20. With the cut of the ``loss`` run, and before frames 4 to 8 of ``polstall`` were added, the same
check gave 30 of 30 and 19 of 20 again, and the top-level bench alone caught 26 of 30 (86.7 %) and 17 of 20
(85.0 %). Sign-off notes that these figures of the design's own bench are the ones that bind at a release, and both
reach the floor of 85 %. The check of ``stsv_top`` caught 27 of 30 (90 %) and 19 of 20 (95 %) on the frozen RTL.
On the RTL of run r31 it caught 27 of 30 (90 %) and 20 of 20 (100 %). It proved one more mutant equivalent
over all modules and two more in control logic, set aside one by its own rule (a clock gate's test pin), and its
survivors were 7, 13 and 25, the first three rows of the table above. The mutants that only the partition
testbench sees are listed above as well.

On the mended RTL the top-level bench alone catches 25 of the partition's 30 mutants (83.3 %, run record r38),
under the floor of 85 % that binds at a release. The five survivors change no output of ``stsv_top``: copies of the
RTL with each of them, in ``u_corr0`` alone and in all four partitions, gave the same output trace in all 17 runs.
The verifier reads ``seg_frame`` and ``seg_index`` only with their strobes, the broadcast reads ``stat_frame`` only
with ``stat_armed``, and the broadcast never leaves the 6 words in a partition's polarity buffer that a wrong entry
index needs. A checker of the partition's own port rules bound into each ``stsv_corr`` caught two of them, but
sign-off's benches may not reach inside the design, so it is not in the bench. The partition testbench catches all
five.

The partition testbench is the bench of the partition's sign-off. Its eleven runs alone catch 30 of 30 mutants
and 18 of 20 in control logic, with two more proved equivalent, and cover 100 % of the lines and 99.3 % of the
branches of ``stsv_corr``. The branch left out is the ``test_mode`` arm of the reset synchronizer. The two control
survivors are the mutants of ``stsv_align`` and ``empty_count`` named below.

``stsv_align``: ``load`` stuck at 1 in the logic of ``previous`` is proved equivalent in some runs, and in others is
set aside by sign-off's own rule or left a survivor when its proof runs out of time. One mutant survives, named
below as sign-off names it.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - mutant
     - what was tried
   * - ``stsv_corr_ctrl``: bit 3 of ``empty_count`` inverted where it is cleared
     - an empty FIFO from arming, pauses in segment 1, in the tail of segment 3 and before ``S``. Every abort comes
       after the same number of cycles as with the RTL. The mutant is equivalent: the inversion acts on the
       register's next value in every cycle, so the count runs 8, 1, 10, 3 and so on, and reaches 63 after 63
       steps as the true count does from 0. No input can tell the two apart
