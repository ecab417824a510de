r31: closure run of 6e9d662, the kit ECO's last session, and two levers for the ECO's area
========================================================================================

``make signoff SIGNOFF_FLAGS=--record`` ran from a fresh clone of ``6e9d662`` and a new empty build folder, started
at 20:18, at the pinned thread counts (partition 8, top 8, partition kit ECO 4, top kit ECO 8, sign-off ``-j 4``).
With run r30's reordering the partition's kit ECO was built beside the top's flow, and the closed design was signed
off beside the top's kit ECO. Beside it, two trials ran on copies of run r30's build at 4 threads: the kit ECO's
third utilization attempt and a smaller clock tree for the closed top.

Closed design
-------------

The top repeated run r30's second run to the figure: the functional session of its ECO stage read -0.050 ns before
and +0.115 ns after, the two last sessions -0.249 and +0.064 ns on their extractions and +0.112 ns after each, and
the routed database was written at 22:40 and the GDS at 22:43, 2 h 25 min into the run. Its checks, in ``make signoff``'s order:

.. code-block:: text

   SIGNOFF PASS stsv_corr: 29 passed     setup +0.042506 ns   hold +0.026349 ns   44.76 mW
   check-floorplan   stsv_corr: 0 misses; stsv_top: 0 misses (54.6 % at the floorplan, 66.2 % routed)
   antenna-strict    ANTENNA-STRICT PASS (no gate shape over the rule)
   xcheck            XCHECK PASS (RTL, 7,041 cycles, no unknown)
   SIGNOFF PASS stsv_top: 30 passed      setup +0.054552 ns   hold +0.108869 ns   220.94 mW
                                         cell area 471,680 um2   wire 1,960,400 um   IR 0.315 %
   xcheck-netlist    XCHECK PASS (routed netlists of both levels)
   scan-shift        SCAN PASS stsv_corr: 5 chains in 2,926 cycles; stsv_top: 23 chains in 5,125 cycles
   flat-timing       FLAT PASS in both modes at both corners
   targets           0 misses

Flat timing, each partition copy with its own parasitics:

.. code-block:: text

   mode   corner  setup      hold       insertion  partition insertion  skew     port spread
   func   slow    +0.055 ns  +0.248 ns  3.431 ns   1.652 ns             0.649 ns 0.116 ns
   func   fast    +1.618 ns  +0.016 ns  1.430 ns   0.750 ns             0.279 ns 0.088 ns
   shift  slow    +3.507 ns  +0.248 ns
   shift  fast    +6.212 ns  +0.016 ns

This is the first ``make signoff`` in which the closed design passes sign-off at both levels and every project check,
the floorplan check's utilization included. The skew is 0.649 ns against the 0.7 ns limit.

Kit-update ECO
--------------

``stsv_corr_eco`` passed as in run r28 (``SIGNOFF PASS``, 30 passed, setup +0.1243 ns, hold +0.040497 ns). The
top's kit ECO took 65 minutes at 8 threads. Its sessions, on the flow's extraction of each input:

.. code-block:: text

   func  start  setup -0.347 ns  hold -1.021 ns   568 delay cells out, 2,921 buf_1 and 2,601 inv_1 sized up
         after  setup +0.014 ns  hold +0.100 ns   1,806 cells added
   shift after  hold +0.100 ns                    66 cells added          68.5 % of the strip here
   last  start  setup -1.590 ns  hold +0.071 ns
         0.7 ns slew limit: setup +0.061 ns       625 cells added
         after  setup +0.111 ns  hold +0.071 ns
   after (extraction of the routed result)  setup -0.015 ns  hold +0.067 ns  5 slew pins over the limit

Sign-off of ``stsv_top_eco`` failed on two checks with one cause:

.. code-block:: text

   FAIL  electrical   15 of 19 items passed
         fail slew/func/slow_1p08V_125C: 5 pins over; worst _35375_/A1 3.306 ns (at most 2.507), _35329_/A1 3.284 ns
         fail slew/func/typ_1p20V_25C: 2 pins over; worst _35375_/A1 2.819 ns (at most 2.507), _35329_/A1 2.799 ns
         (the same in shift)
   FAIL  slack        41 of 42 items passed
         fail setup/func/slow_1p08V_125C: -0.029999 ns, u_pol_bcast.read_ptr$_DFFE_PN0P_/Q to
              u_pol_bcast.out_data[11]$_DFFE_PP_/D; 2 of 7699 endpoints miss, by 0.03533 ns in all

The five pins are on two nets, each driven by a ``sg13g2_buf_8`` wire buffer of the closed top's ECO stage:
``net1636`` (``wire1638`` at x = 1,147 um to three ``mux2`` inputs up to x = 2,734 um, y about 1,240 um) and
``net4225`` (``wire4227`` at x = 1,261 um to one ``a22oi`` at x = 2,195 um). Both have loads inside the last
session's reroute window (x 1,200 to 1,720 um, y 1,180 um to the north edge), so that session ripped them up and
routed them again. Their wire, from the databases (``odb`` wire decoder) and the flow's extraction:

.. code-block:: text

   net       before the last session                   after it
   net1636   1,613 um, x 1,149-2,735, y 1,238-1,245    7,150 um, x 7-2,735, y 3-1,313     0.464 -> 0.964 pF
   net4225     954 um, x 1,263-2,195, y 1,298-1,304    6,953 um, x 7-2,521, y 7-1,342     0.268 -> 0.832 pF

Rerouted, both nets run down the west side of partition ``u_corr0`` to the die's south-west corner and back, 4.4
and 7.3 times their length. The session's global route had ended over capacity (``[WARNING GRT-0115] Global routing
finished with congestion``, which the ECO allows there), and its rip-up iterations take such detours. The detailed
router then cleared every violation and sign-off's DRC and LVS pass, so nothing but timing and slew sees them. The window was drawn for run r27's crowded area; on this layout it sends two long nets around the
partitions. The path of the setup miss runs through ``net1636``. No fix was tried in this run; the kit ECO's next
form needs either a window drawn from this layout's congestion or a check after routing that mends any net whose
route grew (the closed top's ECO stage has a second last session for such findings, the kit ECO has one).

The ECO's checks: ``check-floorplan`` (VARIANT=eco) misses on the top's utilization, 70.7 % of the strip against at
most 68 % (partition 59.4 %, 0 misses); the strict antenna deck passes; no banned cell is left in either ECO netlist.
After the ECO's sign-off:

.. code-block:: text

   xcheck-netlist    XCHECK PASS (routed ECO netlists of both levels)
   scan-shift        SCAN PASS stsv_corr: 5 chains in 2,926 cycles; stsv_top: 23 chains in 5,125 cycles
   flat-timing       FLAT FAIL func slow: setup -0.030 ns (the sign-off path); func fast, shift slow and fast pass
                     func slow: hold +0.201 ns, insertion 3.509 ns, partition 1.661 ns, skew 0.685 ns, ports 0.136 ns
                     func fast: setup +1.680 ns, hold +0.030 ns, skew 0.283 ns; shift: setup +4.148 / +6.143 ns
   targets           1 miss: flat_setup_func_slow_wns_ns -0.03

``make signoff`` stopped at 00:48, 4 h 30 min after its start, with ``make: *** [Makefile:225: signoff] Error 1`` from ``signoff-eco``. The ECO's flat
skew, 0.685 ns, is 0.015 ns inside its limit.

The kit ECO's last session without the window
---------------------------------------------

After the run, the top's kit ECO was resumed at its last session (``KIT_ECO_RESUME=1``) on a copy of this run's
build, at 6 threads, with the window taken out and nothing else changed: only the nets that the session changed
were routed again. 22 minutes:

.. code-block:: text

   last  start  setup -1.590 ns  hold +0.071 ns   (the same input as in the run)
         0.7 ns slew limit: setup +0.061 ns       625 cells added
         window nets rerouted: 0; nets rerouted: 1,284
         after  setup +0.111 ns  hold +0.071 ns
   after (extraction of the routed result)  setup +0.103 ns  hold +0.071 ns  no slew or capacitance miss
   net1636   1,613 um, x 1,149-2,735, y 1,238-1,245
   net4225     956 um, x 1,263-2,195, y 1,297-1,304
   utilization 70.7 % of the strip (as in the run)

Its global route still ended over capacity (``GRT-0115``), but no net went round a partition. Sign-off of this
resumed ECO, ``signoff run signoff/stsv_top_eco.toml -j 8`` (not ``--record``):

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  slack        42 of 42 items passed      setup +0.091275 ns   hold +0.05954 ns
   PASS  drc, lvs, routing, antenna, ir (0.405 %), gatesim, mutants, and the rest: 31 passed
   FAIL  record       16 of 17 items passed
         fail cell_area_um2: 5.0375e+05, recorded as 5.3009e+05 (within 1.06e+04)
   SIGNOFF FAIL stsv_top_eco (not signed off): 31 passed; failed: record

   strict antenna deck on its GDS: ANTENNA-STRICT PASS, no gate shape over the rule

The one failed check compares the figures with ``runs/signoff.csv``, and the copy that ran still held run r28's
ECO cell area (530,090 um2); this run recorded 504,000 um2, and the resumed ECO has 503,750 um2. A second sign-off
with this run's ``runs/signoff.csv`` (``signoff run signoff/stsv_top_eco.toml -j 8``, same layout) then gave
``SIGNOFF PASS stsv_top_eco: 32 passed; not applicable: rebuilt, faults`` (record 17 of 17). Flat timing on
that sign-off's extraction (``make flat-timing VARIANT=eco``):

.. code-block:: text

   FLAT PASS func slow    setup +0.091 ns   hold +0.219 ns   skew 0.655 ns
   FLAT PASS func fast    setup +1.680 ns   hold +0.031 ns   skew 0.288 ns
   FLAT PASS shift slow   setup +3.999 ns   hold +0.219 ns
   FLAT PASS shift fast   setup +6.143 ns   hold +0.031 ns

The ECO's scan shift and four-state netlist checks were not run on the resumed ECO.

The commit that adds this section takes the window out of ``scripts/kit_eco.sh``. This is one session of the kit ECO
run again on this run's build, not a ``make signoff`` of that commit.

Utilization, third attempt: the kit ECO's hold margin and last slew limit
-------------------------------------------------------------------------

On a copy of run r30's closed top (the same layout as this run's, 66.2 %), the kit ECO ran with two changes in
``scripts/kit_eco.sh``: every session at a hold margin of 0.05 ns, the top's closure value for its last session
(the functional and shift sessions had used the flow's 0.1 ns), and the last session at a 1.2 ns slew limit, the
closed top's own ECO limit (was 0.7 ns). Branch work, 4 threads, 99 minutes:

.. code-block:: text

   func  after  setup +0.014 ns  hold +0.050 ns   1,469 cells added (1,806 at 0.1 ns)
   shift after                                    43 cells added          68.1 % of the strip
   last  start  setup -1.782 ns; 1.2 ns slew limit: -0.315 ns; after -0.181 ns
   after (extraction)  setup -0.160 ns  hold +0.045 ns                    68.4 % of the strip

By master, the functional and shift sessions added 13,641 um2 (1.9 points):

.. code-block:: text

   master                 before   after    area um2
   sg13g2_buf_2              272    4518     38519.7
   sg13g2_buf_1             2921       0    -21199.4
   sg13g2_inv_2               90    2691     18877.0
   sg13g2_inv_1             2601       0    -14157.8
   sg13g2_dlygate4sd3_1      568       0     -9275.2
   sg13g2_a221oi_1           183       0     -2656.3
   sg13g2_a22oi_1            922    1105      1992.2
   sg13g2_nor2b_1            463     646      1660.2
   all                     28991   29989     13640.7

The bans alone cost 10,471 um2 (1.5 points): ``buf_1`` to ``buf_2`` 5,300, ``inv_1`` to ``inv_2`` 4,719, each
``a221oi_1`` as an ``a22oi_1`` and a ``nor2b_1`` +996, ``a21oi_2`` to ``a21oi_1`` -544. The 568 delay cells came
back as about 1,325 ``buf_2`` hold buffers, +2,744 um2 net. From 66.2 %, the bans leave 0.3 points for hold and
the last session. The attempt missed both the bar (68.4 %) and setup (-0.160 ns on the flow's extraction), so it was
not committed. The kit ECO cannot fit the floorplan check's bar on this closed top: the closed top itself has to
come down.

A smaller clock tree for the closed top
---------------------------------------

The closed top's clock tree is built of ``sg13g2_buf_16`` alone: the kit's inference picks it as root, sink and
characterization buffer (``CTS-0050``, ``CTS-0051``), and run r30's top holds 674 of them, 30,570 um2, 6.5 % of its
cell area. A buffer list alone (``CTS_BUF_LIST`` with ``buf_4``, ``buf_8`` and ``buf_16``) changed nothing: the
tree came out identical. On a copy of run r30's placed top, rebuilt from the clock tree at 4 threads with
``CTS_ARGS`` naming ``sg13g2_buf_8`` as tree and sink buffer and ``sg13g2_buf_16`` as root:

.. code-block:: text

                               r30/r31 top (buf_16)   buf_8 tree
   clock buffers               674 buf_16             15 buf_16, 650 more buf_8
   cell area at global route   -                      -14,951 um2
   utilization at global route 64.7 %                 62.7 %
   global route setup          WNS -0.15, TNS -0.49   WNS -0.09, TNS -0.16 ns
   routed, before ECO stage    64.8 %, -0.050 ns      62.7 %, +0.060 ns
   after the ECO stage's functional session
                               setup +0.115 ns        63.9 %, +0.176 ns
   after the whole ECO stage   66.2 %, +0.112 ns      (stopped, below)

The shift session of the top's ECO stage then stopped: the routed database of the functional session had global
routing overflow, and the shift session's incremental route ended in ``[ERROR GRT-0116] Global routing finished
with congestion`` (``flow/stsv_top/eco.tcl``, line 137). Where the overflow sits was not looked at. Flat skew, the
limit closest to its bar on this run's closed top (0.649 of 0.7 ns), was not measured for the smaller tree. The
change stays on a branch, not in the flow.

Not checked
-----------

The kit ECO's fix for the two rerouted nets was not tried. The third utilization attempt and the clock tree trial
ran on copies of run r30's build at 4 threads, not through ``make signoff``; their figures are the flow's own
(estimates on its extraction), not sign-off's. ``signoff run --release`` was not run on this run's layouts.
