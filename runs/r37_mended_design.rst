r37: the mended design of release 1.3's faults, its runs and first layouts
=========================================================================

Release 1.3 lost or corrupted data in six cases that the interface page and the integration notes allow: armed
antennas starved while the polarity broadcast waited (design review R2), a complete frame lost its verdict when the
next frame was aborted during its last writeback (E2), the closed and kit-update sets let the sums after an aborted
frame take words of a later frame (C3), a ``SEG_CFG`` write made once ``STATUS`` showed nothing armed rescaled the
frame that had just ended (F1), either reset alone cleared the two ends of the core/AXI command pair at unrelated
times (F2), and the paths between ``core_clk`` and ``axi_aclk`` were closed with the two pins' edges exactly aligned
(F3). All six needed the RTL or the constraints changed, so the design was changed once, to be laid out again by
the flow with the kit-update ECO on top as before. ECO 2 is not built any more, since its change is in the RTL.

The runs
--------

Each fault has a run that fails on the RTL of release 1.3 (``1b9d1ca``) and passes on the mended RTL. The benches
of the mended design were run on a worktree whose ``rtl/`` was taken from ``1b9d1ca`` (the closed and kit-update
sets' RTL); E2's partition run was also run on that RTL with ECO 2's change (the ``eco2`` set's RTL).

.. list-table::
   :header-rows: 1

   * - fault
     - mend
     - runs
     - on the RTL of release 1.3
   * - R2
     - the first arming starts the run, the frame's first two words stay queued for antennas that arm later until a
       partition has used 48 pulses, each partition takes words at its own pace
     - ``arm_silent``, ``arm_skew``
     - no verdict on the three armed antennas (129 errors); aborts and lost beats on all four skewed ones (188)
   * - C3
     - the bank changes only after a complete frame (ECO 2's change)
     - ``abort_bank``; partition ``aborts``, ``edges``, ``tails``
     - 21 errors; each partition run stops at 20 errors on the bank of the frame after an abort
   * - E2
     - a complete frame's segment 3 writeback runs on through the next frame's abort, which is reported after its
       ``seg_done``; the verifier drops only the frame that ``seg_frame`` names
     - ``wb_abort`` in both benches, ``finish_race``
     - antenna 0 loses the complete frame's verdict for ends up to 65 cycles after its tail beat (10 errors); no
       segment 3 ``seg_done`` from beat 28 down
   * - F1
     - the partition takes words, gap and shift when it arms and carries the shift to each writeback
     - ``seg_cfg`` in both benches
     - 12 of 12 frames wrong (555 errors); segment 3 words of 6 of 6 frames wrong
   * - F2
     - one synchronizer on ``core_clk`` gives both ends a synchronous clear, cleared at once only with both resets
       asserted, and a waiting transaction ends with ``SLVERR`` when the clear is seen
     - ``make link-bench``
     - 16 errors in 21 repeats
   * - F3
     - 0.1 ns of pin skew either way as uncertainty between the two clocks, in both modes
     - sign-off of ``stsv_top``, ``make flat-timing``
     - (a constraint)

Lines from the runs on the RTL of release 1.3:

.. code-block:: text

   abort_bank   ERROR 25172.070 ns: antenna 0: the sum of frame 0 was not read back before the verdict of frame 2,
                tap 0 taken 8 cycles after it and answered 536 after it
   arm_silent   ERROR 24243.870 ns: antenna 0 frame 0: expected verdict 1 not given
   arm_skew     ERROR 26600.070 ns: antenna 0 frame 0: expected verdict 1 not given
   seg_cfg      ERROR 13740.930 ns: antenna 0 frame 0: seen frame 0 verdict 0 index 25 phase 1117, expected frame 0
                verdict 1 index 25 phase 1139
                ERROR 30998.310 ns: read 0x838 at 30991.170 ns: bank 0 word 14 (antenna 0 tap 14) is 0x000ffff6,
                expected 0x001afff5
   wb_abort     ERROR 15418.830 ns: antenna 0 frame 0: expected verdict 1 not given
   partition aborts    error 12316.5 ns: frame 4 after the aborted frame 3 uses bank 0, expected bank 1 of the aborted frame
   partition seg_cfg   error 7347.1 ns: read of bank 0 address 192 (issued at cycle 1021) gave fff30049, expected ffcf0125
   partition wb_abort  (eco2 set's RTL) error 31780.1 ns: frame 6 got no seg_done for segment 3: a sof ended frame 7
                65 cycles after its last tail beat, and 64 of the 64 words are new
   link-bench   ERROR 37531.410 ns: repeat 4 (link_axi_rst_n 150 ps after link_core_rst_n, 0.10 ns before the edge):
                EVENT reads 0x00000000 00 after axi_aresetn alone, expected 0x00000001 OKAY
                ERROR 37814.540 ns: repeat 4 (...): overtaken read of 0x810 (transaction 2) answered 00 with
                0x00000000, expected SLVERR with 0

On the mended RTL all seventeen top runs, all nine partition runs and the link bench pass.

Two more changes came from checks of the mended design. The bench's port rule had no ready in the first cycles of a
core reset, which the link synchronizer now takes two core cycles to reach, so a ready in the first two AXI cycles of
a core reset alone is allowed (``rst_core`` then failed on a waiting read whose ``SLVERR`` came late, which the
response on the link reset itself now gives in the cycle the clear is seen). Sign-off's mutant check of ``stsv_top``
caught 25 of 30 mutants, one short of the bar: ``finish_race`` catches the new survivor (``closing`` without
``tag2_final | tag3_final``, an abort in the cycles right after completion), and it takes ``rst_axi``'s place among
the twelve runs of the bench.

First layouts
-------------

The flow part of ``make signoff`` (``corr-abstract``, then ``top-final`` beside ``corr-eco-abstract``, 8 and 4
threads) ran at ``b86b675`` from an empty build folder, 07:54 to 08:49, and at ``66f1d24`` from another, 08:49 to
10:48. Each was stopped once its partition had been judged, the second with its top in detailed routing. Sign-off's timing check alone (``signoff run --only slack``, each in a folder of its
own) judged each partition:

.. code-block:: text

   b86b675  FAIL  slack  setup/func/slow_1p08V_125C: -0.23603 ns (at least 0), cfg_gap[3] to
                         u_ctrl.pulse_count[7]$_DFFE_PN0P_/D; 11 of 7539 endpoints miss, by 1.47 ns in all
   66f1d24  PASS  slack  setup_slack_ns=0.001795 hold_slack_ns=0.043824

All eleven misses at ``b86b675`` started at the ``cfg_*`` pins, whose budget leaves 3.4 ns after the mean clock
arrival, and ran through the subtractor and compare of ``gap_last`` into the frame counters. ``SEG_CFG`` must stay
still while a partition is armed, so the partition now takes the last word and the last gap beat of a frame when it
arms, as it takes the shift (``66f1d24``); the frame counters then compare with registers. At ``66f1d24`` the worst
path is ``u_taps.product_q`` to ``u_taps.product[233]`` (+0.0018 ns), the phase select of the tap products, and the
path from ``cfg_gap`` is gone from the report.

The partition of ``66f1d24`` then missed the floorplan check (``make check-floorplan``'s script on its
``6_final.odb``, and CI's placement of the same commit):

.. code-block:: text

   MISS  longest SRAM read net, pin to load (um)     176.6   target <= 150
         u_bank.g_bank[1].u_sram.u_macro/A_DOUT[23]
   (CI, 3_place.odb)                                  188.7

Nothing held the partition's 64 SRAM read registers near their pins, and on this netlist the placer put the register
of ``A_DOUT[23]`` of bank 1 112 um east and 65 um north of its pin (seven more over 117 um). The top has moved its
read registers to their pins since run r21 (``flow/lib/sram_registers.tcl``), and the partition's flow now does the
same after global placement (``f765221``). At that commit the partition's placement moved 64 read registers and 220
ties, and its longest read net is 35.4 um at placement, with the channel at 23.0 % and utilization 52.9 %.

``make signoff SIGNOFF_FLAGS=--record`` of ``f765221`` started at 10:34 from an empty build folder.

The partition of ``f765221``
---------------------------

The run's partition was routed at 11:10 (36 min at 8 threads), and the floorplan check's script on its
``6_final.odb`` gives no miss: the longest read net is 35.3 um, the SRAM channel 30.8 % and the utilization 57.4 %.
``signoff run signoff/stsv_corr.toml -j 3`` in a folder of its own (11:16 on) then judged it:

.. code-block:: text

   FAIL  slack   setup/func/slow_1p08V_125C: -0.083054 ns (at least 0), u_taps.product_q$_DFF_PN0_/Q to
                 u_taps.product[233]$_DFF_PN0_/D; 1 of 7568 endpoints miss, by 0.08305 ns in all
   FAIL  clocks  slew/func/typ_1p20V_25C: 164.7 ps (at most 150), u_bank.g_bank[0].u_sram.macro_data_in[5]$_DFF_P_/CLK;
                 1 of 3742 pins over (the same in shift)
   FAIL  record  power_mw: 43.442, recorded as 44.765 (within 0.895)
   SIGNOFF FAIL stsv_corr (not signed off): 27 passed; failed: slack, clocks, record; not applicable: frozen,
         rebuilt, levels, faults

The 27 that passed include DRC, LVS, antenna, IR, equivalence with the RTL, the gate-level runs, crossings, bench,
coverage and mutants. ``record`` compares with ``runs/signoff.csv``, which holds release 1.3's figures, and a run
with ``--record`` would write the new ones.

The setup miss is the path that had +0.0018 ns at ``66f1d24``: ``product_q``, the register that selects the I or Q
half of each chip for all 320 tap products, runs through four ``sg13g2_buf_1`` fan-out buffers, and two cells on the
path drive far more than their size, ``_19652_`` (``sg13g2_a21oi_1``, 139.9 fF, 1.80 ns of slew) and ``_28555_``
(``sg13g2_xnor2_1``, 119.7 fF, 1.55 ns). The flow's own extraction gives the partition +0.32 ns at its end (+0.41 ns at ``66f1d24``), so its repair
left them. The clock miss is one leaf of the tree among the launch registers beside bank 0's pins, where the read
registers now sit too. Neither has been fixed: both need the partition's flow changed (a repair with sign-off's
extraction after routing, as the top's ECO stage does, and the tree's leaf slew near the SRAMs) and the partition
and the top built again.

The top of this run was routed at 12:24 (detailed routing 41 min at 8 threads, 0 antenna violations) and its ECO
stage (``scripts/top_eco.sh``, on the flow's extraction of the routed top) gave, with the 0.1 ns pin skew between
``core_clk`` and ``axi_aclk`` in the constraints:

.. code-block:: text

   ECO func before          worst slack max -0.204   worst slack min 0.095
   ECO func slew limited    worst slack max 0.118    worst slack min 0.095
   ECO func after           worst slack max 0.118    worst slack min 0.101   tns max 0.000

(release 1.3's top: -0.050 ns before and +0.115 ns after). ``make signoff`` had not reached its sign-off steps when
this record was written. The kit-update ECO, the sign-off of both levels and every project check on the layout, the release
runs and the hand-off sets of the mended design are therefore still to run.

Not run or not checked
----------------------

- No layout of the mended design has been signed off, so no figure of the README's table belongs to it.
- The mended top has not been routed to the end of its ECO stage in any run, so its timing with the 0.1 ns pin skew
  between ``core_clk`` and ``axi_aclk`` is known only from the placed and globally routed top of ``66f1d24``, where
  the worst path between the two clocks (``u_axi_regs.rsp_data[26]`` to ``u_axi.s_axi_rdata[26]``) had +0.10 ns on
  the flow's estimate, and from the early check of ``66f1d24``'s synthesized top (``sdc``, ``constrained`` and
  ``exceptions`` pass).
- ``signoff run --release`` was not run. By sign-off's own note the partition's mutants that bind at a release (the
  top bench alone) are 25 of 30, under the bar; see the README's open items.
