Runs
====

Each row is a run that decided something; its record is the file named in the first
column. WNS and TNS are setup figures at the slow corner (placement: ideal clocks; from r08 on,
the sign-off's or the router's extraction as the row says). Hold is the worst hold slack at the
fast corner, and is not judged before the clock tree. DRC counts are those of the router, and
from r10 on also the sign-off's DRC. ``runs/signoff.csv`` holds the figures of the last
recorded sign-off run of each level, written by the sign-off command's ``--record``.

.. list-table::
   :header-rows: 1

   * - Record
     - Commit
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold
     - Overflow (tracks)
     - DRC
     - Area
   * - r01_first_synthesis
     - before a807e00
     - rnc_partition
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 709,458 um2 cells
   * - r02_lanes
     - a807e00
     - rnc_partition
     - synthesis, LANES 2 to 6
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 412,223 to 657,527 um2 cells
   * - r03_partition_place_lanes5
     - a807e00
     - rnc_partition
     - placement
     - +0.015 (-1.91 global route)
     - 0 (-28.2)
     - n/a
     - 9,610
     - n/a
     - 1.88 mm2
   * - r04_top_place_lanes5
     - a807e00
     - rnc_top
     - placement
     - -0.19
     - -1.21
     - n/a
     - 2 edges
     - n/a
     - 12.90 mm2
   * - r05_place_lanes4
     - b9fd2b3
     - rnc_partition
     - placement
     - -0.843 (-2.853 global route)
     - -0.843 (-74.68)
     - n/a
     - 6,848
     - n/a
     - 1.415 mm2
   * - r05_place_lanes4
     - b9fd2b3
     - rnc_top
     - placement
     - +0.33
     - 0
     - n/a
     - 0
     - n/a
     - 6.897 mm2
   * - r06_place_timing_fix
     - 2ab091a
     - rnc_partition
     - placement
     - +0.669 (+0.670 global route)
     - 0
     - n/a
     - 1,420
     - n/a
     - 1.415 mm2
   * - r06_place_timing_fix
     - b8d793a
     - rnc_top
     - placement
     - +0.20 (+0.65 global route)
     - 0
     - n/a
     - 4
     - n/a
     - 6.897 mm2
   * - r07_mutants
     - 850c381
     - rnc_top
     - bench and mutants, 25 of 30 caught
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - r07_mutants
     - 850c381
     - rnc_partition
     - bench and mutants, 24 of 30 caught
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - r08_first_full_pass
     - bffa1cd
     - rnc_partition
     - full sign-off, stopped before DRC
     - -0.215 (sign-off)
     - -1.204
     - met
     - 0
     - 0
     - 1.415 mm2
   * - r08_first_full_pass
     - bffa1cd
     - rnc_top
     - detailed routing
     - +0.27 (router's extraction)
     - 0
     - +0.07
     - 0
     - 0
     - 6.897 mm2
   * - r09_partition_signoff
     - 25d27f8
     - rnc_partition
     - full sign-off, stopped before DRC
     - met (sign-off)
     - 0
     - met
     - 0
     - 0
     - 1.438 mm2
   * - r10_signoff_both_levels
     - dda8a77
     - rnc_partition
     - full sign-off
     - +0.510 (sign-off)
     - 0
     - +0.073
     - 0
     - 0 (sign-off DRC clean)
     - 1.438 mm2, 707,872 um2 cells
   * - r10_signoff_both_levels
     - be8302e
     - rnc_top
     - full sign-off, 17 checks passed when recorded
     - met, 45 items (sign-off)
     - 0
     - met
     - 0
     - 0 (router); sign-off DRC not finished
     - 6.987 mm2
   * - r11_top_signoff
     - 1b72350
     - rnc_partition
     - full sign-off
     - +0.510 (sign-off)
     - 0
     - +0.073
     - 0
     - 0 (sign-off DRC clean)
     - 1.438 mm2, 707,872 um2 cells
   * - r11_top_signoff
     - 647b0de to 88b315f
     - rnc_top
     - full sign-off stopped after 23 checks, the rest with ``--only``; DRC and LVS not finished
     - +0.203 (sign-off)
     - 0
     - +0.080
     - 0
     - 0 (router); sign-off DRC not finished
     - 6.987 mm2
   * - r12_top_decks
     - c44f1a4
     - rnc_partition
     - full sign-off, OPEN on mutants alone
     - +0.510 (sign-off)
     - 0
     - +0.073
     - 0
     - 0 (sign-off DRC clean)
     - 1.438 mm2, 707,872 um2 cells
   * - r12_top_decks
     - ef6b7c1 to 1c229f5
     - rnc_top
     - LVS with ``--only`` (clean); the sign-off's DRC did not end; the kit's deck by its driver
     - n/a
     - n/a
     - n/a
     - 0
     - not ended (sign-off's DRC killed at 49 GB; the kit's deck lost 5 of 37 tables to memory)
     - 6.987 mm2
   * - r13_kit_drc
     - a93cd6f
     - rnc_top
     - the kit's deck by its driver, stopped unfinished: 32 of 37 tables ended; extraction tried again
     - n/a
     - n/a
     - n/a
     - 0
     - 50,688 metal1_pin_Offgrid, four for each of the kit's SRAM bit-line drivers; 5 tables without result
     - 6.987 mm2
   * - r14_stuck_cell
     - 8c2de49
     - rnc_partition
     - full sign-off, OPEN on mutants alone
     - +0.510 (sign-off)
     - 0
     - +0.073
     - 0
     - 0 (sign-off DRC clean)
     - 1.438 mm2, 707,870 um2 cells
   * - r14_stuck_cell
     - 8c2de49, 630858a
     - rnc_top
     - DRC with ``--only`` (clean, with a swap file); mutants 25 of 30 with the stuck-cell BIST run
     - n/a
     - n/a
     - n/a
     - 0
     - 0 (sign-off DRC clean in 590 rules)
     - 6.987 mm2
   * - r15_top_whole
     - c90f592
     - rnc_top
     - first whole sign-off run to end, OPEN on mutants and levels alone; extraction passes with the line ports drawn wider and wired
     - +0.203 (sign-off)
     - 0
     - +0.080
     - 0
     - 0 (sign-off DRC clean in 590 rules)
     - 6.987 mm2
   * - r15_top_whole
     - c83ca5c
     - rnc_partition
     - fifth whole sign-off run, OPEN on mutants alone (24 of 30)
     - +0.510 (sign-off)
     - 0
     - +0.073
     - 0
     - 0 (sign-off DRC clean)
     - 1.438 mm2, 707,870 um2 cells
   * - r16_partition_area
     - e8da981 (layout of dda8a77)
     - rnc_partition
     - area by stage and kind of cell from the routed build, layout unchanged
     - n/a
     - n/a
     - n/a
     - 2,935 over the reduced layer capacity, 0 over the real tracks (global route)
     - n/a
     - 541,490 um2 cells synthesized, 707,872 um2 routed
   * - r17_partition_pins
     - d52bb0d
     - both
     - bench of the partition's pins; mutants partition 27 of 30 (bar 26), top 25 of 30
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - r18_release
     - 49baf1a
     - rnc_partition
     - release run, ``make signoff`` from a clean checkout; SIGNOFF PASS, 30 checks
     - +0.510 (sign-off)
     - 0
     - +0.073
     - n/a
     - 0 (sign-off DRC clean)
     - 1.438 mm2, 707,872 um2 cells
   * - r18_release
     - 49baf1a
     - rnc_top
     - release run, ``make signoff`` from a clean checkout; SIGNOFF OPEN on mutants alone (25 of 30), 30 checks passed
     - +0.203 (sign-off)
     - 0
     - +0.080
     - n/a
     - 0 (sign-off DRC clean in 590 rules)
     - 6.987 mm2
   * - r19_coupling_fault
     - dec4535
     - both
     - coupling fault in the BIST run; top mutants 26 of 30 (bar 26) in an ``--only`` run
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - r20_release
     - 6224573
     - rnc_partition
     - release run of release 1.1, ``make signoff`` from a clean checkout; SIGNOFF PASS, 30 checks
     - +0.510 (sign-off)
     - 0
     - +0.073
     - n/a
     - 0 (sign-off DRC clean)
     - 1.438 mm2, 707,872 um2 cells
   * - r20_release
     - 6224573
     - rnc_top
     - release run of release 1.1, ``make signoff`` from a clean checkout; SIGNOFF PASS, 31 checks (mutants 26 of 30)
     - +0.203 (sign-off)
     - 0
     - +0.080
     - n/a
     - 0 (sign-off DRC clean in 590 rules)
     - 6.987 mm2
   * - r21_release
     - 50fac89
     - rnc_partition
     - mended RTL, ``make signoff`` from a clean checkout; SIGNOFF PASS, 30 checks
     - +0.414 (sign-off)
     - 0
     - +0.062
     - 3,914 over the reduced capacity (global route)
     - 0 (sign-off DRC clean in 590 rules)
     - 1.438 mm2, 710,321 um2 cells
   * - r21_release
     - 50fac89
     - rnc_top
     - mended RTL, ``make signoff`` from a clean checkout; SIGNOFF PASS, 31 checks (mutants 26 of 30); flat timing fails (-0.269 ns setup, -0.005 ns hold)
     - +0.227 (sign-off)
     - 0
     - +0.075
     - n/a
     - 0 (sign-off DRC clean in 590 rules)
     - 6.987 mm2
   * - r22_release
     - e3853e2
     - rnc_partition
     - scan chains end next to their pins, views from each corner's extraction; ``make signoff`` from a clean checkout; SIGNOFF PASS, 30 checks
     - +0.535 (sign-off)
     - 0
     - +0.073
     - 1,917 over the reduced capacity (global route)
     - 0 (sign-off DRC clean in 590 rules)
     - 1.438 mm2, 707,257 um2 cells
   * - r22_release
     - e3853e2
     - rnc_top
     - ``make signoff`` from a clean checkout; SIGNOFF PASS, 31 checks (mutants 26 of 30); every own check passes, flat timing +0.148 ns setup and +0.056 ns hold
     - +0.165 (sign-off)
     - 0
     - +0.072
     - n/a
     - 0 (sign-off DRC clean in 590 rules)
     - 6.987 mm2
   * - r23_release
     - 2860a52
     - rnc_partition
     - the ``irq`` run's core-reset section (bench only); ``make signoff`` from a clean checkout; GDS as r22; SIGNOFF PASS, 30 checks
     - +0.535 (sign-off)
     - 0
     - +0.073
     - as r22 (same GDS)
     - 0 (sign-off DRC clean in 590 rules)
     - 1.438 mm2, 707,257 um2 cells
   * - r23_release
     - 2860a52
     - rnc_top
     - ``make signoff`` from a clean checkout; GDS as r22; SIGNOFF PASS, 31 checks (mutants 26 of 30); every own check passes, flat timing +0.148 ns setup and +0.056 ns hold
     - +0.165 (sign-off)
     - 0
     - +0.072
     - n/a
     - 0 (sign-off DRC clean in 590 rules)
     - 6.987 mm2
