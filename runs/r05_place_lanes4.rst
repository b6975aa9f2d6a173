Placement of both levels at LANES = 4
=====================================

With ``LANES`` = 4 (commit 653b793) the partition's outline was derived from the
synthesized standard-cell area, 524,900 um2, at 62% over the core less the SRAMs. A
440 um port column keeps the 1.3:1 die under 7 mm2 with a spine of 515 um.

.. list-table::
   :header-rows: 1

   * - Figure
     - rnc_partition
     - rnc_top
   * - Outline
     - 1,239.36 x 1,141.56 um
     - 2,994.24 x 2,303.28 um, 6.897 mm2, 1.300:1
   * - Utilization
     - 61.7% synthesized, 75.8% placed (79.7% of the rows)
     - rows only in the spine
   * - Placed WNS, TNS
     - -0.843 ns, -0.843 ns
     - +0.33 ns (functional mode)
   * - WNS, TNS on global routes
     - -2.853 ns, -74.68 ns
     - +0.34 ns
   * - Global-route overflow
     - 6,848 tracks, 830 edges short of tracks
     - none

The partition's worst path ran from the sequencer's state register to the operand select
of lane 3, 617 um away, through 14 gates and a net of 0.18 pF that one NAND4 drove::

    u_seq.state[2] -> g_lane[3].u_lane.b0[1]   slack -0.843   logic 2.72 ns  wire 3.33 ns
    g_lane[3].u_lane.partial_ll[8] -> product2[47]   4.5 ns of carry chain

Both are RTL causes, so they were fixed in the RTL (``r06_place_timing_fix``). The placed
density of 80% of the rows comes from the scan flops (+97,000 um2) and the repair buffers
on top of the 62% synthesized figure, and it is what the overflow reflects.
