Hatfield-STSV integration notes
===============================

These notes are for the chip team that places ``stsv_top`` beside the front ends, the STS generator, preamble
acquisition and the ranging controller. The ports and their behaviour are in the Hatfield-STSV interface page, and
the budgets in the timing page.

Clocks
------

``core_clk`` is 140 MHz from the chip PLL. ``axi_aclk`` must come from the chip clock generator as ``core_clk``
divided by two, with its rising edges aligned to those of ``core_clk``: at the block's pins, every rising edge of
``axi_aclk`` must come within 0.1 ns of a rising edge of ``core_clk``, before or after it. The block treats the two as
one synchronous domain and has no synchronizer between them, so a free-running AXI clock of the same frequency is
not allowed. Its sign-off takes the 0.1 ns on every path between the two, and the block's timing model holds no
such path, so the chip's timing must keep the pins within it.

Each front end forwards its 62.4 MHz sample clock on ``rxN_clk`` with its beats. The four must come from one
synthesizer, since a frequency offset between antennas makes their frames drift apart, and a frame whose STS reaches
one antenna more than 64 beats after another can be lost on any antenna. The beats are captured on the falling
edge of ``rxN_clk``, so they must be valid from 6.4 ns after the rising edge at the pin until the next rising edge.

Preamble acquisition and the ranging controller must be clocked from the same tree as the block, since their port
budgets (3.2 ns in, 2.9 ns out) count from the mean clock arrival at the block's registers.

Resets
------

Each reset is asynchronous on assertion and may be released at any time. ``core_rst_n`` resets both levels and the
configuration. ``axi_aresetn`` resets only the AXI port. ``rxN_rst_n`` resets the sample side of antenna N alone and
ends a frame in progress there with no verdict. The accesses that are taken in the first cycles after each reset
are listed in the interface page.

Frame protocol
--------------

For each frame, the ranging controller gives the same 4-bit frame number on ``preN_frame`` with the preamble timing
of every antenna that detected the frame, and on ``pol_frame`` with the first polarity word (``pol_first``). The STS
generator may present the first word early, even during a long idle time: it is held in the block until an antenna
arms for that frame. Words of a frame that no antenna armed for are discarded once a frame 1 to 8 numbers later
arms. The preamble timing must reach the block at least 24 beats before the STS start beat.

A frame's ``sof`` may come on the beat after the last tail beat of the frame before. Each segment's writeback holds
pulses for 68 core cycles after its last tail beat is read, so the partition waits 65 - 2S cycles at a frame's first
pulse and 81 - 2G cycles at each later segment's first pulse, where S is the STS start beat counted from ``sof`` and
G the gap in beats, and does not wait where these are negative. At 62.4 MHz it makes up such waits within the frame.
A faster sample clock, up to one beat per two core cycles, leaves little or no time for that, so across back-to-back
frames the waits add up in the 8-entry FIFO, and at exactly one beat per two core cycles a beat is lost once they
reach 10 cycles in all. With such a clock a frame that follows the frame before directly must have S of at least 33,
and ``SEG_CFG.gap`` must be at least 41. With a gap of 40 at exactly 70 Mbeat/s, the fourth frame in a row loses a
beat whatever its S (run record r40).

``pol_ready`` is a register output and the generator may hold ``pol_valid`` high. A word moves at each rising edge
with both high. The block may take words in consecutive cycles.

A verdict comes on ``rngN_valid`` for one cycle with ``rngN_frame``, ``rngN_index``, ``rngN_phase`` and
``rngN_verdict``, which hold until the next verdict. An antenna that lost a beat, was reset or saw no polarity gives
no verdict for that frame, and the ranging controller should treat the missing verdict as a reject.

Physical
--------

The block is a rectangle of 3,354.24 by 1,474.20 um (placement run r05; fixed since the RTL freeze at commit ``7269055``). The ``rxN_*``
pins are on the south edge under partition N, and every other pin is on the north edge, the polarity, clock and AXI
pins at the centre. The block routes up to TopMetal1 and uses TopMetal2 for its supply straps, which are its supply
pins. The chip must feed VDD and VSS on TopMetal2 and keep its own signals off TopMetal2 over the block.

Supply
------

The block is signed off with the feed that the chip gives it. The chip's core ring must join every TopMetal2 strap
of the top at the block's west and east edges, where each strap ends at the core's edge (x 7.68 um and 3,346.56 um).
Nothing else feeds the block, because TopMetal2 is the kit's top metal and no pad or bump lands on it. There are 19
VDD and 20 VSS straps of 4 um, 3,338.88 um long, in pairs 75.6 um apart (VSS centres at y 17.38 + 75.6k um, VDD at
55.18 + 75.6k um), and one VSS strap of 2 um along the south edge at y 6.0 um. Every strap is a supply pin of the
block's LEF. The ring must reach each strap end with at least the strap's width.

Sign-off's IR check takes one source at each end of each strap (``signoff/stsv_top.sources.toml``), and each
partition is fed where the top's TopVia2 arrays land on its TopMetal1 supply pins, 176 points per supply
(``signoff/stsv_corr.sources.toml``). Both files are written from the routed top by ``scripts/power_sources.py``
(``make power-sources``), and ``make check-power-sources`` compares them with the layout in every ``make signoff``.
The power is sign-off's default, the typical corner at 1.2 V with the sustained workload's activity (236.8 mW for
the whole block, 243.1 mW after the kit ECO, runs r41 and r42). The ten SRAMs' part rests on their typical Liberty
view (0.065 mW each), so every figure below is an estimate at the typical corner.

.. list-table:: Worst static drop of each rail, ``make ir-report`` on sign-off's IR analysis (closed design run r41, kit-update ECO run r42)
   :header-rows: 1

   * - level
     - rail
     - closed design
     - kit-update ECO
     - share
   * - top
     - VDD
     - 1.175 % (14.09 mV)
     - 1.206 % (14.47 mV)
     - 1.5 %
   * - top
     - VSS
     - 1.107 % (13.29 mV)
     - 1.137 % (13.64 mV)
     - 1.5 %
   * - partition
     - VDD
     - 0.130 % (1.56 mV)
     - 0.113 % (1.36 mV)
     - 1.5 %
   * - partition
     - VSS
     - 0.116 % (1.39 mV)
     - 0.121 % (1.45 mV)
     - 1.5 %

The two levels add, so a cell in a partition sees at most 1.305 % of the 3 % allowed (1.327 % after the kit ECO,
with the worst rail of each level). Nearly all of the top's drop lies along the straps. The TopMetal1 stripes tie
the straps together every 70 um, so the 19 VDD straps act as one sheet that is fed at its west and east edges, and
each VDD strap drops 10.5 to 13.7 mV to a point near the middle of the block (x 1,741 um). The worst point is at
partition 1's supply pins, at (1,278.5, 618.7) um, 0.4 mV more than the worst strap point.

The current that each strap end must take from the ring is listed below (VDD and VSS each take 197.5 mA in all,
202.5 mA after the kit ECO). The largest, 14.37 mA into a 4 um strap (14.76 mA after the kit ECO), is 3.6 mA/um,
22.5 % of TopMetal2's DC limit of 16 mA/um in the technology LEF (23.1 % after the kit ECO). The worst TopVia2
array carries 2.76 mA a cut (2.84 mA after the kit ECO), 34 % of the LEF's 10 mA taken per um2 of cut, and the
worst TopMetal1 stripe 3.36 mA/um (3.46 mA/um after the kit ECO, 23 % of 15). ``make ir-report`` gives these
figures for each level from sign-off's ``ir/NET.current.csv`` and fails where a limit is passed.

.. list-table:: Current at each strap end (closed design run r41, kit-update ECO run r42)
   :header-rows: 1

   * - strap centre y (um)
     - supply
     - west end (mA)
     - east end (mA)
     - west end, ECO (mA)
     - east end, ECO (mA)
   * - 6.00
     - VSS
     - 0.88
     - 0.88
     - 0.91
     - 0.91
   * - 17.38
     - VSS
     - 2.62
     - 2.69
     - 2.69
     - 2.76
   * - 55.18
     - VDD
     - 3.06
     - 2.97
     - 3.15
     - 3.05
   * - 92.98
     - VSS
     - 2.70
     - 2.77
     - 2.77
     - 2.84
   * - 130.78
     - VDD
     - 3.16
     - 3.06
     - 3.25
     - 3.15
   * - 168.58
     - VSS
     - 2.86
     - 2.94
     - 2.94
     - 3.02
   * - 206.38
     - VDD
     - 3.37
     - 3.27
     - 3.46
     - 3.36
   * - 244.18
     - VSS
     - 3.16
     - 3.24
     - 3.25
     - 3.33
   * - 281.98
     - VDD
     - 3.74
     - 3.65
     - 3.84
     - 3.75
   * - 319.78
     - VSS
     - 3.67
     - 3.74
     - 3.77
     - 3.84
   * - 357.58
     - VDD
     - 4.37
     - 4.31
     - 4.49
     - 4.43
   * - 395.38
     - VSS
     - 4.55
     - 4.57
     - 4.67
     - 4.69
   * - 433.18
     - VDD
     - 5.42
     - 5.51
     - 5.57
     - 5.66
   * - 470.98
     - VSS
     - 6.13
     - 5.97
     - 6.29
     - 6.13
   * - 508.78
     - VDD
     - 7.24
     - 7.72
     - 7.43
     - 7.93
   * - 546.58
     - VSS
     - 9.05
     - 8.43
     - 9.30
     - 8.66
   * - 584.38
     - VDD
     - 10.43
     - 11.94
     - 10.72
     - 12.26
   * - 622.18
     - VSS
     - 14.37
     - 12.68
     - 14.76
     - 13.02
   * - 659.98
     - VDD
     - 10.07
     - 11.45
     - 10.34
     - 11.76
   * - 697.78
     - VSS
     - 8.80
     - 8.24
     - 9.04
     - 8.46
   * - 735.58
     - VDD
     - 7.04
     - 7.48
     - 7.23
     - 7.68
   * - 773.38
     - VSS
     - 6.04
     - 5.91
     - 6.20
     - 6.07
   * - 811.18
     - VDD
     - 5.32
     - 5.40
     - 5.47
     - 5.54
   * - 848.98
     - VSS
     - 4.56
     - 4.59
     - 4.68
     - 4.71
   * - 886.78
     - VDD
     - 4.33
     - 4.28
     - 4.44
     - 4.39
   * - 924.58
     - VSS
     - 3.75
     - 3.83
     - 3.85
     - 3.94
   * - 962.38
     - VDD
     - 3.73
     - 3.65
     - 3.83
     - 3.75
   * - 1,000.18
     - VSS
     - 3.30
     - 3.40
     - 3.38
     - 3.49
   * - 1,037.98
     - VDD
     - 3.39
     - 3.31
     - 3.48
     - 3.39
   * - 1,075.78
     - VSS
     - 3.06
     - 3.16
     - 3.14
     - 3.24
   * - 1,113.58
     - VDD
     - 3.19
     - 3.12
     - 3.27
     - 3.20
   * - 1,151.38
     - VSS
     - 2.95
     - 3.05
     - 3.03
     - 3.13
   * - 1,189.18
     - VDD
     - 3.10
     - 3.04
     - 3.19
     - 3.12
   * - 1,226.98
     - VSS
     - 2.07
     - 2.14
     - 2.11
     - 2.18
   * - 1,264.78
     - VDD
     - 5.05
     - 5.68
     - 5.17
     - 5.82
   * - 1,302.58
     - VSS
     - 4.98
     - 5.56
     - 5.11
     - 5.71
   * - 1,340.38
     - VDD
     - 5.09
     - 5.60
     - 5.23
     - 5.73
   * - 1,378.18
     - VSS
     - 4.83
     - 5.32
     - 4.95
     - 5.45
   * - 1,415.98
     - VDD
     - 5.14
     - 5.64
     - 5.29
     - 5.76
   * - 1,453.78
     - VSS
     - 4.71
     - 5.19
     - 4.83
     - 5.32

In the partition the largest feed point takes 0.60 mA (0.61 mA after the kit ECO), and its TopMetal1 pins carry at
most 0.19 mA/um.

Scan
----

The block has 23 scan chains, each shifted by the clock of its domain at up to 25 MHz with ``scan_en`` and
``test_mode`` at 1: chain ``5N + k`` is chain ``k`` of partition N (0 to 3 on ``core_clk``, 4 on ``rxN_clk``), 20
and 21 are the top's ``core_clk`` chains and 22 its ``axi_aclk`` chain. ``test_mode`` opens the clock gates and
hands the resets to the tester, so it must be 0 in function.

Hand-off views
--------------

The views for the chip are written from the routed databases of both levels by ``make handoff`` into
``build/handoff``. The closed design is the set ``closed`` (flow variant ``base``) and its kit-update ECO is the set
``eco`` (flow variant ``eco``). ``make handoff-closed`` and ``make handoff-eco`` build one set alone. Each set first
brings its databases up to date through the flow (``make final`` and ``make eco``), so a clean checkout builds every
level before its views are written. The views are not signed off by this target; ``make
signoff`` judges the same databases. ``build/handoff/MANIFEST.txt`` lists every file with its size, SHA-256 checksum,
corner and source, and names the repository commit and the folders that the databases came from.

.. list-table::
   :header-rows: 1

   * - view
     - files in each set
     - written from
   * - GDS of the block, partitions included
     - ``stsv_top.gds``
     - the top's ``6_final.gds``
   * - LEF abstracts
     - ``stsv_corr.lef``, ``stsv_top.lef``
     - each level's ``6_final.odb`` (``write_abstract_lef -bloat_occupied_layers``)
   * - Liberty of the partition
     - ``stsv_corr_slow.lib``, ``_typ``, ``_fast``
     - the partition's ``6_final.odb`` and SPEF of the corner (``write_timing_model``)
   * - timing model of the block
     - ``stsv_top_slow.lib``, ``_typ``, ``_fast``
     - the top's ``6_final.odb`` and SPEF of the corner, with the partition's Liberty of the same corner
   * - netlists
     - ``stsv_corr.v``, ``stsv_top.v``
     - each level's ``6_final.v``
   * - parasitics
     - ``stsv_corr_slow.spef``, ``stsv_top_slow.spef`` and so on
     - each level's ``6_final.spef``, scaled to the corner
   * - constraints
     - ``stsv_corr.func.sdc``, ``stsv_corr.shift.sdc``, ``stsv_top.func.sdc``, ``stsv_top.shift.sdc``
     - ``constraints/``
   * - kit update
     - ``kit_update/kit_update.py`` and ``kit_update.toml``, once for all sets
     - ``scripts/`` and ``eco/``

The corners are sign-off's. The parasitics are the flow's own extraction with its capacitance unit set to the factor
with which sign-off's extraction takes the nominal rules to each corner.

.. list-table::
   :header-rows: 1

   * - corner
     - standard cells
     - SRAMs
     - wire capacitance
   * - slow
     - ``sg13g2_stdcell_slow_1p08V_125C``
     - ``slow_1p08V_125C``
     - x 1.12
   * - typ
     - ``sg13g2_stdcell_typ_1p20V_25C``
     - ``typ_1p20V_25C``
     - x 1
   * - fast
     - ``sg13g2_stdcell_fast_1p32V_m40C``
     - ``fast_1p32V_m55C``
     - x 0.88

Both timing models are written by ``flow/lib/abstract.tcl``, one corner in each OpenROAD session, because with
several corners loaded the fast view takes the slow corner's clock-to-output. They cover the functional mode, read
with ``PARTITION_VIEWS`` set, which leaves ``set_driving_cell`` out of the SDC, since ``write_timing_model`` would
count the clock port's driver into every arc. The arcs therefore start from an ideal edge at every pin, except that
the partition's ``core_clk`` takes the slew of the top's tree at that pin, the worst that run r21 read flat (0.24 ns
slow, 0.12 ns typical, 0.04 ns fast). The
arcs carry no OCV, so the chip applies its own derate to them as to any cell (our sign-off uses 5 %). Scan timing at
the chip needs the netlists, the parasitics and the ``shift`` SDC, since no model of that mode is written.

The SDC files of both levels source ``/opt/signoff/sdc.tcl``, a Tcl file that comes with our sign-off tool. Its ``at_mean_arrival
CLOCK`` returns ``-clock CLOCK -reference_pin PIN`` for the register nearest the mean clock arrival, which is where
the port budgets count from. Without that file, each such budget can be written with ``-clock CLOCK`` alone and
that register's clock arrival added to its delay. Two environment variables change the files: ``SCAN_CONTROLS_FREE`` leaves ``scan_en`` and
``test_mode`` free for the flow's repair, and ``PARTITION_VIEWS`` drops the drivers for the views. With neither set
they are the constraints that sign-off reads.

The kit-update script runs from a checkout of this repository (``make kit-update``), since it also reads the flow's
own settings. The copy in the hand-off records what the ECO applied, and run alone it stops on the missing
``flow/common.mk``.

Checks on the views
~~~~~~~~~~~~~~~~~~~

``make handoff`` checks each set as it writes it, and fails on any miss:

* every GDS is no older than its database;
* the top's GDS places four ``stsv_corr``, and their geometry equals the partition's own ``6_final.gds`` layer by
  layer (merged polygons compared by exclusive OR);
* every timing view was written on the routed database with the flow's extraction;
* the clock-to-output of twelve outputs (``rngN_valid``, ``rngN_verdict``, ``pol_ready``, ``s_axi_rvalid``,
  ``s_axi_arready`` and ``s_axi_bvalid``) in the block's model agrees within 5 ps with the routed top timed in
  OpenROAD on the same SPEF, partition views and SDC, both without OCV. The latest arrival is compared at the slow
  corner and the earliest at the fast corner (``scripts/model_compare.tcl``).

Release 1.4's sets were written by the recipe of ``make handoff`` (``scripts/handoff.sh views closed`` and ``views
eco``) on the databases that sign-off passed: the closed set in run r41 and the ECO set in run r42. Their checks gave
these results:

.. list-table::
   :header-rows: 1

   * - check
     - closed set, runs r39 and r41
     - ECO set, run r42
   * - partition geometry in the top's GDS
     - equal on all 34 layers
     - equal on all 34 layers
   * - clock-to-output, slow corner
     - within 1.1 ps
     - within 0.7 ps
   * - clock-to-output, fast corner
     - within 1.1 ps
     - within 0.6 ps
   * - a model written with sign-off's drivers, as a wrong input (run r21)
     - 193.8 ps off at the slow corner, fails
     -

The top's GDS in each set is the file whose DRC and LVS passed at sign-off: SHA-256 ``1a46d97a3f55`` (closed, run
r41) and ``42222e8eb64b`` (ECO, run r42). In both, the
library cells carry every shape twice, because the flow's merge reads each of them from the kit's GDS and again from
the partition's GDS. The geometry is unchanged, but a tool that counts shapes will see the doubles.

These points were not checked:

* The block's model has not been compared against flat timing of both netlists with their own parasitics, and its
  input setup and hold arcs have not been compared at all.
* The model's clock pins are ideal. With sign-off's ``sg13g2_buf_4`` on ``core_clk`` (0.118 pF on the pin), the
  routed top's clock-to-output at the slow corner was 194 ps later in run r21. Of that, 173 ps are the driver itself, which the
  chip's own timing counts, and about 21 ps come from the 0.20 ns edge inside the top, which the model leaves out.
* The model holds no internal path. The top's own worst setup path (at the slow corner +0.087 ns at sign-off and in
  flat timing for the closed design in run r41, and +0.088 ns and +0.085 ns for the kit-update ECO in run r42) does
  not show in it.
* The LEF abstracts have not been read back into a placement, and the SPEF copies have not been compared with
  sign-off's own extraction.
