Hatfield-STSV timing
====================

Both levels are timed at 140 MHz on ``core_clk`` (7.14 ns), with 0.2 ns of setup and 50 ps of hold
uncertainty and 5 % derates on cells and nets, early and late. Port budgets count from the mean clock
arrival at the registers, except where a clock is forwarded with its data. The top's budgets are the
specification's, and we derive the partition's from them and from the registers on both sides of
every partition boundary.

Constraint files
----------------

Each level has one SDC file for each timing mode, ``constraints/LEVEL.func.sdc`` and
``constraints/LEVEL.shift.sdc``. The flow reads the functional file only, and sign-off reads both.
The modes differ in every clock period and every port budget, so a file for each mode reads on its
own and is exactly what sign-off judges. The flow sets ``SCAN_CONTROLS_FREE`` and so reads the
functional file with ``scan_en`` and ``test_mode`` free. The scan paths are then timed at the core
clock and get hold repair, which shift needs. Sign-off holds both controls at 0 in ``func`` and at 1
in ``shift``.

.. list-table:: Clocks
   :header-rows: 1

   * - clock
     - level
     - ``func``
     - ``shift``
   * - ``core_clk``
     - both
     - 7.14 ns
     - 40 ns
   * - ``axi_aclk``
     - top
     - generated from ``core_clk``, divided by 2
     - 40 ns, its own tester clock
   * - ``rx0_clk`` to ``rx3_clk``, ``smp_clk``
     - top, partition
     - 16.02 ns, asynchronous to the core
     - 40 ns

Top budgets
-----------

The top's budgets are the specification's. Every input is driven by ``sg13g2_buf_4`` and every
output carries 10 fF.

.. list-table::
   :header-rows: 1

   * - ports
     - budget
     - clock
   * - ``rxN_valid``, ``rxN_sof``, ``rxN_beat``
     - input 6.4 ns from the clock pin
     - ``rxN_clk``
   * - ``pol_valid``, ``pol_first``, ``pol_frame``, ``pol_data``
     - input 3.6 ns
     - ``core_clk``
   * - ``pol_ready``
     - output 3.6 ns
     - ``core_clk``
   * - ``preN_*``
     - input 3.2 ns
     - ``core_clk``
   * - ``rngN_*``
     - output 2.9 ns
     - ``core_clk``
   * - ``s_axi_*``
     - input and output 7.1 ns
     - ``axi_aclk``
   * - ``scan_in``, ``scan_out``
     - input and output 3.4 ns in ``func``
     - the clock of the chain
   * - every port in ``shift``
     - input and output 10 ns
     - the clock of the chain

Partition port budgets
----------------------

Every core port of the partition is registered on both sides of its boundary. The top registers the
polarity words beside each partition, the preamble timing at its own pins in the strip above, and the
read requests and configuration in the verifier and the registers over the partition. The partition
registers each input at its north pins and drives each output from a register. ``rd_data`` comes from
the wrapper registers at the SRAM pins through the bank select. So each boundary is one
register-to-register hop, and we split its 7.14 ns between the two levels.

Take away the 0.2 ns of setup uncertainty and 6.94 ns remain. Either side of a hop needs about 1 ns
at the slow corner: 0.45 ns of clock-to-output or 0.35 ns of setup, and a few hundred microns of
buffered wire. We give the outside 3.4 ns, so the partition keeps 7.14 - 3.4 - 0.2 = 3.54 ns, and
both sides have about 2.5 ns in hand. Neither level then depends on the other's placement, and the
sum of the two shares never exceeds the period, so flat timing holds whenever each level meets its
own budget.

``pol_ready`` is the exception. On the top's side it runs to the broadcast at the north centre, up to
1.3 mm from partitions 0 and 3, and through the AND of the four partitions' readiness. We give the
outside 4.2 ns and the partition 2.74 ns, which is ample for a register that drives its pin.

The sample inputs keep the top's 6.4 ns. The top takes ``rxN_*`` straight down about 10 um to the
partition's ``smp_*`` pins through its port buffers, so nearly the whole budget arrives at the
partition. The front end forwards the clock with the beat, and the partition takes the beat on the
falling edge 8.01 ns after the launching edge. That leaves 8.01 - 6.4 - 0.2 = 1.41 ns, plus the
insertion delay of ``smp_clk`` to the capture registers, for the port buffer, the wire and the setup
time. The partition counts this budget from the clock pin, without the mean-arrival reference. At the
top no register takes the samples, so the mean arrival of ``rxN_clk`` is its pin, and the top's
budget counts from the same point.

Every ``-min`` delay is 0, so each level holds its own side of a hop without credit from the other.

.. list-table::
   :header-rows: 1

   * - partition ports
     - outside
     - inside
     - clock
   * - ``smp_valid``, ``smp_sof``, ``smp_beat``
     - input 6.4 ns from the clock pin
     - 1.41 ns and the insertion delay
     - ``smp_clk``, falling edge
   * - ``pre_*``, ``pol_valid``, ``pol_first``, ``pol_frame``, ``pol_data``, ``rd_req``, ``rd_bank``,
       ``rd_addr``, ``cfg_*``
     - input 3.4 ns
     - 3.54 ns
     - ``core_clk``
   * - ``rd_valid``, ``rd_data``, ``seg_*``, ``stat_*``
     - output 3.4 ns
     - 3.54 ns
     - ``core_clk``
   * - ``pol_ready``
     - output 4.2 ns
     - 2.74 ns
     - ``core_clk``
   * - ``scan_in[3:0]``, ``scan_out[3:0]`` in ``func``
     - 3.4 ns
     - 3.54 ns
     - ``core_clk``
   * - ``scan_in[4]``, ``scan_out[4]`` in ``func``
     - 3.4 ns
     - 12.42 ns
     - ``smp_clk``
   * - every port in ``shift``
     - 10 ns
     - 29.8 ns
     - the clock of the chain

Clock trees
-----------

Both levels build their trees with the tool's clustering, at most 8 sinks a cluster and a buffer every
100 um on the trunks, since the kit's fanout limit of 8 holds on clock nets too. The port budgets count
from the built tree, so the flow reads the SDC again once the tree is in and only then repairs setup and
hold, at the slow and the fast corner together. Sign-off extracts the slow corner with 12 % more wire
capacitance than the flow's estimate and the fast one with 12 % less. On the first routed partition that
cost 0.11 ns of setup and 0.05 ns of hold, so the flow repairs to 0.1 ns of setup margin and 0.07 ns of
hold margin in the partition (0.1 ns at the top) and keeps slews 20 % under their limits.

The partition has one tree for ``core_clk``, with the two SRAMs on its macro branch, and one for
``smp_clk``. The registers on each port's paths are held within the 300 ps window around their mean by
sign-off's clock check. In run r31's flat timing the partition's registers sat up to 1.652 ns after its
``core_clk`` port at the slow corner (0.750 ns at the fast corner), against the 2.7 ns limit.

At the top the tree builder balances each clock port on its own. It hangs the partitions and the banks
on one macro branch and places the partitions' clock pins by the shortest inner path of their views, so
the partitions' registers would arrive about 0.5 ns after the top's own (0.955 ns of flat skew in run
r10). The clock tree step (``flow/stsv_top/post_cts.tcl``) therefore delays the top's register tree, the
root of the AXI tree and each bank clock pin with chains of ``sg13g2_buf_2`` until they reach the
partitions' registers. ``flow/lib/clock_report.tcl`` prints the arrivals for either level. In run r31
the insertion delay was 3.431 ns from ``axi_aclk`` and 3.111 ns from ``core_clk`` at the slow corner,
and the skew over all registers of both levels 0.649 ns (0.279 ns at the fast corner).

The bank chains are sized on placement estimates, and routed they came out late. In run r25 bank 0's pin
arrived at 3.266 ns, 0.16 ns after the latest top register, and set the flat skew at 0.814 ns. The top's
last ECO step (``flow/stsv_top/eco_finish.tcl``) reads an extraction of the routed top and takes out the
chain stages next to each bank's pin until the pin arrives no later than the latest top register. In run
r26 that took 2 of bank 0's 17 stages and 1 of bank 1's 16, and the flat skew at the slow corner was
0.651 ns (2.452 to 3.103 ns, partition 1's registers the earliest).

Partition views
---------------

The top is timed against the routed partition. Each corner's Liberty view is written in an OpenROAD
session of its own, from the routed database with extracted wires, because with several corners
loaded the fast view takes the slow corner's clock-to-output and hides hold misses at the top. The
views are written with ``PARTITION_VIEWS`` set, which leaves ``set_driving_cell`` out of the SDC, since
the timing model would otherwise count the clock port's driver into every arc. CI writes its views
from the placed partition instead, with a tree built only in that session. The block's own timing model for the
chip is written by the same script from the top's SDC, which drops its drivers under the same variable.

Exceptions
----------

Every exception stands in the SDC with its reason on the line above it. None is a blanket false path,
and every asynchronous path keeps a bound.

.. list-table::
   :header-rows: 1

   * - paths
     - exception
     - reason
   * - reset ports to their synchronizers, and at the top to each partition's reset pins
     - 7.14 ns maximum delay without clock latency, no hold check
     - the resets assert asynchronously and are released through synchronizers
   * - between ``core_clk`` and ``axi_aclk`` registers, both ways
     - clock uncertainty 0.3 ns for setup and 0.15 ns for hold instead of 0.2 and 0.05 ns
     - the two pins' edges may be up to 0.1 ns apart either way (integration notes, Clocks)
   * - beat FIFO Gray pointers, lost-beat count and loss level to the first synchronizer stage
     - 7.14 ns maximum delay without clock latency, no hold check
     - the bits of a pointer arrive within one core cycle of each other
   * - beat FIFO words to the core's read registers
     - 7.14 ns maximum delay without clock latency, no hold check
     - a word is read at least two core cycles after its write pointer crossed
   * - ``scan_en``, ``test_mode``
     - case analysis, 0 in ``func`` and 1 in ``shift``
     - the functional and shift states of the scan and test muxes

The shift files keep the FIFO exceptions, because the timer still checks the data pins behind the
scan muxes, and the two clocks are not related in function.
