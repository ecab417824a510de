r34: closure run of d138a57 with the chip's feed points, release runs and hand-off
===================================================================================

``make signoff SIGNOFF_FLAGS=--record`` ran from a fresh clone of ``d138a57`` into a new empty build folder, from
10:05 to 13:52 (3 h 47 min), at the pinned thread counts (partition 8, top 8, partition kit ECO 4, top kit ECO 8,
sign-off ``-j 4``). Against run r32's ``e37e43b`` the commit adds the feed points of run r33 to all four sign-off
configurations, ``make check-power-sources`` beside the layout checks and ``make ir-report`` after sign-off. The
flow's own scripts are those of run r32.

Layouts
-------

Both levels and both kit ECOs came out as in run r32. The DEF files of all four databases equal run r32's line for
line apart from their comment lines, and the flow's figures repeat to the last digit (the top's ECO stage read
-0.050 ns before and +0.115 ns after its functional session, the top kit ECO +0.103 ns setup and +0.071 ns hold on
its last extraction with 1,665 hold buffers). The GDS files differ from run r32's in their bytes
(``46944540fef4`` closed and ``4f4e8f3fcde6`` ECO for the top), as the stream holds the time it was written. The
top's GDS was written at 12:24, 2 h 19 min into the run.

Sign-off and project checks
---------------------------

.. code-block:: text

   SIGNOFF PASS stsv_corr: 29 passed     setup +0.042506 ns   hold +0.026349 ns   44.765 mW
       ir: note: static, with ideal supplies: VSS at the 176 points of power.sources; VDD at the 176 points
   check-floorplan       stsv_corr: 0 misses (50.3 % at the floorplan, 58.1 % placed, SRAM channel 26.7 %)
                         stsv_top: 0 misses (54.6 % at the floorplan, 66.2 % routed)
   check-power-sources   POWER-SOURCES PASS
   antenna-strict        ANTENNA-STRICT PASS
   xcheck                XCHECK PASS (RTL)
   SIGNOFF PASS stsv_top: 30 passed      setup +0.054552 ns   hold +0.10887 ns    220.94 mW
       ir: note: static, with ideal supplies: VDD at the 38 points of power.sources; VSS at the 42 points
   xcheck-netlist        XCHECK PASS
   scan-shift            SCAN PASS stsv_corr: 5 chains in 2,926 cycles; stsv_top: 23 chains in 5,125 cycles
   flat-timing           FLAT PASS in both modes at both corners (func slow +0.055 / +0.248 ns, skew 0.649 ns)
   ir-report             IR-REPORT PASS at both levels
   targets               0 misses (stsv_top IR drop 1.106 %, stsv_corr 0.157 %, both levels 1.263 % of 3 %)

   SIGNOFF PASS stsv_corr_eco: 30 passed     setup +0.1243 ns    hold +0.040497 ns
   SIGNOFF PASS stsv_top_eco: 31 passed      setup +0.091275 ns  hold +0.05954 ns    225.7 mW
   check-floorplan       stsv_corr: 0 misses; stsv_top: 1 miss, utilization 70.7 % (at most 68 %)
   check-power-sources   POWER-SOURCES PASS (the ECO's top gives the committed feed points)
   antenna-strict        ANTENNA-STRICT PASS
   banned-cells          no banned cell in either ECO netlist
   xcheck-netlist        XCHECK PASS
   scan-shift            SCAN PASS, 5 and 23 chains
   flat-timing           FLAT PASS (func slow +0.091 / +0.219 ns, fast hold +0.031 ns, skew 0.655 ns)
   ir-report             failed: ir_report: /work/closure5/build/signoff/layout/final.odb is missing
   targets               0 misses

``make signoff`` ended with ``make: *** [Makefile:257: signoff] Error 1`` (exit status 2) from ``signoff-eco``, which failed two
steps. One is the ECO's utilization, the row of ``signoff/pending`` that run r32 also failed. The other is a fault
of the new ``ir-report`` target: its shell loop read ``$level_eco`` as one empty name for the ECO's folders, so it
found no database and failed, as a check that can't run must. Commit ``346f62f`` writes ``${level}``, and ``make
ir-report VARIANT=eco`` at that commit on this run's build then passed:

.. code-block:: text

   VDD drop 13.54 mV (1.128 %) at FILLER_365_2819 (1361.3, 1383.5) um
   VDD TopMetal2 straps drop 9.91 to 12.89 mV from their ends, worst at y 584.38 um, x 1741 um (19 straps)
   VSS TopMetal2 worst 3.385 mA/um (21.2 % of 16), 13.540 mA at (9.7, 622.2)-(21.8, 622.2) um, 4.00 um wide
   VSS TopVia2 worst 3.210 mA/um2 (32.1 % of 10), 5.200 mA at (21.8, 618.5) um, 2 cuts, 2.600 mA a cut
   VSS feed points deliver 188.1 mA of 188.3 mA
   IR-REPORT PASS

The drop and current density of every level and rail equal run r33's analysis of run r32's databases, which the
specification's supply section and the integration notes quote. ``runs/signoff.csv`` was recorded by this run and
holds the same figures as run r32's, since it carries no IR figure.

Release runs
------------

``signoff run --release``, each configuration in a folder of its own (``-j 3``), on this run's build after its
recording run:

.. code-block:: text

   SIGNOFF PASS stsv_corr: 30 passed
   SIGNOFF PASS stsv_top: 31 passed
   SIGNOFF PASS stsv_corr_eco: 31 passed
   SIGNOFF PASS stsv_top_eco: 32 passed

Each IR check ran with the committed feed points. Each run notes that the kit's extra DRC rules were not run,
since each level has over 10,000 cells. The mutant bars that bind at a release are met as in run r32: the partition
26 of 30 (86.7 %) and 17 of 20 in control logic (85 %), the top 27 of 30 (90 %) and 20 of 20.

Hand-off
--------

``make handoff`` on this run's build (8 threads, 14:13 to 14:20) found every stage up to date and wrote both sets,
44 files in ``MANIFEST.txt``. Its own checks passed as in run r32: the partition's geometry is equal inside each
top's GDS on all 34 layers, and the block's timing model is within 0.7 ps (slow) and 0.5 ps (fast) of the routed
top for the closed set and within 0.9 and 0.5 ps for the ECO set. The top's GDS in each set is the file that
sign-off checked (SHA-256 ``46944540fef4`` closed, ``4f4e8f3fcde6`` ECO). ``make layout-png`` renders the routed
top's GDS to the same bytes as ``runs/img/r31_stsv_top_gds.png``, so the README keeps that picture.

Not checked
-----------

No ``make signoff`` has run at ``346f62f``; it differs from ``d138a57`` in the ``ir-report`` target alone. The kit's
extra DRC rules, which the release runs leave out above 10,000 cells, were not run. The IR analysis is at the
typical corner only. No attempt was made on the kit ECO's utilization or on review row C3.
