First full pass of both levels
==============================

The flow was taken past placement for the first time: scan chains stitched by location after
global placement, the clock tree with repair at the slow and fast corners, global routing with
antenna diodes and fillers, detailed routing and the final views (commits 274d60c and bffa1cd,
RTL of 850c381 with the partition's outline of r06). Both levels routed without a router DRC
marker and without an open. The partition then went through a whole sign-off run.

Partition
---------

Detailed routing took 95 s on 8 threads. On the flow's own extraction the partition missed setup
by 0.894 ns, against -0.06 ns on global routes. The route stage's repair on the extracted
parasitics then ran two rounds:

=============  ===========  =========  ==========  =========================
Step           Setup (ns)   TNS (ns)   Hold (ns)   Pins at or over a limit
=============  ===========  =========  ==========  =========================
Routed         -0.894       -4.415     0.070       3
Round 1        -0.173       -1.164     0.080       1
Round 2        +0.177       0.000      0.079       0
=============  ===========  =========  ==========  =========================

Repair on the extracted parasitics (the route stage's second step since bffa1cd) closed it at
+0.177 ns. The sign-off, which times the slow corner with 12% more wire capacitance than that
extraction, still found the same path short::

    FAIL  slack        38 of 39 items passed
          fail setup/func/slow_1p08V_125C: -0.215 ns (at least 0), g_lane[0].at_upd$_DFF_PP0_/Q to
          g_lane[0].u_lane.b0[13]$_DFF_P_/D; 13 of 14362 endpoints miss, by 1.204 ns in all
    FAIL  electrical   17 of 19 items passed
          fail capacitance/func/slow_1p08V_125C: 2 pins over; worst _24666_/Y 302.3 fF (at most 300),
          u_coef_port.pending_wdata[12]$_DFF_P_/Q 302.2 fF (at most 300)

The failing path starts at the lane's registered window state, looks up the operation code in
the lane's program tables (3.5 ns), and then selects the 32-bit operand through an AND-OR tree
whose last NAND4 drives 101 fF (1.7 ns). Two fixes followed. The lanes now register the 13-bit
operation code itself, looked up one cycle earlier from the same inputs, so the cycle count is
unchanged (commit 23a2ab8; latency 28 cycles and 2,653 cycles a sample in the bench check). The
flow keeps 15% of the capacitance and 10% of the slew limits in hand and aims routed repair at
0.3 ns (cc2185a). On a trial build of that state the routed slack before repair was -0.106 ns
where it had been -0.894 ns.

Every gate simulation of the partition failed with one protocol fault at the PHY's pins, from
the random starts only::

    FAIL  gatesim      0 of 22 items passed
          fail synth/test=irq: fails from seed2, seed3: BENCH FAIL: 1 protocol faults at the PHY pins

A rebuild of the sign-off's gate-level bench with a tracing copy of the PHY model showed the
fault at the first clock edge, with the reset low from time 0 and a random ``reg_req`` on the
top's flop, which its asynchronous clear only reaches at that edge. The model now judges the
pins once a reset has acted (6d289a8), and the traced run then passed.

The other checks of the run passed: lock, design, size, placement, structure, antenna, grid,
crossings, equivalence, bench, parasitics, corners, coverage, macros, exceptions, constrained,
clocks and sdc. The results of mutants, power, static IR drop, DRC and LVS are in the record of
the next run.

Simulations on the routed netlists
----------------------------------

The scan shift simulation passed on both levels (partition chains of 3,356 flops, top chains of
3,675 to 3,869 flops and the APB chain of 92). The four-state reset simulation found
``scan_out[1,3,5,7]``, ``scan_out[8]`` and the PHY's ``reg_we`` unknown after reset. The chains
ended on flops without a reset, and ``reg_we`` was held with the address and data. Stitching now
ends each chain on a flop with a reset (a423d49 and cc2185a), and ``reg_we`` is reset with
``reg_req`` (075204b). On the trial build the reset simulation passed with 53 control outputs
known.

Top
---

The top routed with the partitions' views from their final database. On its own extraction it
met setup by +0.27 ns at the slow corner and hold by +0.07 ns at the fast corner in the
functional mode. Its tree placed the partitions' clock pins at 0.94 ns and the top's registers
up to 2.94 ns, since it counts the insertion delay of each partition's view.
