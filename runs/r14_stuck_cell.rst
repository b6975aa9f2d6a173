A stuck SRAM cell for BIST, and the top's DRC alone
===================================================

The build was made again from the committed files with ``make route -j 4`` on a new machine
(47 GB, no swap, 15 cores), from synthesis to both GDS files in under two minutes; both GDS files
are byte for byte those of r12 and r13 (MD5 ``738ea417...`` for the top, ``7b458bf4...`` for the
partition). Sign-off 1.6d throughout.

Partition, whole run at commit 8c2de49
--------------------------------------

The partition's fourth whole run, before any change of this record, ends OPEN on its mutant bar
alone, with the figures of r12 to the last digit::

    PASS  gatesim      22 of 22 items passed, 1124 s
    PASS  lvs          11 of 11 items passed, 1825 s
    PASS  drc          3 of 3 items passed, 1860 s
    OPEN  mutants      1 of 2 items passed, 1924 s
          fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
    SIGNOFF OPEN rnc_partition (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, goals, faults

Setup +0.510 ns, hold +0.073 ns, 12.12 mW. This run also serves the top's DRC and LVS as the
proof of the partition's GDS.

A BIST run with a stuck cell
----------------------------

Two of the partition's seven survivors were BIST bits that only a faulty SRAM shows. The benches
cannot reach inside the design, and the kit's SRAM model has no fault, so the benches now take the
three SRAM macros from their own models (``tb/sram_models.sv``, named as ``model`` of each
``[[macro]]``). They behave as the kit's functional model describes the macro (the BIST port's
mux, the bit mask, write-through, the read register), and take one stuck cell for every SRAM of
one size from the plusarg ``+sram_stuck=WORDS:BITS:ADDRESS:BIT:VALUE``. The eleven earlier runs pass
with them at both levels, from the RTL and in gate simulation from every start.

The twelfth run, ``+test=bist_stuck +sram_stuck=512:64:33:7:1``, starts BIST twice and checks
that ``BIST_STATUS`` holds DONE, FAIL and exactly the fail bits of the twelve 512x64 SRAMs
(``0x000eeee3``). It was seen to fail on bad inputs: without the plusarg it stops with
``bist_stuck needs +sram_stuck=...``, and with the caught mutant below it reads ``0x00000001``.
Stuck cells in the 256x64 and 256x32 SRAMs (``256:64:200:9:0``, ``256:32:17:3:1``) also gave the
expected maps in a trial build; only the 512x64 cell stands as a run, since the bench allows twelve
runs.

Results at commit 630858a, each with ``--only`` and its own folder:

.. list-table::
   :header-rows: 1

   * - Level
     - Check
     - Result
   * - rnc_partition
     - design, bench
     - pass; 12 runs, 25.4 s of RTL simulation (aim 40 s)
   * - rnc_partition
     - mutants
     - 24 of 30 (was 23), control 15 of 20; the BIST data mutant
       (``bist_collar.sv:51``, ``g_fxh[0].u_fxh.bist_data`` stuck at 1) is caught by the new run
   * - rnc_partition
     - coverage, gatesim
     - pass; 98.63% of lines, 98.12% of branches (were 98.35% and 97.74%); 24 of 24 gate runs
   * - rnc_top
     - design, bench, mutants
     - pass, pass, 25 of 30 as before (control 18 of 20)
   * - rnc_top
     - coverage, gatesim
     - pass; 98.88% of lines, 98.42% of branches; 24 of 24 gate runs

The partition's other BIST survivor inverts bit 5 of one SRAM's BIST address register
(``sram_512x64.sv:57``). Writes and reads of the March take the same inverted address, so the
March covers every cell in another order, up and down still reversed, and finds a stuck cell as
before: the new run does not catch it (tried in the same trial build). The top's five survivors
and the partition's six are listed in ``signoff/pending``; both mutant bars stay missed.

Extraction
----------

``--only parasitics`` on the top at commit 8c2de49 stops on the line pins as in r11 to r13.

Top, DRC
--------

``signoff run signoff/rnc_top.toml -j 6 --only drc`` at commit 8c2de49, alone on the machine,
with the partition's whole run above as the proof of its GDS, passed::

    PASS  drc          3 of 3 items passed, 10000 s
          note: black boxes, not checked inside: rnc_partition (passed in build/signoff/rnc_partition/report.json)
          note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist (the kit's)
          note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
          note: density was not checked
          note: nothing fails under the pending row rnc_top:drc in signoff 1.6d: remove the row if its fault is mended

Its items: no shape of the database missing from the GDS, no cell that differs, and 590 rules of
the kit's deck without marker. The row ``rnc_top:drc`` is removed from ``signoff/pending``.

Nearly all of the 2 hours 47 minutes went to holding the GDS to the database, in the command's
own process. Its resident size, read once a minute, stayed near 1 GB for the first hour, then
grew to 6 GB by 17:52, to 26 GB by 17:58 and to 46.1 GB by 19:02, on a machine of 47 GB with
no swap of its own, where r12's run had been killed by the kernel at 49 GB. A 64 GB swap file
was added to the machine by hand at 18:20, before that size was reached (it is not part of the
project, and a new machine has none); 6.8 GB of it were in use when the comparison ended at
19:11. The three KLayout runs of the deck (front end, back end, wells) then took three minutes.

The own check ``make check-kit-drc`` (the kit's deck by the kit's driver), which stood in for this
item in r12 and r13 and never ended, is removed with its bad cases, since the sign-off now serves
the top.
