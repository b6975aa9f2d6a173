First synthesis of both levels
==============================

The first complete RTL of each level was synthesized at the slow corner with the 8 ns
clock, before any sizing decision. The partition had ``LANES`` = 5.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Registers
     - Standard-cell area
   * - ``rnc_partition`` (LANES = 5, first RTL)
     - 46,772
     - 6,934
     - 709,458 um2
   * - ``rnc_top`` (partitions and PHY as black boxes)
     - 14,121 (13,136 without buffers)
     - 3,268
     - 257,000 um2

The partition was 1.8 times its estimate of 26,000 cells and the top 0.7 times its
20,000. Most of the partition's area was in registers: every flop of the kit has a reset
pin and takes 49 um2, 64 um2 once swapped for a scan flop, and the partition held about
7,000 of them (lane accumulator files, operand registers and the tap-0 bank). The RTL was
then reworked (clock gates per register bank and 39-bit accumulator entries where that is
exact), which brought the partition to 33,104 cells at five lanes before the sizing sweep
in ``r02_lanes``.
