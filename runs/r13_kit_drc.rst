The kit's DRC deck on the top GDS, second try
=============================================

The build was made again from the committed files with ``make route`` on a new machine (47 GB, no
swap, 15 cores), from synthesis to both GDS files. Sign-off 1.6d. The own check ``make
check-kit-drc`` (``scripts/check_kit_drc.py``) ran at commit a93cd6f on ``build/rnc_top/final.gds``.

What changed in the check
-------------------------

r12 lost five of the deck's 37 tables to the out-of-memory killer. Two causes were read from the
kit's deck: the nwell and nbulay tables hold the whole die's wells in deep mode, and the Activ,
GatPoly and Metal filler tables switch to tiling over 1 mm2, with as many threads as the machine
has cores, each thread holding a tile of 500 um flat. The check now runs the two well tables
alone, one after the other, after the other 35 tables in six parts side by side, with the
driver's thread count pinned to two.

Off-grid pin shapes in the kit's SRAM layout
--------------------------------------------

The offgrid table of the kit's deck, run by the kit's driver on the kit's own
``RM_IHPSG13_1P_256x32_c2_bm_bist.gds`` alone, reports 512 markers of ``metal1_pin_Offgrid``.
In the top GDS the kit's bit-line driver cell ``RM_IHPSG13_1P_BLDRV`` holds three Metal1 pin
shapes off the 5 nm grid; the check's bad case ``drc_offgrid`` shows that one such shape gives two
markers. The top GDS holds 12,672 instances of that cell through its 17 SRAMs, and four markers
each give 50,688, the count of r12. The check now prints offgrid markers that the deck reports in
a cell of the kit's SRAM layouts as a note and does not count them, since the sign-off takes a
cell whose layout is the kit's as right; the bad case ``drc_offgrid`` (an off-grid pin in a cell
of the project's own) fails it. The exception goes by the cell's name, so a project cell named
like the kit's SRAM cells would escape it.

Result
------

The run did not end, and was stopped after 2 hours 20 minutes, when no time was left in the
session to finish it:

- 32 of the 35 tables of the first part ended, judging 563 rules;
- the activfiller and gatpolyfiller tables were killed by the out-of-memory killer at 26 GB each,
  in tiling with two threads; metalnfiller had grown to 35 GB when the run was stopped;
- nwell and nbulay had not started.

The ended tables' reports hold only ``metal1_pin_Offgrid`` markers: 1,536 reported in the top's
history SRAM cell ``RM_IHPSG13_1P_256x32_c2_bm_bist`` and 49,152 reported in ``rnc_top`` itself,
50,688 in all, the count that four markers for each bit-line driver give. The deck reports the
SRAMs inside the partitions at the top cell, so the check's exception by cell name does not
reach them, and the check would have ended FAIL on those markers. No other rule of the 563 has
a marker. The markers at ``rnc_top`` were not located one by one against the SRAMs' places.

Extraction
----------

``signoff run signoff/rnc_top.toml --only parasitics`` at commit f39a989 stops as in r11 and r12
on the line pins (the 'tool:' row in ``signoff/pending``).

What was not run
----------------

The sign-off's DRC of the top was not tried again: it and the own check each need most of the
machine's memory and take over two hours, and the session had room for one of them.
