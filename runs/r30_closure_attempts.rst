r30: closure runs with run r29's flow changes, and the kit ECO's area
=====================================================================

Run r29 changed the top's flow to bring its utilization inside the floorplan check's bars (shared tie cells, each
bank's launch registers at its pins, no wire length limit in the ECO stages), tried on copies of r28's build but
not through ``make signoff``. This run is the next ``make signoff SIGNOFF_FLAGS=--record``, each time from a fresh
clone and a new empty build folder at the pinned thread counts. It ran twice, and neither run finished.

First run, commit ``f34b3cd``
-----------------------------

The partition and the top came through the flow as planned. The tie step and the launch registers did what the
trial had shown:

.. code-block:: text

   ties: 158 more sg13g2_tielo cells, shared by at most 8 register pins
   ties: 423 more sg13g2_tiehi cells, shared by at most 8 register pins
   check-floorplan stsv_top   54.6 % at the floorplan, 58.0 % placed, 64.8 % routed (before the ECO stage)
   global route               no overflow, 2,449,663 um of wire

The top's ECO stage then stopped in its first last session, in the ``repair_design`` that run r29 had added there
for capacitance:

.. code-block:: text

   ECO last before   setup +0.021 ns   hold +0.110 ns
   u_verify1.sum_data[4]$_DFF_P_/Q         0.300    0.315   -0.015 (VIOLATED)
   u_verify1.sum_data[8]$_DFF_P_/Q         0.300    0.313   -0.013 (VIOLATED)
   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'fanout1107/X' and net 'net1105'
                    at grid (1609200, 1350000): found route to 7 pins, expected 8

``repair_design`` visits every net, and it builds each net's tree from its global route. Routed nets keep the guides
that they were routed with, and a net that the antenna repair gave a diode after global routing has one pin more
than its guides reach. The session died on the first such net, long before the two nets it was meant to mend.

Fix: the last sessions no longer run ``repair_design``. Each driver that the extraction puts over its capacitance
limit gets a ``sg13g2_buf_8`` at its output, placed at the driver and legalized with the rest
(``buffer_capacitance_violators`` in ``flow/stsv_top/eco.tcl``), and the resizer's ``insert_buffer`` does the
rewiring. Tried on the first run's shift result (the input of the failed session), at 4 threads:

.. code-block:: text

   ECO: buffered u_verify1.sum_data[4]$_DFF_P_/Q
   ECO: buffered u_verify1.sum_data[8]$_DFF_P_/Q
   ECO last after    setup -0.004 ns   hold +0.110 ns     (estimate on the changed nets' global routes)
   detailed routing and antenna repair finished, database written

The setup figure was the second finding. The functional session had ended at -0.058 ns, unable to repair
``u_verify1.amp_ok``. Its path ends in a one-size ``sg13g2_a21oi_2`` at x = 708 um driving the register 560 um
away at x = 1,269 um:

.. code-block:: text

   Fanout   Cap    Slew   Delay    Time   Description
        1  0.200  1.300   1.037   9.167 ^ _23473_/Y (sg13g2_a21oi_2)
                  1.307   0.083   9.250 ^ u_verify1.amp_ok$_DFFE_PP_/D (sg13g2_sdfrbpq_1)

A 1.3 ns slew is legal (the Liberty limit is 2.5 ns, with the flow's 20 % margin), so ``repair_design`` leaves the
net alone, and the setup repair did not rebuffer it. In r28 the 500 um wire length limit had buffered such nets,
which run r29 removed for area. The functional session now also buffers every net slower than a session limit
(``ECO_MAX_TRANSITION`` in ``scripts/top_eco.sh``). On the first run's routed top:

.. list-table::
   :header-rows: 1

   * - functional session
     - buffers inserted
     - cell area added
     - setup after the session
   * - as in r29 (no limit)
     - 75
     - 1,878 um2
     - -0.058 ns
   * - limit 1.2 ns
     - 75 + 279
     - 8,468 um2
     - +0.115 ns
   * - limit 1.0 ns
     - 75 + 531
     - 14,343 um2
     - +0.200 ns
   * - limit 0.7 ns
     - 75 + 1,154
     - 22,589 um2
     - +0.281 ns

We took 1.2 ns, about one point of the strip for 0.17 ns of setup.

Second run, commit ``98551e9``
------------------------------

The second run started at 16:31 with both fixes. It repeated the first run's layout up to the ECO stage, and its
functional session read +0.115 ns as in the trial above. On the extraction of the shift session's result the first
last session read -0.249 ns and one capacitance miss, which the new step mended:

.. code-block:: text

   u_axi_regs.amp_ratio[5]$_DFFE_PN0P_/Q    0.300    0.314   -0.014 (VIOLATED)
   ECO: buffered u_axi_regs.amp_ratio[5]$_DFFE_PN0P_/Q
   ECO last after    setup +0.112 ns   hold +0.110 ns       (flow estimate)
   ECO last before   setup +0.064 ns   hold +0.110 ns       (second last session, on the extraction)
   ECO last after    setup +0.112 ns   hold +0.110 ns
   top_eco: build/stsv_top/results/ihp-sg13g2/stsv_top/base/5_2_route.odb written     (19:05)

The shift session took 70 minutes, most of them in the detailed router's third antenna round (17 violations left
after four iterations, then slow guide iterations), against 33 minutes in the first run. The closed design's
checks, in the order that ``make signoff`` ran them:

.. code-block:: text

   SIGNOFF PASS stsv_corr: 29 passed     setup and hold as in run r28 (hold +0.026349 ns), power 44.76 mW
   check-floorplan   stsv_corr: 0 misses; stsv_top: 0 misses (54.6 % at the floorplan, 66.2 % routed)
   antenna-strict    ANTENNA-STRICT PASS
   xcheck            XCHECK PASS

Then, at 20:02:

.. code-block:: text

   SIGNOFF PASS stsv_top: 30 passed      setup +0.054552 ns   hold +0.10887 ns   power 220.94 mW
                                         cell area 471,680 um2 (r28 506,704)   wire 1,960,400 um

The partition's figures equal run r28's, since nothing of the partition changed. The netlist checks that follow the
top's sign-off (four-state netlist run, scan shift, flat timing, targets) did not run before the session ended, and
the run's ``runs/signoff.csv`` was not copied in, since its kit ECO rows would have stayed r28's. The run's kit ECO half was stopped by hand in the partition's kit ECO, to give
the closed sign-off the cores; at the pinned 4 threads it could not have ended in the session. The commit after
this run builds the partition's kit ECO beside the top's flow and the top's kit ECO on 8 threads, so that the next
``make signoff`` ends sooner.

Kit ECO's area
--------------

The kit ECO has been the last utilization miss (74.3 % in r28, 71.7 % in r29's trial). Its build was tried on a
stand-in for the closed top, the first run's routed top after the tried last session (65.2 % of the strip), with
the partition's ECO views built for it, at 4 threads. The first session, by master:

.. code-block:: text

   master                 before   after    area um2
   sg13g2_buf_2              263    4841     41531.6
   sg13g2_buf_1             2937       0    -21315.6
   sg13g2_inv_2               73    2692     19007.7
   sg13g2_inv_1             2619       0    -14255.7
   sg13g2_dlygate4sd3_1      549       0     -8965.0
   all                     28707   30003     17303.9     67.6 % of the strip

The size-up of 2,937 ``buf_1`` and 2,619 ``inv_1`` costs 10,100 um2 (1.4 points). The 549 delay cells came back as
about 1,640 ``sg13g2_buf_2`` hold buffers, 14,900 um2 for 9,000 removed. The rest of the ECO's growth comes in its
last session, which buffers every net slower than 0.7 ns.

Two sessions of the kit ECO were then run side by side on copies of the stand-in, the flow's (last session at a
0.7 ns slew limit) and one with a 1.2 ns limit there. Both were still in their shift sessions when the session
ended, so the last session's share of the growth is not measured.

Not checked
-----------

The second run's netlist checks and its whole kit ECO half did not run to the end, so nothing after
``ba2b60d`` is signed off. The kit ECO figures above come from a stand-in database at 4 threads, not from
``make signoff``. The capacitance step ran twice in the flow (one pin each time) and was not tried on a port or on a
driver with several violating pins.
