Release run of release 1.0
==========================

``make signoff`` ran from a clean checkout of commit 49baf1a, with ``build/`` empty and a 64 GB
swap file on the machine of r14 (47 GB, 15 cores), at ``SIGNOFF_CORES=6``. It rebuilt both
levels from the RTL to GDS, ran the sign-off command (1.6d) on the partition and then on the top,
and then the project's own checks and the hand-off views (``scripts/signoff_steps.sh``). A CI run
on another clean clone of the same commit went on beside it for its first 15 minutes and passed.

The clean build took 143 s. Both GDS files are byte for byte those of r15 (MD5 ``7b458bf4...``
for the partition, ``c88de4ec...`` for the top), so the layout tool's hooks of this commit, the
checksum of synthesis and the comment lines added to the derates file left the layout as it was.

Partition
---------

The partition's sixth whole run is its first to pass::

    PASS  bench        15 of 15 items passed, 178 s
    PASS  slack        39 of 39 items passed, 209 s
    PASS  gatesim      24 of 24 items passed, 1794 s
    PASS  lvs          11 of 11 items passed, 1932 s
    PASS  ir           2 of 2 items passed, 1972 s
    PASS  drc          3 of 3 items passed, 1978 s
    PASS  mutants      2 of 2 items passed, 2141 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS rnc_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults

It took 35.8 minutes. Setup +0.510 ns, hold +0.073 ns, 12.12 mW, static IR drop 0.091%, all as in
r10 to r15. The die of 1,437,963 um2 meets the outline goal of at most 1,438,000 um2.

Top
---

The top's whole run passes 30 checks and ends OPEN on its mutant bar alone. The level below
passes, since the partition's report of the same run says PASS::

    PASS  slack        45 of 45 items passed, 1227 s
    PASS  parasitics   3 of 3 items passed, 1222 s
    PASS  power        4 of 4 items passed, 5135 s
    PASS  gatesim      24 of 24 items passed, 11412 s
    PASS  coverage     3 of 3 items passed, 11420 s
    PASS  lvs          11 of 11 items passed, 11553 s
    PASS  ir           2 of 2 items passed, 11569 s
    PASS  drc          3 of 3 items passed, 11669 s
    OPEN  mutants      1 of 2 items passed, 11875 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF OPEN rnc_top (not signed off): 30 passed; open: mutants; not applicable: frozen, rebuilt, faults

It took 3 hours 18 minutes, most of it in the command's comparison of the GDS with the database,
which reached 44.6 GB resident and 9 GB of swap. Setup +0.203 ns and hold +0.080 ns in all 45
mode and corner items, 0 of 17,446 nets without parasitics, 78.17 mW, static IR drop 0.068% on
VDD and 0.040% on VSS, DRC clean in 590 rules, LVS clean, coverage 98.88% of lines and 98.42% of
branches, all as in r15. The die of 6,987,472 um2 meets the outline goal of at most 6,987,500
um2. The twelve runs took 24.0 s of RTL simulation.

Mutants before and after
------------------------

=====================  ===============  ===============  ==========  ==========
Figure                 Partition r15    Partition r18    Top r15     Top r18
=====================  ===============  ===============  ==========  ==========
Caught (bar 26 of 30)  24               27               25          25
Control (bar 14)       15               16               18          18
Verdict of the level   OPEN             PASS             OPEN        OPEN
=====================  ===============  ===============  ==========  ==========

The partition's three new catches come from its own pin bench (r17). The sign-off counts an
extra bench for the mutant and coverage checks but not in a ``--release`` run, where the
partition's own bench alone catches 24 of 30. ``make signoff`` runs without ``--release``.

Own checks and hand-off
-----------------------

Every step of ``scripts/signoff_steps.sh`` passed (``signoff: 14 passed, 0 failed``), about
4 hours 16 minutes in all:

=========================================  =======  ===========================================
Step                                       Time     Result
=========================================  =======  ===========================================
Clean build of both levels to GDS          143 s    GDS byte for byte as in r15
Partition sign-off                         2147 s   SIGNOFF PASS
Top sign-off                               11880 s  SIGNOFF OPEN, mutants alone
Utilization and floorplan                  2 s      pass
Channels, PHY keep-out, PHY IR drop        4 s      20.16 um; no cell in the halo; 0.036%, 0.039%
Strict antennas in the top GDS             942 s    31 rules judged, 0 violations
Flat timing                                23 s     setup +0.123 ns (slow), hold +0.060 ns (fast)
Port registers                             0 s      skew 244 to 257 ps (slow), 67 to 83 ps (fast)
Scan shift                                 8 s      9 chains, longest 3,841 flops
Four-state reset                           1 s      53 control outputs known
Bad cases of the own checks                41 s     each check fails as expected
Hand-off views                             24 s     82 files, 505 MB, SoC floorplan check passes
=========================================  =======  ===========================================

The manifest gives every file of ``build/handoff/`` the commit 49baf1a. The PHY interface in flat
timing has +0.184 ns of setup at the slow corner with all 106 pins timed.

Not run, or left out
--------------------

- The kit's extra DRC rules and the density check, at both levels (the command leaves them out
  above 10,000 cells), and DRC and LVS inside the kit's SRAMs and the PHY, which are black boxes.
- ``--release``, which would hold the partition to its own bench's mutant figure.
- Gate simulation of the partition's pin bench: the gate simulation check ran the twelve runs of
  the top-level bench on both netlists (24 items), not the extra bench.
