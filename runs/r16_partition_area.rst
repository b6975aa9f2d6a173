Partition area by stage
=======================

The partition's standard cells grow from 541,490 um2 in the synthesized netlist to 707,872 um2 in
the routed database. This record splits that growth by stage of the flow and by kind of cell. It
was made on the build of commit e8da981, whose partition layout is that of dda8a77 (its GDS is the
one that the whole sign-off runs of r15 read). Nothing in the layout was changed.

The tables were written by ``make partition-area``. It dumps every stage's database (``2_floorplan``
to ``final``) in a layout session of its own with ``scripts/area_by_stage.tcl``, and
``scripts/area_by_stage.py`` compares each stage with the one before by instance name and adds the
synthesized netlist (``synth.v``) in front. A cell counts as added, removed or resized (same name,
other master) at the stage where that first shows. Its kind comes from the name that the placer, the
tree builder and repair give the cells they add (``clkbuf_*``, ``hold*``, ``rebuffer*``,
``fanout*``, ``load_slew*``, ``max_cap*``, ``input*``, ``output*``, ``scan_out_buffer_*``,
``input_diode_*``), and otherwise from the master. Every buffer that drives a clock net is named
``clkbuf_*``, and the RTL's 101 clock gates are the only other drivers of clock nets. The target
fails when a stage's database is missing. That was seen once with ``PART_DIR`` pointed at an empty
folder, where the first session stopped on "stage database .../2_floorplan.odb does not exist" and
make ended with an error.

Where the area goes
-------------------

Of the 166,382 um2 that the cells gain, the scan swap takes 97,716 um2 (59%). Each of the 6,732
flops becomes its scan twin, 14.5 um2 larger (``sg13g2_sdfrbpq_1`` against ``sg13g2_dfrbpq_1``),
so the flops alone grow from 329,800 to 427,701 um2 and make up 60% of the routed cell area.

Placement and its repair add 22,206 um2 net. Timing-driven placement and the repair after it
insert 5,157 buffers and inverters (35,210 um2), mostly ``sg13g2_buf_1`` and ``sg13g2_inv_1``,
and take out 1,910 of the netlist's own buffers and inverters (16,849 um2 with the resizing).
The ports get 248 buffers and the SRAMs' constant pins 260 tie cells.

The clock tree adds 1,171 buffers (23,567 um2), all ``sg13g2_buf_4``, ``sg13g2_buf_8`` and
``sg13g2_buf_16``. Hold repair adds 1,571 buffers and delay cells (18,852 um2), one at placement,
731 after the tree, 462 on global routes and 377 on the routed database. Of those left at the end,
861 are delay cells (``sg13g2_dlygate4sd*``). The antenna cells are the 142 input diodes that the
global-route stage places beside each input's first gate (773 um2). Antenna repair after global
routing added none.

Fill cells (35,858 of ``sg13g2_fill_1`` and ``sg13g2_fill_2``, 124,673 um2, no decap among them)
take every site that the cells leave, so cells and fill together cover the 832,545 um2 of rows
exactly. The cells fill 85.0% of the rows. The 88.3% that the sign-off reports as
``utilisation_pct`` counts the cells and the SRAMs over the whole core, (707,872 + 543,488) /
1,417,544 um2, and is not a share of the rows.

Tables
------

The output of ``make partition-area``, unchanged.

Cells and area by stage (fill and decap apart)

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Cell area (um2)
     - Change (um2)
     - Fill and decap cells
     - Fill and decap area (um2)
   * - synthesis
     - 28,121
     - 541,490
     - 
     - 0
     - 0
   * - 2_floorplan
     - 28,121
     - 541,490
     - 0
     - 0
     - 0
   * - 3_pdn
     - 28,121
     - 541,490
     - 0
     - 0
     - 0
   * - 4_scan
     - 28,121
     - 639,206
     - +97,716
     - 0
     - 0
   * - 5_place
     - 31,877
     - 661,412
     - +22,206
     - 0
     - 0
   * - 6_cts
     - 33,709
     - 695,917
     - +34,504
     - 0
     - 0
   * - 7_grt
     - 34,488
     - 705,092
     - +9,175
     - 36,599
     - 127,453
   * - 8_route
     - 34,868
     - 707,872
     - +2,780
     - 35,858
     - 124,673
   * - final
     - 34,868
     - 707,872
     - 0
     - 35,858
     - 124,673

Changes by stage and kind

.. list-table::
   :header-rows: 1

   * - Stage
     - Kind
     - Added
     - Removed
     - Resized
     - Area change (um2)
   * - 4_scan
     - flops
     - 0
     - 0
     - 6,732
     - +97,716
   * - 5_place
     - logic
     - 0
     - 1,910
     - 248
     - -16,849
   * - 5_place
     - flops
     - 0
     - 0
     - 75
     - +125
   * - 5_place
     - tie cells
     - 260
     - 0
     - 0
     - +1,887
   * - 5_place
     - port buffers
     - 248
     - 0
     - 0
     - +1,825
   * - 5_place
     - timing buffers
     - 5,157
     - 0
     - 0
     - +35,210
   * - 5_place
     - hold buffers
     - 1
     - 0
     - 0
     - +7
   * - 6_cts
     - logic
     - 0
     - 52
     - 168
     - -47
   * - 6_cts
     - flops
     - 0
     - 0
     - 26
     - +15
   * - 6_cts
     - port buffers
     - 0
     - 0
     - 23
     - +178
   * - 6_cts
     - timing buffers
     - 426
     - 444
     - 287
     - +836
   * - 6_cts
     - clock tree
     - 1,171
     - 0
     - 0
     - +23,567
   * - 6_cts
     - hold buffers
     - 731
     - 0
     - 0
     - +9,956
   * - 7_grt
     - logic
     - 0
     - 0
     - 159
     - +372
   * - 7_grt
     - flops
     - 0
     - 0
     - 33
     - +42
   * - 7_grt
     - port buffers
     - 0
     - 0
     - 45
     - +381
   * - 7_grt
     - timing buffers
     - 175
     - 0
     - 80
     - +1,455
   * - 7_grt
     - hold buffers
     - 462
     - 0
     - 89
     - +6,153
   * - 7_grt
     - antenna diodes
     - 142
     - 0
     - 0
     - +773
   * - 7_grt
     - fill and decap
     - 36,599
     - 0
     - 0
     - +127,453
   * - 8_route
     - logic
     - 0
     - 0
     - 2
     - -4
   * - 8_route
     - flops
     - 0
     - 0
     - 2
     - +4
   * - 8_route
     - timing buffers
     - 3
     - 0
     - 7
     - +44
   * - 8_route
     - hold buffers
     - 377
     - 0
     - 21
     - +2,736
   * - 8_route
     - fill and decap
     - 37
     - 778
     - 85
     - -2,780

Synthesis to the last stage by kind

.. list-table::
   :header-rows: 1

   * - Kind
     - Cells synthesized
     - Cells at the end
     - Area synthesized (um2)
     - Area at the end (um2)
     - Change (um2)
   * - logic
     - 21,286
     - 19,324
     - 208,560
     - 192,032
     - -16,527
   * - flops
     - 6,732
     - 6,732
     - 329,800
     - 427,701
     - +97,901
   * - clock gates
     - 101
     - 101
     - 3,115
     - 3,115
     - 0
   * - tie cells
     - 2
     - 262
     - 15
     - 1,901
     - +1,887
   * - port buffers
     - 0
     - 248
     - 0
     - 2,384
     - +2,384
   * - timing buffers
     - 0
     - 5,317
     - 0
     - 37,545
     - +37,545
   * - clock tree
     - 0
     - 1,171
     - 0
     - 23,567
     - +23,567
   * - hold buffers
     - 0
     - 1,571
     - 0
     - 18,852
     - +18,852
   * - antenna diodes
     - 0
     - 142
     - 0
     - 773
     - +773
   * - fill and decap
     - 0
     - 35,858
     - 0
     - 124,673
     - +124,673
   * - all but fill and decap
     - 28,121
     - 34,868
     - 541,490
     - 707,872
     - +166,382

Rows of the last stage: 832,545 um2 of sites, of which the cells take 85.0%
and fill and decap the rest (124,673 um2).

Global routing of the same build
--------------------------------

The log of the ``7_grt`` stage of this build shows that global routing still ends 2,935 tracks
over the capacity that the flow leaves on each layer (``route_adjustments`` takes 65% off Metal2,
50% off Metal3 and 15% off Metal4 and Metal5), on 2,112 gcell edges, with none of them over its
real track count. Detailed routing then finished with no violation. The overflow column of the run
table reads 0 for this layout (r10 to r15). Against the reduced capacity it is 2,935 tracks, and 0
only against the real track count.

Not covered
-----------

Only the partition was counted. The top was not. The kinds rest on the names of the added cells,
so a cell that a later step renamed would be counted under its new name (the script refuses a
resized cell whose kind changes, and none did). The area is that of the cells' outlines in the
LEF, the same measure as the floorplan check and the sign-off's ``cell_area_um2``.
