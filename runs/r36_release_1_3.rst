r36: closure run with ECO 2, ECO 2's stored wires kept, release 1.3
===================================================================

``make signoff SIGNOFF_FLAGS=--record`` ran from a fresh clone of ``30472d1`` into a new empty build folder, from
18:13 to 21:35 (3 h 22 min), at the pinned thread counts (partition 8, top 8, partition ECOs 4, top ECOs 8, sign-off
``-j 4``). It rebuilt and signed off the closed design, the kit-update ECO and functional ECO 2 together for the
first time. While it ran, ECO 2's partition stage was changed to put back the stored wires of the nets that the
detailed router reworks far from the change (``4f66d99``), and ECO 2 was built again at that commit on a copy of
this run's kit-update databases, signed off and checked there. A fault in how ``make signoff`` runs two variants'
scan-shift checks at once was found in this run and corrected (``34184ab``), and those checks ran again with the
correction. Release 1.3 is made of these results, and is the commit that adds this record.

Layouts
-------

The closed design and the kit-update ECO came out as in runs r32 and r34: the DEF files of all four databases
equal run r34's line for line apart from their comment lines, and the flow's figures repeat (the top's ECO stage
-0.050 ns before and +0.115 ns after its functional session). ECO 2 at ``30472d1`` gave run r35's partition DEF
line for line. The GDS files differ from run r34's in their bytes only, as a stream holds the time it was written
(SHA-256 ``f1aba4c55a67`` closed top, ``4d5d368bc2f5`` kit-update top).

ECO 2's stored wires
--------------------

Run r35 found that the detailed router, on any run over the partition's kit-update database, reworks the pin wires
of 24 nets far from the change, 21 of them in the clock tree, so that sign-off counted 38 nets rerouted where the
change needs a few. ``scripts/eco2_restore.py`` now runs after ECO 2's routing session: every net whose pins are
unchanged and whose wire changed gets its stored wire from the kit-update database back, unless a shape that
changed lies within 10 um of the change (the new cells, the wires of the nets whose pins changed, and the changed
shapes of the nets so kept). It compares each restored wire with the stored one word for word, and fails on a
database in which no net changed its pins or on a missing database (both seen once). On the kit-update partition
it kept 9 nets, all with their changes within 1.7 um of the change, and restored 24, the nearest 101 um away. From
its log:

.. code-block:: text

   ECO2 kept _03312_: changed within 10 um of the change
   ECO2 restored clknet_2_3_1_core_clk_regs: 9 shapes, 101.8 um from the change
   ECO2 restored net2294: 7 shapes, 101.4 um from the change
   FIGURE eco2_nets_pins_changed 6
   FIGURE eco2_nets_kept 9
   FIGURE eco2_nets_restored 24

The partition's DEF then differs from the kit-update DEF in 16 nets: the 6 whose pins changed (2 of them new),
the removed net of the swept XOR, and the 9 beside the new cells whose wires made room. The clock tree's wires are
those of the kit update again, and the partition's setup margin returns to the kit ECO's (+0.124278 ns against +0.1243 ns; +0.12196 ns in run r35).

The same stage was first tried on a copy of run r35's build, where it gave the same 16 nets and ``SIGNOFF PASS
stsv_corr_eco2`` (31 passed, setup +0.12428 ns, hold +0.04049 ns). At ``4f66d99``, on a copy of this run's
partition after its kit-update ECO (19:42 to 20:07, 4 threads), the ECO gave the trial's DEF line for line. The top's
ECO 2 at that commit, on a copy of this run's kit-update top (20:41 to 20:44, its sign-off and checks to 21:35), keeps the kit-update database byte
for byte and takes the new partition's views and GDS.

.. list-table:: What ECO 2 changed (sign-off's frozen check against the kit-update databases)
   :header-rows: 1

   * - level
     - cells added
     - cells removed
     - cells resized
     - cells moved
     - nets rerouted
   * - ``stsv_corr``, run r35
     - 2
     - 1 (``_35738_``, ``sg13g2_xor2_1``)
     - 0
     - 0
     - 38
   * - ``stsv_corr``, run r36
     - 2
     - 1 (``_35738_``, ``sg13g2_xor2_1``)
     - 0
     - 0
     - 16
   * - ``stsv_top``, both runs
     - 0
     - 0
     - 0
     - 0
     - 0

Sign-off
--------

.. code-block:: text

   closed design, make signoff of 30472d1
   SIGNOFF PASS stsv_corr: 29 passed       setup +0.042506 ns   hold +0.026349 ns   44.765 mW
   SIGNOFF PASS stsv_top: 30 passed        setup +0.054552 ns   hold +0.10887 ns    220.94 mW
   kit-update ECO, make signoff of 30472d1
   SIGNOFF PASS stsv_corr_eco: 30 passed   setup +0.1243 ns     hold +0.040497 ns
   SIGNOFF PASS stsv_top_eco: 31 passed    setup +0.091275 ns   hold +0.05954 ns    225.7 mW
   ECO 2 at 4f66d99 on a copy of this run's build
   SIGNOFF PASS stsv_corr_eco2: 30 passed  setup +0.124278 ns   hold +0.04049 ns    45.77 mW
   SIGNOFF PASS stsv_top_eco2: 31 passed   setup +0.091275 ns   hold +0.05954 ns    225.7 mW

The partition's frozen check of ECO 2 kept ports, pins, pin order, outline, placement (the swept XOR listed),
clock tree, TopMetal1 and TopVia1; the top's kept its netlist, placement, clock tree and all 13 layers. Its
equivalence check proved the partition against the patched netlist. The ECO 2 sign-off of ``30472d1``'s own ECO 2
in ``make signoff`` also passed (``stsv_corr_eco2`` 30 passed, setup +0.12196 ns, as run r35), and those layouts are
not part of the release. ``runs/signoff.csv`` holds this run's rows for the closed design and the kit-update ECO and
the rows of the ECO 2 sign-off runs at ``4f66d99``, all recorded with ``--record``. The run's own recording left the
committed file as it was, since its figures equal those of runs r34 and r35.

The project's checks
--------------------

``make signoff`` ran every check on the closed design and the kit-update ECO, and the same checks ran with
``VARIANT=eco2`` on ECO 2 at ``4f66d99`` on the copy (20:44 to 21:35):

.. code-block:: text

   closed design (make signoff of 30472d1)
   check-floorplan       stsv_corr: 0 misses (50.3 % at the floorplan, 58.1 % placed, SRAM channel 26.7 %)
                         stsv_top: 0 misses (54.6 % at the floorplan, 66.2 % routed)
   check-power-sources   POWER-SOURCES PASS
   antenna-strict        ANTENNA-STRICT PASS
   xcheck                XCHECK PASS (RTL)
   xcheck-netlist        XCHECK PASS
   scan-shift            SCAN PASS stsv_corr: 5 chains in 2,926 cycles; stsv_top: 23 chains in 5,125 cycles
   flat-timing           FLAT PASS in both modes at both corners (func slow +0.055 / +0.248 ns,
                         fast hold +0.016 ns, skew 0.649 ns)
   ir-report             IR-REPORT PASS (VDD 0.157 % and 1.106 %, VSS 0.134 % and 1.056 %)
   targets               0 misses

   kit-update ECO (make signoff of 30472d1)
   check-floorplan       stsv_corr: 0 misses; stsv_top: 1 miss, utilization 70.7 % (at most 68 %)
   check-power-sources   POWER-SOURCES PASS
   antenna-strict        ANTENNA-STRICT PASS
   banned-cells          no banned cell in either ECO netlist
   xcheck-netlist        XCHECK PASS
   scan-shift            SCAN PASS stsv_corr; stsv_top: SCAN FAIL 3243 responses for 5125 cycles
   flat-timing           FLAT PASS (func slow +0.091 / +0.219 ns, fast hold +0.031 ns, skew 0.655 ns)
   ir-report             IR-REPORT PASS (VDD 0.165 % and 1.128 %, VSS 0.125 % and 1.062 %)
   targets               0 misses

   ECO 2 (4f66d99, on the copy)
   check-floorplan       stsv_corr: 0 misses (59.4 % placed, SRAM channel 31.8 %)
                         stsv_top: 1 miss, utilization 70.7 % (at most 68 %), the kit ECO's layout
   check-power-sources   POWER-SOURCES PASS
   antenna-strict        ANTENNA-STRICT PASS
   banned-cells          no banned cell in either ECO 2 netlist (27,497 and 30,039 instances)
   xcheck-netlist        XCHECK PASS, no control output unknown in 7,041 cycles
   scan-shift            SCAN PASS stsv_corr: 5 chains in 2,926 cycles; stsv_top: 23 chains in 5,125 cycles
   flat-timing           FLAT PASS in both modes at both corners (func slow +0.091 / +0.219 ns,
                         fast hold +0.031 ns, skew 0.655 ns, insertion 3.506 ns and 1.655 ns after a partition port)
   ir-report             IR-REPORT PASS (VDD 0.165 % and 1.128 %, VSS 0.125 % and 1.062 %,
                         TopMetal2 3.39 mA/um, 21 % of 16, TopVia2 2.60 mA a cut, 32 % of 10)
   targets               0 misses (IR drop of both levels 1.294 % of 3 %)

``make signoff`` ended with ``make: *** [Makefile:264: signoff] Error 1`` (exit status 2) from ``signoff-eco``, which
failed three steps. Two are the top's utilization after the kit ECO and after ECO 2, the row of ``signoff/pending``.
The third is the kit ECO's top scan shift. ``make signoff`` runs the kit ECO's checks beside ECO 2's, and
``scripts/scan_shift.py`` worked in ``build/scan_shift/LEVEL`` at every variant, so ECO 2's shift of the top removed
and rewrote the files of the kit ECO's while it ran, and the kit ECO's read 3,243 responses where 5,125 were due. The
check failed, as a check that can't run must. The same sharing could have let the closed design's shift, which
ran beside the kit ECO's build, read another variant's responses, so all three were run again. ``34184ab`` gives each
variant its own folder under its checks folder, and at that commit's successor ``9e8a03a`` on this run's build
(with ECO 2's folders of the copy) every shift passed:

.. code-block:: text

   make VARIANT=base scan-shift   SCAN PASS stsv_corr: 5 chains in 2926 cycles; SCAN PASS stsv_top: 23 chains in 5125 cycles
   make VARIANT=eco scan-shift    SCAN PASS stsv_corr: 5 chains in 2926 cycles; SCAN PASS stsv_top: 23 chains in 5125 cycles
   make VARIANT=eco2 scan-shift   SCAN PASS stsv_corr: 5 chains in 2926 cycles; SCAN PASS stsv_top: 23 chains in 5125 cycles

The other checks keep a folder for each variant and were not affected.

Release runs
------------

``signoff run --release``, each configuration in a folder of its own (``-j 3``): the closed design and the
kit-update ECO in this run's clone after its recording runs, ECO 2 in the ``4f66d99`` copy after its recording runs.

.. code-block:: text

   SIGNOFF PASS stsv_corr: 30 passed
   SIGNOFF PASS stsv_top: 31 passed
   SIGNOFF PASS stsv_corr_eco: 31 passed
   SIGNOFF PASS stsv_top_eco: 32 passed
   SIGNOFF PASS stsv_corr_eco2: 31 passed
   SIGNOFF PASS stsv_top_eco2: 32 passed

Each run notes that the kit's extra DRC rules were not run, since each level has over 10,000 cells. The mutant
bars that bind at a release are met as in run r34: the partition's own testbench alone catches 26 of 30 (86.7 %)
and 17 of 20 in control logic (85 %), with 100 % of lines and 98.6 % of branches, in all three partition
configurations; the top's catches 27 of 30 (90 %) and 20 of 20.

Hand-off
--------

With ECO 2's result folders and sign-off folders of the copy moved into this run's build (those of ``30472d1``'s
ECO 2 kept aside), the recipe of ``make handoff`` ran at ``9e8a03a`` (``scripts/handoff.sh views`` for ``closed``,
``eco`` and ``eco2``, then ``kit`` and ``manifest``; 8 threads, 21:42 to 21:51), without ``make handoff``'s
dependencies, which would have rebuilt the top's ECO stage. It wrote the three sets, 66 files in
``MANIFEST.txt``. In each set the partition's geometry inside the top's GDS equals its own GDS on all 34 layers,
and the block's timing model is within 0.7 ps (slow) and 0.5 ps (fast) of the routed top for the closed set and
within 0.9 and 0.5 ps for both ECO sets. The top's GDS in each set is the file that sign-off checked (SHA-256
``f1aba4c55a67`` closed, ``4d5d368bc2f5`` ECO, ``768b02926d30`` ECO 2). ``make layout-png`` renders the closed top's
GDS to the same bytes as ``runs/img/r31_stsv_top_gds.png``. The same script (``scripts/layout_gds_png.py``, width
1400) rendered ECO 2's top, which carries the kit ECO's top, to ``runs/img/r36_stsv_top_eco2_gds.png``:

.. image:: img/r36_stsv_top_eco2_gds.png
   :alt: ECO 2's routed top, rendered from its GDS (Metal1 to TopMetal2)

.. list-table:: The thin margins, kit-update ECO (run r34), ECO 2 in run r35 and in release 1.3 (run r36)
   :header-rows: 1

   * - margin
     - limit
     - kit-update ECO, r34
     - ECO 2, r35
     - ECO 2, r36
   * - partition setup, sign-off
     - 0
     - +0.1243 ns
     - +0.12196 ns
     - +0.124278 ns
   * - partition hold, sign-off
     - 0
     - +0.040497 ns
     - +0.040564 ns
     - +0.04049 ns
   * - top setup, sign-off
     - 0
     - +0.091275 ns
     - +0.091275 ns
     - +0.091275 ns
   * - top hold, sign-off
     - 0
     - +0.05954 ns
     - +0.05954 ns
     - +0.05954 ns
   * - flat skew, slow corner
     - 0.7 ns
     - 0.655 ns
     - 0.655 ns
     - 0.655 ns
   * - flat hold, fast corner
     - 0
     - +0.031 ns
     - +0.031 ns
     - +0.031 ns

Not checked
-----------

No single ``make signoff`` has run at the release's flow: the closed design and the kit-update ECO come from
``30472d1``, whose flow for them equals the release's, and ECO 2 from ``4f66d99``'s stages on a copy of the same
build. The kit's extra DRC rules, which the release runs leave out above 10,000 cells, were not run. The IR
analysis is at the typical corner only. Design review row E2 is in all three databases and no run covers it.
