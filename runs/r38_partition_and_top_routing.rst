r38: the command pair's split loads, the partition through sign-off, the top's global routing
=============================================================================================

Run r37 left the mended design with a partition that missed sign-off by one setup endpoint and one clock pin's
slew, and with two paths of the AXI command pair's reset fault (F2) still open. This run mends the second, brings
the partition through sign-off, restores the beat-rate target to the requirements' figure, and starts the layout of
the whole design, whose top then overflowed in global routing.

The command pair's split loads
------------------------------

The mend of F2 at ``af968e5`` cleared both ends of the command pair from one synchronizer, but a reset that lands
just before an edge still reached flops that it does not clear: ``axi_aresetn`` through the ready flops and
``accept`` into ``cmd_toggle``, ``sent`` and the command fields, and ``core_rst_n`` through ``host_stage`` and the
configuration registers into ``done_toggle``, ``rsp_error`` and ``rsp_data``. Where the loads of such a net see the
fall on either side of the edge, the toggle and the fields split between two values, and the other end acts on them
before the link clear reaches it. At ``0d6d158`` the register file applies a write two core edges after its toggle
and the AXI side ends a read on the done toggle taken at the ``axi_aclk`` edge after it changes, so the clear always
comes first. A write's answer depends on no register that a reset clears and ends on the toggle itself. Each
register read, bank read and write takes one ``axi_aclk`` cycle more than before (probe below).

The link bench's 18 new split runs model the late group of flops by writing, right after the edge, the value it
would have taken from before the fall (test plan, Link reset bench). On ``af968e5`` 12 checks fail, on ``0d6d158``
none (34 s):

.. code-block:: text

   ERROR 213018.330 ns: spread 1 (accept, cmd_toggle and sent late, 0.10 ns before the edge): EVENT reads 0x00000000 00 after axi_aresetn alone, expected 0x00000001 OKAY
   ERROR 213272.900 ns: spread 2 (TEST_CFG read, done_toggle and rsp_data[15:0] late, 0.10 ns before the edge): answered 00 with 0x0304f6f7, expected SLVERR with 0 or OKAY with 0x04fbf6f7 or 0x03040908
   ERROR 213629.900 ns: spread 3 (bank read, done_toggle and bank_wait late, 0.10 ns before the edge): bank read of 0x800 answered 00 with 0x53545356, expected SLVERR with 0 or OKAY with 0xfff40003
   ERROR 223183.220 ns: spread 5 (TEST_CFG read, done_toggle and rsp_data[31:16] late, 0.10 ns before the edge): answered 00 with 0x04fb0908, expected SLVERR with 0 or OKAY with 0x04fbf6f7 or 0x03040908

The same four lines repeat at 0.05 and 0.15 ns before the edge. The orders in which the fields or the response are
late pass on both commits, as they should.

A first form of the mend delayed every command and every answer, two ``axi_aclk`` cycles a transaction. The top
bench's ``abort_bank`` then missed its readback (the sum of frame 0 not read back before the verdict of frame 2,
5 errors) and ``seg_cfg`` read ``STATUS`` 17 cycles after the last tail beat, over its 16. Reads change nothing in the
core, so only writes wait for the link, and a write's answer needs no wait.

AXI timing of the mended pair, from a probe of ``0d6d158`` in Icarus (edges of ``axi_aclk`` after the accepting
edge A):

.. list-table::
   :header-rows: 1

   * - transaction
     - ``0d6d158``
     - ``90ce3bf``
   * - register read, write
     - A+2
     - A+1
   * - bank read, no wait
     - A+4
     - A+3
   * - bank read held k core cycles
     - A+4+ceil(k/2)
     - A+3+ceil(k/2)
   * - ``axi_aclk`` cycles per transaction, back to back
     - register read 5, bank read 7, write 5
     - 4, 6, 4

With ``TEST_CFG`` at 0x03040907 and ``core_rst_n`` alone falling 0.3 to 1.7 core cycles before or after the edge that
accepts a read or a write of it, every transaction ended with ``SLVERR`` (reads with data 0); from 2 core cycles after
that edge a read ended ``OKAY`` with 0x03040907. On ``90ce3bf`` reads with the pin falling 0.3 to 1.7 core cycles after
the edge ended ``OKAY`` with 0x03040908 or 0x03040907. ``abort_bank``'s readback keeps 36 to 42 cycles to spare on
``0d6d158`` (the last read answered 994 to 1,001 cycles after the verdict, the next verdict 1,036 to 1,040 cycles
after it), against 120 to 132 on ``90ce3bf``.

Beat rate
---------

The rate run's sample clocks now run at 14,280 ps, two core cycles. It gives 70.03 Mbeat/s with no beat lost
(``make bench-one TEST=rate`` at ``90ce3bf``, and sign-off's bench check of ``stsv_top`` at ``0d6d158``), and
``make targets`` holds both levels to 70 Mbeat/s. The specification's limits file still names 69.0 Mbeat/s as the
partition's goal, which stands in ``signoff/pending``.

The partition's layout
----------------------

In run r37's ``make signoff`` of ``f765221`` the partition missed sign-off setup by 0.083 ns. The path ran through
two one-size gates that drove 140 and 120 fF at 1.8 and 1.55 ns of slew, 2.8 ns of its 6.4:

.. code-block:: text

     7  139.8953    1.7992    1.4860    5.0740 ^ _19652_/Y (sg13g2_a21oi_1)
     5  119.6947    1.5508    1.2725    7.1999 ^ _28555_/Y (sg13g2_xnor2_1)
     5  189.2566    0.0896    0.1287    8.5232 ^ clkbuf_6_36_0_core_clk_regs/X (sg13g2_buf_16)
                    0.1310    0.0455    8.5687 ^ u_taps.product[233]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)

The capturing register hung on a trunk of the tree, one buffer early, and so did the register whose clock pin read
164.7 ps at the typical corner (``u_bank.g_bank[0].u_sram.macro_data_in[5]``, at the far end of a 150 um trunk with
four leaf buffers). The tree builder had left 23 registers on trunks. Three changes went in (``b956a50``):

- The partition's constraints hold slews to 1.2 ns (``set_max_transition``), so the flow buffers such nets.
- After the tree, every register on a trunk gets a ``sg13g2_buf_4`` of its own at its clock pin
  (``flow/lib/clock_leaves.tcl``; 25 in this run).
- An ECO stage between detailed routing and filling (``scripts/corr_eco.sh``) extracts the routed partition at
  both corners as the top's ECO stage does and runs one functional session of the top's ECO script on it.

A trial build with the first two changes (8 threads, 13:45 to 14:35) read setup +0.67 ns on the flow's extraction
(+0.32 ns at ``f765221``). Its sign-off passed setup and clocks but read 6 pins up to 1.281 ns over the new slew
limit, on nets by the SRAMs, and -0.004 ns of hold at ``u_bank.g_bank[0].u_sram.u_macro/A_ADDR[2]`` at the fast
corner. The ECO stage's extraction read the same (1.273 ns, -0.003 ns). Its session added 11 slew buffers, 2 hold
buffers and 5 diodes and read setup +0.209 ns and hold +0.071 ns after it. Sign-off of that partition then passed
every check but ``record`` (setup +0.191 ns, hold +0.026 ns, clock slew 34.8 ps; power 43.86 mW against the 44.77
recorded).

The top's global routing
------------------------

``make signoff SIGNOFF_FLAGS=--record`` of ``b956a50`` started at 14:41 from a fresh clone and an empty build folder.
The partition came out as in the trial, DEF for DEF. The top's global routing then failed with 14 tracks of
overflow, one in each of 14 cells: 11 in the band under bank 1 at x 1,713 to 1,750 um, at 28 to 31 tracks of capacity,
and 3 where ``net2153``, from a wire buffer east of bank 1 to a gate west of it by the north edge, crossed the bank.

.. code-block:: text

   Metal3          243299        126375           51.94%             1 /  0 /  5
   Metal5          262977         67381           25.62%             1 /  0 /  9
   [ERROR GRT-0116] Global routing finished with congestion.

Global placement holds the bands under the banks to a density limit, which is removed before legalization. After
the tree the west part of bank 1's band held 30 to 35 % of cells, against 21 to 25 % in run r37's top, which routed
with no overflow. ``35b05b2`` lowers the limit from 40 to 30 %.

At ``35b05b2``, ``make signoff`` started again at 16:00 in a fresh clone with a new build folder that held the first run's
partition, copied with its dates (the clone's files were dated before it, so that make took the partition as built;
its inputs are the same at both commits). The top's global routing then overflowed by 175 tracks, 154 of them on
Metal5 over bank 1 at x 1,692 to 1,750 um, where the bank's Metal5 straps leave little room: with less logic in the
band the strip's traffic went over the bank. ``acbc728`` takes the limit back to 40 %.

The overflow of the first run is at the west end of bank 1's band, where the TopMetal1 stripe pairs' via stacks
leave 28 to 31 horizontal tracks a cell. On the first run's placement, global routing with Metal3 keeping 0.05 of its tracks
in place of 0.1 (a trial from its ``4_cts.odb``, 4 threads) reached no overflow after 10 rounds of rerouting, and
its repairs at global route passed (setup -0.21 ns and TNS -0.64 ns there, against -0.24 and -0.34 ns in run r37).
With 100 rounds and the old reserve the same placement also cleared after 47, but the repair that follows then
placed three wire buffers that legalization could not place (DPL-0036), since the detours ran over the partitions.
``b106759`` keeps the new reserve. ``make signoff`` of ``b106759`` started at 16:44 in the same way as the second,
with the first run's partition. Its top routed globally with no overflow after 7 rounds (setup -0.26 ns, TNS -0.26
ns at global route). The first round of detailed routing took 26 minutes, 25 of them on one region with a single
worker busy, and the later rounds went at the usual pace (0 violations at 20 % of one of them at 18:14). The top's
ECO stage and the sign-off steps had not run when this record was written.

The partition's kit-update ECO of that run (61 minutes) ended with 14 slew misses at the SRAMs' ``A_DIN`` pins,
the same in both banks (worst ``A_DIN[3]``, 1.052 ns against the macro's 0.595 ns at the slow corner), and its
sign-off (``signoff/stsv_corr_eco.toml``, at ``b106759``) failed electrical on them. Before the ECO there was one
miss. Its functional session read setup +0.148 ns and hold +0.070 ns, and its last session, which repairs hold
without slew, added 55 cells. The cause is not found yet. The closed partition's sign-off at ``b106759``, with the
14,280 ps rate run, passed every check that had finished by 18:14 (slack, electrical, clocks, bench, coverage, LVS,
routing).

Partition mutants at the top bench
----------------------------------

The top bench is also the partition's own bench at sign-off, and alone it catches 25 of the partition's 30 mutants
(83.3 %, the floor at a release is 85 %). Copies of the RTL with each of the five survivors, in ``u_corr0`` alone and
in all four partitions, gave the same output trace of ``stsv_top`` as the RTL, cycle for cycle, in all 17 runs. A
checker of three port rules of the interface page bound into every ``stsv_corr``, with a sample reset added in the
middle of segment 3 in ``rx_resets`` (``65ff487``), caught two of them:

.. code-block:: text

   ERROR 212311.470 ns: stsv_tb.dut.u_corr0.u_rules: seg_abort of frame 2 names segment 2, after the seg_done of segment 2
   ERROR 30012.990 ns: stsv_tb.dut.u_corr0.u_rules: pol_ready high while stat_armed is low

and sign-off's mutant check then gave 27 of 30 by the top bench alone. But sign-off's design check fails a bench
that reaches inside the design, and CI of ``2417cc1`` failed on it (``bench/inside: tb/stsv_tb.sv:176 bind
stsv_corr``), so ``3a244aa`` takes the checker out again. The bar stays missed. The top's own check catches 27 of 30
and 19 of 20, with survivors 10, 24, 27 and control survivor 92 (``0d6d158``).

What did not run
----------------

No configuration of the mended design has been signed off in full: the top's routing and ECO stage, the kit-update
ECO of the top, a kit-update partition without slew misses, the four sign-off runs, the project's layout and netlist checks, ``signoff run --release`` and ``make
handoff`` are still to run. The partition's sign-off above ran on the trial build at ``af968e5`` with the partition
flow's changes, whose partition equals the first run's DEF for DEF. Its bench figures there are those of the older bench.
The link bench's split runs model the split by writing the late flops' values, so the phase of the fall changes
nothing in them, and only the named flops are split.
