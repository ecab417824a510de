Hatfield-STSV specification
===========================

Hatfield-STSV checks the scrambled timestamp sequence (STS) of IEEE 802.15.4z HRP frames on the four receive
antennas of a secure-ranging UWB radio. It is built hierarchically on IHP SG13G2 at 140 MHz. Each antenna has its own
correlator partition ``stsv_corr``, hardened once and placed four times (``u_corr0`` to ``u_corr3``) along the south
edge of the top level ``stsv_top``. A partition correlates each of a frame's four STS segments against that
segment's polarity bits over a 40-tap window and stores the window in one of its two SRAM banks. The top broadcasts
the polarity stream, reads the windows back, decides per antenna whether the four segments agree, sums the accepted
segments into its own banks and serves configuration and readback over AXI4-Lite.

The ports, registers and the exact arithmetic are in the Hatfield-STSV interface page, which is the reference for
the RTL, the model and the testbench. This page gives the structure, clocks, floorplan and the sizes and margins
behind them.

Function
--------

A beat is one pulse period of 8 chips of 6-bit I and Q. Front end N delivers beats on ``rxN_clk`` (62.4 MHz) with no
back-pressure. Each partition takes them through an 8-entry asynchronous FIFO, aligns the stream to the chip offset
given by preamble acquisition, and accumulates 40 complex taps (``TAPS``) of 18 bits, one beat every two core cycles (I in the
first cycle, Q in the second, one adder per tap). That is 70 Mbeat/s, above the front end's 62.4 Mbeat/s.

The partition ends a segment 8 beats after its last pulse, because the bank layout spans 64 taps and tap 63 of the
last pulse reads a chip up to 70 chips later. With 40 taps the tail is longer than the window needs. It then shifts the taps out, one per cycle, scales them to 16 bits and writes them into bank
``b`` at ``segment * 64 + tap``, where ``b`` is chosen per frame and reported with every segment. One frame
of four segments fills one 256x32 bank.

For each segment, the top's verifier of that antenna reads the window twice. The first pass finds the peak, the
second the first path, the early-tap count and the first-path value. After the fourth segment it applies the delay,
amplitude, coherence and early-tap tests and computes the phase of the summed first-path values with an iterative
CORDIC. The early-tap and coherence tests reject early-detect/late-commit and cicada attacks, which put energy before
the true path or fail to keep its phase from segment to segment. The accepted segments of each antenna are then
summed into the top's own bank ``frame % 2``.

Frames are identified by a 4-bit frame number that the ranging controller gives with both the preamble timing and
the polarity stream. A partition arms for a frame on its preamble timing only when it has taken a ``sof`` since its
last reset or abort. The polarity broadcast starts a frame's run when the first antenna arms and keeps the frame's
first two words for antennas that arm later, discards the words of older frames and holds those of newer ones. So a
missed frame, a silent antenna or a generator that runs ahead cannot pair one frame's samples with another frame's
polarity, and no armed antenna waits for one that is late or silent.

Levels and units
----------------

.. list-table::
   :header-rows: 1

   * - level
     - unit
     - job
   * - partition
     - ``stsv_beat_fifo``
     - 8 x 98-bit asynchronous FIFO (beat, ``sof``, loss flag), Gray pointers, lost-beat count
   * - partition
     - ``stsv_align``
     - sample clamp (-32 to -31) and rotation by the chip offset
   * - partition
     - ``stsv_tap_array``
     - 40 complex 18-bit accumulators in five groups of eight, I and Q banks behind their own clock gates
   * - partition
     - ``stsv_pol_buf``
     - 8-word polarity buffer, signs of the last 8 pulses, credit-based ``pol_ready``
   * - partition
     - ``stsv_corr_ctrl``
     - beat, segment, gap and tail counting, arming, aborts, bank selection
   * - partition
     - ``stsv_corr_bank``
     - two banks, writeback, in-order read port
   * - top
     - ``stsv_pol_bcast``
     - polarity registers at the pins, frame-number release, one register stage beside each partition
   * - top
     - ``stsv_verify`` (four)
     - window passes, segment and frame tests, ``rngN_*``
   * - top
     - ``stsv_cordic``
     - phase of the summed first-path value
   * - top
     - ``stsv_cir_acc``
     - the four sum engines, their shared write port, the top banks and the lock of AXI reads
   * - top
     - ``stsv_cir_sum`` (four)
     - accepted-segment sum of one antenna, reading through that antenna's verifier
   * - top
     - ``stsv_axi``
     - AXI4-Lite slave, registers, bank readback
   * - both
     - ``stsv_sram_256x32``, ``stsv_icg``, ``stsv_sync``, ``stsv_reset_sync``
     - wrappers of the SRAM macro, the clock gate cell, two-flop synchronizer and reset synchronizer

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - top port
     - partition port
     - period
     - relation
   * - ``core_clk``
     - ``core_clk``
     - ``core_clk``
     - 7.14 ns
     - chip PLL
   * - ``axi_aclk``
     - ``axi_aclk``
     - none
     - 14.28 ns
     - ``core_clk`` divided by two in the chip clock generator, rising edges within 0.1 ns at the pins, so one
       synchronous domain
   * - ``rx0_clk`` to ``rx3_clk``
     - ``rxN_clk``
     - ``smp_clk``
     - 16.02 ns
     - forwarded by front end N with its data, asynchronous to the core and to each other

Every clock runs at 40 ns (25 MHz) in the ``shift`` mode, with ``scan_en`` and ``test_mode`` at 1.

Because the front end forwards its clock with the data, the sample inputs are captured on the falling edge of
``smp_clk`` right at the partition's pins, and their budget of 6.4 ns is timed from the ``rxN_clk`` pin without
credit for the insertion delay. With 2.2 ns of insertion delay the falling edge arrives about 10.2 ns after the
launching edge, which leaves 3.8 ns of setup margin at the input budget, and the next launch is 8 ns after the
capture, so hold cannot fail however late the tree is.

``core_rst_n`` is synchronized for deassertion at each level. ``axi_aresetn`` resets only the AXI interface, and
``rxN_rst_n`` only the sample side of partition N. The beat FIFO is where two resets meet: each side's reset is
synchronized into the other domain, both pointers clear while either is asserted, and each side leaves reset only
when both are off. The AXI command pair between the core and the AXI registers is cleared by either reset through
one synchronizer on ``core_clk`` that gives both ends a synchronous clear. The interface page states the outcome of
each reset alone and of the first accesses after it.

Reply deadline
--------------

The verdict must come within 360 core cycles of the ``rxN_clk`` edge that takes the beat of the frame's last pulse.
Segments 1 to 3 are judged while the frame is still arriving, so only segment 4 is on the deadline.

.. list-table::
   :header-rows: 1

   * - step after the last pulse
     - core cycles
   * - window tail, 8 beats
     - 18
   * - FIFO crossing and aligner
     - 8
   * - accumulate and drain
     - 4
   * - writeback of segment 4
     - 68
   * - verify pass 1, magnitude and peak
     - 72
   * - verify pass 2, first path, early taps, first-path value
     - 72
   * - phase and tests across segments
     - 31
   * - total
     - 273 of 360

The testbench reports the worst latency that it sees as ``verdict_latency_cycles``.

Accepted-segment sum
--------------------

Each antenna has its own sum engine ``stsv_cir_sum`` inside ``stsv_cir_acc``. A verdict loads the engine's waiting
slot with the verdict's top bank, its partition bank and the mask of accepted segments, and the job starts in the
next cycle when the engine is free. The job reads all four segments of the window tap by tap (segment 0 to 3 of tap
0, then of tap 1, and so on) through the verifier of its antenna, which gives its own reads priority and passes the
sum's reads in the cycles that it leaves free. The engine adds the accepted segments and adds the others as zero, so
every tap takes exactly four answers and a job takes 256 reads whatever the mask. The answers come at most one per
cycle, so a tap's sum is ready at most every fourth cycle. The four engines share one write port into the two top
banks, granted round robin, so a ready word waits at most three cycles while the other three engines write. One
write register per engine is therefore enough, and an engine never has to stop its reads. A tap's sum is taken into
the write register from the engine's sum registers a cycle after its last answer, and the granted word passes a
register beside the banks before it reaches their launch registers.

An AXI read of antenna N's area waits from the cycle after N's verdict, while the verdict waits in the slot and
while the job runs, to the job's last write, so a read that reaches the bank after the verdict returns the new sum.
It also waits for any sum word that the write stage puts into the same bank in that cycle, since the write has the
port.

The sum of frame ``f`` reads partition bank ``b``, which frame ``f + 1`` leaves alone and frame ``f + 2`` writes
again when no frame is aborted. So the sum must have read the whole bank before the first writeback of frame ``f + 2``, and must be done
before the next verdict of its antenna, which loads the slot again. We count from the cycle in which ``rngN_valid``
is high.

.. list-table::
   :header-rows: 1

   * - step after the verdict
     - core cycles
   * - job start
     - 1
   * - 256 reads, one in each cycle that the verifier leaves free
     - 256
   * - the verifier's own reads of the next frame, 4 segments of 2 x 64
     - at most 512
   * - last answer through the verifier's request and data registers and the partition, into the sum registers
     - 8
   * - sum registers to the write register, which sits by the top banks
     - 1
   * - wait for the write port
     - at most 3
   * - write stage and the bank's launch register
     - 2
   * - total
     - at most 783

The table counts every read as answered in 4 cycles. That holds for the sum's reads, since frame ``f + 1`` writes
the other bank, but the verifier's reads of frame ``f + 1`` can wait up to 68 cycles behind a writeback of that
frame, and the sum's reads then wait behind them, so the table is not a bound in every case. The next frame's
``sof`` can come at the earliest on the beat after the 8 tail beats of frame ``f``, and its STS starts at beat 2 or
later, so the last pulse of frame ``f + 1`` is at least ``4 * L + 3 * G + 10`` beats after that of frame ``f``
(386 beats, 866 cycles, at the shortest accepted setting), and the first writeback of frame ``f + 2`` comes about
``5 * L + 3 * G + 28`` beats after it. The verdict latency was 265 to 267 cycles in each bench run of run r32, and a FIFO that
still holds 8 beats at the end of frame ``f`` adds up to 16.

The accepted settings were found with two cycle models of the rules on this page and the interface page, written
for the design's review, not by a proof. At two-word segments with a gap of 40, frames back to back, the worst sum
read its last word 643 cycles after the verdict, against the first writeback of frame ``f + 2`` at least 779 cycles
after it. With one-word segments the verifier's reads meet the next frame's writebacks, and the sum holds from a gap
of 102 beats (the models differ by 2). ``SEG_CFG`` therefore refuses every gap under 40 beats and one-word segments
with a gap under 104. The standard segment takes about 270 cycles for its sum and nothing overlaps. These figures hold up
to the sample clock's 62.4 Mbeat/s.

The bench's run ``polstall`` has frames back to back at two-word segments with a gap of 40, one antenna's verdicts
924 to 938 cycles apart, and at one-word segments with a gap of 104, 1,070 to 1,083 cycles apart, and every sum that
it polls in the top banks matches the model.

Aborts keep this, because the partition changes bank only when a frame completes, at the end of the cycle after
the last tail beat of segment 3 is read unless a lost beat or a sample reset aborts the frame in that cycle
(interface page, Ending early). An aborted frame leaves the choice where it was, so the next frame writes the bank
that the aborted frame wrote, and the bank of the last complete frame is not written again before another frame
completes. For example, frame ``f`` completes in bank 0, so the next frame gets bank 1. Frame ``f + 1`` arms in bank
1 and a ``sof`` aborts it after its first segment. Frame ``f + 2`` then arms in bank 1 too and overwrites what
``f + 1`` wrote, while the sum of ``f`` reads bank 0. Once ``f + 2`` completes, the next frame gets bank 0 again.

A complete frame's segment 3 writeback runs for about 70 cycles after ``stat_armed`` falls. A frame that arms in
that time and is aborted leaves the writeback running, and the partition reports that abort after the writeback's
``seg_done``, so the verifier, which drops only the open frame that ``seg_abort`` names, still gives the complete
frame its verdict. The writeback scales each tap with the shift that its frame armed with, which the partition
carries with each segment, so a ``SEG_CFG`` write once ``STATUS`` shows no partition armed leaves that frame alone.

Frame boundaries and waits
--------------------------

These answer the open questions of design review row C7, from the RTL.

A frame need not bring its own ``sof``. The partition counts beats from the last ``sof`` that it read, and a later
frame arms on that count, so its ``pre_start`` must then be given in the numbering of the frame that carried the
``sof``, counting every beat delivered since. The count stops at 262,143 beats, and from there every timing is refused
until the next ``sof``. A frame that has armed runs to its end even when its beats pass that count. A ``sof`` that
comes while the partition is not armed only restarts the count. The preamble timing of a frame with its own ``sof``
must come after that ``sof`` has been read from the FIFO, about 5 core cycles after the beat plus 2 cycles for every
beat waiting ahead of it. A timing that comes earlier arms on the old count, and the ``sof`` then aborts that frame.

A sample reset leaves the partition's bank choice alone, since the choice is in the core domain, and only a core
reset returns it to bank 0. The frame after an aborted one writes the aborted frame's bank.

Each verifier holds one waiting segment. A segment that completes while the verifier is busy waits until both
passes of the running segment are done and, after segment 3, until the 31 cycles of phase and tests have given the
verdict, and it starts in the verdict's cycle. At the accepted settings only segment 0 of the next frame ever waits,
for at most about 27 cycles (21 in run ``polstall``). A second segment of the same frame that completes while one
waits drops that frame, though never a segment 3 already taken. A segment 0 that completes while segment 3 of the
frame before still waits is ignored with the rest of its frame, which needs segments closer together than 145
cycles, and the accepted settings keep them at least 208 cycles apart.

The AXI slave serves one transaction at a time, so a bank read that waits holds every other AXI transaction too. A
read of antenna N's area waits from the cycle after N's verdict until N's sum has written its last word, and any bank
read also waits in each cycle in which a sum word is written to its bank. The response comes 4 AXI cycles after the
read is accepted, plus half the core cycles that it waited, rounded up (interface page, Registers). Without aborts a
read waits at most about 660 core cycles, at the shortest accepted segments with frames back to back, and is
answered within about 334 AXI cycles (4.8 us). Run ``polstall`` held one read for 520 core cycles. The bound also
holds when frames are aborted, since an aborted frame does not take the bank of a running sum.

Memories
--------

All ten memories are the kit's ``RM_IHPSG13_1P_256x32_c2_bm_bist`` (416.64 by 118.78 um), two per partition and two
at the top, each behind ``stsv_sram_256x32``. The wrapper ties ``A_DLY`` high, the BIST inputs low and the bit mask
high. Its inputs are launched from registers beside the macro pins, because the macro needs up to 0.96 ns of hold at
the slow corner, and ``A_DOUT``, which arrives 5.1 ns after the clock, is registered in flip-flops at the pins. The
bank output then reaches the top in one registered hop.

Floorplan
---------

The sizes follow the flop count, because scan flops with reset (``sg13g2_sdfrbpq_1``, 63.5 um2) are most of the
area. The plan's estimates stand beside the first synthesis below (run records r01, r02 and r05). The window size
``TAPS`` was set to 40 from that synthesis, the smallest that the requirements accept, since each tap costs about
300 cells and even 40 taps leave the partition above the planned 17,000.

.. list-table::
   :header-rows: 1

   * - 
     - partition (plan)
     - partition (r02)
     - top (plan)
     - top (r05)
   * - cells, buffers aside
     - 17,000
     - 20,333
     - 14,000
     - 20,849
   * - flops
     - about 4,300
     - 3,711
     - about 2,400
     - 2,969
   * - standard cell area before scan
     - 413,000 um2
     - 341,000 um2
     - 280,000 um2
     - 315,000 um2
   * - SRAMs
     - 99,000 um2
     - 99,000 um2
     - 99,000 um2
     - 99,000 um2
   * - core
     - 985,000 um2
     - 985,900 um2 (815.04 x 1,209.6 um)
     - 637,000 um2
     - 815,000 um2 (the strip)

The four partitions, 816 by 1,217 um each with their margins, stand in a row 10 um above the south edge with 25 um
channels, 3,354 um in all. Their core was kept at the plan's size, where the TAPS 40 partition starts at 49.8 % and
ends placement at 52.2 % (run r03). The top's logic gets its own strip above them, sized for the top alone. The
flow derives it from the 364,000 um2 of the top's first synthesis over the core width, as (364,000 / 0.52 +
99,000) / 3,339 = 239 um (``TOP_STRIP`` is 240 um), and whole rows make it 243.18 um. The plan's 190 um strip,
sized from 280,000 um2, started at 67.8 % and missed timing by 3.33 ns. The block is 3,354.24 by 1,474.20 um (2.28:1). The channels carry
wires and a few buffers only. The top's utilization is counted over its free strip, since the tool counts the
partitions as macros.

Inside a partition the data flows north. The FIFO and aligner sit along the south edge under the ``smp_*`` pins, the
tap array fills the middle in tap order, and the two SRAMs stand at the north-west corner, the upper one in R0 and the
lower one in MX, so that both pin rows face a shared 80 um channel. That channel holds the wrapper registers, ties and
hold buffers, at under 50 % even after the kit update replaces each hold delay cell with five or six ``sg13g2_buf_2``.
The stack is 318 um tall. Every other partition pin is on the north edge, east of the SRAMs, so ``rd_data`` runs a
few hundred microns to the verifier of that antenna directly above.

At the top, each verifier is placed over its own partition. The top banks stand against the north edge above the
SRAM stacks of partitions 1 and 2, in R0, which is the orientation in which this macro's pins face south, into a
band of 124 um. The AXI slave, the sum and
the polarity, clock and AXI pins are between them at the centre. No top signal crosses a partition.

Partitions route on Metal1 to Metal5, with their grid on Metal5 and TopMetal1, and their supply pins on TopMetal1.
The top routes on Metal1 to TopMetal1 and keeps TopMetal2 for power, joining each partition from TopMetal2. The SRAM
supply pins run vertically on Metal4, so the macros are never turned by 90 degrees and Metal5 straps cross them. The
static IR-drop limit of 3 % per rail is shared as 1.5 % to the top and 1.5 % to the partition.

The partition's abstract has no antenna values, so the router's antenna check at the top can't see the partition's
own wire behind a pin. That wire can reach its driver or gate only on Metal4 or Metal5, and then floats together with
the top's wire on the pin while the lower metals are etched. Each north pin of a partition therefore gets an
``sg13g2_antennanp`` just outside it, which the router joins on Metal1 or Metal2, and the flow adds one again
wherever an ECO buffer takes a pin's net away from its diode. The sample pins on the south edge get one only on a net
of 50 um or more. Sign-off runs the kit's antenna deck, which counts a diode for the whole net even where only a
higher metal joins it, so ``make antenna-strict`` also runs a copy of that deck in which a diode counts for a layer
only where it is joined at or below that layer.

Supply
------

The chip feeds the block from its core ring, which joins every TopMetal2 strap of the top at the block's west and
east edges and nowhere else. TopMetal2 is the kit's top metal and no pad or bump lands on the block, so every
milliampere enters at a strap end. The grid below the straps is built to spread that current evenly.

.. list-table::
   :header-rows: 1

   * - level
     - layer
     - shapes
     - width, pitch
   * - top
     - TopMetal2
     - 19 VDD and 20 VSS straps from the core's west edge to its east edge, and a VSS strap along the south edge
     - 4 um, 75.6 um a pair (2 um for the edge strap)
   * - top
     - TopMetal1
     - VDD and VSS stripe pairs, north to south, one pair down the middle of every channel
     - 2.2 um, a twelfth of the partition pitch (70.1 um)
   * - top and partition
     - Metal5
     - straps across each SRAM's Metal4 supply pins, joined to TopMetal1
     - 3 um, 20 um
   * - partition
     - TopMetal1
     - 11 VDD and 11 VSS stripes over its full height, its supply pins
     - 2.2 um, 75.6 um a pair
   * - both
     - Metal1
     - cell rails
     - 0.44 um, every row

Sign-off's IR check is fed as the chip feeds the block. The top's sources are the two ends of each strap. A
partition's sources are the points where the top's TopVia2 arrays land on its TopMetal1 pins, 176 for each supply,
and they are the same in all four copies. ``scripts/power_sources.py`` finds both sets by query in the routed top,
and ``make check-power-sources`` holds the committed sets to the layout. Power is taken at the typical corner with
the sustained workload's activity.

The TopMetal1 stripes tie the straps together every 70 um, so the 19 VDD straps act as one sheet of 4/75.6 of
TopMetal2 that is fed along its west and east edges. For a load spread evenly over the block the drop to the middle
is I R / 8, with R the parallel resistance of the straps over their full length (0.0145 ohm per square, 3,338.88 by
4 um, 12.1 ohm a strap, 0.64 ohm for 19). With the block's 184 mA that is 14.6 mV, or 1.22 % of 1.2 V. The
analysis (runs r33 and r34) finds 9.7 to 12.6 mV along the straps, a little under that, and 13.27 mV (1.106 %) at the worst
cell, in the top's strip near the middle of the block. That leaves 0.39 points of the top's 1.5 % share. With the
partition's own 0.157 % a rail loses at most 1.26 % of the 3 % (1.29 % after the kit ECO, whose top reads 1.128 %).

The drop along the straps scales with their resistance, so a later rise in power would be met by wider straps on
TopMetal2, which holds nothing but the grid, with fuller TopVia2 arrays under them. The current is far from the
kit's DC limits. The largest strap end
takes 13.2 mA, 3.3 mA/um against 16, and the busiest TopVia2 array 2.5 mA a cut.

Timing
------

Every path is timed at the slow corner (1.08 V, 125 C) with 5 % OCV and 0.2 ns of setup uncertainty, and hold also at
the fast corner with 50 ps. Insertion delay is at most 5.1 ns from a block pin and 2.7 ns from a partition clock
port, with at most 0.7 ns of skew over all registers of all levels. The registers on each port's paths stay within
300 ps of their mean (500 ps with macros on the path). Port budgets and the partition's own budgets are derived in
the timing page.

Scan and test
-------------

Chains stay within one clock domain, so no lockup latches are needed. The partition has four core chains and one
sample chain, the top two core chains and one AXI chain, each about 1,100 flops or fewer. The top brings all 23
chains to its pins. Clock gates are ``sg13g2_slgcp_1`` behind ``stsv_icg``, opened by ``test_mode``, and no chain
ends on a synchronizer's first stage.

RTL freeze
----------

The RTL was frozen at commit ``7269055``, once the first full pass of both levels to GDS and sign-off asked for no
further change (run records r11 to r17). A later RTL change needs a reason from a report, a review or a failing test,
named in its commit. The outline and the starting utilization of 52 % give on the frozen
netlists:

.. list-table::
   :header-rows: 1

   * - 
     - partition ``stsv_corr``
     - top ``stsv_top``
   * - outline
     - 816.00 x 1,217.16 um
     - 3,354.24 x 1,474.20 um (4,944,821 um2)
   * - core
     - 815.04 x 1,209.60 um (985,872 um2)
     - 3,338.88 x 1,466.64 um (4,896,935 um2), of which the top's free strip is what the partitions and banks leave
   * - utilization at the floorplan
     - 50.3 %
     - 51.0 % of the free strip
   * - utilization routed
     - 58.1 % (standard cells and SRAMs over the core), 53.4 % standard cells over the free core
     - 64.6 % of the free strip, after the ECO stage
   * - standard-cell area routed
     - 473,542 um2
     - 460,823 um2

The partition's figures are from runs r11 and r16 (the same layout), the top's from run r17; the floorplan check
(``make check-floorplan``) gives the utilizations.

The accepted-segment sum was changed after the freeze, because a testbench run with frames back to back lost a sum
(design review row B1). The figures above are for the frozen netlists. In the top's synthesis (``make top-netlist``,
and the same synthesis with ``stsv_cir_acc`` kept as its own module) the change adds the following, and in run r23,
the first layout with it, the top's routed standard-cell area is 498,330 um2 (461,690 in run r21) and its routed
utilization 69.9 % of the free strip:

.. list-table::
   :header-rows: 1

   * - 
     - frozen RTL
     - per-antenna sums
   * - ``stsv_cir_acc``, standard cells (SRAMs aside)
     - 1,222 cells, 295 flops, 23,000 um2
     - 3,155 cells, 563 flops, 51,005 um2
   * - ``stsv_top``, all cells with the two SRAMs
     - 22,878 cells, 414,580 um2
     - 24,257 cells, 443,561 um2

Kit update
----------

A late kit release bans ``sg13g2_dlygate4sd1_1``, ``sg13g2_dlygate4sd2_1``, ``sg13g2_dlygate4sd3_1``,
``sg13g2_buf_1``, ``sg13g2_inv_1``, ``sg13g2_a21oi_2`` and ``sg13g2_a221oi_1``, and raises the wire capacitance per
unit length by 10 % on Metal1 to Metal5. A script applies it at build time to a copy of the platform, and the closed
partition and top take it by ECO without moving the outline, pins or macros.

Kit-update ECO
--------------

The ECO starts from each level's closed database, ``6_final.odb`` of the flow variant ``base``, and writes its
results to the flow variant ``eco`` beside it. The frozen design's RTL, constraints and scripts are not touched, so
``make final`` still rebuilds the closed databases. Every ECO session reads the updated copy of the platform as
``PLATFORM_DIR``, so the banned cells are dont-use there and the layer values and extraction rules are the raised
ones. The partition goes first. Its LEF and Liberty views are then written again from its ECO database, one corner a
session as for the closed partition, and the top's ECO runs on the top's closed database with those views.

Each banned cell is replaced by an allowed cell of the same function:

.. list-table::
   :header-rows: 1

   * - banned cell
     - replacement
   * - ``sg13g2_buf_1``
     - ``sg13g2_buf_2``
   * - ``sg13g2_inv_1``
     - ``sg13g2_inv_2``
   * - ``sg13g2_a21oi_2``
     - ``sg13g2_a21oi_1``
   * - ``sg13g2_a221oi_1``
     - ``sg13g2_a22oi_1`` under the same name and in the same place, driving ``B_N`` of a new ``sg13g2_nor2b_1``
       whose ``A`` takes ``C1``
   * - ``sg13g2_dlygate4sd1_1`` to ``sg13g2_dlygate4sd3_1``
     - removed, and hold repaired with allowed buffers

The kit has no other a221oi. The a22oi gives the inverse of A1 A2 + B1 B2, and the nor2b passes it on while ``C1``
is low and gives 0 while it is high, which is the a221oi's function. The delay cells are the hold fixes in front of
the SRAM inputs, where the macro needs up to 0.96 ns of hold at the slow corner. Hold repair rebuilds that delay from
``sg13g2_buf_2`` chains in the SRAM channel.

Slew, capacitance, setup and hold are then repaired at the raised capacitance with the flow's margins (20 % of slew,
0.1 ns of setup, 0.07 ns of hold in the partition and 0.1 ns at the top) and 10 % of capacitance. The partition's
ECO also buffers every net longer than 500 um, as it was signed off; the top's has no such limit since run r29,
because in the closed top's ECO stage that limit had buffered 768 nets whatever their slack. Detailed placement
moves only new and resized cells, because every other cell is locked in place while it runs, and the outline, pins
and macros never move. A net whose pins changed or moved loses its wires and is routed again, globally and in
detail, and every other net keeps its wires. Antennas get up to three rounds of repair, and the fillers go back in.
A last session repairs setup and hold again on the extraction of the routed result (scaled by 1.11 at the slow
corner and 0.89 at the fast one, as for the top's closure ECO) and routes what it changed. The flow's own finishing
steps then write ``6_final.odb``, ``.def``, ``.v``, ``.spef``, ``.sdc`` and ``.gds``.

At the top, the first session reads the extraction of the closed top, as its closure ECO does, and a second session
repairs hold in the ``shift`` mode and routes. The diodes at the partitions' pins are added again after each repair,
and the last session keeps the closure ECO's hold margin of 0.05 ns on the extraction. The top's last session leaves
out rebuffering, which stopped at RSZ-0074 in every top session that tried it, and first buffers the nets that have
more than 0.7 ns of slew, a session limit below the Liberty's. Run records r24 to r31 have the figures of both
levels. The top's last session leaves every signal net without wires, and a session of its own routes them all from
scratch, because global routing beside the stored routes sent nets through the partitions (run record r40). The
routed top is then extracted and repaired in up to four passes, each routing only the nets that it changed, until
its extraction reads no setup or slew miss. A pass whose extraction reads no setup miss also routes again the nets
over their slew limit, since a net routed from scratch can take a detour that a repair on estimates does not see
(run records r41 and r42).

Functional ECO 2
----------------

Release 1.3 carried a functional ECO of the partition's kit-update database, ECO 2, which changed the bank choice
as described in section Accepted-segment sum. That change is now part of the RTL, and the layout is built by the
flow, so the ECO is no longer built. Its patch (``eco/stsv_corr_eco2.patch``), stages (``flow/eco2.mk``,
``flow/eco2/``, ``scripts/eco2.sh``, ``scripts/eco2_restore.py`` and ``scripts/functional_patch.py``) and sign-off
configurations (``signoff/stsv_corr_eco2.toml``, ``signoff/stsv_top_eco2.toml``) stay in the tree and run at commit
``1b9d1ca``.
