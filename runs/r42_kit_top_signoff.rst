r42: the kit-update top's repair loop and sign-off
==================================================

Run r42 finishes the kit-update ECO of the mended top. The repair loop of ``2162680`` ran for the first time, on
run r41's routed top: the output of that run's routing session, kept outside the tree, was copied back as
``5_eco_routed.odb`` with its extraction, and ``scripts/kit_eco.sh stsv_top 8`` ran with ``KIT_ECO_RESUME=routed``.
Every commit since run r41's ``30e5d4f`` changes only the top's ECO after its routing session, so the closed design,
the kit-update partition and the top's sessions up to its route are run r41's, with their sign-off.

The first loop
--------------

At ``04feabe`` each pass routed again the nets over their slew limit. The loop stopped after its third pass:

.. code-block:: text

   kit_eco: repair 3 still reads setup -0.146 ns and 0 slew misses

.. list-table:: The loop at ``04feabe`` (flow's extraction once routed, slow corner setup)
   :header-rows: 1

   * - pass
     - cells added, resized
     - nets routed
     - setup on the estimate (ns)
     - setup routed (ns)
     - slew misses
   * - 1, two slew nets routed again
     - 56, 21
     - 175
     - +0.100
     - -0.065
     - 0
   * - 2
     - 3, 1
     - 24
     - +0.105
     - -0.218
     - 0
   * - 3
     - 0, 1
     - 18
     - +0.110
     - -0.146
     - 0

Passes 2 and 3 made the same move on the sum engine's adder path (``u_cir_acc.g_sum[1].u_sum.rsp_first`` to
``sum_i[17]``): ``fanout2559`` sized up (to ``sg13g2_buf_8``, then ``sg13g2_buf_16``) and eight pins swapped. The
estimate counted that as +0.1 ns, but the stage of ``fanout2559`` took 0.508 ns once routed. Its input net,
``net3937`` from ``rebuffer3939`` (x 1,465 um) to ``fanout2559`` (x 2,174 um), was routed on a detour each time:

.. list-table:: ``net3937`` in the flow's extraction at the slow corner
   :header-rows: 1

   * - database
     - capacitance (pF)
     - resistance (Ohm, sum)
     - stage of ``fanout2559`` (ns)
   * - run r41, routed from scratch
     - 0.258
     - 1,234
     -
   * - run r41, second pass by hand
     - 0.121
     - 696
     - 0.219
   * - run r42, first loop, pass 2
     - 0.256
     - 1,862
     - 0.508

The second pass of run r41, which made the same moves, routed the net directly. The one difference before it was
that the first loop had already routed the two slew nets again, ``net3932`` (from 0.657 to 0.250 pF) and one more,
across the same columns (x 1,639 to 2,460 um). ``70be06a`` therefore routes nets again for their slew only in a pass
whose extraction reads no setup miss, and lets the loop run a fourth pass.

The second loop
---------------

At ``70be06a`` the loop ran from the same routed database (21 minutes, 8 threads):

.. list-table:: The loop at ``70be06a``
   :header-rows: 1

   * - pass
     - cells added, resized
     - nets routed
     - setup on the estimate (ns)
     - setup routed (ns)
     - hold routed (ns)
     - slew misses
   * - 1
     - 56, 21
     - 175
     - +0.100
     - -0.068
     - +0.084
     - 2
   * - 2
     - 3, 2
     - 27
     - +0.105
     - +0.079
     - +0.085
     - 2
   * - 3, two slew nets routed again
     - 0, 0
     - 4
     - +0.145
     - +0.098
     - +0.084
     - 0

These are the figures of run r41's three passes by hand, and the final DEF and netlist are the same files as that
run's third pass. The finished top read setup +0.098 ns, hold +0.084 ns and no slew, capacitance or fanout miss on
the flow's extraction, with 1,708 hold buffers added and no banned cell.

Sign-off
--------

``signoff run signoff/stsv_top_eco.toml -j 4 --record``, then ``--release`` in a folder of its own:

.. code-block:: text

   SIGNOFF PASS stsv_top_eco: 31 passed; not applicable: rebuilt, faults, record
   figures: ... power_mw=243.08 period_ns=7.14 setup_slack_ns=0.087995 hold_slack_ns=0.005363 ...
   SIGNOFF PASS stsv_top_eco: 32 passed; not applicable: rebuilt, faults        (--release)

The hold figure is the removal check of ``core_rst_n`` into ``u_core_reset.first_stage`` in the shift mode at the
fast corner. The closed top reads +0.10134 ns on the same path. The worst register-to-register hold is +0.0687 ns
(``u_axi.cmd_wdata[11]`` to ``u_axi_regs.early_max[1]``, fast corner, both modes). The flow's ECO reports read
only the functional mode, so they did not show this path, and it was left as it is.

The project's checks with ``VARIANT=eco``:

.. code-block:: text

   check-floorplan       stsv_corr: 0 misses; stsv_top: 1 miss, utilization 71.9 % after placement (at most 68 %)
   check-power-sources   POWER-SOURCES PASS
   antenna-strict        ANTENNA-STRICT PASS (2 gate shapes at 200.5 against 200 on Metal4, bar 220)
   banned-cells          no banned cell in either ECO netlist
   xcheck-netlist        XCHECK PASS (7,085 cycles, none unknown)
   scan-shift            SCAN PASS stsv_corr: 5 chains shifted in 2926 cycles; stsv_top: 23 chains in 5131 cycles
   flat-timing           FLAT PASS func and shift, slow and fast (func slow setup +0.085 ns, func fast hold +0.065 ns,
                         shift fast hold +0.005 ns, skew 0.542 ns, insertion 3.392 ns and 1.613 ns after a
                         partition port, port registers within 0.138 ns of their mean)
   ir-report             IR-REPORT PASS (stsv_corr 0.121 %, stsv_top 1.206 %; worst TopVia2 2.835 mA a cut, 35 %)
   targets               targets: 0 misses (IR drop of both levels 1.327 %, worst verdict latency 273 cycles)

The floorplan miss is the pending row ``check-floorplan``. Flat timing reads the same +0.005 ns as sign-off on
the removal path of ``core_rst_n``.

Hand-off
--------

``scripts/handoff.sh views eco 4`` wrote the ECO set: the partition's geometry in the top's GDS equal on all 34
layers, and the model's clock-to-output within 0.7 ps of the routed top at the slow corner and 0.6 ps at the fast
corner.
``scripts/handoff.sh kit`` and ``scripts/handoff.sh manifest closed eco kit_update`` then wrote the kit-update
script and ``MANIFEST.txt`` on this record's commit. The top's GDS in the set is the file that sign-off passed
(SHA-256 ``42222e8eb64b``).

.. figure:: img/r41_stsv_top_eco_gds.png

   The kit-update top of release 1.4, rendered from its GDS (Metal1 to TopMetal2) in run r41. Its DEF is the same
   file as run r42's, so no new picture was rendered.

Rebuild from the closed top
---------------------------

To see that the committed scripts rebuild the kit-update top from its closed database, ``scripts/kit_eco.sh
stsv_top 8`` ran at ``bc32624`` in a fresh clone, on copies of run r41's closed top, kit-update partition and kit
update in an empty build folder, from 13:16 to 16:36 (200 minutes). Every session's figures equal run r41's,
detailed routing went through the same violation counts (16,568 to 0 in 14 iterations, then 2,114 to 0 after the
antenna round), the routed top's extraction is the same file as run r41's apart from its date, and the loop gave
the figures of the second loop above. Its final DEF, netlist and SPEF are the same files as the ones signed off
here.

Not run
-------

``make signoff`` as a whole has not run from a clean checkout at ``70be06a`` or later. The closed design and the
kit-update partition of release 1.4 are run r41's.
