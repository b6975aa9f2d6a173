Mutant checks of both levels
============================

The sign-off's mutant check was run on both levels once the eleven bench runs passed
(commit 6994546), and again after the history run was added (commit 850c381). The draw is
the same in both: 30 mutants over all modules and 20 more in control logic.

.. list-table::
   :header-rows: 1

   * - Level
     - All, 6994546
     - Control, 6994546
     - All, 850c381
     - Control, 850c381
   * - rnc_top
     - 25 of 30 (83.3%)
     - 17 of 20 (85%)
     - 25 of 30 (83.3%)
     - 18 of 20 (90%)
   * - rnc_partition
     - 24 of 30 (80%)
     - 15 of 20 (75%)
     - 24 of 30 (80%)
     - 15 of 20 (75%)

The bars are 85% (26 of 30) and 70%. The survivors of the first run included the history
pointer's bit 5 stuck at 0 in its increment, which shows only after 32 accepted samples::

    survivor 107 (control): rtl/top/ref_hist.sv:70: u_ref_hist.newest[5] stuck at 0 in 'newest + 7'd1'

The history run (36 accepted frames with taps and secondary-path words at old slots) now
catches it. Each survivor of the all draw was then read against the RTL. The accumulator
entry enable is used only in real accumulates, the skid buffer's second load is an
unreachable state, three BIST bits only reorder or repeat accesses that a fault-free SRAM
model cannot tell apart, and the reset removals shift a reset by one cycle or leave a strobe
that the partition's own reset ignores. None of them changes a port in a way that the
specification fixes, which is a reading of the RTL and not a proof, so both mutant items
stand in ``signoff/pending``. The runs took 41 s in all by the sign-off's measure (32.6 s of
CPU in a separate build), over its 40 s aim.
