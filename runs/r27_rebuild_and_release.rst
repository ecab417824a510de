r27: rebuild from an empty build folder, release runs, and the top ECO's estimate error
==========================================================================================

This run rebuilt everything on a new build machine, from an empty build folder, with ``make signoff
SIGNOFF_FLAGS=--record`` at commit ``6039a6c``. The flow, RTL and constraints of this commit are those of run r26,
and every figure came out the same to the last digit: the closed design gives ``SIGNOFF PASS`` at both levels, so
does the partition's ECO, and the top's ECO misses by the same setup path and capacitance limit. The rendering of the routed
top's GDS (``make layout-png``) is byte for byte the picture of run r26 (``runs/img/r26_stsv_top_gds.png``). We
then traced why the top ECO's last session estimates its changed nets too fast, tried two more forms of that
session on copies of this run's databases, and ran ``signoff run --release`` on all four configurations.

The closed design
-----------------

.. code-block:: text

   SIGNOFF PASS stsv_corr: 29 passed       setup +0.042506 ns  hold +0.026349 ns
   SIGNOFF PASS stsv_top: 30 passed        setup +0.11698 ns   hold +0.064164 ns   power 220.9 mW
                                           cell area 506,700 um2
   check-floorplan  stsv_corr 0 misses; stsv_top 2 misses (56.7 % at the floorplan, 71.1 % routed)
   antenna-strict, xcheck (RTL and netlists), scan-shift (5 and 23 chains), flat-timing (four runs): PASS
   targets          1 miss (the top's utilization at the floorplan)

Flat timing gave the r26 figures in all four runs (func slow +0.117 / +0.246 ns, skew 0.651 ns).

The kit-update ECO
------------------

.. code-block:: text

   stsv_corr ECO (flow extraction)   setup -0.150 -> +0.129 ns   hold +0.029 -> +0.045 ns
   SIGNOFF PASS stsv_corr_eco: 30 passed   setup +0.1243 ns   hold +0.040497 ns
   stsv_top ECO (flow extraction)    setup -0.131 -> -0.079 ns   hold +0.060 -> +0.076 ns
                                     1 capacitance miss, 933 hold buffers, 74 minutes at 4 threads
   SIGNOFF OPEN stsv_top_eco: 29 passed; open: slack, electrical (both rows of signoff/pending)
     fail setup/func/slow_1p08V_125C: -0.092271 ns, u_axi.cmd_toggle$_DFFE_PN0P_/Q to
          u_axi_regs.rsp_data[11]$_DFFE_PP_/D; 10 of 7635 endpoints miss, by 0.6258 ns in all
     fail capacitance/func/slow_1p08V_125C: worst u_verify1.rng_phase[2]$_DFFE_PN0P_/Q 330.6 fF (at most 300)
     hold +0.072804 ns   power 225.7 mW   cell area 529,980 um2
   check-floorplan  stsv_corr 0 misses; stsv_top 2 misses (56.7 % at the floorplan, 74.3 % routed)
   antenna-strict   ANTENNA-STRICT PASS
   banned-cells     no banned cell in either ECO netlist (the closed netlists fail with 5,026 and 6,284)
   xcheck-netlist   XCHECK PASS
   scan-shift       SCAN PASS stsv_corr: 5 chains (2926 cycles); SCAN PASS stsv_top: 23 chains (5077 cycles)
   flat-timing      func slow setup -0.092 ns (FAIL, the sign-off path), hold +0.215 ns; func fast, shift slow
                    and shift fast pass; skew 0.639 ns, insertion 3.617 ns, partitions 1.666 ns
   targets          2 misses (the top's utilization at the floorplan, flat setup)

The top's ECO is the one of run r26, and so are its misses: setup from ``u_axi.cmd_toggle`` to
``u_axi_regs.rsp_data[11]`` and the load of ``u_verify1.rng_phase[2]``. ``make signoff`` took 249 minutes and ended
with status 2, since the checks with misses above fail. Its recording runs
wrote ``runs/signoff.csv`` again with the values of run r26, so the file is unchanged.

Why the last session's estimates miss
-------------------------------------

Run r26 found that each last session's estimate of the nets it changes comes out of routing slower, and left the
cause open. For every signal net of the top we compared the wire capacitance that the ECO's sessions estimate from
placement (Steiner trees and the top's layer values raised by the update) with the flow's slow extraction. The
Tcl script was run in the ECO's own environment on this run's databases. Nets of at least 10 fF:

.. list-table::
   :header-rows: 1

   * - nets
     - count
     - extracted over estimated, in sum
     - median
     - 90th percentile
     - 99th percentile
   * - rerouted by the functional and shift sessions (shift extraction)
     - 4,890
     - 1.048
     - 1.029
     - 1.268
     - 1.597
   * - rerouted by the last session (final extraction)
     - 694
     - 1.220
     - 1.155
     - 1.421
     - 2.861
   * - not touched by the last session (final extraction)
     - 8,274
     - 1.070
     - 1.048
     - 1.268
     - 1.514

The first two sessions' nets are estimated about as well as nets that the ECO never touched. The last session's
nets are estimated 22 % low in sum, with a long tail. The worst ones lie in the top's north centre, between the
AXI block, the polarity pins and the first verifier's output registers:

.. code-block:: text

   net                          pins  pin box   estimate  extracted
   net3713 (rng_phase[2]/Q)       4   269 um     65 fF     314 fF
   u_pol_bcast.in_data[15]        3   214 um     49 fF     259 fF
   net3704                        5   276 um     63 fF     258 fF
   net7106                        3   365 um     84 fF     261 fF

The last session's global routing report lists 27 cells of one to three tracks of overflow, all between x 1,238
and 1,678 um and y 1,224 and 1,397 um, and nothing elsewhere. The first two sessions' reports list only four
cells, each on the ``axi_aclk`` root net. The nets that the last session reroutes
through that area go round it, and a placement estimate cannot see the detour. ``net3713`` is the register output that fails the capacitance limit at sign-off
(330.6 fF with its pins), and the setup path runs through the same area.

Two more attempts
-----------------

Both ran on copies of this run's databases, in build folders of their own, with the same scripts as commit
``6039a6c`` apart from the change under test.

.. list-table::
   :header-rows: 1

   * - attempt
     - change
     - result
   * - 4
     - every session that reads an extraction scales the signal wire values at each corner by the ratio of
       extracted to estimated capacitance over the input's nets of at least 10 fF (functional session 1.026 slow
       and 0.822 fast, last session 1.078 and 0.865); a second copy also asked for 0.1 ns of setup margin
     - the shift session's extraction read -0.522 ns (r26 and this run: -0.077 ns), the last session reached
       +0.042 ns on its estimate, and the final extraction read -0.133 ns and 0 capacitance misses; the copy
       with the margin came out the same
   * - 5
     - from this run's shift session: after the last session's global route, the changed nets are estimated on
       their global routes (the extraction is read again for the others), and a second repair by sizing alone
       follows before detailed routing
     - +0.078 ns on placement estimates, +0.039 ns on the global routes, +0.058 ns after the second repair;
       extracted -0.179 ns at ``u_axi_regs.rsp_data[11]`` and 3 capacitance misses (``u_verify1.rng_index[5]``
       350 fF)

A wire factor over the whole design cannot see detours confined to one crowded area, and the global routes did
not see most of them either: the detailed router took the rest. Neither change was kept, and the script stays at
attempt 3 of run r26. What could still work is less rerouting in that area, for example fewer cells added there
by the functional session, or a repair that buffers a register's long output net where the buffer keeps the routed
wire. Neither was tried.

Release runs
------------

``signoff run --release``, each configuration in a run and a folder of its own, after the recording run:

.. code-block:: text

   SIGNOFF PASS stsv_corr: 30 passed
   SIGNOFF PASS stsv_top: 31 passed
   SIGNOFF PASS stsv_corr_eco: 31 passed
   SIGNOFF FAIL stsv_top_eco (not signed off): 30 passed; failed: slack, electrical

The command's DRC notes that the kit's extra rules were not run, since each level has over 10,000 cells.

Hand-off
--------

``make handoff`` (at 4 threads, 8 minutes on the built databases) wrote both sets, 44 files in ``MANIFEST.txt``.
The partition's geometry is equal inside each top's GDS on all 34 layers, and the block's timing model is within
1.0 ps of the routed top at both corners for the closed set, and within 2.3 ps (slow) and 1.7 ps (fast) for the ECO
set, as in run r26.

Not checked
-----------

The ECO's estimate study reads wire capacitance only; resistance was not compared. Attempts 4 and 5 were not
signed off, since their own extraction already failed. The trial code of both is not in the repository.
