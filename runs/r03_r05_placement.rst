r03 to r05: placement of both levels
====================================

Both levels were taken through ``make place`` (ORFS, ``NUM_CORES = 8``) with scan flops in place, clock gates, 5 %
OCV and 0.2 ns of setup uncertainty, and timed with ``make report-paths`` (setup at the slow corner, hold at the fast
one, ideal clocks).

r03, partition
--------------

The partition's core is 815.04 by 1,209.6 um. It starts at 49.8 % and ends placement at 52.2 %. The SRAM channel is
80 um between the pin rows and 22.5 % full (``make check-floorplan``).

.. code-block:: text

   group                      setup      hold  worst setup endpoint
   all paths                 -0.006    -0.159  u_taps.product[17]$_DFF_PN0_/D
   SRAM read                  1.148     1.802  u_bank.g_bank[1].u_sram.read_data[25]$_DFF_P_/D
   SRAM inputs                5.925    -0.159  u_bank.g_bank[1].u_sram.u_macro/A_MEN
   polarity inputs            2.767     0.092  u_pol_buf.in_data[4]$_DFF_P_/D
   polarity to taps           3.933     0.332  u_taps.product[106]$_DFF_PN0_/D
   tap sample fanout          1.837     0.466  u_taps.product[11]$_DFF_PN0_/D
   read data out              0.726     0.142  rd_data[0]
   samples in                 0.693     8.096  u_fifo.capture_valid$_DFF_NN0_/D

The worst path is the tap adder (operand select, 18-bit add), 6 ps short, well inside the 0.36 ns that this stage
allows. The SRAM input hold of -0.159 ns at the fast corner is what the hold repair after the tree must fix, with
buffers in the channel. The falling-edge capture of the samples leaves 8.1 ns of hold.

.. image:: img/r03_stsv_corr_placed.png
   :width: 300

r04 and r05, top
----------------

With the plan's 190 um strip, the top's own cells filled it to 67.8 % at the floorplan and placement missed by
3.33 ns on 534 endpoints, mostly in the verifiers and the broadcast, which were packed around the banks. The strip was
sized for 280,000 um2 of cells, and the first synthesis gave 315,000 um2, plus about 43,000 um2 for scan flops.
Sizing it the plan's way with the measured area gives (358,000 / 0.52 + 99,000) / 3,350 = 235 um, so r05 uses
243.18 um (whole rows). The block is then 3,354.24 by 1,474.20 um (2.28:1, against the requirement's "about 2.4:1").

.. code-block:: text

   group                      setup      hold  worst setup endpoint
   all paths                  0.001    -0.439  u_verify0.sum_q[0]$_DFFE_PP_/D
   SRAM read                  1.071     1.802  u_cir_acc.u_bank0.read_data[2]$_DFF_P_/D
   SRAM inputs                5.692    -0.196  u_cir_acc.u_bank0.u_macro/A_MEN
   polarity broadcast         4.732     1.143  u_corr3/pol_data[18]
   polarity pins              2.120     0.088  u_pol_bcast.in_data[3]$_DFF_P_/D
   partition read data        2.468    -0.339  u_verify2.sum_data[4]$_DFF_P_/D
   verifiers                  0.001    -0.369  u_verify0.sum_q[0]$_DFFE_PP_/D
   ranging outputs            1.871     0.160  rng3_valid

The top is timed against the partition's Liberty view, written from its placed database with a clock tree built only
for the view, so the partition read-data figures are estimates until the partition is routed.

.. image:: img/r04_stsv_top_placed.png
   :width: 600

Left open
---------

- Cells of the top are placed in the 25 um channels between partitions (the green columns in the picture), where the
  plan wants only wires and a few buffers. The floorplan check does not look for them yet. The next run should put
  placement blockages in the channels.
- Scan chains are not stitched, the clock trees are not built and nothing is routed, so hold, overflow and DRC have
  no figures yet.
