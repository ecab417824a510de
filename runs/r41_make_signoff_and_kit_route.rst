r41: make signoff of the mended design from a fresh clone
========================================================

Run r41 is ``make signoff SIGNOFF_FLAGS=--record`` of ``30e5d4f`` in a fresh clone with an empty build folder,
started at 05:31 (8 threads for the flow, ``-j 4`` for sign-off). It is the first such run in which the top's
kit-update ECO routes its last session from scratch (``flow/eco/route.tcl``, run record r40). The ``--release``
runs went beside it, each in a folder of its own once the configuration's layout was written, by a shell script
outside the tree, with ``-j 3``.

The closed design
-----------------

The partition was routed at 05:55 and its views written at 05:56. The top routed globally with no overflow after
its extra rounds, ran detailed routing from 06:08 to 06:41 and its ECO stage to 07:29, and wrote its GDS at 07:31.
The partition's kit-update ECO ran beside the top from 05:56 to 06:28 (33 minutes, 4 threads). Every sign-off
figure of the closed design and of the kit-update partition equals run r39's, so ``runs/signoff.csv`` did not
change, and the top's picture is the same file as run r39's.

.. code-block:: text

   SIGNOFF PASS stsv_corr: 29 passed       setup +0.19112 ns    hold +0.025636 ns   48.667 mW   (--record)
   SIGNOFF PASS stsv_corr: 30 passed                                                           (--release)
   SIGNOFF PASS stsv_top: 30 passed        setup +0.086657 ns   hold +0.10134 ns    236.81 mW   (--record)
   SIGNOFF PASS stsv_top: 31 passed                                                            (--release)
   SIGNOFF PASS stsv_corr_eco: 30 passed   setup +0.087206 ns   hold +0.015286 ns   49.985 mW   (--record)
   SIGNOFF PASS stsv_corr_eco: 31 passed                                                       (--release)

The project's checks on the closed design, in ``make signoff``'s order:

.. code-block:: text

   check-floorplan       stsv_corr: 0 misses; stsv_top: 0 misses
   check-power-sources   POWER-SOURCES PASS
   antenna-strict        ANTENNA-STRICT PASS
   xcheck                XCHECK PASS (RTL)
   xcheck-netlist        XCHECK PASS
   scan-shift            SCAN PASS stsv_corr: 5 chains shifted in 2926 cycles; stsv_top: 23 chains in 5131 cycles
   flat-timing           FLAT PASS func and shift, slow and fast (func slow setup +0.087 ns, fast hold +0.063 ns,
                         skew 0.490 ns, insertion 3.336 ns and 1.599 ns after a partition port)
   ir-report             IR-REPORT PASS (both levels)
   targets               targets: 0 misses (worst verdict latency 273 cycles)

The closed hand-off set was written by ``scripts/handoff.sh views closed 4`` at 08:32: the partition's geometry in
the top's GDS equal on all 34 layers, and the model's clock-to-output within 1.1 ps of the routed top at both
corners.

The top's kit-update ECO
------------------------

``make top-eco`` started at 07:35 on the closed top and the kit-update partition's views. Its sessions repeated run
r40's figures: the functional session added 1,869 cells (setup +0.110 ns, hold +0.100 ns after repair, on the
estimate), and the last session on the shift session's extraction reached setup +0.108 ns and hold +0.084 ns
with 737 cells added, and left all 31,180 signal nets unrouted. The routing session (``flow/eco/route.tcl``, 8
threads) started at 08:28. Its global routing gave no GRT-0115 congestion warning, where each earlier session's
gave one. The session's congestion report file holds the shift session's markers, which the database carries, so
it is not a record of this route.

Detailed routing fell steadily and converged in its 14th iteration, at about 10:20:

.. list-table:: Detailed routing of the top's kit-update ECO from scratch, violations after each iteration
   :header-rows: 1

   * - iteration
     - 0
     - 1
     - 2
     - 5
     - 7
     - 8
     - 10
     - 11
     - 12
     - 13
     - 14
   * - violations
     - 16,568
     - 2,903
     - 2,154
     - 113
     - 94
     - 56
     - 37
     - 34
     - 13
     - 13
     - 0

From iteration 8 on, most of each iteration's time went to one worker on a single thread (10 to 20 minutes an
iteration), mostly Metal2 shorts and spacing. The antenna repair that followed put in 58 diodes for 34 violations,
and detailed routing ran again.

The extraction of the routed top read setup -0.072 ns (TNS -0.083 ns), two pins over their slew limit and one
fanout of 9, where the last session had read +0.108 ns on the shift session's routes. Nets routed from scratch
take other paths than the ones that the last session's repair saw. Sign-off of this database (``--record``) failed
on the same points:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 383 s
           fail slew/func/slow_1p08V_125C: 2 pins over; worst _28471_/B1 2.691 ns (at most 2.507), _28513_/A2 2.675 ns (at most 2.507)
   FAIL  slack        41 of 42 items passed, 383 s
           fail setup/func/slow_1p08V_125C: -0.12916 ns (at least 0), u_axi.cmd_addr[2]$_DFFE_PP_/Q to u_axi_regs.rsp_data[6]$_DFFE_PP_/D; 2 of 7706 endpoints miss, by 0.1378 ns in all

The failing setup path is the AXI-to-core register read, through a chain of five buffers on the decoded address
(1.55 ns). Each slew pin is the only load of an ``sg13g2_buf_8`` that repair placed on a long ``stat_aborts`` read
net (``wire3934`` drives ``net3932``). The step below replaced the level's database, netlist, SPEF and GDS from 10:38
on, while that run's later checks (DRC and LVS among them) were still running, so what it gave after the slack
check is not a record of either database, and neither are the ``VARIANT=eco`` checks that ``make signoff`` ran
after it.

``58ae97f`` adds one more session: the routed database is extracted and repaired once more (the last session's
mode, 0.7 ns session slew limit, hold margin 0.05 ns), and only the nets that change are routed, beside the stored
routes. It ran on this run's routed database (``KIT_ECO_RESUME=routed``, 9 minutes):

.. list-table:: The top's kit-update ECO after routing from scratch (flow's extraction, slow corner setup, fast hold)
   :header-rows: 1

   * - step
     - setup (ns)
     - hold (ns)
     - slew misses
     - fanout misses
   * - routed from scratch
     - -0.072
     - +0.085
     - 2
     - 1
   * - repair on its extraction, on the estimate (56 cells added, 175 nets)
     - +0.100
     - +0.085
     -
     -
   * - that repair routed and extracted
     - -0.068
     - +0.084
     - 2
     - 0

The repair moved the worst path to the sum engine's adder (``u_cir_acc.g_sum[1].u_sum.rsp_first`` to ``sum_i[17]``,
-0.068 ns) and did not change the two slew pins, so the estimate that it repairs on does not see what the routed
nets give. Sign-off's extraction shows why the slews stay. ``net3932`` runs from ``wire3934`` (x 2,460 um) to
``_28471_`` (x 1,639 um), 824 um apart, and reads 0.592 pF and 3.9 kOhm, where the net before it, ``net3933``,
808 um from ``load_slew3935`` to ``wire3934``, reads 0.214 pF. So the route from scratch took ``net3932`` on a
detour of about three times its span. A buffer tree built from the placement's Steiner estimate sees 824 um, which a
``sg13g2_buf_8`` drives well, so the repair did not change it.

Two more passes followed on the same database, each
with ``KIT_ECO_RESUME=routed`` on the previous pass's routed result and its extraction (copied in as
``5_eco_routed.odb`` and ``eco_routed_*.spef``). The second ran the same session unchanged. For the third, the
session routes again every net that its extraction reads over the slew limit (``ECO_REROUTE_SLEW``, ``dec1a06``):

.. list-table:: Repairs of the routed top on its own extraction (flow's extraction once routed)
   :header-rows: 1

   * - pass
     - cells added
     - nets routed
     - on the estimate (ns)
     - setup routed (ns)
     - hold routed (ns)
     - slew misses
   * - 1
     - 56
     - 175
     - +0.100
     - -0.068
     - +0.084
     - 2
   * - 2
     - 3
     - 27
     - +0.105
     - +0.079
     - +0.085
     - 2
   * - 3, slow nets routed again
     - 0
     - 4 (2 for slew)
     - +0.145
     - +0.098
     - +0.084
     - 0

``2162680`` makes this the flow: the repair runs up to three times, each routing the slow nets again, until the
extraction reads no setup or slew miss. The loop itself has not run yet; the passes above were run one by one.


Of the kit-update top's checks, ``make signoff`` ran the floorplan check on the first routed database, before the
repairs (71.6 % of the strip against at most 68 %, the miss in ``signoff/pending``), and the feed-point check
(passed). The others are not a record, as said above. The third pass's database has not been signed off, and its
checks and hand-off set have not run; the run stopped here for this record.

Sign-off's own extraction and timing of the third pass's database, run alone as a preview (``signoff run
signoff/stsv_top_eco.toml -j 8 --only parasitics,electrical,slack``, which is no sign-off):

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 40 s
   PASS  electrical   19 of 19 items passed, 40 s
   PASS  slack        42 of 42 items passed, 41 s
   figures: period_ns=7.14 setup_slack_ns=0.087995 hold_slack_ns=0.005363

Hold at sign-off is +0.005 ns, against +0.084 ns on the flow's extraction, so it has little margin; the flat
timing check has not run on this database.

.. figure:: img/r41_stsv_top_eco_gds.png

   The kit-update top after the third repair, rendered from its GDS (Metal1 to TopMetal2) by
   ``scripts/layout_gds_png.py``.
