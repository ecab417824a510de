r32: closure run of e37e43b, release runs and hand-off
======================================================

``make signoff SIGNOFF_FLAGS=--record`` ran from a fresh clone of ``e37e43b`` and a new empty build folder, started
at 02:25, at the pinned thread counts (partition 8, top 8, partition kit ECO 4, top kit ECO 8, sign-off ``-j 4``).
The commit differs from run r31's ``6e9d662`` in one flow change: the top kit ECO's last session routes again only
the nets that it changed, without the fixed window of run r27's layout (``f1d3928``). The closed design's scripts
are those of run r31.

Closed design
-------------

The closed design came out as in run r31, figure for figure. The top's ECO stage read -0.050 ns before and
+0.115 ns after its functional session, and -0.249 and +0.064 ns on the extractions of its two last sessions with
+0.112 ns after each. The top's GDS was written at 04:26, 2 h 01 min into the run (2 h 25 min in run r31, which had two
trials beside it). In ``make signoff``'s order:

.. code-block:: text

   SIGNOFF PASS stsv_corr: 29 passed     setup +0.042506 ns   hold +0.026349 ns   44.765 mW
   check-floorplan   stsv_corr: 0 misses (50.3 % at the floorplan, 58.1 % placed, SRAM channel 26.7 %)
                     stsv_top: 0 misses (54.6 % at the floorplan, 66.2 % routed)
   antenna-strict    ANTENNA-STRICT PASS (0 gate shapes over the rule)
   xcheck            XCHECK PASS (RTL)
   SIGNOFF PASS stsv_top: 30 passed      setup +0.054552 ns   hold +0.10887 ns    220.94 mW
                                         cell area 471,680 um2   wire 1,960,400 um   IR 0.315 %
   xcheck-netlist    XCHECK PASS (routed netlists of both levels)
   scan-shift        SCAN PASS stsv_corr: 5 chains in 2,926 cycles; stsv_top: 23 chains in 5,125 cycles
   flat-timing       FLAT PASS in both modes at both corners
   targets           0 misses

Flat timing, each partition copy with its own parasitics:

.. code-block:: text

   mode   corner  setup      hold       insertion  partition insertion  skew      port spread
   func   slow    +0.055 ns  +0.248 ns  3.431 ns   1.652 ns             0.649 ns  0.116 ns
   func   fast    +1.618 ns  +0.016 ns  1.430 ns   0.750 ns             0.279 ns  0.088 ns
   shift  slow    +3.507 ns  +0.248 ns
   shift  fast    +6.212 ns  +0.016 ns

The insertion delay is that of ``axi_aclk``. The ``core_clk`` registers sit at 2.461 to 3.111 ns at the slow corner
and set the skew.

Kit-update ECO
--------------

The partition's kit ECO took 35 minutes at 4 threads beside the top's flow, and ``stsv_corr_eco`` passed as in run
r31 (``SIGNOFF PASS``, 30 passed, setup +0.1243 ns, hold +0.040497 ns, IR 0.165 %). The top's kit ECO took 51 minutes at 8 threads. Its sessions, on the flow's extraction of each input:

.. code-block:: text

   func  start  setup -0.347 ns  hold -1.021 ns   568 delay cells out, 2,921 buf_1 and 2,601 inv_1 sized up
         after  setup +0.014 ns  hold +0.100 ns   1,806 cells added
   shift after  hold +0.100 ns                    66 cells added
   last  start  setup -1.590 ns  hold +0.071 ns
         0.7 ns slew limit: setup +0.061 ns       625 cells added, 1,284 nets routed again (window nets 0)
         after  setup +0.111 ns  hold +0.071 ns
   after (extraction of the routed result)  setup +0.103 ns  hold +0.071 ns  no slew or capacitance miss
         1,665 hold buffers added in all; the banks' bands 40.1 % and 35.7 % (30.6 % and 26.0 % before)

These are the figures of run r31's resumed last session. The global routes of all three sessions still ended over
capacity (``GRT-0115``, which the ECO allows). The two nets that went round partition ``u_corr0`` in run r31 keep
their length (from the ECO's ``6_final.odb``, ``odb`` wire decoder):

.. code-block:: text

   net       run r31 (window)                    run r32
   net1636   7,150 um, x 7-2,735, y 3-1,313      1,613 um, x 1,149-2,735, y 1,238-1,245
   net4225   6,953 um, x 7-2,521, y 7-1,342        956 um, x 1,263-2,195, y 1,297-1,304

Sign-off:

.. code-block:: text

   SIGNOFF PASS stsv_top_eco: 31 passed   setup +0.091275 ns   hold +0.05954 ns   225.7 mW
                                          cell area 503,750 um2   wire 2,038,800 um   IR 0.405 %

The ECO's project checks:

.. code-block:: text

   check-floorplan   stsv_corr: 0 misses (59.4 % placed, SRAM channel 31.8 %, 257 hold buffers)
                     stsv_top: 1 miss, utilization 70.7 % of the strip (at most 68 %)
   antenna-strict    ANTENNA-STRICT PASS (0 gate shapes over the rule)
   banned-cells      no banned cell in either ECO netlist (closed: 5,026 in stsv_corr, 6,373 in stsv_top)
   xcheck-netlist    XCHECK PASS (routed ECO netlists of both levels)
   scan-shift        SCAN PASS stsv_corr: 5 chains in 2,926 cycles; stsv_top: 23 chains in 5,125 cycles
   flat-timing       FLAT PASS in both modes at both corners
   targets           0 misses

Flat timing of the ECO, on sign-off's extraction with the update's capacitance:

.. code-block:: text

   mode   corner  setup      hold       insertion  partition insertion  skew      port spread
   func   slow    +0.091 ns  +0.219 ns  3.506 ns   1.655 ns             0.655 ns  0.143 ns
   func   fast    +1.680 ns  +0.031 ns  1.454 ns   0.751 ns             0.288 ns  0.105 ns
   shift  slow    +3.999 ns  +0.219 ns
   shift  fast    +6.143 ns  +0.031 ns

``make signoff`` stopped at 06:19, 3 h 54 min after its start, with ``make: *** [Makefile:225: signoff] Error 1``
from ``signoff-eco``, whose one failed step was ``check-floorplan`` on the ECO.

The utilization miss is the one row of ``signoff/pending`` that this run fails, with its three attempts listed
there and in run record r31.

Release runs
------------

``signoff run --release``, each configuration in a folder of its own, started on this run's build after that
configuration's recording run:

.. code-block:: text

   SIGNOFF PASS stsv_corr: 30 passed
   SIGNOFF PASS stsv_corr_eco: 31 passed
   SIGNOFF PASS stsv_top: 31 passed
   SIGNOFF PASS stsv_top_eco: 32 passed

Each notes that the kit's extra DRC rules were not run, since each level has over 10,000 cells. The mutant bars
that bind at a release are met by the design's own bench: the partition 26 of 30 (86.7 %, at least 85) and 17 of
20 in control logic (85 %, at least 70), the top 27 of 30 (90 %) and 20 of 20.

Hand-off
--------

``make handoff`` on this run's build (8 threads, 06:19 to 06:27) wrote both sets, 44 files in ``MANIFEST.txt``,
and passed its own checks. The top's GDS in each set is the one that sign-off checked (SHA-256 ``2135322cd57b``
closed, ``409c30d00d02`` ECO), the partition's geometry is equal inside each top's GDS on all 34 layers, and the
block's timing model is within 0.7 ps (slow) and 0.5 ps (fast) of the routed top for the closed set and within
0.9 and 0.5 ps for the ECO set. ``make layout-png`` renders the routed top's GDS to the same bytes as
``runs/img/r31_stsv_top_gds.png``, so the README keeps that picture.

Not checked
-----------

The kit's extra DRC rules, which the release runs leave out above 10,000 cells, were not run. The IR drop is still
analysed with the supplies fed over every pin shape, not at the chip's feed points. The block's timing model was
compared only on clock-to-output of twelve outputs, as before. No attempt was made in this run on the kit ECO's
utilization. The clock tree trial of run r31 stays on a branch, and the cause of its congestion in the top's ECO
stage was not looked at.
