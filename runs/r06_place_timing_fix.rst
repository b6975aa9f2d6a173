Placement after the partition's timing fixes
============================================

Commit 4bcdfe5 registers every sequencer control before it leaves the sequencer, gives
each lane its own copy of the window controls, moves the multiplier's partial products
into a carry-save tree in stage 1 so that stage 2 is only the 48-bit sum, and registers
the coefficient requests and the saturated filtered-x values. The layout constraints of
commit 0e49f5f give the scan enable the shift budget.

.. list-table::
   :header-rows: 1

   * - Figure
     - rnc_partition before (r05)
     - rnc_partition after
     - rnc_top after
   * - Cells (registers), synthesized
     - 27,794 (6,506)
     - 27,598 (6,712)
     - 14,058 (3,279)
   * - Utilization, synthesized and placed
     - 61.7%, 75.8%
     - 62.9%, 76.9%
     - spine only
   * - Placed WNS, TNS (slow corner)
     - -0.843, -0.843 ns
     - +0.669, 0 ns
     - +0.50 ns with the layout constraints, +0.76 ns functional
   * - WNS, TNS on global routes
     - -2.853, -74.68 ns
     - +0.670, 0 ns
     - +0.84 ns functional
   * - Global-route overflow
     - 6,848 tracks, 830 edges short
     - 1,420 tracks on 1,098 edges, 231 short
     - 6 tracks on 6 edges, none short

The partition's worst path is now each SRAM's output to its read-data register (+0.67 ns),
set by the 512x64's clock-to-output, and the top's PHY interface has +1.90 ns on the
receive side, +1.12 ns on the PHY's inputs and +1.92 ns on the register port, all with
ideal clocks at placement. The partition's remaining overflow sits beside the back-to-back
taps and secondary-path strips and must be cleared before detailed routing.

Both levels meet the placement target of the trial netlist (WNS no worse than -0.4 ns).
Figures are from ideal clocks, slow corner, 5% derates and 0.24 ns setup uncertainty, on
the flow's own estimates; the partition views that the top used come from the placed
partition and are estimates.
