Flat timing closed: scan chain ends, corner views and top hold repair
======================================================================

The release run r21 signed both levels off, but the project's own flat timing check failed on its
layout: setup -0.269 ns at the slow corner in ``func`` on the four paths from each partition's last
scan flop to the top's ``scan_out`` ports, and hold -0.005 ns at the fast corner from
``scan_in[3]``. Three layout changes mend the causes; the RTL is that of r21.

- Scan chain ends (commit 70a100e). The partition's serpentine ended chain 1 on
  ``g_fxh[1].u_fxh.we_q``, about 1.65 mm from the ``scan_out[1]`` pin, a flop that also drives an
  SRAM write enable. The stitcher now takes, for each chain, the flop with a reset and outside the
  reset synchronizer that is nearest to the chain's ``scan_out`` pin out of the serpentine and puts
  it last. On this layout the chains end on ``spk_valid`` at (6.72, 241.92) um and
  ``spk_data0[3]`` at (4.80, 238.14) um, port registers about 0.22 mm from the pins.
- Timing views from each corner's extraction (commit f225001). The slow and fast timing views of
  both levels read the typical extraction, so the top's sign-off timed the partitions with wire
  delays about 12% low at slow and 12% high at fast. Each corner's view now reads the SPEF
  extracted with that corner's rules, as the hand-off and flat timing do.
- Top hold repair (commit 1c46c83). Flat timing counts the scan inputs' arrival from the mean
  clock arrival over every register, the partitions' own included, and the top's layout now
  repairs their hold against a minimum input delay 0.1 ns below the mode constraints'. The first
  layout with the two changes above left 0.036 ns of flat setup slack at slow on the PHY's
  register pins, behind delay cells that hold repair had put there; hold repair at the top now
  keeps 0.2 ns of setup slack where it can, and the same path has +0.148 ns.

With each change the flow was run to GDS and flat timing was made on the flow's own corner
extraction before the run below. ``runs/signoff.csv`` was renewed with ``--record`` on ``--only``
runs of the figure checks at each level (e3853e2). The top's power row was written as the whole run
counts it: 29.10 mW for the top's own cells and the PHY's Liberty figure, and four times the
partition's 12.40 mW, 78.69 mW.

Release run
-----------

``make signoff`` ran from a clean checkout of commit e3853e2, with ``build/`` empty and a 64 GB swap
file on a machine of 47 GB and 15 cores, at ``SIGNOFF_CORES=6``, from 07:11 to 10:32. The clean
build took 88 s and gave the same GDS files as a build in a working tree (MD5 ``49f55e44...`` for
the partition, ``fb035d04...`` for the top).

Partition
~~~~~~~~~

::

    PASS  slack        39 of 39 items passed, 171 s
    PASS  bench        15 of 15 items passed, 357 s
    PASS  power        3 of 3 items passed, 1335 s
    PASS  gatesim      24 of 24 items passed, 1342 s
    PASS  coverage     3 of 3 items passed, 1346 s
    PASS  routing      6 of 6 items passed, 1350 s
    PASS  lvs          11 of 11 items passed, 1468 s
    PASS  drc          3 of 3 items passed, 1493 s
    PASS  ir           2 of 2 items passed, 1496 s
    PASS  mutants      2 of 2 items passed, 1633 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS rnc_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults

It took 27.3 minutes (1,639 s). Setup +0.535 ns (slow), hold +0.073 ns (fast), 12.40 mW, IR drop
0.076% on VDD and 0.068% on VSS. The survivors are those of r21: 4 (the skid-buffer term, review
row 15), 26 (an operation code bit that every program holds at one value) and 30 (a BIST address
bit); control 16 of 20. Global routing ends 1,917 tracks over the flow's reduced layer capacity on
1,405 edges, each with free tracks (r21: 3,914 on 2,800), and detailed routing is clean.

Top
~~~

::

    PASS  slack        45 of 45 items passed, 1126 s
    PASS  bench        16 of 16 items passed, 1142 s
    PASS  clocks       16 of 16 items passed, 1146 s
    PASS  gatesim      24 of 24 items passed, 4730 s
    PASS  power        4 of 4 items passed, 8903 s
    PASS  coverage     3 of 3 items passed, 8906 s
    PASS  routing      6 of 6 items passed, 8909 s
    PASS  lvs          11 of 11 items passed, 9012 s
    PASS  ir           2 of 2 items passed, 9029 s
    PASS  drc          3 of 3 items passed, 9092 s
    PASS  mutants      2 of 2 items passed, 9294 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS rnc_top: 31 passed; not applicable: frozen, rebuilt, faults

It took 2 hours 35 minutes (9,298 s), with up to 10 GB of swap in use during the comparison of the
GDS with the database. Setup +0.165 ns at slow (``u_phy_io.phy_reg_we`` to the PHY's ``reg_we``),
hold +0.072 ns at fast (the history SRAM's data input), both with the partitions' views from each
corner's extraction. The power is 78.69 mW, as recorded beforehand. IR drop 0.037% on VDD and
0.039% on VSS. LVS compared 158,213 instances, 17,848 nets and 114 ports. The survivors are those
of r21 (1, 3, 4 and 27), and control 17 of 20 with survivor 101 again (no service between FX
beats, caught only by the partition's pin bench).

Own checks and hand-off
~~~~~~~~~~~~~~~~~~~~~~~

``scripts/signoff_steps.sh`` ended with ``signoff: 14 passed, 0 failed``, 3 hours 21 minutes in
all:

=========================================  =======  ===========================================
Step                                       Time     Result
=========================================  =======  ===========================================
Clean build of both levels to GDS          88 s     as in the working tree (MD5 above)
Partition sign-off                         1639 s   SIGNOFF PASS
Top sign-off                               9298 s   SIGNOFF PASS
Utilization and floorplan                  1 s      62.1% of the synthesized cells, pass
Channels, PHY keep-out, PHY IR drop        3 s      20.16 um; none of 158,212 components; 0.036%, 0.039%
Strict antennas in the top GDS             698 s    31 rules judged, 0 violations
Flat timing                                17 s     pass: setup +0.148 ns (slow), hold +0.056 ns (fast)
Port registers                             0 s      skew 169 to 206 ps (slow), 120 to 134 ps (fast)
Scan shift                                 7 s      9 chains, longest 3,857 flops
Four-state reset                           1 s      53 control outputs known
Bad cases of the own checks                26 s     each check fails as expected
Hand-off views                             11 s     82 files, manifest of e3853e2
=========================================  =======  ===========================================

Flat timing passes in both modes at both corners::

    PASS: flat timing of func:slow,func:fast,shift:slow,shift:fast at zero or better slack

The worst setup path at slow runs from ``u_phy_io.phy_reg_we`` to the PHY (+0.148 ns). The
partitions' boundaries have +0.860 to +1.293 ns of setup at slow in ``func``, the ``scan_out``
paths among them, and the worst hold at fast is +0.056 ns, at the history SRAM's data input.

Before and after
----------------

=============================  ==============  ==============  ==============  ==============
Figure                         Partition r21   Partition r22   Top r21         Top r22
=============================  ==============  ==============  ==============  ==============
Verdict                        PASS, 30        PASS, 30        PASS, 31        PASS, 31
Setup, sign-off (ns)           +0.414          +0.535          +0.227          +0.165
Hold, sign-off (ns)            +0.062          +0.073          +0.075          +0.072
Power (mW)                     12.61           12.40           80.24           78.69
IR drop, VDD and VSS (%)       0.073, 0.072    0.076, 0.068    0.053, 0.042    0.037, 0.039
Mutants (bar 26 of 30)         27              27              26              26
Control mutants (bar 14)       16              16              17              17
Lines, branches (%)            98.66, 98.18    98.66, 98.18    98.62, 98.10    98.62, 98.10
RTL simulation, 12 runs (s)    19.1            18.6            27.3            18.1
Synthesized cells              28,262          28,262          14,004          14,043
Longest scan chain             3,375           3,375           3,878           3,857
=============================  ==============  ==============  ==============  ==============

The top's synthesized cells changed with no RTL change, since its synthesis reads the partition's
slow view, which now comes from the slow extraction.

=========================================  =====================  =====================
Flat timing (own check)                    r21                    r22
=========================================  =====================  =====================
Setup, slow, ``func``                      -0.269 ns              +0.148 ns
Hold, fast, both modes                     -0.005 ns              +0.056 ns
PHY interface, setup slow and hold fast    +0.206 ns, +0.069 ns   +0.148 ns, +0.151 ns
Port registers, skew slow and fast         378 ps, 166 ps         206 ps, 134 ps
=========================================  =====================  =====================

Not run, or left out
--------------------

- The kit's extra DRC rules and the density check, at both levels, and DRC and LVS inside the
  kit's SRAMs and the PHY, which are black boxes.
- ``--release``: the partition's own bench alone catches 24 of 30 (80.0%, the command's note).
- Gate simulation of the partition's pin bench, whose tests run at RTL only.
- The race of the core reset's fall itself, which zero-delay simulation cannot show, and the
  specification's minimum ``core_rst_n`` width of four ``apb_clk`` cycles.
- A BIST start while a coefficient access served in a gap is in flight (``seq.sv`` line 245 stays
  uncovered), and a beat that moves in the cycle of the BIST strobe, which the sample flush drops.
- No ECO script or metal patch exists for this layout or the earlier ones, so none is kept.
