r23: the closure run
====================

Both levels were built again into an empty build folder (``/var/cache`` on the build machine, linked as ``build/``),
from the committed files, 8 threads. The partition was built at commit ``65537c5`` and came out bit for bit equal to
run r16 (``6_final.v`` and ``6_final.def``); none of its inputs changed afterwards. Its views were written again with
the new ``flow/lib/abstract.tcl`` (run r22). The top was started at commit ``a95705f`` and restarted three times as
the RTL changed after the review of the accepted-segment sum, then once in its ECO stage:

.. list-table::
   :header-rows: 1

   * - commit
     - what stopped it
   * - ``a95705f`` (per-antenna sums)
     - review rows C1 and C4: ``SEG_CFG`` refusals and the lock of AXI reads from the verdict, restarted at synthesis
   * - ``74b10ac``
     - review row C2: one-word segments need a gap of 104, restarted at synthesis
   * - ``9594999``
     - clock tree stage read -0.547 ns (global route -1.555 ns) from ``u_verify1.sum_data[0]`` through the sum
       engine's 18-bit add to its write register, 1.5 mm away; the engine now registers the answers first
   * - ``106015c``
     - ran to detailed routing and the ECO stage, whose last session crashed in the resizer's buffer removal
       (signal 11 in ``stitchTrees``); that session now repairs without it (``8c701fe``)

The partition's inputs did not change after ``65537c5``: ``make top-final`` and ``make signoff`` called its flow,
which found every stage up to date. ``make signoff NUM_CORES=8`` then ran at commit ``dbb4050`` (tests, model and documents
changed since ``106015c``, no flow input), and every flow step was up to date (``top_eco: up to date``).

The top's flow
--------------

.. list-table::
   :header-rows: 1

   * - stage
     - r21
     - r23
   * - utilization at the floorplan (own cells over the free strip)
     - 51.0 %
     - 55.4 %
   * - longest SRAM read net after placement
     - 263.6 um routed
     - 34.7 um placed (64 read registers moved to their pins)
   * - partition registers aimed at, after the tree
     - 2.981 ns (inner 1.361, allowance 0.22)
     - 3.000 ns (inner 1.674, no allowance)
   * - setup at global route
     - -0.06 ns
     - -0.43 ns, ``u_cir_acc.g_sum[3].u_sum.wr_data[15]``, a 1x NAND driving 140 fF; no overflow
   * - detailed routing
     - 0 violations
     - 0 violations, 1,928,111 um of wire
   * - ECO, functional session, on the extraction
     - -0.037 to +0.111 ns
     - -0.420 to +0.112 ns (1,230 buffers on 782 nets), hold +0.101 ns
   * - ECO, shift session
     - 
     - hold -0.555 to +0.101 ns (8 hold buffers)
   * - ECO, last session, on the extraction of the result
     - hold only
     - setup -0.314 to +0.082 ns, hold +0.090 ns

Sign-off
--------

The partition, ``signoff run signoff/stsv_corr.toml`` (in ``make signoff``):

.. code-block:: text

   SIGNOFF PASS stsv_corr: 30 passed; not applicable: frozen, rebuilt, levels, faults
   setup +0.042506 ns   hold +0.026349 ns   IR drop 0.155 %   power 44.76 mW   cell area 473,542 um2
   mutants: all: 86.7% by the design's own bench alone; control: 85.0% by the design's own bench alone

The top, ``signoff run signoff/stsv_top.toml``:

.. code-block:: text

   PASS  lock, design, size, placement, antenna, grid, structure, crossings, equiv, parasitics, corners, bench,
         exceptions, constrained, sdc, routing, macros, coverage, power, ir, rtl, gatesim (24 of 24), mutants, goals
   FAIL  electrical   slew/func/fast_1p32V_m40C: 1 pins over; worst u_cir_acc.u_bank0.u_macro/A_BM[28] 0.3827 ns (at most 0.38)
   FAIL  slack        setup/func/slow_1p08V_125C: -0.13567 ns, u_axi.cmd_addr[3]$_DFFE_PP_/Q to
                      u_axi_regs.rsp_data[6]$_DFFE_PP_/D; 1 of 7355 endpoints miss
   FAIL  clocks       slew/func/typ_1p20V_25C: 158.85 ps (at most 150), u_axi.cmd_addr[8]$_DFFE_PP_/CLK; 1 of 3241 pins over
   ERROR lvs          inside/stsv_corr: nothing shows that this macro is clean
   FAIL  drc          rule/metal1_pin_Offgrid: 4096 of '3.1 metal1_pin_Offgrid' at (2928.76, 1134.52) in stsv_top ...
   FAIL  levels       stsv_corr: no run of its own has judged this GDS
   FAIL  record       cell_area_um2, excepted_endpoints, exceptions, power_mw, setup_slack_ns against run r21's record
   SIGNOFF FAIL stsv_top (not signed off): 24 passed
   setup -0.1357 ns   hold +0.0777 ns   IR drop 0.322 %   cell area 498,329 um2   wire 1,967,797 um
   clock latency 3.074 ns, skew 0.333 ns, port skew 0.185 ns   mutants 93.3 % (all), 100 % (control)
   lines 99.8 %, branches 99.3 %

``signoff run signoff/stsv_top.toml --only lvs,levels`` afterwards, with the partition signed off:

.. code-block:: text

   PASS  lvs          11 of 11 items passed, 190 s
   PASS  levels       1 of 1 items passed, 0 s

The setup miss is a register read of the AXI slave, from ``u_axi.cmd_addr[3]`` to ``u_axi_regs.rsp_data[6]``, which
the last ECO session had read at +0.082 ns on its own extraction (the flow's rules scaled 1.11 in resistance and
capacitance, where sign-off scales capacitance 1.12 and leaves resistance). The clock slew miss is a leaf of the AXI
tree whose register the ECO resized, and the fast-corner slew miss sits on the tie net of a bank's bit mask. None is
large, and all three want one more scripted ECO session on an extraction that is scaled as sign-off scales it; that
session was not run in this session. The LVS item stopped because ``make signoff`` ran the partition's sign-off and
the top's side by side, and the top's LVS found no finished sign-off of the partition; the target now runs them in
order. The pending row ``stsv_top:electrical:capacitance/*`` of r21 (an SRAM read pin at 66.59 fF) had nothing left
under it and is gone: the SRAM read registers at their pins fixed it.

The project's checks
--------------------

.. code-block:: text

   check-floorplan   stsv_corr: 0 misses (longest SRAM read net 129.0 um, SRAM channel 26.7 %)
                     stsv_top: 1 miss, utilization after routing 69.9 % against 68 %
                     (longest SRAM read net 40.7 um)
   antenna-strict    stsv_top, 0 gate shapes over the rule; ANTENNA-STRICT PASS
   xcheck            XCHECK FAIL Icarus build (rtl/stsv_cir_acc.sv:114: Array index expressions must be
                     constant here)
   xcheck-netlist    7,041 cycles, 0 unknown control outputs; XCHECK PASS
   scan-shift        SCAN PASS stsv_corr: 5 chains shifted in 2926 cycles
                     SCAN PASS stsv_top: 23 chains shifted in 4867 cycles
   flat-timing       func slow   setup -0.136   hold +0.246   FAIL
                     func fast   setup +1.634   hold +0.015   PASS
                     shift slow  setup +3.419   hold -1.395   FAIL
                     shift fast  setup +6.212   hold -0.838   FAIL
                     core_clk insertion 2.535 to 3.220 ns, skew 0.685 ns; axi_aclk to 3.323 ns;
                     partitions' registers at most 1.657 ns after their clock port; port registers
                     at most 0.178 ns from their mean
   targets           3 misses (the three flat slacks above); IR drop 0.155 % and 0.322 %, 0.477 % in all

Flat timing now agrees with sign-off on the functional setup miss (-0.136 ns at the same path), as the new views
intended. In shift it still misses the removal checks at the partitions' bypassed reset synchronizers by 1.395 ns: the
floor that the top's shift SDC sets (``set_min_delay 1.2`` from each ``rxN_rst_n`` to its partition's pin) has no
effect, because the partition's view has no timing check at ``smp_rst_n`` in that mode, so the pin is no endpoint for
the ECO's hold repair nor for sign-off. A delay built explicitly on those four nets, or a removal arc in the view, is
the next fix. The floorplan check fails only the top's routed utilization (69.9 % against its 68 %): the sums added
28,000 um2 of cells to an outline frozen before them, and the top routed with no violation. The RTL four-state run no
longer builds with Icarus, which rejects a variable index into a packed 2-D array in the AXI read lock of
``stsv_cir_acc``; the netlist four-state run stands for it.

Not run in this session: the kit-update ECO and sign-off of its configurations, ``make handoff`` on r23's databases,
and a second ``make signoff`` with the partition signed off before the top.
