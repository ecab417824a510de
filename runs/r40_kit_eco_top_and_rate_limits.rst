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

Sign-off on run r39's databases
-------------------------------

Each configuration ran in a sign-off folder of its own at ``-j 4``, the ``--release`` runs apart from the
``--record`` runs, since sign-off refuses both in one run.

.. list-table::
   :header-rows: 1

   * - configuration
     - run
     - result
   * - stsv_corr
     - ``--record``
     - SIGNOFF PASS, 29 passed; beat-rate goal 70.03 (at least 70)
   * - stsv_corr
     - ``--release``
     - SIGNOFF PASS, 30 passed; mutants 30 of 30, control 18 of 20 (survivors 91 and 101)
   * - stsv_corr_eco
     - ``--record``
     - SIGNOFF PASS, 30 passed; setup +0.087206 ns, hold +0.015286 ns, beat rate 70.03
   * - stsv_corr_eco
     - ``--release``
     - SIGNOFF PASS, 31 passed
   * - stsv_top
     - ``--release``
     - SIGNOFF PASS, 31 passed; survivors 10, 24, 27 and control 92, as in run r39

The recorded figures equal run r39's, so ``runs/signoff.csv`` did not change. The closed top's ``--release`` run had
been stopped early in run r39 and now ran to its end.

The top's kit-update ECO
------------------------

``scripts/kit_eco.sh stsv_top 8`` ran on run r39's closed top and kit-update partition views (the flow of
``1030564``). Its functional session swapped the update's banned cells and repaired on the extraction (1,869 cells
added, 12,144 nets to route, setup -0.210 ns before and +0.110 ns after on the estimate). The shift session added 36
hold buffers and routed. Its global routing ended over capacity in 369 cells, 122 of them inside partitions, and
each of its four detailed routing rounds (the later three after antenna repairs of 33, 1 and 2 diodes) ended with
the same 12 shorts. They all belong to ``net677``, the output net of ``u_verify2.rng_index[1]``, whose global route
ran down the channel between ``u_corr1`` and ``u_corr2`` and through the top 30 um of ``u_corr2`` on Metal3 and
Metal5:

.. code-block:: text

   violation type: Short
           srcs: net:net677 inst:u_corr2
           bbox = (1690.0800, 1195.1000) - (1749.7000, 1195.3000) on Layer Metal5

A routing session now first routes again, from global routing, every net that the previous session's detailed
routing left with violations (``43c40ee``), and ``KIT_ECO_RESUME`` extracts the last session's input database
again when its extraction is missing (``c7c0077``). The shift session stopped with a Tcl error right
after writing its database, because ``flow/eco/eco.tcl`` was changed while the session was still reading it
(OpenROAD reads its script as it runs). The write was the script's last command, so the database was complete, and
the last session was resumed from it.

The last session started at setup -0.417 ns on the shift session's extraction, reached +0.088 ns after
``repair_design`` under its 0.7 ns slew limit and +0.108 ns (hold +0.084 ns) after repair, with 737 cells added and
1,506 nets to route, ``net677`` among them. Its global routing ended over capacity in 658 cells, 392 of them inside
partitions on 41 nets. Detailed routing fell from 11,666 violations to 71 in 20 iterations and then stayed between
70 and 132, shorts on Metal2 to TopMetal1.

.. figure:: img/r40_top_eco_congestion.png

   The shift session's cells (green) and the last session's global routing cells over capacity (magenta). The top's
   banks are orange. The overflow lies over bank 1 and in the band under it, and the detours run through the top of
   ``u_corr2``.

The cause is the band under bank 1, which the closed top routed with no overflow only after 7 extra rounds of
global routing (run r39). The kit ECO adds about 2,600 cells in the strip and routes over 13,000 nets again beside
the stored routes of the others. Global routing runs with ``-allow_congestion``, so where the band is full it sends
nets through the partitions' obstructions, which detailed routing cannot clear. The picture was drawn by
``scripts/layout_boxes.py`` on the shift session's database, ``scripts/congestion_boxes.py`` on the last session's
congestion report and ``scripts/layout_png.py``. The last session was stopped at its 26th detailed routing
iteration.

Global routing was then tried on the last session's repaired database, each trial in a copy of the session that
stopped after global routing (4 threads, copies of ``flow/eco/eco.tcl`` outside the tree):

.. list-table:: Global routing of the top's last kit ECO session
   :header-rows: 1

   * - trial
     - cells over capacity
     - of them inside partitions
   * - beside the stored routes, 30 rounds (the flow's session)
     - 658
     - 392, on 41 nets
   * - beside the stored routes, 100 rounds
     - 388
     - 160, on 23 nets
   * - every signal net unrouted, same session
     - no new route: the session's router kept the stored routes in memory
     -
   * - every signal net unrouted and written out, routed from scratch in a new session, 100 rounds
     - 0 (31,184 nets, 2.5 minutes)
     - 0

.. code-block:: text

   [INFO GRT-0096] Final congestion report:
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal3          243891        123870           50.79%             0 /  0 /  0
   Metal5          262682         62790           23.90%             0 /  0 /  0
   Total           800518        267767           33.45%             0 /  0 /  0

So the top's last session now leaves every signal net unrouted, and a session of its own routes them all from a
global route of its own (``faff65b``, ``flow/eco/route.tcl``). The clock nets keep their routes.
