r10: the top through routing and a first sign-off
=================================================

The top was placed on the routed partition's views (r07), with its cells kept out of the channels between
partitions (hard blockages, 0 cells in each channel by ``make check-floorplan``), its scan chains stitched (two
``core_clk`` chains of 1,442 flops and one ``axi_aclk`` chain of 85), and its clock tree balanced to the partitions.

Global routing did not converge. The first cause was antenna cells for the partitions' south inputs, which did not fit
in the one-row margin and were legalized into the strip, so the sample nets crossed the partitions. With diodes only
on nets of 50 um or more, the overflow stayed in the band under and over top bank 1:

.. code-block:: text

   Metal3 reserve 0.5 (0.15 above)        about 1,200 over 860 gcells
   Metal3 reserve 0.15 (0.1 above)        about 245 over 173 gcells
   the same, 40 % density under the banks about 230 over 190 gcells (GRT-0116)

The nets there were mostly the partitions' scan pins at the centre (``scan_in[13]``, ``scan_out[10/12/14]``) running
to partitions 2 and 3 past the bank. To reach a GDS and a first sign-off, r10 was globally routed by a one-off script
that kept 255 tracks of overflow and ran no repair at global route. That script is not part of the flow, so
``make`` still stops at the top's global route. Detailed routing then ended with 0 violations and 0 antenna
violations, at WNS -1.27 ns and TNS -37.4 ns by the flow's own report.

``signoff run signoff/stsv_top.toml -j 6`` (patience 3) on r10:

.. code-block:: text

   PASS  lock, design, size, antenna, grid, placement, bench, equiv, macros, parasitics, corners, clocks,
         exceptions, constrained, routing, coverage, power, ir, rtl, mutants
   FAIL  slack        setup func slow -1.8774 ns, u_axi.cmd_addr[2] to u_axi_regs.rsp_data[3]; 302 of 6811
                      endpoints miss, by 137.1 ns in all; removal shift fast -0.0003 ns
   FAIL  electrical   slew: 152 pins over, worst fanout5731/A 3.042 ns (at most 2.507);
                      capacitance: 75 pins over, worst u_verify0.sum_data[30] Q 462.2 fF (at most 300)
   FAIL  sdc          shift budgets of rxN_* and the sample chains' scan_out read against a mean that includes the
                      partitions' inner sample tree
   FAIL  gatesim      6 of 24: antenna 2 frame 0 verdict 0 index 0 from seeds 1 and 3
   FAIL  structure, crossings   unread AXI inputs and the resets that go only to the partitions; both are now
                      listed in the configuration, and --only structure,crossings passes with it
   ERROR lvs          the partition's own run had been emptied by a later partition run when the top looked for it
   drc                not finished after 29 minutes when the run was stopped

.. image:: img/r10_stsv_top_routed.png
   :width: 600

The timing and electrical misses follow from the missing repair at global route. The gate-level miss also shows on
the RTL from random starts, so it is a design or testbench question, not a layout one (see ``signoff/pending``).

Next run: the partitions' scan pins are moved above their own partitions in ``flow/stsv_top/floorplan.tcl``
(written, not yet run), the top's register tree is to be delayed by about 0.2 ns to centre the flat skew (0.76 ns
estimated at the tree stage against 0.7), and the shift-mode SDC of the sample ports is to be corrected.
