r25: the closure rebuild and the kit-update ECO
===============================================

The build machine was replaced after run r23, so every level was built again into an empty build folder
(``/var/cache`` on the build machine, linked as ``build/``), 8 threads for the flow and 4 for the ECO.

The partition was built at commit ``6c8e02a``. Its sign-off gave the same figures as runs r16 and r23 to the last
digit (setup +0.042506 ns, hold +0.026349 ns, cell area 473,542 um2), and none of its inputs changed afterwards.

The top took four builds. Each fix below went into the next one.

.. list-table::
   :header-rows: 1

   * - build, commit
     - what it read
     - cause and fix
   * - 1, ``addfbd7``
     - global route -1.081 ns at ``u_cir_acc.g_sum[0].u_sum.sum_i[17]``, TNS -208.7 ns; the ECO's functional
       session stuck at -0.527 ns on ``g_sum[0].u_sum.wr_data[14]`` and crashed there (signal 11 in
       ``grt::GlobalRouter::updateDirtyRoutes`` under ``repair_timing``)
     - the clock tree step's setup repair had hung serial chains of 19 to 33 buffers (``rebuffer6346`` and on, all
       within 20 um) on four single-fanout nets of the sum engines; without them the same path read -0.673 ns, where
       the sum engine's segment mask decode, its 18-bit add and a long wire to the write register lie in one cycle
   * - 2, ``ea79815``
     - clock tree step -0.672 ns at ``g_sum[0].u_sum.wr_data[15]``
     - the mask now acts as the answer is registered, and the add starts from registers; the rest of the path is
       1.8 ns of wire from the adder to the write register, which sits by the top banks. The write register now
       takes the finished sum from the sum registers one cycle later (``ddc4efe``; the specification's table of the
       sum gains that cycle, the bench's twelve runs end at the same times)
   * - 3, ``ddc4efe``
     - global route -1.795 ns at ``u_verify0.min_amp[16]``
     - setup repair had been run without the rebuffering move since build 2, and single-size drivers
       (``sg13g2_nand3_1``) were left on up to 186 fF. The full move sequence is back (``de2f47c``)
   * - 4, ``de2f47c``
     - placement 0.000 ns, clock tree step +0.089 ns, global route -0.016 ns (``u_verify0.coh_ok``), no serial
       buffer chain
     - the closure build, below

Build 4 kept build 3's synthesis, floorplan and global placement, which the move sequence does not reach, and ran
from the resized placement on.

The top's flow, build 4
-----------------------

.. list-table::
   :header-rows: 1

   * - stage
     - r23
     - r25
   * - utilization at the floorplan (own cells over the free strip)
     - 55.4 %
     - 56.7 %
   * - setup at global route
     - -0.43 ns
     - -0.016 ns, ``u_verify0.coh_ok``; no overflow
   * - ECO, functional session, on the extraction
     - -0.420 to +0.112 ns
     - -0.037 to +0.111 ns, hold +0.101 ns
   * - ECO, shift session
     - hold -0.555 to +0.101 ns
     - hold -0.272 to +0.094 ns
   * - ECO, last two sessions, each on the extraction of the one before
     - one session, setup -0.314 to +0.082 ns
     - +0.122 ns, then +0.143 ns (nothing left to repair); hold +0.072 ns

The first ``make signoff`` on this layout (commit ``bdd1316``) gave ``SIGNOFF FAIL`` on the top at setup +0.131 ns
and hold +0.064 ns, with these items failing:

.. code-block:: text

   FAIL  grid         fail pins: 192 supply pins are on no net of their kind (global_connect ties cells that
                      were added late): rx0_rst_delay_06353/VDD, rx0_rst_delay_06353/VSS, ...
   ERROR ir           the current of rx0_rst_delay_06353, ... and 93 more cannot be counted
   FAIL  electrical   fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_0_axi_aclk/X 16 (at most 8)
   FAIL  slack, clocks, drc, record: nothing fails under the pending rows of run r23: remove the row

The sample reset chains are dont-touch from the clock tree step on, and ``global_connect`` passes over dont-touch
cells. The tree builder had hung all 16 fourth-level buffers of the AXI tree on its root. Both are fixed by a third
ECO step on the routed database (``flow/stsv_top/eco_finish.tcl``, commit ``e2ee375``): the chains are joined to the
supplies, and a twin of the root on the root's input takes the 8 buffers west of it. Detailed routing of the changed
nets ended with no violation. The stale pending rows went.

The closure run
---------------

``make signoff SIGNOFF_FLAGS=--record`` at commit ``e2ee375``, after ``make top-final`` at the same commit had run
the top's ECO step 3 and its finishing; every flow step was then up to date.

.. code-block:: text

   SIGNOFF PASS stsv_corr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   setup +0.042506 ns   hold +0.026349 ns   IR drop 0.155 %   cell area 473,542 um2

   SIGNOFF PASS stsv_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   setup +0.11698 ns   hold +0.06409 ns   IR drop 0.317 %   power 220.91 mW   cell area 506,731 um2
   wire 1,935,560 um   DRC and LVS clean (the partitions and the SRAMs as signed-off black boxes)

The off-grid marks of run r23's DRC did not come back, so their cause was not traced. ``runs/signoff.csv`` was
recorded from these runs (``record`` is not applicable in a recording run).

The project's checks on the closed design:

.. code-block:: text

   check-floorplan   stsv_corr: 0 misses
                     stsv_top: 2 misses, utilization 56.7 % at the floorplan (52 +- 4 %) and 71.1 % routed (at
                     most 68 %); SRAM read nets at most 34.0 um
   antenna-strict    worst ratio 1.000 of the rule (Ant.b_Metal4 200.0); ANTENNA-STRICT PASS
   xcheck            RTL, 7,041 cycles, XCHECK PASS (Icarus builds the RTL again)
   xcheck-netlist    XCHECK PASS
   scan-shift        SCAN PASS stsv_corr: 5 chains shifted in 2926 cycles
                     SCAN PASS stsv_top: 23 chains shifted in 5077 cycles
   flat-timing       func slow   setup +0.117   hold +0.246
                     func fast   setup +1.618   hold +0.015
                     shift slow  setup +3.482   hold +0.246
                     shift fast  setup +6.212   hold +0.015
                     core_clk insertion 2.452 to 3.266 ns, skew 0.814 ns (FAIL, at most 0.7);
                     axi_aclk to 3.512 ns; partitions' registers at most 1.656 ns after their port;
                     port registers at most 0.107 ns from their mean
   targets           2 misses: the top's floorplan utilization and the flat skew

Flat timing now agrees with sign-off in setup (+0.117 ns), and the removal checks at the partitions' bypassed reset
synchronizers pass through the 24-stage chains (r23: -1.395 ns slow, -0.838 ns fast). The flat skew got worse, from
0.685 to 0.814 ns: the top's register tree now reaches 3.266 ns and partition 1's clock port comes 0.07 to 0.13 ns
before the other three. That wants a new clock tree and was left open.

Kit-update ECO
--------------

The partition's ECO (``make corr-eco``, 4 threads, 25 minutes) gave the same figures as the trial of run r24 on the
same closed layout: 5,026 banned cells replaced or removed, 531 hold buffers, 7,603 nets rerouted, setup +0.129 ns
and hold +0.045 ns on the flow's extraction. Its sign-off's ``frozen`` check first failed on 98 changes in the clock
tree, the falling-edge sample clock's ``sg13g2_inv_1`` inverters at each leaf, which the release bans. They are now
the listed exception, and the listed ``clkload*`` went, since the check does not compare the tree's dummy loads.

.. code-block:: text

   SIGNOFF PASS stsv_corr_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   setup +0.1243 ns   hold +0.040497 ns   cell area 486,588 um2   power 45.77 mW

The top's ECO needed two retries of its last session. Its functional and shift sessions ran on the r25 top, and the
last session read setup -0.330 ns on the extraction, repaired to -0.066 ns, and stopped:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_40090_/Y' and net '_09766_' at grid
   (54000, 1364400): found route to 1 pins, expected 2

A retry without rebuffering crashed in buffer removal (signal 11 in ``rsz::Resizer::stitchTrees``), as the top's
closure ECO had in run r23. ``scripts/kit_eco.sh`` now retries without both and can resume from the shift session's
result (``KIT_ECO_RESUME=last``, used here after the crash). That retry finished, on sizing and pin swaps alone:

.. code-block:: text

   FIGURE eco_after_setup_ns -0.022
   FIGURE eco_after_hold_ns 0.075
   FIGURE eco_after_fanout_violations 1
   FIGURE eco_after_banned_cells 0
   FIGURE eco_after_band_utilization_pct_u_cir_acc_u_bank0_u_macro 36.8
   FIGURE eco_after_band_utilization_pct_u_cir_acc_u_bank1_u_macro 31.3
   FIGURE eco_after_hold_buffers_added 987
   FIGURE eco_after_cells_moved 3277
   FIGURE eco_after_nets_rerouted 11325

It replaced 2,937 ``sg13g2_buf_1``, 2,579 ``sg13g2_inv_1``, 99 ``sg13g2_a21oi_2`` and 192 ``sg13g2_a221oi_1``, and
removed 477 ``sg13g2_dlygate4sd3_1``. ``make banned-cells`` finds none in either ECO netlist (and 6,284 in the
closed netlists, which it counts for reference). Its sign-off, ``signoff run signoff/stsv_top_eco.toml --record`` at commit ``324bbed`` (run by hand after the
build, not inside ``make signoff``):

.. code-block:: text

   FAIL  slack        setup/func/slow_1p08V_125C: -0.055593 ns (at least 0), u_axi.cmd_addr[2]$_DFFE_PP_/Q to
                      u_axi_regs.rsp_data[18]$_DFFE_PP_/D; 1 of 7635 endpoints miss
   SIGNOFF FAIL stsv_top_eco (not signed off): 30 passed; failed: slack
   hold +0.069422 ns   cell area 522,130 um2   wire 2,029,300 um   power 225.68 mW

Frozen, DRC, LVS, electrical and clocks pass. The flow's fanout miss is not one at sign-off. The ECO's own checks
with ``VARIANT=eco`` were not run on the top.

Release
-------

``signoff run --release`` passed on ``stsv_corr`` and ``stsv_corr_eco`` (the same layouts as the closure run; the
runs were started before its last ``make signoff``). It was not run on ``stsv_top`` or ``stsv_top_eco``, and
``--record`` and ``--release`` can't share a run. So this is not release 1.0.

Not checked
-----------

The hand-off views were not built in this run. Survivor 7 of the top's mutants (``u_pol_bcast.armed`` never reset)
is new in this draw and has no written reason in the test plan yet.
