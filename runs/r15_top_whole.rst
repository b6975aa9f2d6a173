The top's first whole sign-off run to end
=========================================

The top had never finished a whole sign-off run. r11's was stopped after 23 checks, and the
rest had passed one group at a time with ``--only``, apart from extraction, which had failed
since r10. This record covers the fix of extraction and the whole run after it. Sign-off 1.6d
throughout, on the same machine as r14 (47 GB with a 64 GB swap file, 15 cores).

Extraction of the line nets
---------------------------

``line_p`` and ``line_n`` meet the PHY's line pins by abutment. The requirements place those
pins on the outline, so the nets had no wire, and the extraction check counted them as unrouted.
In r10 we drew a short wire across the shared shape, and extraction stopped with
``ODB-0420 tmg_conn::detachTilePins: tilepin inside iterm``. The row stood in
``signoff/pending`` as a fault of the command.

The cause is in the layout, not in the command. Extraction stops when a port's pin shape lies
wholly inside the instance pin it touches on the same layer, and our port pins had been placed
with the PHY pin's own size and position. The final stage (``flow/top_final.tcl``) now draws
each line port 0.2 um wider than the PHY's pin on both sides (1.4 x 2 um on Metal2, still on the
south edge) and adds a 1 um Metal2 wire inside both shapes. Only the final stage runs again. The
PHY's Metal2 obstruction starts 2 um above the edge, so the wider pin touches no obstruction,
and the floorplan check still finds both ports on the PHY's own pins.

``--only parasitics`` at commit c90f592 then passed in 48 s::

    PASS  parasitics   3 of 3 items passed, 48 s
          note: nothing fails under the pending row rnc_top:parasitics in signoff 1.6d: remove the row if its fault is mended

Whole run
---------

``signoff run signoff/rnc_top.toml -j 6`` ran at commit c90f592 with nothing else on the machine
but a CI run on a clean clone, from 70 to 90 minutes in. The partition's whole run r14 (same GDS, same
RTL) was the proof of the partition's GDS. The run took 3 hours 25 minutes. The GDS-to-database
comparison took about 2 hours 57 minutes of that in the command's own process. Its resident
size was 43 GB when read at 23:27, and 8 GB of swap were in use when it ended. LVS, DRC, IR drop and the mutants followed::

    PASS  parasitics   3 of 3 items passed, 1303 s
    PASS  slack        45 of 45 items passed, 1306 s
    PASS  gatesim      24 of 24 items passed, 5032 s
    PASS  coverage     3 of 3 items passed, 10616 s
    PASS  lvs          11 of 11 items passed, 10743 s
    PASS  ir           2 of 2 items passed, 10751 s
    PASS  drc          3 of 3 items passed, 10846 s
    OPEN  mutants      1 of 2 items passed, 11084 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    OPEN  levels       0 of 1 items passed, 0 s
          fail rnc_partition: build/signoff/rnc_partition/report.json says OPEN
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF OPEN rnc_top (not signed off): 29 passed; open: mutants, levels; not applicable: frozen, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - r11 and later ``--only`` runs
     - r15, whole run
   * - Setup, slow corner
     - +0.203 ns
     - +0.203 ns
   * - Hold, fast corner
     - +0.080 ns
     - +0.080 ns
   * - Nets without parasitics
     - 2 (line pins)
     - 0 of 17,446 at each corner
   * - Power, static IR drop
     - 78.17 mW, 0.068% (VDD), 0.040% (VSS)
     - 78.17 mW, 0.068% (VDD), 0.040% (VSS)
   * - DRC
     - 590 rules, no marker (r14)
     - 590 rules, no marker
   * - LVS
     - clean, 158,014 instances (r12)
     - clean, 158,014 instances, 17,458 nets, 114 ports
   * - Coverage, lines and branches
     - 98.88%, 98.42% (r14)
     - 98.88%, 98.42%
   * - Mutants
     - 25 of 30, control 18 of 20 (r14)
     - 25 of 30, control 18 of 20

The two added wires moved no timing figure, and the record check passed against
``runs/signoff.csv`` without a new ``--record``. The top is OPEN on its mutant bar and on the
partition's, both in ``signoff/pending`` with the survivors. The extraction row is removed.

Own checks on the new parasitics
--------------------------------

``make own-checks`` ran again on this run's netlists and parasitics. Flat timing is as in r10:
setup +0.123 ns at the slow corner and hold +0.060 ns at the fast corner, the PHY interface at
+0.184 ns and +0.150 ns over 106 pins. The port registers of every partition lie within 257 ps of
their mean clock arrival (slow) and 83 ps (fast).
The PHY's supply pins drop 0.036% (VDD) and 0.039% (VSS), the strict antenna check finds none in
31 rules of the new top GDS, and the channel, keep-out, floorplan, scan shift and four-state reset
checks pass as before. ``make own-checks`` took 15 minutes.

Partition, fifth whole run
--------------------------

The partition's whole run at commit c83ca5c, with the stuck-cell BIST run of r14 in its bench,
took 29 minutes at eight threads and ends OPEN on its mutant bar alone, with r14's figures::

    PASS  lvs          11 of 11 items passed, 1681 s
    PASS  drc          3 of 3 items passed, 1716 s
    OPEN  mutants      1 of 2 items passed, 1763 s
          fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
    SIGNOFF OPEN rnc_partition (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, goals, faults

Setup +0.510 ns, hold +0.073 ns, 12.12 mW, coverage 98.63% of lines and 98.12% of branches,
control mutants 15 of 20. Its GDS is the one that r14's run proved, so the top's run above stands.
