r28: one make signoff of one commit, from an empty build folder
=================================================================

Run r27's figures came from two sources: ``make signoff`` at ``6039a6c`` for the closed design and the partition's
ECO, and a top ECO built in a folder of its own at ``fd24e41``. This run is the closure run of commit ``ba2b60d``:
a fresh clone, a new empty build folder, and ``make signoff SIGNOFF_FLAGS=--record`` (8 threads for the flow, 4 for
the ECOs and 4 jobs for each sign-off, as pinned in the Makefile). It started at 04:34 and ended at 09:14
(279 minutes), with status 2 from the two utilization misses below. ``runs/signoff.csv`` is this run's record,
and it came out equal to the one written in run r27.

Every figure of the closed design equals run r27's to the last digit, and the top's ECO equals r27's attempt 6,
so the ECO's new last session gives the same layout when make builds it. The routed top renders byte for byte as
``runs/img/r26_stsv_top_gds.png``, which stays the README's picture.

Results
-------

.. code-block:: text

   SIGNOFF PASS stsv_corr: 29 passed          setup +0.042506 ns   hold +0.026349 ns   power 44.76 mW
   SIGNOFF PASS stsv_top: 30 passed           setup +0.116976 ns   hold +0.064164 ns   power 220.90 mW
                                              cell area 506,704 um2   wire 1,935,552 um
   SIGNOFF PASS stsv_corr_eco: 30 passed      setup +0.1243 ns   hold +0.040497 ns
   SIGNOFF PASS stsv_top_eco: 31 passed       setup +0.056596 ns   hold +0.07329 ns    power 225.71 mW
                                              cell area 530,086 um2   wire 2,041,651 um
   check-floorplan  stsv_corr 0 misses; stsv_top 2 misses (56.7 % at the floorplan, 71.1 % routed)
   antenna-strict   worst ratio 1.000 of the rule; ANTENNA-STRICT PASS
   xcheck           RTL and routed netlists, 7,041 cycles, no control output unknown; XCHECK PASS
   scan-shift       SCAN PASS stsv_corr: 5 chains (2,926 cycles); SCAN PASS stsv_top: 23 chains (5,077 cycles)
   flat-timing      FLAT PASS in all four runs
   targets          1 miss (the top's utilization at the floorplan)
   ECO checks       check-floorplan: stsv_top 2 misses (56.7 %, 74.3 % routed); antenna-strict, banned-cells,
                    xcheck-netlist, scan-shift (5 and 23 chains) and flat-timing pass; targets 1 miss
                    flat: func slow +0.057 / +0.215 ns, func fast +1.681 / +0.028, shift slow +4.071 / +0.215,
                    shift fast +6.143 / +0.028; skew 0.646 ns (0.264 ns fast), insertion 3.622 ns

Flat timing, both netlists with sign-off's parasitics:

.. list-table::
   :header-rows: 1

   * - mode and corner
     - setup (ns)
     - hold (ns)
     - core clock insertion and skew
   * - func, slow
     - +0.117
     - +0.246
     - 2.452 to 3.103 ns, skew 0.651 ns
   * - func, fast
     - +1.618
     - +0.015
     - 1.100 to 1.375 ns, skew 0.276 ns
   * - shift, slow
     - +3.482
     - +0.246
     - as func
   * - shift, fast
     - +6.212
     - +0.015
     - as func

The largest insertion delay from a block pin is 3.512 ns (``axi_aclk``), the partitions' registers are at most
1.656 ns after their clock port, and the port registers lie within 0.107 ns of their mean.

The one miss
------------

The top's utilization is the only item that fails: 56.7 % of the free strip at the floorplan against 52 +- 4 %,
71.1 % routed and 74.3 % after the kit ECO against at most 68 %. Run r29 traces the cause and records three
attempts on copies of this run's build. ``signoff/pending`` keeps the row.

Not checked
-----------

``signoff run --release`` was not run again on this run's databases. The release runs of run r27 were on the same
figures. ``make handoff`` was not run again either.
