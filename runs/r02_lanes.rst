Sizing of LANES
===============

The partition RTL of commit a807e00 was synthesized at every lane count of the
architects' range with the project's synthesis script (slow corner, 8 ns), with the
parameter set for each run of the sweep only.

.. list-table::
   :header-rows: 1

   * - LANES
     - Cells
     - Buffers and ties
     - Registers
     - Standard-cell area (um2)
     - Cycles a sample
   * - 2
     - 20,039
     - 808
     - 5,551
     - 412,223
     - 5,221
   * - 3
     - 24,604
     - 885
     - 6,119
     - 477,581
     - 3,541
   * - 4
     - 27,794
     - 1,037
     - 6,506
     - 524,882
     - 2,636
   * - 5
     - 33,104
     - 1,280
     - 7,200
     - 603,557
     - 2,249
   * - 6
     - 36,820
     - 1,390
     - 7,665
     - 657,527
     - 2,121

The cycle counts come from a partition-level simulation with the beats sent without gaps.

Four lanes give 27,794 cells (26,757 without buffers and ties), the nearest to the planned
26,000, so ``LANES`` is 4 from commit 653b793 on. The partition is then 2.9% over its
estimate. It stays above the estimate because the 32 filtered-x accumulators and the two
tail accumulators are needed at any lane count, and about 6,500 registers take 61% of the
standard-cell area. A sample takes 2,636 cycles, 8.4% of the frame.
