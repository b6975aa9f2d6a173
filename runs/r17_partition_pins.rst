A bench of the partition's pins
===============================

The top-level bench sees the partitions only through the top's pins, so a fault that changes a
partition pin around a reset went unseen, and the partition's mutant bar stayed at 24 of 30. We
first bound a checker to the four partition instances from ``rnc_tb``. The sign-off's design
check refuses that (``fail bench/inside: 1 places where the bench reaches inside the design:
tb/rnc_tb.sv:67 bind rnc_partition``), and the top's mutant runs simulate a flattened netlist in
which the partition pins have no names. The checks therefore went into a bench of their own,
``tb/partition_tb.sv``, in which the partition is the design and the bench plays the top. The
partition's sign-off runs it beside the top-level bench as an extra bench with two seeds
(``signoff/rnc_partition.toml``). The interface specification now states what it checks: the
reset values of the top's outputs into a partition, the edges of the release and the init, and
the BIST status rules.

The checker (``tb/partition_boundary.sv``) holds, at every edge and 1 ps after ``core_rst_n``
falls, every partition output and every input from the top at its reset value while the reset is
low; ``sts_busy`` and ``bc_ready`` at 0 through edge 2 of the release, ``sts_busy`` at 1 from
edge 3 and both changing at edge 515; one ``coef_ack`` for each ``coef_req`` with ``bc_ready`` low
in its cycle and the six before it; a stalled beat's valid, kind and data held; and ``bist_busy``
and ``bist_fail`` in reset, during BIST and after it. The top-level bench now asserts its
mid-traffic core reset 0.3 of a period after an edge, resets the engine during the partitions'
own init after their March, and resets each partition in each of eight core cycles around the
request of an idle coefficient write, after which the word must read 0.

Runs
----

Sign-off 1.6d, ``--only lock,design,bench,mutants,coverage`` at commit d52bb0d (tree as
committed), both levels at once at ``-j 7`` on 15 cores.

===========================  ================  ================  ============  ============
Figure                       Partition before  Partition after   Top before    Top after
===========================  ================  ================  ============  ============
Mutants caught (bar 26)      24 of 30          27 of 30          25 of 30      25 of 30
Control mutants (bar 14)     15 of 20          16 of 20          18 of 20      18 of 20
Lines covered                98.63%            98.63%            98.88%        98.88%
Branches covered             98.12%            98.12%            98.42%        98.42%
Latency, cycles a sample     28, 2,653         28, 2,653         28, 2,653     28, 2,653
RTL simulation, 12 runs      25.4 s (r14)      33.0 s            20.5 s (r15)  28.6 s
===========================  ================  ================  ============  ============

"Before" is r15 for the mutants and coverage. The partition's mutant check passes::

    PASS  mutants      2 of 2 items passed, 296 s
          note: all: 80.0% by the design's own bench alone, which is what binds at a release

An extra bench counts for the mutant and coverage checks, but not in a ``--release`` run, where
the partition would be held to its own bench's 24 of 30. ``make signoff`` does not use
``--release``.

The new catches, each in run ``partition_tb.seed=1``:

- mutant 0 (the coefficient issue ignores ``bc_ready``): "bc_ready high within 6 cycles before
  coef_ack";
- mutant 3 (``init_after_bist`` without reset): "bist_busy high after a core reset without a BIST
  start";
- mutant 12 (the reset synchronizer's first stage without reset): "sts_busy 1 bc_ready 0 after
  edge 2 of the release, expected both 0";
- control mutant 110 (the synchronizer's bypass stuck on) now fails "after edge 1 of the release".

Survivors
---------

Partition:

- 4, the skid buffer's ``count == 2`` term inverted. No input reaches a state in which it changes
  an output (review row 15). This rests on reading the RTL. A formal proof was begun and not
  finished.
- 25, bit 0 of a lane's update operation code stuck at 0. Every lane program holds it at 0, by
  reading the program functions.
- 29, one BIST address bit inverted for every BIST access, writes and reads alike. The March then
  visits the cells in another order and finds the same faults, and the init rewrites every word.
  By reading.

Top (the row ``rnc_top:mutants`` in ``signoff/pending``):

- 4, port 2's coefficient request register without reset, and 27, partition 0's second reset
  stage without reset. The sign-off's "never reset" register keeps loading its input while in
  reset, so each differs from the design only between a reset's assertion and the next edge, and
  only at partition pins. The partition bench fails on the same fault made there ("outputs not at
  their reset values just after core_rst_n falls").
- 1, 3 and 10, as in r15, by reading: accumulator entry 4 written outside its enable only in
  update product cycles and overwritten by the next filtered-x sum, a read during reset that
  nothing captures, and a BIST address changed after the last March element.

The reset sweep around a coefficient request was seen to fail on an RTL copy in which port 2's
request register keeps its value through reset ("coefficient read of partition 2 address 30e: got
c0de000e, expected 00000000"), and passes on the design. It does not catch mutant 4, whose
register follows its input in reset.

Bench time
----------

The twelve runs took 33.0 s (partition run) and 28.6 s (top run) of RTL simulation with both
sign-off runs going at once, against 25.4 s in r14 and 20.5 s in r15's whole run. The workload
run still sends six frames. Three frames cut the partition's runs to 18.6 s in a trial, but the
workload's activity gives the power figure that the record check holds to 2%, and renewing it
needs a power run of the top. The bench time was therefore not shortened, and the new runs made it
longer. Not run here: gate simulation of the partition bench, which the next whole run makes.
