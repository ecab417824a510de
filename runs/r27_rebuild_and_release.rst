r27: rebuild from an empty build folder, release runs, and the top ECO's estimate error
==========================================================================================

This run rebuilt everything on a new build machine, from an empty build folder, with ``make signoff
SIGNOFF_FLAGS=--record`` at commit ``6039a6c``. The flow, RTL and constraints of this commit are those of run r26,
and every figure came out the same to the last digit: the closed design gives ``SIGNOFF PASS`` at both levels, so
does the partition's ECO, and the top's ECO misses by the same setup path and capacitance limit. The rendering of
the routed top's GDS (``make layout-png``) is byte for byte the picture of run r26 (``runs/img/r26_stsv_top_gds.png``).
We then traced why the top ECO's last session estimates its changed nets too fast, and tried three more forms of
that session on copies of this run's databases. The third routes the whole crowded area again, was committed as
``fd24e41``, and gives ``SIGNOFF PASS`` on ``stsv_top_eco``. ``signoff run --release`` ran on all four
configurations.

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
wrote ``runs/signoff.csv`` again with the values of run r26. The top's ECO of attempt 6 below replaced this one.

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

The first two sessions' nets are estimated about as well as the nets that the last session left alone. The last session's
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
cells, each on the ``axi_aclk`` root net. The nets that the last session reroutes through that area go round it,
and a placement estimate cannot see the detour. ``net3713`` is the register output that fails the capacitance
limit at sign-off (330.6 fF with its pins), and the setup path runs through the same area.

Three more attempts
-------------------

Each ran on copies of this run's databases, in a build folder of its own, with the scripts of commit ``6039a6c``
apart from the change under test. Attempt 4 ran both ECOs with the change (the partition's came out at the same
+0.129 / +0.045 ns on its extraction); attempts 5 and 6 started from this run's shift session of the top
(``KIT_ECO_RESUME=1``) with this run's partition views.

.. list-table::
   :header-rows: 1

   * - attempt
     - change
     - result on the flow's extraction
   * - 4
     - every session that reads an extraction scales the signal wire values at each corner by the ratio of
       extracted to estimated capacitance over the input's nets of at least 10 fF (functional session 1.026 slow
       and 0.822 fast, last session 1.078 and 0.865); a second copy also asked for 0.1 ns of setup margin
     - the shift session's extraction read -0.522 ns (-0.077 ns without the change); the last session reached
       +0.042 ns on its estimate and -0.133 ns extracted, with 2 capacitance misses; the copy with the margin came
       out the same
   * - 5
     - after the last session's global route, the changed nets are estimated on their global routes (the
       extraction is read again for the others), and a second repair by sizing alone follows before detailed
       routing
     - +0.078 ns on placement estimates, +0.039 ns on the global routes, +0.058 ns after the second repair;
       -0.179 ns extracted at ``u_axi_regs.rsp_data[11]``, 3 capacitance misses (``u_verify1.rng_index[5]``
       350 fF)
   * - 6, kept (commit ``fd24e41``)
     - the last session also takes the wires off every net with a pin on a cell in x 1,200 to 1,720 um, y 1,180 um
       to the north edge (the overflow area above with some margin), so that global and detailed routing plan the
       area's nets together
     - 5,313 nets of the window routed again beside the 767 changed ones; +0.078 ns on the estimate, +0.059 ns
       extracted, hold +0.077 ns, no slew or capacitance miss; the last session's global routing reports no
       overflow but the four ``axi_aclk`` root cells

A wire factor over the whole design cannot see detours confined to one crowded area, and the global routes did
not see most of them either: the detailed router made the rest. Routing the whole area again removes the cause
instead. On attempt 6's result the same comparison reads:

.. list-table::
   :header-rows: 1

   * - nets rerouted by the last session because they changed, final extraction
     - count
     - in sum
     - median
     - 90th percentile
     - 99th percentile
   * - without the window (this run's ``make signoff``)
     - 694
     - 1.220
     - 1.155
     - 1.421
     - 2.861
   * - with the window (attempt 6)
     - 709
     - 1.114
     - 1.132
     - 1.287
     - 1.403

The trial code of attempts 4 and 5 is not in the repository. Attempt 6 was committed as ``fd24e41`` with the
window fixed in ``scripts/kit_eco.sh``. The files that attempt 6 wrote (the routed database, its GDS, netlist,
SPEF and the flow's extraction, with their logs) were copied into this run's build folder in place of the
``make signoff`` ECO's, and the partition's ECO and views were touched by hand so that make finds them up to date,
since the change leaves the partition's ECO as it was. The top ECO's sign-off, its release run and its project
checks below ran on those files at ``fd24e41``. So the figures of ``stsv_top_eco`` do not come from the same
``make signoff`` as the others, and ``make signoff`` at ``fd24e41`` has not been run.

The top ECO of commit ``fd24e41``
----------------------------------

Attempt 6's files in the build folder, at commit ``fd24e41`` with its two ``signoff/pending`` rows taken out
(sign-off had failed them as rows with nothing under them):

.. code-block:: text

   signoff run signoff/stsv_top_eco.toml -j 4 --record
   SIGNOFF PASS stsv_top_eco: 31 passed    setup +0.056596 ns   hold +0.07329 ns   power 225.71 mW
                                           cell area 530,086 um2   wire 2,041,650 um
   check-floorplan  stsv_top 2 misses (56.7 % at the floorplan, 74.3 % routed)
   antenna-strict   0 gate shapes over the rule; ANTENNA-STRICT PASS
   banned-cells     no banned cell in either ECO netlist
   xcheck-netlist   XCHECK PASS
   scan-shift       SCAN PASS stsv_corr: 5 chains (2926 cycles); SCAN PASS stsv_top: 23 chains (5077 cycles)
   flat-timing      FLAT PASS in all four runs: func slow setup +0.057 / hold +0.215 ns, func fast +1.681 / +0.028,
                    shift slow +4.071 / +0.215, shift fast +6.143 / +0.028; core_clk 2.526 to 3.172 ns, skew
                    0.646 ns (0.264 ns fast); insertion 3.622 ns (axi_aclk); partitions 1.666 ns; ports 0.106 ns
   targets          1 miss (the top's utilization at the floorplan)

.. list-table::
   :header-rows: 1

   * - ``stsv_top_eco``
     - ECO of ``make signoff`` (``6039a6c``)
     - attempt 6 (``fd24e41``)
   * - setup at sign-off
     - -0.092271 ns, 10 endpoints
     - +0.056596 ns
   * - hold at sign-off
     - +0.072804 ns
     - +0.07329 ns
   * - capacitance
     - 1 pin over (330.6 fF)
     - none
   * - flat setup, func slow
     - -0.092 ns
     - +0.057 ns
   * - nets rerouted by the ECO in all
     - 11,921
     - 13,909

The pending rows of the ECO's setup, capacitance and flat timing are gone.

Release runs
------------

``signoff run --release``, each configuration in a run and a folder of its own, after its recording run:

.. code-block:: text

   SIGNOFF PASS stsv_corr: 30 passed                       (6039a6c)
   SIGNOFF PASS stsv_top: 31 passed                        (6039a6c)
   SIGNOFF PASS stsv_corr_eco: 31 passed                   (6039a6c)
   SIGNOFF FAIL stsv_top_eco: 30 passed; failed: slack, electrical   (6039a6c, the ECO of make signoff)
   SIGNOFF PASS stsv_top_eco: 32 passed                    (fd24e41, attempt 6)

The command's DRC notes in each that the kit's extra rules were not run, since each level has over 10,000 cells.
A release run asked for with ``--record`` as well was refused (``CI and releases compare figures with the record;
write it in a run of your own``), so the top ECO's release ran after its recording run.

Hand-off
--------

``make handoff`` (at 4 threads, 8 minutes on the built databases) wrote both sets, 44 files in ``MANIFEST.txt``,
first on ``make signoff``'s databases and again after attempt 6 was copied in (7 minutes). The partition's geometry
is equal inside each top's GDS on all 34 layers. The block's timing model is within 1.0 ps of the routed top at
both corners for the closed set, and within 2.0 ps (slow) and 2.6 ps (fast) for attempt 6's ECO set (2.3 and
1.7 ps for the ECO of ``make signoff``).

Not checked
-----------

The estimate study compares wire capacitance only, not resistance, and its script (OpenROAD Tcl in the ECO's
environment, with a short Python summary) is not in the repository. Attempts 4 and 5 were not signed off, since
the flow's extraction already failed. Attempt 6's window is fixed from this run's overflow report and was tried on
this one database; a later layout may crowd a different area.
