r22: run r21 read again, the partition views, flat timing in both modes and the SRAM read registers
====================================================================================================

Run r22 built no layout. It read run r21's routed top and run r16's partition (the same partition layout, rebuilt
bit for bit from a clean build folder at commit ``65537c5``: equal ``6_final.v`` and ``6_final.def``) to find the
causes of r21's three open classes, and tried each fix on that data before the closure run.

The ``sdc`` row under the new lock
----------------------------------

The lock now times ``rxN_valid``, ``rxN_sof`` and ``rxN_beat`` against the clock pin in functional mode, and those
inputs, ``rxN_rst_n`` and the sample chains' scan ports against the pin in shift. ``signoff run
signoff/stsv_top.toml --only lock,sdc`` on r21's layout:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  sdc          25 of 25 items passed, 135 s
           note: nothing fails under the pending row stsv_top:sdc:* in signoff 1.6d: remove the row if its fault is mended

The row is gone from ``signoff/pending``, and so is the project's own budget entry for ``pol_frame``, which the lock
now names with the polarity ports.

Flat setup: the partition's views
---------------------------------

``make flat-timing`` read setup -0.205 ns at ``u_verify1.rng_phase[6]``, where sign-off with the partition's views
read +0.106 ns. The worst flat path starts inside partition 1, at ``u_ctrl.seg_index[1]``, and the same path timed
at the top with the views (``sta``, the top's netlist and slow SPEF, the view of r21) differs only at the partition:

.. list-table::
   :header-rows: 1

   * - term, slow corner
     - flat
     - top with r21's view
     - top with the new view
   * - clock at the partition's ``core_clk`` pin
     - 1.359 ns at the driver, 0.539 pF on its net
     - 1.377 ns, 0.317 pF on its net
     - 1.440 ns
   * - pin to ``seg_index[1]`` at the partition's boundary
     - 2.189 ns (wire 0.138, root buffer 0.228 at 0.330 ns slew, tree 1.200, clock to Q 0.373, output buffer 0.250)
     - 1.694 ns, one arc
     - 2.110 ns, one arc
   * - capture clock at ``u_verify1.rng_phase[6]``
     - 2.803 ns
     - 2.803 ns
     - 2.803 ns
   * - setup slack
     - -0.205 ns
     - (path not worst; sign-off +0.106 ns)
     - -0.203 ns

The view's clock-to-output arc was 0.48 ns short. The view session re-extracted the routed partition with OpenRCX,
and that left every port net without wires (``report_net core_clk``: wire capacitance 0.0000, against 0.0991 pF in
the flow's own ``6_final.spef``). So the view missed the 0.1 pF between the clock port and the tree's root: its pin
capacitance was 0.0325 pF instead of 0.13, and its arcs were timed with the root buffer driven over no wire. The
extraction was also nominal where sign-off scales capacitance by 1.12 at the slow corner and 0.88 at the fast one.

The fix is in the views (``flow/lib/abstract.tcl``): each corner reads the flow's ``6_final.spef`` with its
capacitance unit scaled as sign-off scales it, and ``core_clk`` gets the worst slew that r21's tree drove into a
partition, read flat (0.24, 0.12 and 0.04 ns at the slow, typical and fast corners), since the arcs of a view take
no input slew. The slow view's ``core_clk`` capacitance is now 0.1435 pF and its clock tree path 1.594 ns (was
1.296). With it, the top's own timing of r21 reads the worst path at -0.203 ns, as flat timing does. Hold at the fast
corner with the new view reads +0.078 ns at the top (+0.045 ns with the old view); the worst flat hold, +0.015 ns, is
inside partition 0, at an SRAM enable.

The top's tree aims its own registers at the partitions' registers, from the slow view's clock tree path and an
allowance of 0.22 ns that covered what the old views left out (run r10). For r21's tree the new view gives 3.07 ns,
and flat timing read the mean of the partitions' registers at 3.062 ns, so the allowance is now 0.

Flat timing in both modes
-------------------------

``scripts/flat_timing.tcl`` now runs in each mode (``MODE``, the top's SDC of that mode) at the slow and the fast
corner, and reads setup and hold at both. It also takes the port budgets from the mean arrival at the top's own
registers, as the top's sign-off does with the partitions as macros: sign-off's SDC helper, read flat, took the mean
over all 14,018 ``core_clk`` registers (2.929 ns at the slow corner, against 3.129 ns for the top's 2,886) and chose a
register inside partition 2 as the reference. ``make flat-timing`` on r21 (``build/checks/flat_timing_MODE_CORNER.log``):

.. code-block:: text

   FIGURE flat_setup_func_slow_wns_ns -0.205
   FIGURE flat_hold_func_slow_wns_ns 0.246
   FIGURE flat_setup_func_fast_wns_ns 1.634
   FIGURE flat_hold_func_fast_wns_ns 0.015
   FIGURE flat_setup_shift_slow_wns_ns 3.140
   FIGURE flat_hold_shift_slow_wns_ns -1.641
   FIGURE flat_setup_shift_fast_wns_ns 6.212
   FIGURE flat_hold_shift_fast_wns_ns -0.936

The shift misses are removal checks from ``rx0_rst_n`` (and the other sample resets) to the core side's reset
synchronizer inside each partition, which test mode bypasses. The lock times ``rxN_rst_n`` from the clock pin in
shift, and the partition's views, written in functional mode, where the resets have no hold check, carry no removal
arc, so neither the flow nor sign-off saw it. The top's shift SDC now sets a floor of 1.2 ns from each sample reset
pin to its partition (``set_min_delay``, with its reason), which the ECO's shift session builds. At the fast corner
the top's part of the path was 0.053 ns and 0.99 ns were needed.

SRAM read registers
-------------------

Sign-off's ``electrical`` check failed r21 on ``u_cir_acc.u_bank0.u_macro/A_DOUT[13]`` (66.59 fF against 64). The
placer had left the top banks' read registers up to 264 um from their pins, since wire length alone placed them and
their outputs run far. The top's global placement step now moves each register that an ``A_DOUT`` pin drives next
to that pin, on the macro's pin side, before legalization (``flow/lib/sram_registers.tcl``). ``make check-floorplan``
reports the longest SRAM read net at both levels, with a bar of 150 um (about 38 fF at the slow corner):

.. list-table::
   :header-rows: 1

   * - layout
     - longest SRAM read net
     - check
   * - r21 top, routed
     - 263.6 um (``u_cir_acc.u_bank0.u_macro/A_DOUT[22]``)
     - fails
   * - r16 partition, routed
     - 129.0 um (27.06 fF at sign-off)
     - passes
   * - top with the new step, placed (frozen RTL, commit ``71e0c9f``)
     - 36.5 um
     - passes

The partition's registers were left where its flow put them, since its nets are well inside the limit and its
layout is signed off. A trial of the top with the new views and no allowance, on the frozen RTL through global route
(commit ``dab9e95``, 4 threads), aimed the partitions' registers at 2.960 ns (r21: 2.981) and read setup at -0.14 ns
and 0.21 ns of total negative slack at global route (r21: -0.06 ns).
