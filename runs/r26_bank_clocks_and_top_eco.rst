r26: bank clock chains, flat skew, and the top's kit-update ECO
================================================================

Run r25 left the closed design signed off at both levels but its flat clock skew at 0.814 ns (at most 0.7), and
the top's kit-update ECO one setup path short at sign-off (-0.0556 ns). This run fixed the skew in the top's own ECO
stage and took the top's kit-update ECO through more repair sessions. The partition and the top up to its ECO stage
were not built again (same build folder as r25, inputs unchanged).

Flat skew
---------

We dumped the flat clock arrival of every ``core_clk`` register (the flat timing script's own session, slow
corner) and grouped it by instance. The latest pins were the top banks' clock pins, not registers:

.. list-table::
   :header-rows: 1

   * - group
     - arrival (ns)
   * - partition 1's registers (the earliest)
     - 2.452 to 2.764
   * - partitions 0, 2 and 3
     - 2.552 to 2.949
   * - the top's own registers
     - 2.932 to 3.103
   * - ``u_cir_acc.u_bank1.u_macro/A_CLK``
     - 3.127
   * - ``u_cir_acc.u_bank0.u_macro/A_CLK``
     - 3.266

The clock tree step delays each bank's clock pin with a chain of ``sg13g2_buf_2`` until it reaches the partitions'
registers on placement estimates (17 stages for bank 0, 16 for bank 1). Routed, each stage takes about 0.12 ns
late, and bank 0 ended 0.16 ns after the latest top register. Without the banks the skew was 0.651 ns. Their inputs
had about 5 ns of setup slack, so an earlier bank clock costs nothing that binds, and their read paths gain.

The top's ECO step 3 (``flow/stsv_top/eco_finish.tcl``, commit ``6b36303``) now reads an extraction of its input,
and takes out the stages next to each bank's pin until the pin arrives no later than the top's latest register:

.. code-block:: text

   [INFO FLW-0922] u_cir_acc.u_bank0.u_macro/A_CLK at 3.289 ns, top registers up to 3.117 ns, 2 of 17 stages of 0.127 ns out
   [INFO FLW-0922] u_cir_acc.u_bank1.u_macro/A_CLK at 3.152 ns, top registers up to 3.117 ns, 1 of 16 stages of 0.121 ns out

Detailed routing of the changed nets ended with no violation and no antenna.

The closed design
-----------------

``make signoff SIGNOFF_FLAGS=--record`` at commit ``6b36303``, after ``make top-final`` there. Its closed half
(``make signoff-closed``) ran to the end:

.. code-block:: text

   SIGNOFF PASS stsv_corr: 29 passed       setup +0.042506 ns  hold +0.026349 ns  IR drop 0.155 %
   SIGNOFF PASS stsv_top: 30 passed        setup +0.116976 ns  hold +0.064164 ns  IR drop 0.317 %
                                           power 220.90 mW  cell area 506,704 um2

   flat-timing   func slow   setup +0.117  hold +0.246     core_clk 2.452 to 3.103 ns, skew 0.651 ns
                 func fast   setup +1.618  hold +0.015     skew 0.276 ns
                 shift slow  setup +3.482  hold +0.246
                 shift fast  setup +6.212  hold +0.015
                 insertion 3.512 ns (axi_aclk), partitions' registers at most 1.656 ns after their port,
                 port registers within 0.107 ns of their mean; FLAT PASS in all four
   scan-shift    SCAN PASS stsv_corr: 5 chains (2926 cycles); SCAN PASS stsv_top: 23 chains (5077 cycles)
   xcheck        RTL and netlists: XCHECK PASS
   antenna-strict ANTENNA-STRICT PASS
   check-floorplan stsv_corr 0 misses; stsv_top 56.7 % at the floorplan (52 +- 4 %), 71.1 % routed (at most 68 %)
   targets       1 miss (the top's utilization at the floorplan)

.. list-table::
   :header-rows: 1

   * - figure
     - r25
     - r26
   * - flat ``core_clk`` skew, slow
     - 0.814 ns (fail)
     - 0.651 ns
   * - latest ``core_clk`` pin
     - 3.266 ns (bank 0)
     - 3.103 ns (a top register)
   * - top setup and hold at sign-off
     - +0.11698 / +0.06409 ns
     - +0.116976 / +0.064164 ns

``runs/signoff.csv`` holds these runs' figures for ``stsv_corr``, ``stsv_top`` and ``stsv_corr_eco``
(``SIGNOFF PASS``, 30 passed, setup +0.1243 ns, hold +0.040497 ns, the partition ECO unchanged since r25).

``signoff run --release`` passed on ``stsv_top`` (31 passed) and on ``stsv_corr`` (30 passed), each in a run of its
own on these layouts, after the recording run.

The top's kit-update ECO
------------------------

The ECO starts from the new closed top, whose extraction at the updated kit read setup -0.131 ns, hold +0.060 ns
and 6,284 banned cells. Its functional and shift sessions are those of run r25 and gave the same kind of result
(functional session -0.299 to +0.106 ns on its estimate, 1,135 cells added; shift session hold -0.020 to +0.100 ns,
106 buffers). The shift session's extraction read setup -0.077 ns. What differs is the last session.

.. list-table::
   :header-rows: 1

   * - attempt, commit
     - last sessions
     - flow extraction after routing
   * - run r25
     - one session; rebuffering stopped at RSZ-0074, the retry repaired by sizing alone (+0.104 ns on its estimate)
     - -0.022 ns; sign-off -0.0556 ns
   * - 1, ``6b36303`` (``make signoff``)
     - two sessions, each on the extraction of the one before; each stopped at RSZ-0074 (the second after 18
       minutes) and was retried by sizing alone; the first reached +0.009 ns on its estimate
     - -0.072 ns after the first session; the second was stopped for attempt 2
   * - 2
     - ``repair_design`` under a session slew limit of 0.7 ns, then sizing, no rebuffering; three sessions, each on
       the extraction of the one before
     - -0.079 ns (349 buffers on 313 nets, estimate +0.078 ns), then -0.522 ns (estimate +0.103 ns), then
       -0.699 ns (estimate +0.104 ns)
   * - 3, ``ae013bb``
     - attempt 2's first session alone (``KIT_ECO_RESUME=1`` from attempt 1's shift session)
     - -0.079 ns, hold +0.076 ns, one capacitance miss

On the shift session's extraction, 285 nets had more than 0.7 ns of slew, up to 1.96 ns: one-size drivers on long
wires, many of them the ``a21oi_1`` that replace the banned ``a21oi_2``. Sizing cannot mend those, and the resizer's
rebuffering stopped at RSZ-0074 (``Failed to build tree from global routes for pin '_40090_/Y'``, a three-pin net
whose two pins lie in one global-routing cell) in every top session that tried it. The slew limit let
``repair_design`` buffer them, but every session's estimate of the nets it changed came out of routing 0.16 to
0.63 ns slower. In attempt 2's second session the path from ``u_axi.cmd_toggle`` to ``u_axi_regs.rsp_data[11]``
read +0.103 ns on its estimate and -0.522 ns extracted: ``_29906_`` (``sg13g2_xor2_1``) drove 0.098 pF with
1.27 ns of slew into a new wire buffer. The third session buffered that net again and the same path read -0.699 ns.
We did not find why the estimates miss by that much. The repeated sessions were taken out again, and the script
keeps the single session of attempt 3.

Attempt 3's ECO (``scripts/kit_eco.sh stsv_top 4``, 26 minutes from the shift session):

.. list-table::
   :header-rows: 1

   * - figure
     - closed top at the updated kit
     - after the ECO
   * - setup, flow extraction (slow)
     - -0.131 ns
     - -0.079 ns
   * - hold, flow extraction
     - +0.060 ns
     - +0.076 ns
   * - banned cells
     - 6,284
     - 0 (477 delay cells removed; 2,937 ``buf_1``, 2,579 ``inv_1``, 99 ``a21oi_2`` and 192 ``a221oi_1`` replaced)
   * - cells added, resized, moved
     -
     - 1,621 added (933 hold buffers), 5,864 resized, 3,306 moved (none without a resize); 11,921 nets rerouted
   * - bank bands' utilization
     - 34.9 % and 28.8 %
     - 39.3 % and 33.3 %

Its sign-off, ``signoff run signoff/stsv_top_eco.toml -j 4 --record`` at commit ``ae013bb``:

.. code-block:: text

   SIGNOFF FAIL stsv_top_eco (not signed off): 29 passed; failed: electrical; open: slack
   fail setup/func/slow_1p08V_125C: -0.092271 ns, u_axi.cmd_toggle$_DFFE_PN0P_/Q to
        u_axi_regs.rsp_data[11]$_DFFE_PP_/D; 10 of 7635 endpoints miss, by 0.6258 ns in all
   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_verify1.rng_phase[2]$_DFFE_PN0P_/Q 330.6 fF (at most 300)
   hold +0.072804 ns   IR drop 0.405 %   power 225.7 mW   cell area 529,980 um2
   frozen, DRC, LVS, grid, clocks, bench, gatesim, equiv and mutants pass

The capacitance miss is new in this run. The ECO keeps drive-2 registers out of its repairs (run r25's clock leaf
slew), so only buffering can take load off a register's output, and none did here. Both misses are rows of
``signoff/pending``.

The project's checks on the ECO layouts (``VARIANT=eco``), after the sign-off:

.. code-block:: text

   check-floorplan  stsv_corr 0 misses (SRAM channel 31.8 %, 257 hold buffers); stsv_top 2 misses, 56.7 % at the
                    floorplan and 74.3 % routed
   antenna-strict   no gate shape over the rule; ANTENNA-STRICT PASS
   banned-cells     0 in either ECO netlist; the closed netlists hold 6,284 (the check fails on them, as it should)
   xcheck-netlist   XCHECK PASS on both ECO netlists
   scan-shift       SCAN PASS stsv_corr: 5 chains (2926 cycles); SCAN PASS stsv_top: 23 chains (5077 cycles)
   flat-timing      func slow   setup -0.092 (FAIL, the sign-off path)  hold +0.215
                    func fast   setup +1.681  hold +0.028
                    shift slow  setup +4.099  hold +0.215
                    shift fast  setup +6.143  hold +0.028
                    core_clk 2.531 to 3.171 ns, skew 0.639 ns (0.266 ns fast); insertion 3.617 ns (axi_aclk);
                    partitions' registers at most 1.666 ns after their port; port spread 0.105 ns
   targets          2 misses (the top's utilization at the floorplan, flat setup)

Release runs
------------

``signoff run --release``, each configuration in a run and a folder of its own, on the layouts above:

.. code-block:: text

   SIGNOFF PASS stsv_corr: 30 passed
   SIGNOFF PASS stsv_top: 31 passed
   SIGNOFF PASS stsv_corr_eco: 31 passed

``stsv_top_eco`` fails sign-off, so its release run was not made, and this is not release 1.0. The closed design's
recording run (``make signoff`` at ``6b36303``) and the ECO's sign-off at ``ae013bb`` are two runs, not one
``make signoff`` of one commit. The closed flow's inputs did not change between the two commits.

Hand-off
--------

``make handoff`` wrote both sets into ``build/handoff`` (44 files in ``MANIFEST.txt``). The partition's geometry
matched inside the top's GDS in both sets, and the block's timing model matched the routed top within 1.0 ps
(closed) and 2.3 ps (ECO) on twelve outputs at the slow and fast corners.

Survivor 7 of the top's mutants (``u_pol_bcast.armed`` never reset) has had its reason in the test plan since run
r17's draw, as the first row of the top's survivors. Run r25's record said it had none, which was wrong; the test
plan now names the row's survivor number.

Not checked
-----------

The cause of the ECO's estimate error on changed nets was not traced, and the repeated last sessions were not tried
with a larger setup margin. The full ``make signoff`` from an empty build folder was not run in this session, since
the build folder of run r25 was kept.
