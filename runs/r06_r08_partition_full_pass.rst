r06 to r08: the partition through routing and sign-off
======================================================

The placed partition (r03) was taken through scan stitching, the clock tree, routing and GDS with ORFS
(``NUM_CORES = 8``), then through a full ``signoff run signoff/stsv_corr.toml -j 4``.

Scan chains are stitched by location at global placement (``flow/lib/scan_chains.tcl``): four ``core_clk`` chains
of 689, 689, 692 and 709 flops and one ``smp_clk`` chain of 932 flops, with the 98 falling-edge capture flops first.
``scripts/scan_shift.py`` shifted a stream through all five chains of the routed netlist and found each chain's
length as listed.

r06, first route
----------------

.. code-block:: text

   CTS   core_clk registers 1.433..1.854 ns (skew 0.421), smp_clk 1.120..1.455 ns (skew 0.335)
         port registers at most 0.039 ns from their mean
   CTS repair  124 hold buffers (HOLD_SLACK_MARGIN 0.05), setup WS +0.005, hold WS +0.050
   GRT   overflow 0 (Metal2 53 %, Metal3 41 %, Metal4 16 %, Metal5 5 %), WS -0.040, hold +0.052
         SRAM channel 30.2 % full, 58 hold buffers in it
   DRT   0 violations after antenna repair (21 antenna cells)
   final setup WS -0.035 ns, hold WS -0.0005 ns, 27,020 cells, 466,156 um2, 52.6 % (57.3 % with SRAMs)

Sign-off of r06 failed slack, electrical, drc and gatesim:

.. code-block:: text

   slack       setup func slow -0.149 ns (cfg_shift[0] -> u_bank.write_word[30]), hold fast -0.0023 ns (SRAM A_MEN)
   electrical  slew 0.851 ns at u_bank.g_bank[1].u_sram.u_macro/A_ADDR[4] (limit 0.595), driven by a
               sg13g2_dlygate4sd3_1 hold cell
   drc         2 x NW.b1 at (209.11, 1089.82) and (209.11, 1011.86): the SRAM's n-well reaches 0.225 um past its
               edge and the rows stood 2.2 um away
   gatesim     0 of 24: the broadcast's queue assertion fired at 4 ns, before reset had acted

The flow's repair targets sat exactly at zero, so the extracted slack landed just below it. The well spacing rule
needs rows kept further from the SRAMs, and the slow delay cell on the address pin needs a slew margin.

r07, second route
-----------------

Fixes: rows cut 2.5 um from every macro (``MACRO_WELL_CLEARANCE``), ``SETUP_SLACK_MARGIN`` 0.1 ns,
``HOLD_SLACK_MARGIN`` 0.07 ns and ``SLEW_MARGIN`` 20 %.

.. code-block:: text

   CTS repair  190 hold buffers
   GRT   overflow 0, WS +0.046, hold +0.063
   DRT   0 violations, 0 antenna violations
   final setup WS +0.297 ns, hold WS +0.022 ns, 27,263 cells, 470,322 um2, 53.0 % (57.7 % with SRAMs)

.. image:: img/r07_stsv_corr_routed.png
   :width: 300

r08, sign-off of r07
--------------------

``signoff run signoff/stsv_corr.toml -j 4 --record`` passed 28 checks and failed two:

.. code-block:: text

   PASS  slack      setup func slow +0.033 ns, hold fast +0.026 ns (func and shift)
   PASS  clocks     clock_latency 1.549 ns, clock_skew 0.221 ns, port_skew 0.135 ns
   PASS  drc, lvs, routing, antenna, grid, placement, macros, electrical, sdc, constrained, exceptions
   PASS  equiv, rtl, structure, crossings, size, coverage, mutants, bench, design, lock, power, ir, goals
         power 44.4 mW, IR drop 0.124 % (limit 1.5 %)
   FAIL  gatesim    0 of 24: stsv_pol_bcast.sv:260 "queue count and pointers disagree" from random starts
   FAIL  record     the pending row for runs/signoff.csv had nothing left under it

The gate-level runs simulate the rest of the design as RTL, and the testbench started with its resets already low,
so no falling edge cleared the flops with asynchronous resets before the first clock edge found them at random
values. The broadcast's assertion, now judged only out of reset, still saw the random queue pointers in that first
edge. The testbench now drives its resets from high to low at 1 ps, as a power-on reset does, and the assertion was
given a reset guard. The ``record`` row is removed, and ``runs/signoff.csv`` holds this run's figures.

The mutant figures (29 of 30 and 18 of 20) count the partition bench. By the top-level bench alone they are 70 %,
which is what a release run will judge.

r09, sign-off of r07 after the testbench fix
--------------------------------------------

The same database, with the testbench's power-on reset edge and the assertion's reset guard, gave the partition's
first ``SIGNOFF PASS`` (``signoff run signoff/stsv_corr.toml -j 4``):

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 876 s
   PASS  drc          3 of 3 items passed, 910 s
   PASS  mutants      2 of 2 items passed, 1075 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS stsv_corr: 30 passed; not applicable: frozen, rebuilt, levels, faults

Not judged by this run: DRC density (the run notes that density was not checked), the inside of the kit's SRAM
macros, flat timing with the top, and the release bars (its mutant figure by the top-level bench alone is 70 %).
