Top sign-off to the end, and the partition's second whole run
============================================================

The layout is that of r10 (commit dda8a77, the frozen RTL), whose build ``make route`` found up
to date. The top's second whole run (sign-off 1.6d) started at commit 647b0de and was stopped
after 3 hours and 10 minutes, with its mutant check about a fifth of the way through. That
check wrote each mutant's proof in the command's own process, one at a time, while the same
check alone finishes in 15 minutes. The checks that the whole run had not reached were then run
each with ``--only`` in a folder of its own, on the same layout.

Top, whole run
--------------

Passed before the stop: lock, size, design, structure, antennas, placement, grid, equiv, rtl
(6 items), electrical, slack (45 items), corners, bench, crossings, constraints, clocks,
exceptions, sdc, coverage, macros (15 items), gate simulation (22 items), power and routing::

    PASS  equiv        6 of 6 items passed, 2808 s
    PASS  slack        45 of 45 items passed, 2816 s
    PASS  rtl          6 of 6 items passed, 6156 s
    PASS  macros       15 of 15 items passed, 6181 s
    PASS  gatesim      22 of 22 items passed, 6199 s
    PASS  routing      6 of 6 items passed, 7207 s

The extraction item stays open on its 'tool:' row. It was tried again with 1.6d: the line pins
still count as unrouted, and a short Metal2 wire inside the shared pin shapes of ``line_p`` and
``line_n`` still stops the extraction::

    OPEN  parasitics   0 of 1 items passed, 8 s
          error run: openroad exited with 1: [ERROR ODB-0420] tmg_conn::detachTilePins: tilepin inside iterm.

The bench was edited 11 minutes into the run (commit 1b72350), after the bench check had built it
and before gate simulation of the final netlist, coverage and mutants did. The function checks
were therefore run again at 1b72350.

Top, checks run on their own
----------------------------

.. list-table::
   :header-rows: 1

   * - Checks
     - Commit
     - Result
   * - power, ir
     - 647b0de
     - pass: 78.17 mW on the workload at the typical corner (70.09 mW of it in macros, each
       partition with the 12.12 mW of its own run), static drop 0.068% on VDD and 0.040% on VSS
       (limit 1.5%), fed over the 117 and 114 TopMetal2 pin shapes
   * - bench, coverage, gatesim, mutants
     - 1b72350
     - bench (15 items), coverage (98.74% of lines, 98.24% of branches) and gate simulation
       (22 items) pass; mutants 25 of 30 (bar 26), control 18 of 20
   * - placement, slack, clocks, routing, size, with ``--record``
     - 1b72350
     - pass: setup +0.203 ns (func, slow, ``u_phy_io.phy_reg_wdata[0]`` to the PHY), hold
       +0.080 ns (func, fast, into the history SRAM's data pins); port registers within 44 ps of
       their mean arrival
   * - the same with bench, constrained, exceptions and power, with ``--record``
     - 88b315f
     - pass, with the same figures; 15 figures written to ``runs/signoff.csv``, so that a whole
       run finds every figure that it records
   * - drc, lvs
     - 647b0de
     - not finished: after the GDS and database comparisons (52 minutes), the DRC had run in the
       command's own process for more than 2 hours when this record was written, and LVS waits
       on it
   * - levels
     - 88b315f
     - open: the partition's whole run r11 says FAIL (below)

The PHY's supply pins drop 0.43 mV on VDD and 0.47 mV on VSS (0.036% and 0.039%, limit 2%) in
the voltage files of that power and IR run (``make check-phy-ir``, with ``TOP_IR_DIR`` set to the
``ir`` folder of that run in a scratch build folder).

The five survivors of the top's draw are those of the earlier runs. Each was read against the RTL
and tried with the edited bench, which gives no top pin a change with fault-free SRAMs:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why the bench cannot see it
   * - 1, ``acc_we`` stuck at 1 for entry 4 of lane 1 in partition 3
     - that entry holds only filtered-x sums, and its index comes up only in valid accumulates
   * - 3, ``req_q`` of an fxh SRAM wrapper not reset
     - it can only cause a spurious read after reset, never a write
   * - 4, ``coef_req`` of port 2 not reset
     - the stray request reaches partition 2 while its own reset still holds the input register
   * - 10, bit 6 of the BIST address after the last March element
     - a fault-free SRAM never shows the changed address, and the slowest partition sets the length
   * - 27, ``stage2`` of partition 0's reset synchronizer not reset
     - the partition is reset one edge late while the top is in reset, and its release is unchanged

Strict antenna check
--------------------

The sign-off's antenna check reads the router's database, where a partition is only its
abstract, and the kit's deck gives a gate the credit of any diffusion on its net once all metals
are joined. ``make check-strict-antenna`` runs the kit's deck on the whole top GDS with that
credit taken only from what the layers up to each metal reach. It found no violation in its 31
rules (about 30 minutes on 2 threads), and its two bad cases fail it.

Partition, second whole run
---------------------------

The partition's second whole run, at commit 1b72350 on the same layout, gives the figures of r10
again: setup +0.510 ns, hold +0.073 ns, 12.12 mW, static drop 0.091% (limit 1.5%), DRC clean in
590 rules and LVS clean, with the edited bench, coverage (98.35% of lines, 97.74% of branches) and
gate simulation from every start passing. Its mutant draw catches 23 of 30 as before (control 15
of 20). It ends FAIL on one item of its run record::

    FAIL  record       9 of 10 items passed, 0 s
          fail listed: 7 figures are not in runs/signoff.csv (--record writes them): bench_latency_cycles,
          bench_sample_cycles, excepted_endpoints, exceptions, max_delays_ns and 2 more

The partition's row had been written by ``--record`` on five checks only. The missing figures
were written by ``--record`` on the checks that measure them after the run (placement, slack,
clocks, routing, size, bench, constrained, exceptions and power, at 88b315f, all passing). The top's levels
check reads the partition's verdict, so it stays open on this FAIL; the partition's mutant bar
would leave it open in any case::

    OPEN  levels       0 of 1 items passed, 9 s
          fail rnc_partition: build/signoff/rnc_partition/report.json says FAIL
