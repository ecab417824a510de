Run records
===========

Each run that decided something has a record below. Timing is at the slow corner (setup) and the fast corner (hold)
with 5 % OCV and 0.2 ns of setup uncertainty. Before the clock tree, clocks are ideal and hold is not yet repaired,
so placed hold figures show what the repair has to do. Area is the standard-cell area (SRAMs and partitions aside)
and utilization the level's own cells over its free core. Overflow and DRC come with routing.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area
   * - r01
     - stsv_corr, TAPS 64
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 443,000 um2, 29,464 cells
   * - r02
     - stsv_corr, TAPS 40
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 341,000 um2, 22,016 cells
   * - r03
     - stsv_corr
     - placement
     - -0.006
     - -0.01
     - -0.159
     - not routed
     - not routed
     - 52.2 %
   * - r04
     - stsv_top, 190 um strip
     - placement
     - -3.33
     - 
     - 
     - not routed
     - not routed
     - 67.8 % at the floorplan
   * - r05
     - stsv_top, 243 um strip
     - placement
     - +0.001
     - 0.00
     - -0.439
     - not routed
     - not routed
     - 54.4 %

   * - r06
     - stsv_corr
     - routed, signed off
     - -0.149 (sign-off)
     - 
     - -0.0023 (sign-off)
     - 0
     - 2 (NW.b1)
     - 466,156 um2, 52.6 %
   * - r07 to r09
     - stsv_corr
     - routed, SIGNOFF PASS (r09)
     - +0.033 (sign-off)
     - 0.00
     - +0.026 (sign-off)
     - 0
     - 0
     - 470,322 um2, 53.0 %

   * - r10
     - stsv_top
     - routed with overflow kept, sign-off run
     - -1.877 (sign-off)
     - -137.1 (sign-off)
     - +0.046 (flow)
     - 255 tracks
     - not finished
     - 429,884 um2, 54.8 % of the strip

   * - r11
     - stsv_corr
     - routed, SIGNOFF PASS
     - +0.0425 (sign-off)
     - 0.00
     - +0.0263 (sign-off)
     - 0
     - 0
     - 473,542 um2, 53.4 %
   * - r12
     - stsv_top
     - global route
     - -0.013 (flow)
     - 
     - -0.063 (flow)
     - 0
     - not routed
     - 
   * - r13
     - stsv_top
     - routed, sign-off run
     - -0.7636 (sign-off)
     - -18.75 (sign-off)
     - -0.0223 (sign-off)
     - 0
     - 0
     - 431,936 um2
   * - r14
     - stsv_top, fitted layer values
     - routed, slack and electrical only
     - -0.0695 (sign-off)
     - 
     - 
     - 0
     - 0
     - 
   * - r15
     - stsv_top, r14 with the ECO stage
     - routed, sign-off run
     - -0.2667 (sign-off)
     - -0.572 (sign-off)
     - pass (sign-off)
     - 0
     - 1 antenna net
     - 460,732 um2, 64.6 % of the strip
   * - r16
     - stsv_corr
     - rebuilt, SIGNOFF PASS
     - +0.0425 (sign-off)
     - 0.00
     - +0.0263 (sign-off)
     - 0
     - 0
     - 473,542 um2, 53.4 % (r11 repeated)
   * - r16
     - stsv_top, ECO on the extraction
     - routed, sign-off run
     - +0.0696 (sign-off)
     - 0.00
     - -0.0123 (sign-off)
     - 0
     - 0
     - 460,605 um2, 64.6 % of the strip
   * - r17
     - stsv_top, last hold session
     - routed, SIGNOFF OPEN (sdc tool row)
     - +0.0676 (sign-off)
     - 0.00
     - +0.0306 (sign-off)
     - 0
     - 0
     - 460,823 um2, 64.6 % of the strip
   * - r18
     - stsv_top, diodes beside the gates on partition outputs
     - routed, sign-off run
     - -0.2263 (sign-off)
     - -1.688 (sign-off)
     - +0.0711 (sign-off)
     - 0
     - 0; strict antenna deck: 5 nets over the bar
     - 462,630 um2
   * - r19
     - stsv_top, diodes at the partitions' north pins
     - routed, sign-off run
     - -0.3955 (sign-off)
     - -0.396 (sign-off)
     - +0.0793 (sign-off)
     - 0
     - 0; strict antenna deck passes
     - 463,900 um2
   * - r20
     - stsv_corr, r16's layout, stronger top bench
     - SIGNOFF PASS
     - +0.0425 (sign-off)
     - 0.00
     - +0.0263 (sign-off)
     - 0
     - 0
     - 473,540 um2
   * - r21
     - stsv_top, diodes on fixed sites at the north pins
     - routed, sign-off run
     - +0.1058 (sign-off); -0.205 (flat)
     - 0.00 (sign-off)
     - +0.0448 (sign-off)
     - 0
     - 0; strict antenna deck passes; 1 pin over capacitance
     - 461,690 um2, 64.8 % of the strip
   * - r22
     - stsv_top r21 and stsv_corr r16 read again: new views, flat timing in both modes
     - analysis, no layout
     - -0.203 (top with the new views); -0.205 (flat)
     - 
     - -1.641 (flat, shift, removal)
     - 
     - 
     - 
   * - r23
     - both levels from an empty build folder, per-antenna sums, closure run
     - stsv_corr SIGNOFF PASS; stsv_top routed, sign-off run
     - stsv_corr +0.0425; stsv_top -0.1357 (sign-off), -0.136 (flat)
     - stsv_top -0.136 (sign-off)
     - stsv_corr +0.0263; stsv_top +0.0777 (sign-off); -1.395 (flat, shift, removal)
     - 0
     - 0 routed; sign-off DRC 4,096 off-grid marks at the partitions' SRAM pins
     - stsv_top 498,329 um2, 69.9 % of the strip
   * - r24
     - kit-update ECO on copies: stsv_corr of r16, stsv_top of r21
     - routed ECO databases; this flow's extraction at the updated kit, no sign-off
     - stsv_corr +0.129; stsv_top +0.117 (flow)
     - 0.00 (flow)
     - stsv_corr +0.045; stsv_top +0.072 (flow)
     - 0
     - 0 routing and antenna violations; no banned cell
     - stsv_corr 486,588 um2
   * - r25
     - both levels rebuilt on a new machine, four top builds, closure run, kit-update ECO
     - stsv_corr, stsv_top and stsv_corr_eco SIGNOFF PASS; stsv_top_eco not built
     - stsv_corr +0.0425; stsv_top +0.1170 (sign-off), +0.117 (flat); stsv_corr_eco +0.1243
     - 0.00
     - stsv_corr +0.0263; stsv_top +0.0641 (sign-off), +0.015 (flat, fast); stsv_corr_eco +0.0405
     - 0
     - 0 routed; sign-off DRC and LVS clean; strict antenna deck passes
     - stsv_top 506,731 um2, 71.1 % of the strip
   * - r26
     - bank clock chains trimmed in the top's ECO step; top kit-update ECO, three forms of its last session
     - stsv_corr, stsv_top, stsv_corr_eco SIGNOFF PASS (and --release); stsv_top_eco SIGNOFF FAIL (setup, one
       capacitance limit)
     - stsv_corr +0.0425; stsv_top +0.1170 (sign-off), +0.117 (flat); stsv_corr_eco +0.1243; stsv_top_eco -0.0923
     - stsv_top_eco -0.63
     - stsv_top +0.0642 (sign-off), +0.015 (flat, fast); stsv_top_eco +0.0728
     - 0
     - 0 routed; sign-off DRC and LVS clean at every level; strict antenna deck passes on both tops
     - stsv_top 506,704 um2, 71.1 % of the strip; stsv_top_eco 529,980 um2, 74.3 %
   * - r27
     - every level and both ECOs rebuilt from an empty build folder (``make signoff`` at ``6039a6c``); three more
       forms of the top ECO's last session, the third kept (``fd24e41``: the crowded north centre routed again);
       release runs
     - stsv_corr, stsv_top, stsv_corr_eco, stsv_top_eco SIGNOFF PASS
     - stsv_corr +0.0425; stsv_top +0.1170; stsv_corr_eco +0.1243; stsv_top_eco +0.0566 (sign-off), +0.057 (flat);
       attempts 4 and 5: -0.133 and -0.179 on the flow's extraction
     - 0
     - stsv_top +0.0642; stsv_top_eco +0.0733 (sign-off); flat +0.015 (closed) and +0.028 (ECO), fast
     - 0
     - 0 routed; sign-off DRC and LVS clean at every level; strict antenna deck passes on both tops
     - stsv_top 506,704 um2, 71.1 % of the strip; stsv_top_eco 530,086 um2, 74.3 %
   * - r28
     - all levels, both ECOs, from an empty build folder (``make signoff`` at ``ba2b60d``)
     - stsv_corr, stsv_top, stsv_corr_eco, stsv_top_eco SIGNOFF PASS
     - stsv_corr +0.0425; stsv_top +0.1170 (sign-off), +0.117 (flat); stsv_corr_eco +0.1243; stsv_top_eco +0.0566 (sign-off), +0.057 (flat)
     - 0
     - stsv_top +0.0642 (sign-off), +0.015 (flat, fast); stsv_top_eco +0.0733 (sign-off), +0.028 (flat, fast)
     - 0
     - 0 routed; sign-off DRC and LVS clean at every level; strict antenna deck passes on both tops
     - stsv_top 506,704 um2, 71.1 % of the strip; stsv_top_eco 530,086 um2, 74.3 %
   * - r29
     - stsv_top from synthesis on copies of r28's build: shared ties, own launch registers at the bank pins, no
       wire length limit in the ECO stage (attempt 3; attempts 1 and 2 stopped earlier)
     - routed, SIGNOFF FAIL (equivalence and bench from the tie step, one capacitance pin)
     - +0.0962 (sign-off); attempt 1 -0.45 at global route
     - 
     - +0.1048 (sign-off)
     - 
     - 0 routed
     - 466,693 um2, 54.6 % at the floorplan, 65.5 % routed
   * - r30
     - make signoff from an empty build, twice: at ``f34b3cd`` (stopped in the top's ECO stage, RSZ-0074) and at
       ``98551e9`` (closed design built; kit ECO half stopped unbuilt at the end of the session)
     - routed and filled, closed sign-off as in the record
     - -0.058 after the ECO stage's functional session (first run); +0.112 after the last session (second run,
       flow estimate)
     - 
     - +0.110 (flow estimate)
     - 0 at global route
     - 0 routed
     - 54.6 % at the floorplan, 64.8 % routed before the ECO stage, 66.2 % after it
   * - r31
     - make signoff from an empty build at ``6e9d662``, both levels and both kit ECOs; beside it on copies of r30's
       build: the kit ECO at hold margin 0.05 ns and a 1.2 ns last slew limit, and a clock tree of ``buf_8``
     - stsv_corr, stsv_top, stsv_corr_eco SIGNOFF PASS, every closed-design check passes; stsv_top_eco SIGNOFF FAIL
       (slew at 5 pins, setup); its last session resumed without the reroute window: setup +0.0913, hold +0.0595,
       every sign-off check but the record comparison passes
     - stsv_corr +0.0425; stsv_top +0.0546 (sign-off), +0.055 (flat); stsv_corr_eco +0.1243; stsv_top_eco -0.0300;
       trials -0.160 (kit ECO) and +0.176 (clock tree, after the ECO stage's functional session), flow estimates
     - stsv_top_eco -0.035
     - stsv_top +0.1089 (sign-off), +0.016 (flat, fast); stsv_corr_eco +0.0405
     - 0 closed; overflow in the kit ECO's last session (GRT-0115) and in the clock tree trial's ECO stage
       (GRT-0116)
     - 0 routed; sign-off DRC and LVS clean at every level; strict antenna deck passes on both tops
     - stsv_top 471,680 um2, 54.6 % at the floorplan, 66.2 % routed; stsv_top_eco 70.7 %; trials 68.4 % (kit ECO)
       and 62.7 % routed (clock tree)
   * - r32
     - make signoff from an empty build at ``e37e43b``, both levels and both kit ECOs, then ``signoff run --release``
       on each configuration and ``make handoff``
     - stsv_corr, stsv_top, stsv_corr_eco, stsv_top_eco SIGNOFF PASS, release runs pass; every project check passes
       but the kit ECO's floorplan check (utilization)
     - stsv_corr +0.0425; stsv_top +0.0546 (sign-off), +0.055 (flat); stsv_corr_eco +0.1243; stsv_top_eco +0.0913
       (sign-off), +0.091 (flat)
     - 0
     - stsv_top +0.1089 (sign-off), +0.016 (flat, fast); stsv_corr_eco +0.0405; stsv_top_eco +0.0595 (sign-off),
       +0.031 (flat, fast)
     - 0 closed; overflow in the kit ECO sessions' global routes (GRT-0115, which the ECO allows); run r31's two
       detoured nets at their length
     - 0 routed; sign-off DRC and LVS clean at every level; strict antenna deck passes on both tops
     - stsv_top 471,680 um2, 54.6 % at the floorplan, 66.2 % routed; stsv_top_eco 503,750 um2, 70.7 %
   * - r33
     - sign-off's IR check alone on run r32's databases, fed at both ends of each TopMetal2 strap (top) and at the
       top's TopVia2 arrays (partition), all four configurations
     - IR passes at every level: top 1.106 % (ECO 1.128 %), partition 0.157 % (ECO 0.165 %); worst current density
       32 % of the LEF's limit
     - 
     - 
     - 
     - 
     - 
     - 
   * - r34
     - make signoff from an empty build at ``d138a57``, IR fed at the chip's feed points, then ``signoff run
       --release`` on each configuration and ``make handoff``
     - stsv_corr, stsv_top, stsv_corr_eco, stsv_top_eco SIGNOFF PASS, release runs pass; every project check passes
       but the kit ECO's utilization, and the ECO's IR report after its target was corrected (``346f62f``)
     - as run r32: stsv_corr +0.0425; stsv_top +0.0546 (sign-off), +0.055 (flat); stsv_corr_eco +0.1243;
       stsv_top_eco +0.0913
     - 0
     - as run r32: stsv_top +0.1089 (sign-off), +0.016 (flat, fast); stsv_top_eco +0.0595
     - as run r32
     - 0 routed; sign-off DRC and LVS clean at every level
     - as run r32; IR top 1.106 % (ECO 1.128 %), partition 0.157 % (ECO 0.165 %)
   * - r35
     - functional ECO 2 on a copy of run r34's build: ``stsv_corr`` kit-update database patched (2 cells added, 1
       removed), ``stsv_top`` kit-update database with the new views; sign-off, project checks and release runs of
       ``stsv_corr_eco2`` and ``stsv_top_eco2``, hand-off set ``eco2``
     - stsv_corr_eco2 and stsv_top_eco2 SIGNOFF PASS, release runs pass; project checks as run r34's ECO (the top's
       utilization 70.7 % the one miss)
     - stsv_corr_eco2 +0.1220; stsv_top_eco2 +0.0913 (sign-off), +0.091 (flat)
     - 0
     - stsv_corr_eco2 +0.0406; stsv_top_eco2 +0.0595 (sign-off), +0.031 (flat, fast)
     - 
     - 0 routed; sign-off DRC and LVS clean at both levels
     - stsv_corr_eco2 486,595 um2; IR top 1.128 %, partition 0.165 %
   * - r36
     - make signoff of ``30472d1`` from an empty build (3 h 22 min): closed design, kit-update ECO and ECO 2
       together; ECO 2 again at ``4f66d99`` (stored wires of far nets put back) on a copy of the build; release runs
       of all six configurations, hand-off sets ``closed``, ``eco`` and ``eco2``; release 1.3
     - all six SIGNOFF PASS, release runs pass; every project check passes but the kit ECO's (and ECO 2's) top
       utilization 70.7 %, and the kit ECO's top scan shift in make signoff (two variants in one work folder,
       ``34184ab``; passed when run again)
     - as run r34; stsv_corr_eco2 +0.1243; stsv_top_eco2 +0.0913 (sign-off), +0.091 (flat)
     - 0
     - as run r34; stsv_corr_eco2 +0.0405; stsv_top_eco2 +0.0595 (sign-off), +0.031 (flat, fast)
     - 
     - 0 routed; sign-off DRC and LVS clean at every level; ECO 2 reroutes 16 partition nets (38 in run r35)
     - as run r34; stsv_corr_eco2 486,595 um2
   * - r37
     - the design mended after release 1.3: its runs on release 1.3's RTL, then the flow of ``b86b675`` and
       ``66f1d24`` to the routed partition and ``make signoff`` of ``f765221`` up to the routed partition and its
       sign-off (the top still routing)
     - new runs fail on release 1.3's RTL and pass; stsv_corr of ``b86b675`` misses setup from the ``cfg_*`` pins,
       of ``66f1d24`` the floorplan check's SRAM read net (176.6 um), of ``f765221`` setup on one endpoint and one
       clock leaf's slew
     - stsv_corr -0.2360 (``b86b675``), +0.0018 (``66f1d24``), -0.0831 (``f765221``), sign-off
     - 
     - stsv_corr +0.0438 (``66f1d24``), sign-off
     - 
     - 
     - stsv_corr 57.4 % placed (``f765221``)

   * - r38
     - the command pair's split loads mended (``0d6d158``); the partition flow's slew limit, trunk leaf buffers and
       ECO stage (``b956a50``) on a trial build and in ``make signoff`` of ``b956a50``, ``35b05b2`` and ``b106759``
       (the last still running)
     - stsv_corr passes every sign-off check but the record; stsv_top overflows in global routing (14 tracks at
       ``b956a50``, 175 at ``35b05b2``); a trial from the first run's tree clears with Metal3 keeping 0.05
     - stsv_corr +0.1911, sign-off
     - 
     - stsv_corr +0.0256, sign-off
     - stsv_top 14 (``b956a50``), 175 (``35b05b2``), 0 (trial)
     - 
     - stsv_corr 57.7 % routed

   * - r39
     - the partition's kit-update ECO buffers macro pins over their slew limit (``d2f6e4d``, ``f4fa8a8``); the
       partition testbench as the partition's sign-off bench (``fcbf2e8``); the mended design from a fresh clone to
       GDS and sign-off (``c7c9d62`` to ``f4fa8a8``)
     - SIGNOFF PASS stsv_corr, stsv_top and stsv_corr_eco (partitions also with ``--release``); the kit-update
       top still building
     - stsv_corr +0.1911, stsv_top +0.0867, stsv_corr_eco +0.0872, sign-off
     - 
     - stsv_corr +0.0256, stsv_top +0.1013, stsv_corr_eco +0.0153, sign-off
     - stsv_top 0
     - clean at sign-off
     - stsv_corr 57.7 %, stsv_top 66.7 %, stsv_corr_eco 59.0 % routed

   * - r40
     - the specification's beat-rate goal of 70.0 Mbeat/s (``7fa069a``); sample-rate trials of the partition alone
       for the integration notes' back-to-back limits; the top's kit-update ECO on run r39's databases, with
       violating nets routed again (``43c40ee``)
     - SIGNOFF PASS stsv_corr and stsv_corr_eco with the new goal, both also with ``--release``, and stsv_top with
       ``--release``; the kit-update top's last session ends with 70 to 132 shorts, not signed off
     - stsv_corr +0.1911, stsv_corr_eco +0.0872, sign-off; kit-update top +0.108 on the estimate
     - 
     - stsv_corr +0.0256, stsv_corr_eco +0.0153, sign-off
     - kit-update top 658 cells, 392 inside partitions
     - kit-update top 70 to 132 shorts
     - 

   * - r41
     - ``make signoff`` of ``30e5d4f`` from a fresh clone and an empty build folder; the top's kit-update ECO
       routed from scratch (``flow/eco/route.tcl``); three repairs of that routed database on its own extraction
       (``58ae97f``, ``dec1a06``, ``2162680``)
     - SIGNOFF PASS stsv_corr, stsv_top and stsv_corr_eco, each also with ``--release``; closed design's checks
       pass; the kit-update top routes clean, fails sign-off's slack (-0.129) and slew before its repairs, reads
       clean on the flow's extraction after them, not signed off
     - stsv_corr +0.1911, stsv_top +0.0867, stsv_corr_eco +0.0872, sign-off; kit-update top -0.129 (sign-off)
       before its repairs, +0.098 on the extraction after them
     - kit-update top 0.000 after its repairs
     - stsv_corr +0.0256, stsv_top +0.1013, stsv_corr_eco +0.0153, sign-off; kit-update top +0.084
     - kit-update top 0 (no congestion warning)
     - kit-update top 0 after 14 iterations and one antenna round
     - stsv_corr 57.7 %, stsv_top 66.7 % routed

   * - r42
     - the top's kit-update repair loop on run r41's routed top (``KIT_ECO_RESUME=routed``): at ``04feabe`` it
       ends at -0.146; at ``70be06a`` slow nets wait for a pass with no setup miss; sign-off, checks and the ECO
       hand-off set of release 1.4
     - SIGNOFF PASS stsv_top_eco, also with ``--release``; its checks pass except the floorplan check's utilization
     - kit-update top +0.0880 (sign-off), +0.085 flat; first loop -0.146 on the flow's extraction
     - kit-update top 0.000
     - kit-update top +0.0054 (sign-off, shift-mode removal), register hold +0.0687
     - 
     - kit-update top clean at sign-off
     - kit-update top 512,390 um2, 71.9 % routed

Records: :doc:`r01_r02_first_synthesis`, :doc:`r03_r05_placement`, :doc:`r06_r08_partition_full_pass`,
:doc:`r10_top_full_pass`,
:doc:`r11_r15_first_full_pass`, :doc:`r16_r17_rebuild_and_freeze`, :doc:`r18_r21_partition_edge_antennas`,
:doc:`r22_views_flat_timing_sram_registers`,
:doc:`r23_closure`, :doc:`r24_kit_eco_trial`, :doc:`r25_closure_rebuild`, :doc:`r26_bank_clocks_and_top_eco`,
:doc:`r27_rebuild_and_release`, :doc:`r28_closure_run`,
:doc:`r29_top_utilization`, :doc:`r30_closure_attempts`, :doc:`r31_closure_run`, :doc:`r32_closure_run`,
:doc:`r33_ir_feed_points`, :doc:`r34_release_1_2`, :doc:`r35_eco2`, :doc:`r36_release_1_3`,
:doc:`r37_mended_design`, :doc:`r38_partition_and_top_routing`, :doc:`r39_mended_signoff`, :doc:`r40_kit_eco_top_and_rate_limits`,
:doc:`r41_make_signoff_and_kit_route`, :doc:`r42_kit_top_signoff`.
