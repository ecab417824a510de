r29: the top's utilization, three attempts on copies of the build
===================================================================

Run r28 left one miss, the top's utilization against the floorplan check (56.7 % of the free strip at the
floorplan against 52 +- 4 %, 71.1 % routed and 74.3 % after the kit ECO against at most 68 %). The outline is a
sign-off goal since the RTL freeze, so the cells have to shrink. This record traces where the area goes and the
three attempts made on copies of r28's build folder, each in a worktree and build folder of its own at 4 threads.
None of them is a ``make signoff`` run.

Where the area goes
-------------------

The top's cells by kind, counted like the floorplan check (standard cells over the strip's free area, 712,972 um2):

.. list-table::
   :header-rows: 1

   * - cells
     - floorplan
     - routed
   * - registers
     - 214,707 um2 (30.1 %)
     - 214,850 um2 (30.1 %)
   * - logic
     - 152,431 um2 (21.4 %)
     - 152,889 um2 (21.4 %)
   * - tie cells
     - 22,150 um2 (3.1 %), 3,049 cells
     - 22,128 um2 (3.1 %)
   * - buffers of the top's ECO stage, ``wire*``
     - 
     - 30,330 um2 (4.3 %), 1,367 cells
   * - clock tree
     - 
     - 28,668 um2 (4.0 %)
   * - other buffers and inverters, hold cells, diodes
     - 14,833 um2 (2.1 %)
     - 57,839 um2 (8.1 %)
   * - all
     - 404,121 um2 (56.7 %)
     - 506,704 um2 (71.1 %)

Two items stand out. The flow gives every tied pin a tie cell of its own, and 2,893 register reset pins are tied
high. And the functional session of the top's ECO stage (``flow/stsv_top/eco.tcl``) runs ``repair_design`` with a
wire length limit of 500 um, which buffers every longer net whatever its slack:

.. code-block:: text

   [INFO RSZ-0037] Found 765 long wires.
   [INFO RSZ-0038] Inserted 1244 buffers in 768 nets.

The limit came from run r14, whose worst path ran through a long unbuffered net that the session, timing on its
estimate alone, did not see. The session has read the routed top's extraction since run r15. The 1,244 buffers
hang on 608 drivers: 179 are partition outputs, 71 the per-antenna sums into ``stsv_cir_acc``, and most others
configuration registers and results fanned out across the strip.

Attempt 1: shared tie cells
---------------------------

``flow/stsv_top/ties.tcl`` (in place of the flow's ``repair_tie_fanout``) gives register pins one tie for up to
eight of them, in the order of their instance names, and leaves macro pins with a tie each for the SRAM pin
placement. At the floorplan that took 2,893 high ties to 419 and the top to 384,744 um2, 54.0 %, inside the bar. We
took it through placement and global routing together with attempt 2's change: 57.6 % placed (60.4 % in r28) and
64.1 % at global route (67.0 %), worst setup -0.45 ns at global route (-0.09 ns in r28) through a string of ten
``rebuffer`` cells on ``u_verify0.early_level[2]``. The run was stopped in detailed routing once attempt 2 showed its
shift-mode problem, and not finished.

Attempt 2: no wire length limit in the top's ECO stage
------------------------------------------------------

On a copy of r28's routed top, the ECO stage without the limit. The functional session inserted 80 buffers where r28
inserted 1,244, and met its targets on the extraction (setup +0.071 ns, hold +0.103 ns). The shift session then found
hold at bank 0's data pins far worse than in r28 and failed in global routing; with congestion allowed there, the
detailed router refused the guides:

.. code-block:: text

   ECO shift before   worst slack min -0.806   (r28: -0.272)   u_cir_acc.u_bank0.u_macro/A_DIN[16]
   [ERROR GRT-0116] Global routing finished with congestion.
   [ERROR DRT-0352] Input route guides are congested.

The cause is in synthesis. Both banks take the same write data, and Yosys merged their data launch registers into one
set of 32, which placement put beside bank 1 at x = 2,180 um, 900 um east of bank 0's pins
(``u_cir_acc.u_bank0.macro_data_in[16]`` drives ``A_DIN[16]`` of both banks). In r28 the wire length limit had
buffered those nets, and the buffers' delay covered the macro's hold time. Without them, bank 0's hold buffers pile
up in the band under it, where the strip's logic already crowds the routing.

Attempt 3: ties, launch registers at the bank pins, no wire length limit
------------------------------------------------------------------------

The top alone, from synthesis, with three changes: attempt 1's ties; ``keep`` on the SRAM wrappers' registers in the
top's synthesis hook, so that each bank has its own launch registers, and ``sram_registers.tcl`` moves them to their
pins one row below the read registers (82 moved); and no wire length limit in the top's ECO stage or in its kit
ECO (the partition's kit ECO keeps its 500 um). The partition and its views are r28's.

.. code-block:: text

   check-floorplan   stsv_top 0 misses: 54.6 % at the floorplan, 65.5 % routed
   global route      worst setup +0.02 ns (r28 -0.09 ns)
   ECO stage         func: before +0.097 / +0.081 ns, after +0.174 / +0.102 ns, 80 buffers for slew and capacitance
                     shift: hold before -0.031 ns (r28 -0.272 ns), after +0.100 ns, routed
                     last: setup +0.134 ns, hold +0.102 ns on the extraction
   SIGNOFF FAIL stsv_top (not signed off): 23 passed; failed: gatesim, equiv, rtl, structure, power, ir,
                     electrical, record
     setup +0.096166 ns   hold +0.10475 ns   cell area 466,693 um2 (r28 506,704)   wire 1,948,666 um
     fail outputs: 2 of 154 outputs differ from the synthesised netlist: s_axi_bresp[0], s_axi_rresp[0]
     fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_verify1.sum_data[3]$_DFF_P_/Q 310 fF (at most 300)

The placement and timing came out well: bank 0's launch registers sit under its pins with two or three hold cells
each, and hold at the banks no longer needs the long-wire buffers. But the design is broken. In the synthesized
netlist five constant outputs (``s_axi_bresp[0]``, ``s_axi_rresp[0]`` and the unused ``scan_out[20]`` to
``scan_out[22]``) are driven by buffers from one low tie. The first form of ``ties.tcl`` let those buffers share a
tie, the flow's buffer removal then joined the five ports into one net, and the scan stitching drove that net from
chain 22's last register. The gate-level bench reads an error response on the first AXI read, and power and IR drop,
which take its activity, were not measured. This is the reason for the flow's own comment that ties are repaired
before buffers are removed.

``ties.tcl`` now shares ties only among register pins and gives every other load its own, as the flow does. On a
fresh floorplan of that form each constant output has a tie of its own and the top is at 54.6 %. That form has been
run only to the floorplan. The capacitance miss is a long net on a 1x register output: the functional session put it
under the limit on its estimate, and the last sessions read 307 fF on the extraction but repair only timing. The top's
ECO stage now runs ``repair_design`` in its last sessions too, also untried. The top's kit ECO ran on attempt 3 as
well (``make top-eco``, 59 minutes at 4 threads, on the faulty netlist):

.. code-block:: text

   kit ECO, flow extraction   setup +0.146 ns   hold +0.078 ns   no slew or capacitance miss, 2 fanout misses
   check-floorplan VARIANT=eco   stsv_top 1 miss: 71.7 % routed (r28: 74.3 %)

So the kit update still adds 6.2 points (r28: 3.2), mostly where it replaces ``sg13g2_buf_1`` and ``sg13g2_inv_1``
by their 2x sizes and the delay cells by chains of ``sg13g2_buf_2``. Even with attempt 3 the ECO stays over 68 %,
and that figure needs a lever of its own.

.. list-table::
   :header-rows: 1

   * - top
     - r28
     - attempt 1
     - attempt 2
     - attempt 3
   * - utilization at the floorplan
     - 56.7 %
     - 54.0 %
     - 56.7 %
     - 54.6 %
   * - utilization routed
     - 71.1 %
     - not routed (64.1 % at global route)
     - not routed (ECO failed)
     - 65.5 %
   * - sign-off
     - PASS, setup +0.117 ns, hold +0.064 ns
     - not run
     - not run
     - FAIL (equivalence and bench from the ties, one capacitance pin)
   * - utilization after the kit ECO
     - 74.3 %
     - 
     - 
     - 71.7 %

The picture is attempt 3's routed top, rendered from its GDS like the README's.

.. image:: img/r29_stsv_top_gds.png

Not checked
-----------

Attempt 1 was not routed, and attempt 2 not signed off. Attempt 3's corrected ``ties.tcl`` ran to the floorplan
only. None of the three changed the partition, whose utilization passes. The break-down scripts were run by hand in
OpenROAD's Python and are not in the repository.
