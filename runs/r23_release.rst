Release run after the irq run's core-reset section
===================================================

Commit 2860a52 adds a section to the bench's ``irq`` run: all four interrupt sources are raised
while masked, a core reset follows, and ``IRQ_PENDING`` must then read 0 and ``irq`` stay low with
every source enabled. Before it, no run had a pending bit set when a core reset came, so a flop
bank that kept its pending bits through the core reset (``rtl/top/irq_regs.sv`` line 21,
``pending <= 4'h0;`` removed) passed every run. With the section, the ``irq`` run fails on that
fault at the ports: the read of ``IRQ_PENDING`` (0x000c) gives 0xf against 0 expected, and ``irq``
is high with no enabled source pending. This was seen with the bench built as the sign-off builds
it (Verilator 5.046, ``+test=irq``, the faulty file in place of ``irq_regs.sv``; the bench of
4a58374 passes on it) and in the four-state simulator. The RTL, the constraints and the layout
scripts are those of r22.

Release run
-----------

``make signoff`` ran from a clean checkout of commit 2860a52, with ``build/`` empty and a 64 GB swap
file on a machine of 47 GB and 15 cores, at ``SIGNOFF_CORES=6``, from 15:09 to 18:35 (3 hours 26
minutes). For its first 15 minutes, CI's rehearsal and a ``make function`` run shared the machine.
The clean build took 143 s and gave the GDS files of r22 byte for byte (MD5 ``49f55e44...`` for
the partition, ``fb035d04...`` for the top), so every layout figure of r22 stands for this commit.

::

    SIGNOFF PASS rnc_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS rnc_top: 31 passed; not applicable: frozen, rebuilt, faults
    signoff: 14 passed, 0 failed

=============================  ==============  ==============  ==============  ==============
Figure                         Partition r22   Partition r23   Top r22         Top r23
=============================  ==============  ==============  ==============  ==============
Verdict                        PASS, 30        PASS, 30        PASS, 31        PASS, 31
Setup, sign-off (ns)           +0.535          +0.535          +0.165          +0.165
Hold, sign-off (ns)            +0.073          +0.073          +0.072          +0.072
Power (mW)                     12.40           12.40           78.69           78.69
IR drop, VDD and VSS (%)       0.076, 0.068    0.076, 0.068    0.037, 0.039    0.037, 0.039
Mutants (bar 26 of 30)         27              27              26              26
Control mutants (bar 14)       16              16              17              17
Lines, branches (%)            98.66, 98.18    98.66, 98.18    98.62, 98.10    98.62, 98.10
RTL simulation, 12 runs (s)    18.6            20.5            18.1            23.5
Sign-off run (s)               1,639           2,196           9,298           10,101
=============================  ==============  ==============  ==============  ==============

The mutants drawn are those of r22, with the same survivors: partition 4, 26 and 30, top 1, 3, 4
and 27, and control survivor 101 at the top. The fault of ``irq_regs.sv`` line 21 is not in the
default draw. The longer times come from the longer ``irq`` run, which gate simulation repeats
on two netlists from four starts, and from the shared machine at the start.

The own checks give the figures of r22: flat timing setup +0.148 ns (slow, ``func``) and hold
+0.056 ns (fast), the PHY interface +0.148 ns and +0.151 ns with 106 pins timed, port-register
skew 206 ps at slow and 134 ps at fast, channels 20.16 um, none of 158,212 components in the PHY's
halo, PHY IR drop 0.036% and 0.039%, 31 antenna rules with no violation, 9 chains up to 3,857
flops, and 53 control outputs known after reset. LVS compared 158,213 instances, 17,848 nets and
114 ports; DRC ran 590 rules with no marker. The hand-off manifest names commit 2860a52 (82 files).

Not run, or left out
--------------------

Those of r22, unchanged: the kit's extra DRC rules and density, DRC and LVS inside the SRAMs and
the PHY, ``--release``, gate simulation of the partition's pin bench, the race of the core
reset's fall and its minimum width, and ``seq.sv`` line 245. No ECO script exists for this
layout.
