Top DRC and LVS, and the partition's third whole run
===================================================

The build was made again from the committed files with ``make route`` on a new machine (both
levels to GDS in under 3 minutes; a second build from global routing on gave the same GDS files,
byte for byte). The layout is that of r10 and r11: the partition's whole run below gives the
same setup, hold, power and drop figures to the last digit. Sign-off 1.6d throughout.

Partition, whole runs
---------------------

The first whole run, at commit ef6b7c1, passed every check but mutants and ended FAIL on its run
record only, because the pending row for the record was no longer needed::

    FAIL  record       17 of 18 items passed, 0 s
          fail pending/*: nothing fails under the pending row rnc_partition:record: remove the row

With that row gone (commit c44f1a4), the second whole run ends OPEN on the mutant bar alone, in
33 minutes::

    PASS  slack        39 of 39 items passed, 203 s
    PASS  coverage     3 of 3 items passed, 291 s
    PASS  gatesim      22 of 22 items passed, 1521 s
    PASS  lvs          11 of 11 items passed, 1786 s
    PASS  ir           2 of 2 items passed, 1796 s
    PASS  drc          3 of 3 items passed, 1816 s
    OPEN  mutants      1 of 2 items passed, 1948 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF OPEN rnc_partition (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, goals, faults

Its figures: setup +0.510 ns (func, slow), hold +0.073 ns (func, fast), 12.12 mW, static drop
0.091% on VSS and 0.067% on VDD, DRC clean in 590 rules of the kit's deck (extra rules left out,
as at a release), LVS clean (70,730 instances, 35,126 nets, 251 ports), coverage 98.35% of lines
and 97.74% of branches, mutants 23 of 30 (bar 26) and control 15 of 20.

Top, LVS
--------

``signoff run signoff/rnc_top.toml --only lvs`` at commit c44f1a4, with the partition's passing
run above as the proof of its GDS, passed in 65 minutes::

    PASS  lvs          11 of 11 items passed, 3911 s
          note: black boxes, not checked inside: abus_phy (no transistors drawn)
          note: black boxes, not checked inside: rnc_partition (passed in build/signoff/rnc_partition/report.json)
          note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist (the kit's)

Its items: no database shape missing from the GDS, no cell or macro that differs, no fault at the
edges of the history SRAM and of the partitions, no open, no short, every LEF pin labelled, no
port fault, no device outside the netlist's cells, and ``compared 158014 instances, 17458 nets
and 114 ports``.

Top, DRC
--------

Two runs of ``signoff run signoff/rnc_top.toml --only drc`` gave no result on this machine
(47 GB, no swap):

- the first (commit ef6b7c1, ``-j 6``, beside the partition's whole runs) held the GDS to the
  database in 77 minutes and then started three KLayout runs of the kit's deck side by side on the
  merged GDS. Two of them stopped at once with ``'merged': std::bad_alloc in Region::merged``
  while the third (the well rules, in deep mode) grew to 26 GB; the run was stopped after 1 hour
  40 minutes, since it could only end FAIL;
- the second (commit c44f1a4, ``-j 2``, beside the top's LVS for its first hour and alone after)
  grew in its own process while it held the GDS to the database, and was killed by the kernel's
  out-of-memory killer after 2 hours 25 minutes, at 49 GB::

      Out of memory: Killed process 18507 (python3) total-vm:77927072kB, anon-rss:48976328kB

The item is open in ``signoff/pending`` under a 'tool:' row. In its place stands
``make check-kit-drc`` (``scripts/check_kit_drc.py``): the kit's deck, run by the kit's own
driver in deep mode in five parts side by side, without its extra and density rules, on
``build/rnc_top/final.gds`` with the partitions, the
SRAMs' and the PHY's cells inside. It passes only with the driver's merged report, every part's
report, at least 590 rules judged and no marker; its two bad cases (a Metal1 gap of 0.1 um, and
a missing GDS) fail it. A first try with eight parts lost one part to the out-of-memory killer
(23.6 GB), which that check now counts as a failure.

Its run on the top GDS in r12, in five parts at the machine's full thread count, did not end:
30 of its 37 tables ended, five (activfiller, gatpolyfiller, nwell, nbulay and metalnfiller) were
killed by the out-of-memory killer at 21 to 46 GB, and angle and offgrid were still running when
the session ended. The one table report then on disk, of the offgrid table, held 50,688 markers of
``metal1_pin_Offgrid``. The check was changed and run again in r13.

Extraction
----------

``--only parasitics`` at commit ef6b7c1 stops as in r11 on the line pins, which meet the PHY's
pins by abutment (the 'tool:' row in ``signoff/pending``)::

    OPEN  parasitics   0 of 3 items passed, 67 s
          fail slow_1p08V_125C: 2 of 17446 loaded nets have no or partial parasitics (unrouted or open?): line_n, line_p

Top, mutants
------------

``--only mutants`` at commit ef6b7c1 draws the same 30 and 20 as in r11: 25 of 30 caught (bar
26) and 18 of 20 in control logic, with the five survivors of r11's table.

Top, whole run
--------------

A whole top run was started after the partition's and stopped after its first nine checks (lock,
size, design, structure, crossings, placement, antennas, grid and equivalence passed), since its
mutant proofs run one at a time in the command's own process (a fifth of them took about two
hours in r11) and the DRC's three KLayout runs need most of the machine's memory at once. The
top's checks stand as r11's whole run and the ``--only`` runs of r11 and of this record.
