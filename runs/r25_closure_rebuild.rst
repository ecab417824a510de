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
