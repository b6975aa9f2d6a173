First placement of the partition (LANES = 5)
============================================

The partition was taken through floorplan, power grid, scan swap and timing-driven
placement with the outline derived from the scan-swapped cell area (810,106 um2) at 62%.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Outline
     - 1,199.52 x 1,564.92 um (1.88 mm2, planned 1.33)
   * - Placed cells
     - 52,028 instances, 841,925 um2, 64.3% utilization
   * - Placed WNS, TNS (slow)
     - +0.015 ns, 0 ns (seeds 1 and 3 gave -0.515 and -0.212)
   * - WNS, TNS on global routes
     - -1.91 ns, -28.2 ns
   * - Global-route overflow
     - 9,610 tracks on 5,613 edges, peak 132% beside the taps pin channel

The worst path on global routes was ``scan_en`` to every scan flop, because the layout
constraints timed the scan enable on the 8 ns clock with a 3 ns outside budget. The scan
enable changes only in shift and capture at 25 MHz, so the layout constraints now give its
tree 16 ns in the partition and 24 ns from the top's pin. The next functional paths were
the sequencer's operand selects fanning out to every lane (-0.55 ns) and the taps write
data.

Four such partitions and a 500 um spine made a 12.9 mm2 die (``r04_top_place_lanes5``)
against the 7 mm2 cap, so the outline could not follow the scan-swapped area at five lanes.
