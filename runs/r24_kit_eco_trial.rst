r24: the kit-update ECO, partition and top, trial on copies
=========================================================

The ECO ran on copies of the closed databases: the partition of run r16 and the top of run r21, whose partition
views are r16's. The updated platform was the output of ``scripts/kit_update.py``, copied into the build folder.
``make corr-eco``, ``make corr-eco-abstract`` and ``make top-eco``, all with ``NUM_CORES=4``. The figures come from
``flow/eco/report.tcl`` on this flow's extraction of each database with the updated rules, scaled by 1.11 at the slow
corner and 0.89 at the fast one. Sign-off was not run on either ECO database.

First attempts on the partition
-------------------------------

The first runs estimated wires on global routes, as the top's closure ECO does. On a routed database the global
router keeps each routed net's stored guides and routes only the nets without wires. After the swaps, hold repair on
that estimate stopped at the SRAM address pins:

.. code-block:: text

   [INFO RSZ-0046] Found 157 endpoints with hold violations.
       final |       0 |       3 |            0 |    +0.5% |  -0.426 |  -2.556 | u_bank.g_bank[0].u_sram.u_macro/A_ADDR[7]
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

and the next session, on the database that the first had routed, stopped on guides that no longer reached their
pins:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'fanout3661/X' and net 'net3660' at grid
   (421200, 615600): found route to 3 pins, expected 4

The sessions now repair on the extraction where they have one and on the flow's layer values over Steiner trees for
every net they change, and route globally only after legalizing, with the stored guides of the changed nets
cleared. On that estimate the same hold repair placed 508 buffers and met its margin. Two faults of the tools
followed. Without a global route at the start of a session, the router's callbacks crashed the resizer's pin swaps
(signal 11 in ``grt::GlobalRouter::addDirtyNet``), so the router still runs there, for nothing else. One extraction
ended with status 139 after it had written its SPEF, so a failed extraction runs once more.

Partition
---------

The closed partition, read at the updated capacitance, misses setup by 0.150 ns on ``cfg_shift[0]`` to
``u_bank.write_word[30]`` and keeps 0.029 ns of hold. The ECO replaced every banned cell:

.. list-table::
   :header-rows: 1

   * - banned cell
     - cells
     - replacement
   * - ``sg13g2_buf_1``
     - 3,339
     - ``sg13g2_buf_2``
   * - ``sg13g2_inv_1``
     - 1,308
     - ``sg13g2_inv_2``
   * - ``sg13g2_a21oi_2``
     - 52
     - ``sg13g2_a21oi_1``
   * - ``sg13g2_a221oi_1``
     - 154
     - ``sg13g2_a22oi_1`` and ``sg13g2_nor2b_1``
   * - ``sg13g2_dlygate4sd3_1``
     - 173
     - removed

The functional session on the flow's estimate inserted 73 buffers on 67 nets (16 slew, 1 fanout and 50 wire
length misses), 41 buffers for setup and 508 hold buffers, and routed 7,690 nets again, from 8,046 violations in the
first iteration to none in the fifth. The last session, on the extraction of that result, read setup -0.059 ns and
hold +0.022 ns, added 2 buffers and 9 hold buffers, and routed 54 nets.

.. code-block:: text

   FIGURE eco_after_setup_ns 0.129
   FIGURE eco_after_hold_ns 0.045
   FIGURE eco_after_banned_cells 0
   FIGURE eco_after_sram_channel_utilization_pct 31.8
   FIGURE eco_after_cells_moved 2468
   FIGURE eco_after_cells_moved_unresized 0
   FIGURE eco_after_hold_buffers_added 531
   FIGURE eco_after_nets_rerouted 7603

.. list-table::
   :header-rows: 1

   * - 
     - closed, updated kit
     - ECO
   * - setup (slow)
     - -0.150 ns
     - +0.129 ns, ``u_taps.accumulate_q`` to ``u_taps.g_tap[6].next_i[2]``
   * - hold (fast)
     - +0.029 ns
     - +0.045 ns, ``macro_address[2]`` to its SRAM
   * - setup TNS
     - -0.183 ns
     - 0
   * - slew, capacitance and fanout misses
     - 0, 0, 1 (``rebuffer5342``, 11 against 8)
     - 0, 0, 0
   * - banned cells
     - 5,026
     - 0
   * - SRAM channel used
     - 26.7 %, 56 hold cells
     - 31.8 %, 257 hold buffers
   * - cells added, removed, resized
     - 
     - 813, 173, 4,855
   * - cells moved
     - 
     - 2,468, every one of them resized
   * - standard-cell area
     - 473,542 um2
     - 486,588 um2
   * - nets whose wires changed
     - 
     - 7,603
   * - routing and antenna violations
     - 
     - 0 and 0

All 531 new hold buffers are ``sg13g2_buf_2``. Outline, pins and macros did not move. The run took 27 minutes, 19 of
them in the functional session, mostly in detailed routing. The views were then written again from the ECO
database with the updated platform (half a minute for three corners).

Top
---

The closed top was read with the partition's ECO views, which the top takes from the same flow variant. At the
updated capacitance it misses setup by 0.165 ns on ``u_verify0.state[1]`` to ``u_verify0.fp_multiplier[7]``, hold
by 0.022 ns on ``u_corr3`` to ``u_verify3.in_valid`` at the fast corner, and capacitance at
``u_cir_acc.u_bank0.u_macro/A_DOUT[13]`` (72 fF against 64), the pin of run r21's electrical miss.

.. list-table::
   :header-rows: 1

   * - banned cell
     - cells
   * - ``sg13g2_buf_1``
     - 2,740
   * - ``sg13g2_inv_1``
     - 2,515
   * - ``sg13g2_a21oi_2``
     - 43
   * - ``sg13g2_a221oi_1``
     - 200
   * - ``sg13g2_dlygate4sd3_1``
     - 509

The functional session, on the extraction of the closed top, inserted 97 buffers on 102 nets (3 slew, 6 capacitance
and 93 wire length misses) and 1 for setup, repaired hold at 395 endpoints, and left 11,434 nets to route. The
shift session repaired hold at 49 endpoints and routed them all: 14,742 violations in the first iteration, none in
the eighth, then 12 antenna violations, which 15 diodes and a second routing mended. In that reroute the global
router took the non-default rule off ``core_clk`` (GRT-0273). The last session read setup -0.290 ns on the
extraction, resized 6 cells and routed 15 nets.

.. code-block:: text

   FIGURE eco_after_setup_ns 0.117
   FIGURE eco_after_hold_ns 0.072
   FIGURE eco_after_capacitance_violations 0
   FIGURE eco_after_banned_cells 0
   FIGURE eco_after_band_utilization_pct_u_cir_acc_u_bank0_u_macro 34.7
   FIGURE eco_after_band_utilization_pct_u_cir_acc_u_bank1_u_macro 39.0
   FIGURE eco_after_hold_buffers_added 1311
   FIGURE eco_after_nets_rerouted 10886

.. list-table::
   :header-rows: 1

   * - 
     - closed, updated kit
     - ECO
   * - setup (slow)
     - -0.165 ns, TNS -1.105 ns
     - +0.117 ns, ``u_cir_acc.u_bank0.u_macro`` to ``read_data[11]``
   * - hold (fast)
     - -0.022 ns
     - +0.072 ns, ``macro_enable`` to its top bank
   * - capacitance misses
     - 1
     - 0
   * - banned cells
     - 6,007
     - 0
   * - band under the top banks used
     - 33.0 % and 35.6 %
     - 34.7 % and 39.0 %
   * - cells added, removed, resized
     - 
     - 1,628, 511, 5,506
   * - cells moved
     - 
     - 2,521, every one of them resized
   * - nets whose wires changed
     - 
     - 10,886
   * - routing and antenna violations
     - 
     - 0 and 0

All 1,311 new hold buffers are ``sg13g2_buf_2``. The run took 34 minutes.

Not checked
-----------

Sign-off was not run on either ECO database, so DRC, LVS, IR drop, the sign-off corners and the frozen-layout
comparison are open, and so are flat timing, the scan shift and the strict antenna deck on the ECO's GDS. The
figures above rest on this flow's extraction with the updated rules, scaled as the top's closure ECO scales it, and
on the partition's Liberty views at the top.
