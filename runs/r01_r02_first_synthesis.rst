r01, r02: first synthesis and the window size
=============================================

The first synthesis of the full RTL (``make corr-synth``, ORFS with ``ABC_AREA = 1`` and
``REMOVE_ABC_BUFFERS = 1``) gave the partition far more cells than the plan's 17,000:

.. code-block:: text

   r01, TAPS = 64   29,464 cells (2,180 buffers), 4,725 flops, chip area 542,000 um2 with two SRAMs
   r02, TAPS = 40   22,016 cells (1,683 buffers), 3,711 flops, chip area 440,000 um2 with two SRAMs

Each tap costs about 300 cells (two 18-bit accumulators and their shared adder and drain path), so the plan's
sizing parameter can only bring the partition down to about 20,300 cells without buffers. We set ``TAPS`` to 40,
the smallest window that the requirements accept, because it comes nearest 17,000. Taps 40 to 63 are written as
zero, so the bank layout, the verifier and the top stay as they were, and the model and case files follow the
parameter (all twelve bench runs pass at 40).

The top's first synthesis (``make top-netlist``, partitions as black boxes) gave 22,604 cells (1,755 buffers),
2,969 flops and 315,000 um2 of its own cells, against the plan's 14,000 cells and 280,000 um2. The verifiers are
most of it (3,539 cells each, of which the CORDIC is 1,177).

.. list-table::
   :header-rows: 1

   * - 
     - plan
     - measured
   * - partition cells (no buffers)
     - 17,000
     - 20,333 at TAPS 40
   * - partition flops
     - 4,300
     - 3,711
   * - partition cell area
     - 413,000 um2
     - 341,000 um2 before scan
   * - top cells (no buffers)
     - 14,000
     - 20,849
   * - top flops
     - 2,400
     - 2,969
   * - top cell area
     - 280,000 um2
     - 315,000 um2 before scan

Not checked here: the cell counts after scan replacement and repair, which the placement records give as area.
