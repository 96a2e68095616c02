Run 001: bank count from trial synthesis
========================================

The requirements plan about 48,000 cells and accept 8 to 12 banks. The design
review raised the floor to nine, since eight banks cannot carry seven writers
and a full-rate reader. The first synthesis, at ten banks on the RTL before
it was committed, gave 43,131 cells. The committed RTL (commit 8f1adc4) was
then synthesized with ``NUM_BANKS`` set to each value from 9 to 12, with the
project's synthesis script and constraints at the slow corner, two threads
each. Nothing else changed between the four runs.

.. list-table::
   :header-rows: 1

   * - Banks
     - Cells
     - Flops
     - Clock gates
     - Area (um2)
     - Distance from 48,000
   * - 9
     - 40,441
     - 11,244
     - 74
     - 12,457
     - -7,559
   * - 10
     - 43,096
     - 11,794
     - 76
     - 13,508
     - -4,904
   * - 11
     - 45,558
     - 12,344
     - 78
     - 14,556
     - -2,442
   * - 12
     - 48,511
     - 12,894
     - 80
     - 15,615
     - +511

Cells include the SRAM macros. Each bank adds about 2,700 cells: its share of
the 16-to-1 write select, its write and read registers, and 32 more cells of
link table and free bitmap in the queue state.

Twelve banks come nearest the planned size, so ``NUM_BANKS`` is 12 and the
pool holds 384 cells. The cell count by unit at twelve banks:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
     - Clock gates
   * - ``u_queues``
     - 19,334
     - 5,236
     - 0
   * - ``u_config``
     - 10,808
     - 2,082
     - 16
   * - ``u_xbar``
     - 8,965
     - 1,221
     - 12
   * - ``u_egress``
     - 4,898
     - 2,846
     - 36
   * - ``u_row_capture``
     - 1,843
     - 1,248
     - 16
   * - ``u_alloc``
     - 1,213
     - 250
     - 0
   * - SRAM wrappers
     - 900
     - 0
     - 0
   * - top, reset synchronizer, clock mux
     - 550
     - 11
     - 0

The queue state is the largest unit because the per-cell links and control
flags, 384 entries, are flops with their read and write selects. The
configuration unit holds 48 counters of 32 bits with their incrementers.
