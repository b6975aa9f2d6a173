A coupling fault for BIST
=========================

After the release commit 49baf1a the top's mutant 10 was read again. Its inverted bit 6 of the
BIST collar's address changes the start address of every March element after the first, not only
the address after the last element as r17 says. In ``u_part1``, elements 1, 2 and 5 start at
word 64 instead of 0, and elements 3 and 4 at word 447 instead of 511. The March still reads every
cell once as 0 and once as 1, so the stuck cell of the ``bist_stuck`` run is found either way, and
the shorter March is hidden because the top waits for all four partitions.

A coupling fault shows it. The benches' own SRAM models (``tb/sram_models.sv``) now also take one
idempotent coupling fault for every SRAM of one size from the plusarg
``+sram_coupling=WORDS:BITS:AGGRESSOR:VICTIM:BIT:VALUE``, and behave as before without it. The
``bist_stuck`` run adds ``+sram_coupling=256:64:200:20:40:0``: in each 256x64 SRAM a rise of bit
40 of word 200 clears bit 40 of word 20. March C- finds it only in its ascending r1 w0 element,
when word 20 is read, and the run expects the fail bits of the 256x64 SRAMs beside those of the
stuck cell in every 512x64 SRAM. Without a mutant the run passes, so the BIST of all four
partitions finds the fault. With mutant 10 it fails::

    BENCH FAIL: read of 0044: data 001fefe3 error 0, expected 001fffe3 error 0

Note that the fault's addresses were chosen knowing the mutant. March C- finds every idempotent
coupling fault wherever its cells lie, so the check holds for any placement, but only this one
runs, and the 512x64 and 256x32 SRAMs have no coupling case.

Runs
----

Sign-off 1.6d, ``--only lock,design,bench,mutants,coverage`` at ``-j 4``, beside the top's
release run r18, on the tree that commit dec4535 holds.

=========================  ===========  ===========  ================  ================
Figure                     Top r18      Top r19      Partition r18     Partition r19
=========================  ===========  ===========  ================  ================
Mutants caught (bar 26)    25 of 30     26 of 30     27 of 30          27 of 30
Control mutants (bar 14)   18 of 20     18 of 20     16 of 20          16 of 20
Lines, branches            98.88/98.42  98.88/98.42  98.63/98.12       98.63/98.12
RTL simulation, 12 runs    24.0 s       22.4 s       21.7 s            21.2 s
=========================  ===========  ===========  ================  ================

The top's mutant check passes, so the row ``rnc_top:mutants`` is removed from
``signoff/pending``, which is now empty. The workload run is unchanged, so power and the record
hold.

The top's four survivors, read again:

- 1, accumulator entry 4 of a lane written without its enable. With ``LANES`` = 4, entry 4 is
  used only by filtered-x operations, which are always valid, so the write happens only when a
  core reset clears the lane's stage-2 valid bit while entry 4 is selected. A print in a scratch
  copy of the RTL saw it once in the twelve runs, in ``core_reset``. The next sample's first
  filtered-x operation overwrites the value before anything reads it. By reading and that one
  print.
- 3, an SRAM request register without reset. It causes one read inside the SRAM between a reset's
  assertion and the next edge. The write enable is still reset, and the read-data register loads
  only in the cycle after a read, so nothing shows at any pin.
- 4 and 27, as in r17.

Gate simulation with the new run passed at both levels (``--only gatesim`` at ``-j 4`` on the
build of r18's layout: 24 of 24 items each, 204 s for the partition and 120 s for the top). Not
run: a whole run of the top at this commit. The next clean ``make signoff`` is the run that can
sign the top off.
