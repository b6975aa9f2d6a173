First placement of the top (LANES = 5 abstract)
===============================================

The top was placed with the abstract of ``r03_partition_place_lanes5``. With partitions of
1,199.52 x 1,564.92 um the 1.3:1 outline came to 4,094.88 x 3,150 um (12.90 mm2), and the
spine widened to 1,696 um.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 4,094.88 x 3,150 um, 12.90 mm2
   * - Top cells
     - 16,660 (3,268 flops)
   * - Placed WNS, TNS, functional mode
     - -0.19 ns, -1.21 ns
   * - WNS on global routes, functional mode
     - +0.43 ns
   * - PHY receive, register port, transmit slack
     - +1.91, +1.90, +2.08 ns

The worst functional path was the broadcast hub's all-ready logic between port fences
1,576 um apart, a result of the oversized spine. The die area decided the sizing of
``r02_lanes`` and the outline rule of ``r05_place_lanes4``.
