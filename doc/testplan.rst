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
   * - ``rngN_valid`` to the new words in the top bank
     - 2,048 core cycles
   * - longest wait for a verdict after the last pulse
     - 1,500 core cycles (the deadline check itself is 360)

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
     - two full-size frames (4,096-pulse segments) on all four antennas at 62.4 Mbeat/s
     - every verdict, index and phase, ``ANT_STAT``, the CIR words in the top bank, latency. Its activity is used
       for power
     - R10 (latency)
   * - ``rate``
     - all four ``rxN_clk`` at 14.4 ns with a beat in every cycle, through whole full-size frames. Frame 1 has
       constant polarity with full-scale negative samples and four full-scale accepted segments
     - no beat lost (``ANT_LOST`` unchanged), verdicts, top-bank words, ``FIGURE beat_rate_mbeat_s``
     - R8, R9
   * - ``offsets``
     - chip offsets 0 to 7 on every antenna
     - top-bank words tap by tap, verdicts, latency
     - R10
   * - ``attacks``
     - early-tap, cicada-like, delay, amplitude and coherence failures, and a clean frame
     - verdict 0 or 1 as expected, index, phase, accepted count in ``ANT_STAT``
     -
   * - ``rst_rx``
     - ``rx2_rst_n`` alone in mid-frame. Beats with ``sof`` in cycles 1 and 2 after it, then a refused timing. A
       second pulse before the next frame ends three cycles before that frame's ``sof``
     - no verdict from antenna 2, the others unchanged, the timing refused (``sof`` of cycles 1 and 2 dropped),
       ``ANT_LOST`` not counting them, the next frame passes with its ``sof`` in cycle 4
     - R1
   * - ``rst_core``
     - ``core_rst_n`` alone in mid-frame with reads in flight, after an odd number of AXI transfers. The polarity
       generator is not reset and goes on with the old frame
     - no verdict in that frame, ``pol_ready`` 0 in reset and cycles 1 and 2, timing of cycle 1 ignored and of
       cycle 4 refused, AXI reads held off until cycle 3 and answered OKAY or SLVERR with 0, defaults read back,
       configuration written again, later frames pass
     - R1, R3, S6
   * - ``rst_axi``
     - ``axi_aresetn`` alone in mid-traffic with a transfer in flight, after an odd number of transfers and with the
       previous frame's ``EVENT`` bits left pending
     - verdicts unchanged, pending ``EVENT`` bits kept, no ready in cycles 1 and 2, the read offered in cycle 1
       completes, no response to a dropped transfer
     - R7, S6
   * - ``silent``
     - an antenna without beats or timing, an antenna with beats but no timing, a frame whose polarity the
       generator leaves out
     - the other antennas pass, the top reads the bank that the partition names after a missed frame (frames 1
       and 2), the frame after the missing polarity passes (frames 3 and 4)
     - R2, S2, S4
   * - ``polstall``
     - ``pol_valid`` held high whenever a word is available, large ``sof`` skews that stall partitions
     - exact verdicts and top-bank words, which fail if a word is lost or repeated
     - R4
   * - ``axi``
     - random AXI reads and writes during the frames, with random ready delays. While a verdict is due, most
       accesses read ``ANT_STAT`` and ``EVENT`` of that antenna or clear its ``EVENT`` bit, and after it they
       read its area of the bank being summed. At each quiet point a write and a read offered in the same cycle,
       ``wstrb`` other than 0xF, and ``awvalid`` and ``wvalid`` in either order
     - one ``EVENT`` bit per verdict, ``ANT_STAT`` old or new and never a mix, bank words old or new, the read
       after a write in the same cycle returns the new value, SLVERR and data 0 for unmapped reads, SLVERR for
       writes to read-only or unmapped addresses, reserved bits 0
     - R7
   * - ``loss``
     - the first polarity word of a frame held back so long that every FIFO overflows
     - no verdict at all, ``ANT_LOST`` grows on every antenna, the next frame passes
     - S1
   * - ``prereset``
     - ``rx2_rst_n`` pulsed during the preamble, before antenna 2's timing
     - no verdict from antenna 2, its timing refused, the other three pass without a stall
     - S5

Every run also checks the port rules that hold at all times: a verdict only where one is expected and at most one
per antenna and frame, ``rngN_*`` held between verdicts, ``pol_ready`` 0 while ``core_rst_n`` is asserted, no AXI
ready in reset or in cycles 1 and 2 after it, AXI responses only for accepted transfers and held until taken.

Not covered by the bench
------------------------

S3 is a timing check of the sample ports against the clock pin and R11 is a clock-tree check, so neither is a bench
item. ``$isunknown`` checks on ``pol_ready``, ``rngN_*`` and the AXI handshake are in the bench, but Verilator
simulates two states and cannot raise them. The four-state simulation after reset covers unknown outputs.

Running
-------

``make bench`` builds the bench into ``build/bench/`` and runs all twelve runs, and ``make bench-one TEST=name``
runs one. Each run writes ``build/bench/<run>.log``.
