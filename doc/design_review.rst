Hatfield-STSV design review
===========================

The plan was reviewed before design work by readers who had only the requirements and the plan, and a second
reading of the plan added cases 1 to 6 (the S rows). Each row gives the failing case, its severity, the fix that the
design carries, and the testbench run or flow report that covers it. Run names are those of the test plan. A cover
marked *open* has not passed yet, and the run records say why. Row B1 is a fault that a testbench run found after RTL freeze.
Its fix changed the top's architecture, and the C rows below come from the review of that change. The E rows come from
the review of functional ECO 2, whose change is now part of the design, and the F rows are faults of release 1.3
that testbench runs and a reading of its constraints found.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A sample reset alone clears the FIFO's write pointer while the read pointer keeps its value, so the core
       reads stale entries as new beats. A core reset alone lets the sample side go on writing into a FIFO whose
       reader is held.
     - serious
     - Each FIFO reset is synchronized into the other domain, both pointers clear while either is asserted, and
       each side leaves reset only when both are off.
     - run ``rx_resets``, run ``rst_core``
   * - R2
     - An antenna with no preamble timing never takes polarity, so the AND of the partitions' readiness stays low
       and the other three antennas starve and overflow.
     - serious
     - Only partitions armed for the frame take its words, and each takes them at its own pace. The first
       arming starts the run at once, and the frame's first two words stay queued for antennas that arm later,
       until a partition has correlated 48 pulses. The earlier fix, a first word that waited for every antenna or
       a timeout, starved the armed antennas at the default timeout and the earliest one of four skewed antennas.
     - runs ``silent``, ``arm_silent`` and ``arm_skew`` (the last two fail on release 1.3, run record r37)
   * - R3
     - After a core reset mid-frame, a generator that was not reset goes on from the middle of its frame, and every
       later frame is paired with shifted polarity.
     - serious
     - ``pol_first`` and a frame number mark each frame's first word. After any reset, abort or missed frame, words
       are discarded until the first word of the armed frame.
     - run ``rst_core``
   * - R4
     - With ``pol_valid`` held high, ``pol_ready`` still reads 1 while words are in flight between the pins and the
       partitions, so words are lost when a partition stalls.
     - serious
     - The partition's readiness leaves room for the words in flight, and the broadcast's input stage is a skid
       buffer. Assertions flag a lost or repeated word.
     - run ``polstall``
   * - R5
     - A 40 um channel between the two SRAMs cannot hold the read and launch registers, ties and hold cells, least
       of all after the kit update turns each hold cell into five or six buffers.
     - serious
     - The channel is 80 um (21 rows), and hold is sized from 0.96 ns at the slow corner.
     - floorplan check; run r06 after hold repair (channel 30.2 % full, 58 hold buffers)
   * - R6
     - The top's cells and banks in a 175 um strip start at 57.5 % instead of 52 %, and the band under the banks is
       too narrow.
     - serious
     - The strip is sized for the top alone from its measured area (243 um, see the specification's floorplan), and
       the top banks stand above partitions 1 and 2's SRAM stacks.
     - floorplan check (the top's cells over its free strip)
   * - R7
     - A one-cycle core strobe between two AXI edges is never seen by the AXI registers, and a one-AXI-cycle command
       is seen twice by the core.
     - moderate
     - Every event between the core and the AXI registers is a level held for two core cycles or a toggle, and core
       events are held until acknowledged.
     - run ``axi``
   * - R8
     - A sample of -32 against a sign of -1 on every one of 4,096 pulses sums to +131,072, one past the 18-bit range,
       and the phase turns by half a circle.
     - moderate
     - The aligner clamps -32 to -31.
     - run ``rate``, frame 1
   * - R9
     - Four accepted segments at 20,000 sum to 80,000, which a 16-bit bank word cannot hold.
     - moderate
     - The sum is kept in 18 bits and stored shifted right by two, rounded and saturated. The accepted count is a
       status field.
     - run ``rate``, frame 1
   * - R10
     - With a chip offset, tap 63 of the last pulse needs a beat up to 8 beats later, so a writeback that starts at
       the last pulse loses up to 7 products per tap, and the deadline table left out those cycles.
     - moderate
     - The segment ends 8 beats after its last pulse, the sign history shifts in zeros over that tail, and the
       deadline counts from the last pulse (266 of 360 cycles). The minimum gap is 40 beats.
     - run ``offsets``, and ``verdict_latency_cycles`` in every run
   * - R11
     - Port registers spread over 0.7 ns meet the block skew but not the 300 ps window around their mean.
     - moderate
     - Port registers are kept within 300 ps of their mean (500 ps with macros on the path).
     - sign-off's clock check: partition 0.135 ns (r09), top 0.154 ns (r10)
   * - S1
     - Late polarity stalls a partition, the FIFO drops one beat, and since the count of beats does not see the gap
       every later sample pairs with the next pulse's sign. All four segments then agree on a path 8 chips early and
       the frame is accepted.
     - serious
     - A loss flag travels through the FIFO with the next stored beat, and a partition that sees it aborts the
       frame, which then gets no verdict.
     - run ``loss``
   * - S2
     - If each level numbers frames itself, one missed frame puts the partition on the other bank, and the top
       accepts the old windows of the frame before.
     - serious
     - The partition reports its bank with every ``seg_done``, and the top reads that bank. The top banks use the
       frame number.
     - run ``silent``, frames 1 and 2
   * - S3
     - The sample inputs come with the front end's own clock, so crediting them with the partition's insertion
       delay passes hold in sign-off and fails in silicon.
     - serious
     - The sample inputs are captured on the falling edge of ``smp_clk`` and timed from the clock pin.
     - the partition's sign-off times ``smp_*`` against the pin and passes (r09); the top's locked limits do not
       allow that entry, and no top register takes the samples
   * - S4
     - A timeout that starts with ``pol_first`` releases words that were prepared early, and one that starts at the
       first arming never ends when no antenna sees a frame, so the next frame takes the old polarity.
     - serious
     - The timeout starts at the first arming. Preamble timing and the polarity stream carry the frame number, and
       the broadcast discards older frames' words and holds newer ones.
     - run ``silent``, frames 3 and 4
   * - S5
     - A sample reset during the preamble makes partition 2 lose its ``sof`` but still arm, so its buffer fills and
       holds ``pol_ready`` low for all four antennas.
     - serious
     - A partition arms only after a ``sof`` since its last reset, and an armed partition whose FIFO stays empty for
       64 cycles aborts and leaves the broadcast.
     - run ``rx_resets``
   * - S6
     - Resetting only one end of a toggle pair between the core and the AXI side makes a false event or drops a
       pending one.
     - moderate
     - Both ends of every pair are reset when either reset is asserted, and pending core events are kept.
     - runs ``rst_axi`` and ``rst_core``
   * - B1
     - Frames that follow each other at once with two-word segments and a gap of 40 beats (run ``backtoback``)
       bring an antenna's next verdict while its previous accepted-segment sum still waits for the partition's
       read port. The sum unit kept one slot per antenna and served the antennas one at a time, about 1,060 cycles
       for four sums against a frame about every 900, so the new verdict replaced the waiting sum. Antenna 0's area of
       the top bank then kept the sum of the frame before (40 word errors).
     - serious
     - One sum engine per antenna on its own partition's read port, with a shared round-robin write port into the
       top banks, and ``SEG_CFG`` refuses the settings that the sum can't serve (rows C1 and C2).
     - run ``polstall``, frames 4 to 8 (run ``backtoback`` before it was folded in)

Review of the accepted-segment sum change
-----------------------------------------

The change of row B1 was reviewed after RTL freeze by two readers who had only the requirements and the changed
specification and interface pages. Each wrote a cycle model of the rules on those pages and worked the cases below
through it. The findings and what was done:

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 30 16

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - C1
     - One-word segments with a gap of 83 (``4 * L + 3 * G`` = 377, accepted), frames back to back: frame
       ``f + 2`` writes the partition bank of frame ``f`` 710 to 727 cycles after the verdict of ``f``, while the
       budget lets the sum of ``f`` issue its last reads up to 769 cycles after it. The sum was checked against the
       next verdict, the wrong event.
     - serious
     - ``SEG_CFG`` refuses one-word segments with a gap under 104. Both models hold from a gap of 100 and 102.
     - run ``polstall``, frames 9 to 13 (one word, gap 104, verdicts 1,070 cycles apart at the closest)
   * - C2
     - The same setting: the verifier's reads of frame ``f + 1`` wait 64 to 68 cycles behind that frame's
       segment-1 writeback, and the sum's reads wait behind them, so the sum of ``f`` took 809 cycles and read three
       words of frame ``f + 2``. The budget counted every read at 4 cycles.
     - serious
     - The specification now counts the stall and rests the accepted settings on the models, together with C1.
       Two-word segments with a gap of 40 keep at least 136 cycles before frame ``f + 2`` writes.
     - run ``polstall``, frames 4 to 8 (two words, gap 40, verdicts 924 cycles apart at the closest) and 9 to 13
   * - C3
     - Two-word segments with a gap of 40: frame ``f + 1`` arms and is aborted by a ``sof`` at once, and frame
       ``f + 2`` arms on the bank of ``f``. Its writebacks land in the sum of ``f``, which then runs past the verdict of
       ``f + 2``, and the sums of up to five later frames are late and take words of later frames (27 in the sum of
       ``f + 2``). An ``rxN_rst_n`` pulse has the same effect.
     - serious
     - The partition changes bank only after a complete frame (first as functional ECO 2, now in the design).
     - run ``abort_bank``, which fails on the RTL of release 1.3's closed and kit-update sets (run record r35)
   * - C4
     - A software readout of antenna N's area started on ``EVENT`` got old words for about 75 cycles after the
       verdict and new words after, since the lock began only when the sum had its first word.
     - moderate
     - The lock of N's area starts in the cycle after the verdict.
     - run ``axi``: every read of the area taken after the verdict returns the new sum, and three sums are read
       both right before their verdict and after it
   * - C5
     - Every gap under 40 beats with segments of three words or more was accepted and undefined.
     - minor
     - ``SEG_CFG`` refuses every gap under 40.
     - run ``axi``: refused values answer SLVERR and read back unchanged, values at each limit are taken
   * - C6
     - The page gave 778 cycles for 386 beats at 70 Mbeat/s (it is 772).
     - minor
     - The figure is gone with the bound it served.
     - none needed
   * - C7
     - Open questions: whether every frame must bring its own ``sof``, whether ``rxN_rst_n`` alone resets the
       partition's bank choice, the order in which the verifier takes a waiting segment against its 24 test cycles,
       and how long a waiting AXI bank read can hold the slave.
     - minor
     - Answered in the specification, section Frame boundaries and waits: no frame needs its own ``sof``, a sample
       reset leaves the bank choice alone, a waiting segment starts in the cycle of the running segment's verdict
       after the 31 cycles of phase and tests, and a waiting read holds the slave for at most about 660 core cycles
       without aborts. Answering found rows E2 and E5 below.
     - none needed

Review of functional ECO 2
--------------------------

ECO 2 (specification, section Functional ECO 2) changes when the partition changes bank. It was reviewed by a reader
who had only the requirements, the specification with the interface page, and the RTL change, and who worked aborts
at every point of a frame and in every writeback, each reset alone at each phase, and frames back to back at the
accepted ``SEG_CFG`` limits with one or more aborted frames between them, in a cycle model of the pages. No fault of
the change was found. In the model the released design gave a wrong sum in 144 of 361 pairs of abort points at two
words and a gap of 40, and ECO 2 in none of 511 sequences. The rows below are the findings, with two that came from
answering row C7 (E2 and E5).

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 30 16

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - E1
     - A lost beat or a sample reset seen in the cycle right after the last tail beat of segment 3 is read aborts the
       frame and leaves the bank, but the pages called the frame complete at that read, which would give the next
       frame the other bank.
     - minor
     - The pages define completion once, at the end of the cycle after that read unless such an abort comes in it,
       and the bank changes there.
     - none needed (text)
   * - E2
     - Two-word segments, gap 40: frame ``f`` completes, frame ``f + 1`` arms two beats after its tail and is
       aborted (a ``sof``, a lost beat or ``rxN_rst_n``) within about 70 cycles. The abort also stops the segment 3
       writeback of ``f``, and the verifier drops ``f`` on the ``seg_abort``, so a complete frame gets no verdict and
       its bank holds a cut window. This is the released design's behaviour in every database, and ECO 2 neither
       causes nor fixes it.
     - moderate
     - An abort acts only on the armed frame. The partition finishes a complete frame's segment 3 writeback and
       reports the next frame's abort after its ``seg_done``, and the verifier drops only the frame that
       ``seg_frame`` names.
     - run ``wb_abort`` of both testbenches, which fails on release 1.3 (run record r37)
   * - E3
     - The interface page still said, for every database, that the sums after an aborted frame may take words of a
       later frame, so a testbench written from it could accept the wrong sums that ECO 2 removes.
     - moderate
     - The sentence names the closed and kit-update databases, and ECO 2's guarantee covers aborted frames.
     - run ``abort_bank`` compares every sum word for word
   * - E4
     - Several sentences still described a bank that changes at every arming.
     - minor
     - Reworded, or named as the behaviour of the closed and kit-update databases.
     - none needed (text)
   * - E5
     - A segment 0 that completes while segment 3 of the frame before still waits in the verifier is ignored with
       the rest of its frame, with no abort and no count. It needs segments closer together than 145 cycles.
     - minor
     - None needed: the accepted settings keep segments at least 208 cycles apart. The specification states it.
     - none needed

Faults of release 1.3
---------------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 30 16

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - F1
     - A ``SEG_CFG`` write made as soon as ``STATUS`` shows no partition armed, which the interface page allows,
       rescales segment 3 of the frame that has just ended, whose writeback runs about 70 cycles after
       ``stat_armed`` falls and took the live shift.
     - serious
     - The partition takes all three fields when it arms and carries the shift with each segment to its writeback.
       The broadcast reads the word count when its run starts, while a partition is armed.
     - run ``seg_cfg`` of both testbenches, which fails on release 1.3 (run record r37)
   * - F2
     - Either reset alone cleared the two ends of the core/AXI command pair through two synchronizers that assert
       at once, at times unrelated to each other and to the clocks. With ``axi_aresetn`` alone a core edge between
       the two clears ran the last command again (an ``EVENT`` clear, or part of a ``SEG_CFG`` write), and with
       ``core_rst_n`` alone a waiting transaction could get no response, two, or ``OKAY`` with stale data. A reset
       that lands as one end takes a command or an answer also reaches the unreset flops behind it through one
       net whose loads see it at different times, so the toggle and the fields could split between two values:
       the last ``EVENT`` clear ran again, or a read ended ``OKAY`` with another read's data or a mix of two values.
     - serious
     - One synchronizer on ``core_clk`` gives both ends a synchronous clear, so they clear at the same edge, and
       a waiting transaction ends with ``SLVERR`` in the cycle that the clear is seen. The synchronizer itself clears
       at once only when both resets are asserted, when every reader is in reset. A write is applied two core edges
       after its toggle and a read ends at the ``axi_aclk`` edge after its answer, so the clear reaches each end
       before it uses a command or an answer that a reset split.
     - ``make link-bench``, which skews the two ends' reset nets by up to 1 ns and models the split loads, and
       fails on release 1.3 and, in its split runs, on the first mend (run records r37 and r38)
   * - F3
     - The paths between the AXI registers and the core were closed with the ``axi_aclk`` and ``core_clk`` pins'
       edges exactly aligned, and the chip was given no allowance, while the block's timing model holds no
       internal path.
     - moderate
     - The integration notes allow 0.1 ns between the two pins' edges either way, and both modes' constraints add
       it to the uncertainty between the two clocks.
     - sign-off of ``stsv_top`` (setup +0.0867 ns, hold +0.1013 ns) and ``make flat-timing`` (setup +0.087 ns,
       hold +0.063 ns, both modes) on the mended closed design, run r39

