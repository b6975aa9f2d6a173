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
     - 14,025 (3,280)
   * - Utilization, synthesized and placed
     - 61.7%, 75.8%
     - 62.9%, 76.9%
     - spine only
   * - Placed WNS, TNS (slow corner)
     - -0.843, -0.843 ns
     - +0.669, 0 ns
     - +0.20 ns with the layout constraints and functional
   * - WNS, TNS on global routes
     - -2.853, -74.68 ns
     - +0.670, 0 ns
     - +0.65 ns functional
   * - Global-route overflow
     - 6,848 tracks, 830 edges short
     - 1,420 tracks on 1,098 edges, 231 short
     - 4 tracks on 4 edges, none short

The partition's worst path is now each SRAM's output to its read-data register (+0.67 ns),
set by the 512x64's clock-to-output. The top's worst paths run from its reset synchronizer
across the spine to the output stage and to the PHY's rst_n (+0.20 ns), and its PHY
interface has +1.90 ns on the receive side, +1.74 ns on the transmit side and +1.91 ns on
the register port, all with ideal clocks at placement. The top's figures are those of a
clean build at commit b8d793a, where the top is synthesized against the partition's new
timing view; an earlier build that had synthesized the top against the view of r05 read
+0.76 ns. The partition's remaining overflow sits beside the back-to-back
taps and secondary-path strips and must be cleared before detailed routing.

Both levels meet the placement target of the trial netlist (WNS no worse than -0.4 ns).
Figures are from ideal clocks, slow corner, 5% derates and 0.24 ns setup uncertainty, on
the flow's own estimates; the partition views that the top used come from the placed
partition and are estimates.
