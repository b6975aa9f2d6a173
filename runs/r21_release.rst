Mended RTL: layout and sign-off again
=====================================

Three faults of the frozen RTL (23a2ab8) were mended, and both levels were laid out and signed off
again. Each fault was found by a test at the pins, and each test is now in the bench.

- A coefficient request was served only while the sequencer was in ``ST_IDLE``. A request made in
  the wait for ERR or in a gap between beats waited until the sample ended, and at the top an APB
  access to COEF then held the bus for as long as a frame's microphones were missing. The request
  is now served in any cycle with no beat in process or waiting, also between two windows of FX
  or UPD. A tap write in a gap of the update stream to a tap already read (index-1) or already
  updated (index-2) sets a keep bit for its half, and that tap's write-back leaves the half alone,
  so the write lands after the update and is never overwritten (``seq.sv``, ``taps_wmask``).
- ``core_up``, which ``apb_regs`` and ``cdc`` use as data, came from a reset synchronizer whose
  asynchronous clear followed ``core_rst_n`` at once. A fall close to an access edge could split
  the two blocks, and the core side then performed a write that had ended with ``apb_pslverr``.
  The APB side now takes the core reset's level through a two-flop synchronizer
  (``u_sync_core_down``) whose output alone feeds both.
- ``bist_busy`` rose from the ``bist_start`` pin and its register, while ``bc_ready`` and
  ``sts_busy`` followed the sequencer's pending flag a cycle later. A beat shown after the strobe
  moved and was dropped. Ready now falls, and busy rises, with the strobe and its register too.

The first layout of the mended RTL (3e6c844) was left when the partition's mutant check failed
with no mutant on: the keep bits were written through part-selects with a variable base, which the
mutant check's reading turned into part-selects starting at a negative index, and the compiled
simulator then lost the written taps. Commit c0979e7 writes them through shifts. The release run
was started again on the new layout.

The crossing entry that named ``u_core_rst_sync.stage2`` as a reset released into the APB domain
also waived the data path of the fault. It is now a synchroniser entry, which the crossing check
judges for structure::

    func  u_core_rst_sync.stage2  core_clk  u_sync_core_down.meta  apb_clk  synchroniser/u_core_rst_sync.stage2

The layout moves some recorded figures by more than 2%, so ``runs/signoff.csv`` was renewed with
``--record`` on ``--only`` runs of the figure checks at each level before the release run
(50fac89). The top's power row was written as the whole run counts it: an ``--only`` run at the top
gives 29.81 mW for the top's own cells and the PHY's Liberty figure, and the whole run adds four
times the partition's 12.61 mW.

Release run
-----------

``make signoff`` ran from a clean checkout of commit 50fac89, with ``build/`` empty and a 64 GB swap
file on a machine of 47 GB and 15 cores, at ``SIGNOFF_CORES=6``. The clean build took 181 s and gave
the same GDS files as a build in a working tree (MD5 ``a51aa0ea...`` for the partition,
``3323970d...`` for the top).

Partition
~~~~~~~~~

::

    PASS  crossings    3 of 3 items passed, 94 s
    PASS  bench        15 of 15 items passed, 209 s
    PASS  slack        39 of 39 items passed, 678 s
    PASS  gatesim      24 of 24 items passed, 1300 s
    PASS  power        3 of 3 items passed, 1326 s
    PASS  coverage     3 of 3 items passed, 1332 s
    PASS  drc          3 of 3 items passed, 1489 s
    PASS  lvs          11 of 11 items passed, 1493 s
    PASS  ir           2 of 2 items passed, 1496 s
    PASS  mutants      2 of 2 items passed, 1647 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS rnc_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults

It took 27.5 minutes (1,652 s). The survivors are those of r20 under new numbers: 4 (the
skid-buffer term, review row 15), 26 (an operation code bit that every program holds at one value)
and 30 (a BIST address bit). The partition's power rose by 4.0% (12.12 to 12.61 mW) with the same
activity: the previous bench on this layout gives the same 12.607 mW, and the first layout of the
mended RTL gave 12.20 mW, so the change comes with the placement and the clock tree (clock power
4.35 mW of it).

Top
~~~

::

    PASS  crossings    8 of 8 items passed, 18 s
    PASS  slack        45 of 45 items passed, 1258 s
    PASS  bench        16 of 16 items passed, 1308 s
    PASS  coverage     3 of 3 items passed, 2479 s
    PASS  gatesim      24 of 24 items passed, 5284 s
    PASS  power        4 of 4 items passed, 9950 s
    PASS  routing      6 of 6 items passed, 9963 s
    PASS  lvs          11 of 11 items passed, 10144 s
    PASS  ir           2 of 2 items passed, 10146 s
    PASS  drc          3 of 3 items passed, 10235 s
    PASS  mutants      2 of 2 items passed, 10456 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS rnc_top: 31 passed; not applicable: frozen, rebuilt, faults

It took 2 hours 54 minutes (10,460 s), most of it again in the comparison of the GDS with the
database. Sampled by hand during that step, the command held 38.6 GB resident and the machine
had 10 GB of swap in use. The power is 80.24 mW, as recorded
beforehand (29.81 mW for the top's cells and the PHY's Liberty figure, and four partitions at
12.61 mW). LVS compared 157,049 instances, 17,636 nets and 114 ports. The survivors are those of
r20 (1, 3, 4 and 27). Of the control mutants 17 of 20 are caught (r20: 18). The new survivor 101
never serves a request between FX beats: the top's broadcast sends the FX beats back to back, so
only the partition's pin bench, which pauses the FX stream, catches it there.

Own checks and hand-off
~~~~~~~~~~~~~~~~~~~~~~~

``scripts/signoff_steps.sh`` ended with ``signoff: 13 passed, 1 failed``, 3 hours 41 minutes in
all (02:48 to 06:29):

=========================================  =======  ===========================================
Step                                       Time     Result
=========================================  =======  ===========================================
Clean build of both levels to GDS          181 s    as in the working tree (MD5 above)
Partition sign-off                         1652 s   SIGNOFF PASS
Top sign-off                               10460 s  SIGNOFF PASS
Utilization and floorplan                  1 s      62.1% of the synthesized cells, pass
Channels, PHY keep-out, PHY IR drop        3 s      20.16 um; none of 157,048 components; 0.036%, 0.039%
Strict antennas in the top GDS             877 s    31 rules judged, 0 violations
Flat timing                                20 s     FAIL: setup -0.269 ns (slow), hold -0.005 ns (fast)
Port registers                             0 s      skew 367 to 378 ps (slow), 166 ps (fast)
Scan shift                                 7 s      9 chains, longest 3,878 flops
Four-state reset                           1 s      53 control outputs known
Bad cases of the own checks                30 s     each check fails as expected
Hand-off views                             18 s     82 files, manifest of 50fac89
=========================================  =======  ===========================================

Flat timing fails::

    FAIL: func slow core_clk setup WNS -0.269 ns, TNS -0.995 ns
    FAIL: func slow u_part0 boundary setup WNS -0.269 ns, TNS -0.269 ns
    FAIL: func slow u_part1 boundary setup WNS -0.211 ns, TNS -0.211 ns
    FAIL: func slow u_part2 boundary setup WNS -0.257 ns, TNS -0.257 ns
    FAIL: func slow u_part3 boundary setup WNS -0.259 ns, TNS -0.259 ns
    FAIL: func fast core_clk hold WNS -0.005 ns, TNS -0.005 ns
    FAIL: shift fast core_clk hold WNS -0.005 ns, TNS -0.005 ns

The four setup misses run from each partition's last scan flop, ``g_fxh[1].u_fxh.we_q`` (a
``sg13g2_sdfrbpq_1`` whose Q drives 0.193 pF with a 1.21 ns slew at the slow corner), placed at
(756.96, 914.76) um, about 1.65 mm of Manhattan distance from the partition's ``scan_out[1]`` pin at
(0.36, 19.74) um, where the stitch by location ended the chain. The path continues through the
partition's ``scan_out`` pin and the top's output buffers to the top's ``scan_out[1]``, ``[3]``,
``[5]`` and ``[7]``, whose ``func`` budget is 4.0 ns. The top's sign-off times them through the
partition's slow view, which is written with the typical extraction, and finds them met (top setup
+0.227 ns). With the slow corner's parasitics the path inside the partition is about 0.5 ns longer.
The hold miss runs from ``scan_in[3]`` to the scan input of ``u_cfg_regs.slot_ref[2]`` at the fast
corner, against the flat run's clock reference, in both modes. Every other flat path closes, the
PHY interface with +0.206 ns setup at slow and +0.069 ns hold at fast. In r20 the same check passed
with +0.123 ns and +0.060 ns. Mending either needs a layout change and another whole run, which
did not fit after this one, so both stay open.

Before and after
----------------

=============================  ==============  ==============  ==============  ==============
Figure                         Partition r20   Partition r21   Top r20         Top r21
=============================  ==============  ==============  ==============  ==============
Verdict                        PASS, 30        PASS, 30        PASS, 31        PASS, 31
Setup, sign-off (ns)           +0.510          +0.414          +0.203          +0.227
Hold, sign-off (ns)            +0.073          +0.062          +0.080          +0.075
Power (mW)                     12.12           12.61           78.17           80.24
IR drop, VDD and VSS (%)       0.067, 0.091    0.073, 0.072    0.068, 0.040    0.053, 0.042
Mutants (bar 26 of 30)         27              27              26              26
Control mutants (bar 14)       16              16              18              17
Lines, branches (%)            98.63, 98.12    98.66, 98.18    98.88, 98.42    98.62, 98.10
RTL simulation, 12 runs (s)    21.6            19.1            17.9            27.3
Synthesized cells              28,121          28,262          14,013          14,004
Longest scan chain             3,366           3,375           3,841           3,878
=============================  ==============  ==============  ==============  ==============

=========================================  =====================  =====================
Flat timing (own check)                    r20                    r21
=========================================  =====================  =====================
Setup, slow, ``func``                      +0.123 ns              -0.269 ns
Hold, fast, both modes                     +0.060 ns              -0.005 ns
PHY interface, setup slow and hold fast    +0.184 ns, +0.150 ns   +0.206 ns, +0.069 ns
Port registers, skew slow and fast         257 ps, 83 ps          378 ps, 166 ps
=========================================  =====================  =====================

Not run, or left out
--------------------

- The kit's extra DRC rules and the density check, at both levels, and DRC and LVS inside the
  kit's SRAMs and the PHY, which are black boxes.
- ``--release``: the partition's own bench alone catches 24 of 30 (80.0%, the command's note).
- Gate simulation of the partition's pin bench, whose new tests run at RTL only.
- The race of the core reset's fall itself, which zero-delay simulation cannot show: the bench
  holds the synchronizer's latency (the third or fourth ``apb_clk`` edge) and the outcome. The
  specification's minimum ``core_rst_n`` width of four ``apb_clk`` cycles is not tested.
- A BIST start while a coefficient access served in a gap is in flight, which the top never makes
  (``seq.sv`` line 245 stays uncovered), and a beat that moves in the cycle of the BIST strobe,
  which the sample flush drops.
- No ECO script or metal patch existed for the earlier layout, so none is kept.
