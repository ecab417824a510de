r35: functional ECO 2, the partition changes bank only after a complete frame
=============================================================================

Design review row C3 was the one serious fault still in both signed-off databases: with short segments, a frame
that arms and is aborted at once lets the next frame write the partition bank that the last complete frame's
accepted-segment sum still reads. ECO 2 fixes it on the kit-update databases with a partition whose bank choice
advances only when a frame completes (specification, section Functional ECO 2). Run r35 is the first pass of the
ECO and its sign-off, on a copy of run r34's build (the kit-update databases of ``d138a57``), in the worktree of the
commit that this record lands with. It is not a ``make signoff`` from an empty build.

The testbench first
-------------------

ECO 2's testbench is the released one with the patch in ``eco/stsv_corr_eco2.patch`` applied (``make eco2-sources``).
Its new run ``abort_bank`` reproduces C3 as the review row states it, with every sum compared word for word, and
adds the same case with a 3-cycle ``rx1_rst_n`` pulse and a refused timing in the first cycles after it. Built
against the released ``rtl/`` it fails with 21 errors, the sums of ``f`` still running at the verdict of ``f + 2``
and taking its words:

.. code-block:: text

   ERROR 25172.070 ns: antenna 0: the sum of frame 0 was not read back before the verdict of frame 2, tap 0 taken 8 cycles after it and answered 536 after it
   ERROR 33797.190 ns: antenna 0: the sum of frame 2 was not read back before the verdict of frame 4, tap 29 taken 3 cycles before it and answered 6 after it
   ERROR 45692.430 ns: top bank 0, antenna 1: the sum of frame 0 was never read back
   ERROR 117863.550 ns: top bank 1, antenna 0: tap 0 shows the sum of frame 7 before that of frame 5
   ERROR 125146.350 ns: antenna 1: the sum of frame 5 was not read back before the verdict of frame 7, tap 0 taken 535 cycles after it and answered 543 after it
   ...
   ERROR 407433.390 ns: top bank 0, antenna 2: tap 1 shows the sum of frame 22 before that of frame 20
   ERROR 414102.150 ns: antenna 1: the sum of frame 20 was not read back before the verdict of frame 22, tap 1 taken 1 cycles after it and answered 531 after it
   ERROR 419785.590 ns: antenna 1: the sum of frame 22 was not read back before the verdict of frame 24, tap 22 taken 7 cycles before it and answered 1 after it
   errors: 21
   BENCH FAIL

The frames of the reset case are 20 to 24, so the ``rx1_rst_n`` pulse alone gives the last three lines. A monitor
of the top's write port, outside the bench, counted 271 wrong words written into the top banks on the released RTL
and none with ECO 2. The partition testbench, whose checks now follow ECO 2's rule, fails three runs on the released
RTL:

.. code-block:: text

   aborts: error 12316.5 ns: frame 4 after the aborted frame 3 uses bank 0, expected bank 1 of the aborted frame
   edges:  error 6069.0 ns: frame 3 after the aborted frame 2 uses bank 1, expected bank 0 of the aborted frame
   tails:  error 26875.0 ns: frame 1 after the aborted frame 0 uses bank 1, expected bank 0 of the aborted frame

With the patch, all twelve runs of the top-level list (7.8 s together, ``abort_bank`` 0.8 s) and all seven of the
partition testbench pass, and so does the released testbench on the released RTL. The released ``rst_rx`` and
``prereset`` run one after the other as ``rx_resets`` in ECO 2's list, to keep it at sign-off's twelve runs (test
plan, ECO 2 testbench). Five mutants of the new logic written by hand (never toggles, toggles at every arming,
toggles on an abort too, not reset, toggles when an abort comes in the completing cycle) were each caught, the
first three by both testbenches and the last two by the partition testbench. Sign-off's own draw put no mutant in
the new logic.

The ECO
-------

``make corr-eco2-synth`` ran the closed design's synthesis on the patched RTL. The two netlists differ far from the
change (ABC rebuilt about 2,000 registers' cones in other shapes), so ``scripts/functional_patch.py`` compares them
by random simulation, 2,048 patterns on every register, macro and input of both:

.. code-block:: text

   functional_patch: changed u_ctrl.next_bank$_DFFE_PN0P_/D
   functional_patch: 2 cells copied, 1 register pins moved, .../eco2/eco2_patch.tcl written

The new next state is ``next_bank XNOR NAND(_09356_, u_ctrl.tag1_final)``, where ``_09356_`` is the inverse of the
abort that the database already has, so the copied cone is one ``sg13g2_nand2_1`` and one ``sg13g2_xnor2_1``. The
XOR that computed the released toggle then drove nothing and was removed. ``flow/eco2/patch.tcl`` placed the two cells
at (587.52, 1,156.68) and (647.52, 1,149.12) um, beside the register and the abort logic, with every other cell
locked, and routed the six nets whose pins changed. The session took 8 minutes on 4 threads, the top's 2.

.. list-table:: What ECO 2 changed (sign-off's frozen check against the kit-update databases)
   :header-rows: 1

   * - level
     - cells added
     - cells removed
     - cells resized
     - cells moved
     - nets rerouted
   * - ``stsv_corr``
     - 2
     - 1 (``_35738_``, ``sg13g2_xor2_1``)
     - 0
     - 0
     - 38
   * - ``stsv_top``
     - 0
     - 0
     - 0
     - 0
     - 0

The partition's DEF has 40 nets whose wires differ from the start: the 6 whose pins changed (2 of them new), the
removed net of the swept XOR, 9 beside the new cells that lost or gained a stretch so that the new wires fit, and
24 far from the change, 21 nets of the clock tree (3 of them its delay nets) and 3 signal nets, whose pin wires the
router reworks on every run over this database. Sign-off counts 38 of the 40 as rerouted. Its own checker reads 52 Metal1 and
4 Metal2 spacing errors there before any change, and a session with an empty patch changed the same 24 nets. Four ways to hold
them were tried and dropped: with guides only on the changed nets the errors stood through every iteration,
removing the fillers first left the same 24 nets reworked, with the clock nets' non-default rule taken off while
the routers ran no net was rerouted but 41 of the 42 such nets came back with their wires rewritten as tapered, and
with the router stopped after its first three iterations (where it is said to leave routed nets alone) it still
reworked the same 24 and left four spacing errors, two of them on ``u_ctrl.tag1_final``. The rework therefore stays, and sign-off judges it: routing, DRC, LVS and the frozen clock tree (cells,
places and sinks) pass. The grid (TopMetal1 and TopVia1) is unchanged, which the frozen check holds, and no
register was added, so the clock tree and the scan chains are those of the kit update.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS stsv_corr_eco2: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS stsv_top_eco2: 31 passed; not applicable: rebuilt, faults, record

Sign-off's equivalence check proved every register and output of the partition against the patched netlist, and
the partition's frozen check passed with ports, pins, pin order, outline, placement (the removed XOR listed) and
clock tree kept. The top's database is its kit-update database byte for byte, and sign-off takes no layout as its
own start, so the top's frozen check starts from the DEF that the flow wrote with that database; it kept the
netlist, placement, clock tree and every layer. The partition's coverage with both testbenches was 100 % of lines
and 99.3 % of branches, and its mutant check caught 30 of 30 over all modules and 19 of 20 in control logic; the
top's caught 27 of 30 and 20 of 20, with its known survivors 7, 13 and 25. The figures went into
``runs/signoff.csv`` with ``--record``, each configuration once more in a run of its own after the first
partition run's rows were lost. The release runs, each in its own folder, also passed on this build:

.. code-block:: text

   signoff run signoff/stsv_corr_eco2.toml --release   SIGNOFF PASS stsv_corr_eco2: 31 passed
       mutants by the top-level testbench alone: 26 of 30 (86.7 %), 17 of 20 in control logic (85 %)
       coverage by it alone: 100 % of lines, 98.6 % of branches
   signoff run signoff/stsv_top_eco2.toml --release    SIGNOFF PASS stsv_top_eco2: 32 passed
       mutants: 27 of 30 (90 %), 20 of 20 in control logic; coverage 100 % of lines, 99.5 % of branches

.. list-table:: The thin margins, kit-update ECO (run r34) and ECO 2 (run r35)
   :header-rows: 1

   * - margin
     - limit
     - kit-update ECO, r34
     - ECO 2, r35
   * - partition setup, sign-off
     - 0
     - +0.1243 ns
     - +0.12196 ns
   * - partition hold, sign-off
     - 0
     - +0.040497 ns
     - +0.040564 ns
   * - top setup, sign-off
     - 0
     - +0.091275 ns
     - +0.091275 ns
   * - top hold, sign-off
     - 0
     - +0.05954 ns
     - +0.05954 ns
   * - flat skew, slow corner
     - 0.7 ns
     - 0.655 ns
     - 0.655 ns
   * - flat hold, fast corner
     - 0
     - +0.031 ns
     - +0.031 ns

The project's checks
--------------------

Every project check ran with ``VARIANT=eco2`` on the ECO 2 layouts and sign-off folders, and each gives what it
gave on the kit-update ECO in run r34, since the top's layout is that of the kit update and the partition moved by
two cells:

.. code-block:: text

   check-floorplan       stsv_corr: 0 misses (59.4 % placed, SRAM channel 31.8 %)
                         stsv_top: 1 miss, utilization 70.7 % (at most 68 %), as after the kit ECO
   check-power-sources   POWER-SOURCES PASS
   antenna-strict        ANTENNA-STRICT PASS, no gate over the rule
   banned-cells          no banned cell in either ECO 2 netlist (27,497 and 30,039 instances)
   xcheck-netlist        XCHECK PASS, no control output unknown in 7,041 cycles
   scan-shift            SCAN PASS stsv_corr: 5 chains in 2,926 cycles; stsv_top: 23 chains in 5,125 cycles
   flat-timing           FLAT PASS in both modes at both corners (func slow +0.091 / +0.219 ns,
                         fast hold +0.031 ns, skew 0.655 ns, insertion 3.506 ns and 1.655 ns after a partition port)
   ir-report             IR-REPORT PASS at both levels (VDD 0.165 % and 1.128 %, VSS 0.125 % and 1.062 %,
                         TopMetal2 3.39 mA/um, 21 % of 16, TopVia2 2.60 mA a cut, 32 % of 10)
   targets               0 misses (IR drop of both levels 1.294 % of 3 %)

The top's utilization after ECO 2 is the kit ECO's 70.7 %, so it joins that pending row. ``scripts/handoff.sh views
eco2`` wrote the third hand-off set from this build (22 files, the patch among them): the partition in the top's GDS
equals ECO 2's own on 34 layers, and the block's model is within 0.9 ps of the layout at the slow corner and 0.5 ps
at the fast one.

Not done in this run
--------------------

``make signoff`` did not run: the closed design, the kit-update ECO and ECO 2 have not been rebuilt together from an
empty build, so this is not release 1.3, and ``signoff run --release`` was not run. Design review row E2, a complete
frame that loses its verdict when a frame armed during its last writeback is aborted, is in every database and no
run covers it.
