r40: the mended design's kit-update top, and the sample-rate limits
==================================================================

Run r39 left the top's kit-update ECO of the mended design unbuilt. This run builds it on run r39's databases,
signs it off and writes its hand-off set. Beside it, the partition is signed off again against the specification's
new beat-rate goal, and trials of the partition alone give the sample-rate limits that the integration notes now
state.

Beat-rate goal
--------------

The specification's limits file for the partition now gives ``bench_beat_rate_mbeat_s`` a minimum of 70.0 Mbeat/s
in place of 69.0, so the project's copy is the locked one again and the pending row ``limits-beat-rate`` is gone
(``7fa069a``). The partition's sign-off judged the goal on run r39's closed partition, unchanged:

.. code-block:: text

   PASS  goals        2 of 2 items passed, 0 s
   goals: bench_beat_rate_mbeat_s  70.03 (at least 70)
   goals: die_area_um2             9.932e+05 (at most 9.933e+05)
   SIGNOFF PASS stsv_corr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its figures equal run r39's (setup +0.19112 ns, hold +0.025636 ns, 48.667 mW), so ``runs/signoff.csv`` is unchanged.

Sample rate and back-to-back frames
-----------------------------------

The integration notes gave the 24-beat lead of the preamble timing as the only condition on a frame, and the README
described a refusal at 14,280 ps one frame later than beats are really lost. From the RTL (``stsv_corr_ctrl``), a
pulse read waits while a writeback runs. The writeback starts four cycles after the last tail beat of a segment is
read and writes 64 taps, so the first pulse after it can be read 69 cycles after that tail beat. At one beat per two
core cycles the first pulse of the next frame is read at 2(S + 2) cycles and that of the next segment at 2(G - 6),
which gives waits of 65 - 2S and 81 - 2G cycles. At exactly that rate a wait is never made up. The 8-entry FIFO,
with about three entries taken by the pointer synchronizers at the read rate, absorbs 9 cycles in all, and the tenth
loses a beat.

Trials drove ``stsv_corr`` alone from a harness outside the tree (Verilator, beats and timing driven as in the
partition testbench, ``SEG_CFG`` words 4, shift 2), with six sample-clock phases (four at random, two within 1 ps of a
core edge) and the timing 24 beats plus 0 or 2 core cycles before ``S``. Every phase gave the same outcome.

.. list-table:: Back-to-back frames of the partition alone, complete frames of those sent
   :header-rows: 1

   * - sample period
     - gap
     - S
     - frames
     - outcome
   * - 14,280 ps
     - 40
     - 28
     - 6
     - 1 complete, then 2 beats lost (timing 24 beats and 0 cycles) or timings refused
   * - 14,280 ps
     - 40
     - 33 to 44
     - 6
     - 3 complete, the fourth loses a beat
   * - 14,280 ps
     - 41
     - 31 or less
     - 6
     - beats lost or timings refused
   * - 14,280 ps
     - 41
     - 32
     - 16
     - 14 complete, the first loss in frame 10
   * - 14,280 ps to 16,025 ps
     - 41
     - 33
     - 16
     - all complete, no wait (14,280, 14,300, 14,600, 15,200 and 16,025 ps)
   * - 14,300 ps
     - 40
     - 33
     - 16
     - 12 complete, the first loss in frame 7
   * - 14,365 ps to 15,200 ps
     - 40
     - 33
     - 16
     - all complete
   * - 16,025 ps
     - 40
     - 27 to 34
     - 16
     - all complete
   * - 16,025 ps
     - 40
     - 26 or less
     - 1 or 16
     - timings refused, the first frame's too

A copy of the partition testbench's ``rate`` run with its frame start, gap and phase made settable gave the same
verdict through the bench's own checks: at 14,280 ps it failed at every ``S`` from 28 to 44 with a gap of 40, and
passed from 32 to 44 with a gap of 41. The unchanged ``rate`` run passes (70.03 Mbeat/s).

The integration notes now give the waits and the limits (Frame protocol): with a sample clock above 62.4 MHz, a
frame that follows the frame before directly needs ``S`` of at least 33 and a gap of at least 41. Two weaknesses
stay open in the README and are not mended. With the gap of 40 that ``SEG_CFG`` accepts, a row of back-to-back
frames at exactly 70 Mbeat/s loses a beat in its fourth frame. A timing that comes less than about five core cycles
after the edge that drives its frame's ``sof`` is refused, since the partition has not read the ``sof`` yet: ``S`` of
26 at 62.4 MHz and 27 at 70 Mbeat/s, with the timing exactly 24 beats ahead. The top-level bench was not run in
these trials, so the broadcast's pacing at these rates is not covered by them.
