==================================================
Road-noise cancellation engine integration notes
==================================================

The engine (``rnc_top``) reaches the SoC as one hard block of 3,013.92 x 2,318.40 um in IHP
SG13G2. It holds four hardened partitions (``rnc_partition``), the 256x32 reference history SRAM
and the audio-bus PHY (``abus_phy``, instance ``u_phy``). The PHY is placed inside the block, but
its layout is the analog team's and is not part of our GDS. At its edges the SoC sees an APB3 slave
on ``apb_clk`` (50 MHz), one interrupt on ``core_clk`` (125 MHz), nine scan chains, the PHY's two
line pins and the VDD and VSS straps on TopMetal2. The function behind these ports and the register
map are given in the interface specification, and the design in the specification. These notes
cover what the SoC needs to place, supply, clock, test and start the block.

The figures come from the runs in ``runs/``. The RTL was frozen at commit 23a2ab8 and mended at
3e6c844 and c0979e7 for three faults (run record r21), and the layout changed with it and again
for flat timing (run record r22). The release run r22 rebuilt both levels from a clean checkout of
commit e3853e2 and signed them off (see `Sign-off status`_). Flat timing across both levels closes
on this layout (see `Clocks and port timing`_).
In the bench's workload run the anti-noise leaves the PHY 28 core cycles after the frame's last
reference sample arrives (limit 290).

Outline and placement
=====================

The block is a rectangle with its origin at the south-west corner. It was laid out and checked in
orientation N only, with the PHY's line pins on the south edge.

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - Item
     - Value
     - Source
   * - Outline
     - 3,013.92 x 2,318.40 um, 6.987 mm2, 1.300:1
     - ``DIEAREA`` of the floorplan DEF, r22
   * - Orientation in the SoC
     - N
     - layout and checks of r22
   * - Layers used inside
     - signals on Metal1 to Metal5, supply on Metal1, Metal5, TopMetal1 and TopMetal2
     - ``flow/rnc_top.settings.tcl``, ``flow/top_pdn.tcl``
   * - Obstruction in the abstract
     - every layer from Metal1 to TopMetal2 over the whole outline
     - ``rnc_top.lef`` (``flow/top_abstract.tcl``)

Because the abstract blocks every layer, the SoC routes nothing across the block. Its supply
connects to the TopMetal2 straps described under `Supply`_.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Edge
     - Abuts
     - Carries
   * - North
     - the SoC's APB, clock, reset, interrupt and test wiring
     - 110 signal pins on Metal4, inside the spine's width
   * - South
     - the pad ring, against which the engine is placed
     - ``line_p`` and ``line_n`` on Metal2, on the PHY's own line pins
   * - East
     - the DSP cluster or the audio DMA, as the SoC's floorplan places them
     - no signal pins, only the east ends of the TopMetal2 straps
   * - West
     - the other of the two
     - no signal pins, only the west ends of the TopMetal2 straps

The floorplan DEF (``rnc_top_floorplan.def``) gives the die area, the 114 pins, the four
partitions and the PHY as fixed components, the PHY's halo and the routing blockages in that halo.
It follows the DEF language reference, sections Components, Pins and Blockages, and is written by
``scripts/write_soc_floorplan.py`` from the top's routed DEF (``build/rnc_top/final.def``). The
script reads the file back in a fresh session before keeping it, and in the hand-off of r22 the
read-back found no error or warning.

.. list-table:: Fixed components of the floorplan DEF (um)
   :header-rows: 1
   :widths: 14 18 14 24 30

   * - Instance
     - Master
     - Orientation
     - Origin
     - Box
   * - ``u_part0``
     - ``rnc_partition``
     - FN
     - 0, 1,169.28
     - 0 to 1,251.36, 1,169.28 to 2,318.40
   * - ``u_part1``
     - ``rnc_partition``
     - N
     - 1,762.56, 1,169.28
     - 1,762.56 to 3,013.92, 1,169.28 to 2,318.40
   * - ``u_part2``
     - ``rnc_partition``
     - S
     - 0, 0
     - 0 to 1,251.36, 0 to 1,149.12
   * - ``u_part3``
     - ``rnc_partition``
     - FS
     - 1,762.56, 0
     - 1,762.56 to 3,013.92, 0 to 1,149.12
   * - ``u_phy``
     - ``abus_phy``
     - N
     - 1,303.68, 0
     - 1,303.68 to 1,703.68, 0 to 500, with a halo of 25 on the west, east and north

Pins
====

The floorplan DEF of r22 holds 114 pins, all ``FIXED``. The 110 signal pins on the north edge are
0.20 x 0.72 um on Metal4 with their centres at y = 2,318.04, on a 2.4 um pitch. The pin placer
chose their order, so the bits of a bus are not in sequence and their spans overlap. Take each
pin's position from the DEF. ``apb_paddr[1]`` and ``apb_paddr[0]``, which the block ignores, sit
beside the scan inputs. The widest gap between two pins, 45.6 um, lies between x = 1,394.88
and 1,440.48.

.. list-table:: Pins by edge (floorplan DEF, r22)
   :header-rows: 1
   :widths: 14 12 74

   * - Edge
     - Pins
     - Shapes
   * - North
     - 110
     - Metal4, 0.20 x 0.72 um, centres from x = 1,272.48 to 1,586.88
   * - South
     - 2
     - Metal2, 1.4 x 2.0 um at y = 0 to 2, centres at x = 1,498.56 (``line_p``) and 1,508.64
       (``line_n``)
   * - East, west
     - 0
     - none, apart from the ends of the supply straps
   * - Whole width
     - 2
     - ``VDD`` (39 straps) and ``VSS`` (38 straps) on TopMetal2, see `Supply`_

.. list-table:: North pin groups (floorplan DEF, r22)
   :header-rows: 1
   :widths: 26 8 10 14 42

   * - Group
     - Pins
     - Dir
     - Clock
     - Span of centres, x (um)
   * - ``scan_in[8:0]``
     - 9
     - in
     - both
     - 1,272.48 to 1,291.68
   * - ``apb_clk``, ``apb_rst_n``
     - 2
     - in
     -
     - 1,308.48 and 1,394.88
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - 3
     - in
     - ``apb_clk``
     - 1,310.88, 1,327.68 and 1,469.28
   * - ``apb_paddr[15:0]``
     - 16
     - in
     - ``apb_clk``
     - 1,486.08 to 1,536.48, and 1,294.08 (bit 1) and 1,296.48 (bit 0)
   * - ``apb_pwdata[31:0]``
     - 32
     - in
     - ``apb_clk``
     - 1,471.68 to 1,579.68
   * - ``apb_prdata[31:0]``
     - 32
     - out
     - ``apb_clk``
     - 1,315.68 to 1,392.48
   * - ``apb_pready``, ``apb_pslverr``
     - 2
     - out
     - ``apb_clk``
     - 1,313.28 and 1,306.08
   * - ``scan_mode``, ``core_rst_n``, ``scan_en``, ``core_clk``
     - 4
     - in
     -
     - 1,452.48, 1,457.28, 1,445.28 and 1,454.88
   * - ``scan_out[8:0]``
     - 9
     - out
     - both
     - 1,440.48 to 1,586.88
   * - ``irq``
     - 1
     - out
     - ``core_clk``
     - 1,466.88

``scan_in[7:0]`` and ``scan_out[7:0]`` belong to ``core_clk``, bit 8 to ``apb_clk``. The line
pins are drawn 0.2 um wider on each side than the PHY's own 1 x 2 um pins and joined to them by a
short Metal2 wire, because the sign-off's extraction stops on a port pin that lies wholly inside an
instance pin (run record r15).

Supply
======

The block has one supply, VDD and VSS at 1.20 V nominal. Timing is checked at 1.08 V (slow), 1.20 V (typical) and
1.32 V (fast). Its supply pins are the top's TopMetal2 straps, which run east-west over the whole
width and end on the east and west edges. The SoC's straps land on them. The floorplan DEF and
``rnc_top.lef`` give each strap as a pin shape over its full length, with a 2 um shape at each end.

.. list-table:: TopMetal2 straps (``flow/top_pdn.tcl``, ``flow/rnc_top.settings.tcl``, SPECIALNETS of ``build/rnc_top/final.def``)
   :header-rows: 1
   :widths: 10 12 12 14 52

   * - Net
     - Straps
     - Width
     - Pitch
     - Centres, y (um)
   * - ``VDD``
     - 39
     - 8 um
     - 60 um
     - 20, 80, 140 and so on to 2,300
   * - ``VSS``
     - 38
     - 8 um
     - 60 um
     - 50, 110, 170 and so on to 2,270

A VDD strap and the VSS strap above it are 22 um apart, edge to edge. Inside the block, 13 VDD and
13 VSS TopMetal1 straps (4 um wide, 40 um pitch for each net) run north-south in the spine between
x = 1,256.96 and 1,756.96, and every TopMetal2 strap crosses the partitions' own north-south
TopMetal1 stripes. The SoC makes no other supply connection.

Current
-------

The sign-off's power check of r22 gives 78.69 mW for the top in the functional mode at the typical
corner (1.20 V, 25 C), with the activity of the bench's workload run. That is about 66 mA from the
1.20 V supply. The check counts each partition with the 12.40 mW of the partition's own run (r22),
49.59 mW for the four, and the PHY with the 21.6 mW that its Liberty states (18 mA, an estimate).
The rest of the top takes the remaining 7.5 mW. No power figure was made at the slow or fast corner.

Static IR drop
--------------

The specification (section Power) allows each rail a static drop of 3%, shared between the levels
because their drops add. Each partition takes 1.5% and the top 1.5%. The PHY's supply pins may see
at most 2%, measured at the top. The level limits stand as ``ir_drop_pct = 1.5`` in
``signoff/rnc_partition.limits.toml`` and ``signoff/rnc_top.limits.toml``. Percentages are of
1.20 V.

.. list-table::
   :header-rows: 1
   :widths: 22 12 22 22 22

   * - Where
     - Limit
     - VDD
     - VSS
     - Run
   * - Partition
     - 1.5%
     - 0.076% (0.92 mV)
     - 0.068% (0.82 mV)
     - r22, partition sign-off
   * - Top
     - 1.5%
     - 0.037% (0.45 mV)
     - 0.039% (0.47 mV)
     - r22, top sign-off
   * - Both levels added
     - 3%
     - 0.113%
     - 0.107%
     - sum of the rows above
   * - PHY supply pins
     - 2%
     - 0.036% (0.43 mV)
     - 0.039% (0.47 mV)
     - r22, ``make check-phy-ir``

The analysis is static and starts from ideal supplies on the TopMetal2 pin shapes, so the SoC's
own grid drop up to the straps comes on top of these figures and is the SoC's to budget.

Clocks and port timing
======================

.. list-table::
   :header-rows: 1
   :widths: 14 20 20 46

   * - Clock
     - ``func``
     - ``shift``
     - Notes
   * - ``core_clk``
     - 125 MHz (8 ns)
     - 25 MHz (40 ns)
     - From the SoC's clock pad. Rising edge only.
   * - ``apb_clk``
     - 50 MHz (20 ns)
     - 25 MHz (40 ns)
     - Asynchronous to ``core_clk``. The two may come from unrelated sources.

The only paths between the two clocks are inside the block, through the register handshake and
the synchronized core reset, so the SoC treats them as unrelated. Both clocks have 240 ps setup and
50 ps hold uncertainty and 5% derates in the constraints (``constraints/rnc_top.clocks.sdc``,
``constraints/derates.sdc``).

Insertion delay
---------------

The port budgets below count from the mean clock arrival at the block's registers, as the
sign-off does. The SoC should balance its own registers that talk to the block against these
insertion delays, measured from the clock pin.

.. list-table:: Clock insertion from the pin (ns)
   :header-rows: 1
   :widths: 12 40 10 10 10 18

   * - Clock
     - Registers
     - slow
     - typ
     - fast
     - Run
   * - ``core_clk``
     - mean over the top's registers, the reference of the port budgets
     - 2.39
     - 1.49
     - 0.99
     - r22, top sign-off, clocks check
   * - ``core_clk``
     - mean over the registers on both sides of the partitions' ports
     - 2.35
     - not run
     - 1.00
     - r22, ``make check-port-clocks``
   * - ``core_clk``
     - mean over every ``core_clk`` register of both levels
     - 2.33
     - not run
     - 1.04
     - r22, ``make flat-timing`` (``port_clocks.rpt``)
   * - ``apb_clk``
     - mean over the top's registers, the reference of the port budgets
     - 0.80
     - 0.51
     - 0.35
     - r22, top sign-off, clocks check

The corners are slow 1.08 V 125 C, typical 1.20 V 25 C and fast 1.32 V -40 C. In r22 the
registers on the top's ports lay within 59 ps (``core_clk``) and 3 ps (``apb_clk``) of the mean at
the slow corner, and the partitions' port registers within 206 ps.

Port budgets
------------

Each budget is the delay outside the block. An input must be stable at its pin at most the given
time after the clock edge reaches the block's registers (the mean above), and may change from 0 ns
after it. An output is valid at its pin at least the given time before the next edge, and holds
until 0 ns after the edge. The inputs are constrained as driven by ``sg13g2_buf_2`` and the outputs
with a load of 20 fF (``constraints/rnc_top.drivers.sdc``, ``constraints/rnc_top.loads.sdc``).

.. list-table:: Port budgets in ``constraints/rnc_top.func.sdc`` and ``constraints/rnc_top.shift.sdc``
   :header-rows: 1
   :widths: 40 14 14 14 18

   * - Ports
     - Clock
     - ``func`` max
     - ``shift`` max
     - min (both)
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``, ``apb_pwdata`` (in)
     - ``apb_clk``
     - 9.0 ns
     - 16.0 ns
     - 0 ns
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr`` (out)
     - ``apb_clk``
     - 9.0 ns
     - 16.0 ns
     - 0 ns
   * - ``irq`` (out)
     - ``core_clk``
     - 4.0 ns
     - 16.0 ns
     - 0 ns
   * - ``scan_in[7:0]`` (in), ``scan_out[7:0]`` (out)
     - ``core_clk``
     - 4.0 ns
     - 16.0 ns
     - 0 ns
   * - ``scan_in[8]`` (in), ``scan_out[8]`` (out)
     - ``apb_clk``
     - 4.0 ns
     - 16.0 ns
     - 0 ns
   * - ``scan_en``, ``scan_mode``
     - none
     - held at 0
     - held at 1
     -
   * - ``core_rst_n``, ``apb_rst_n``
     - none
     - one period of their domain inside the block, no hold
     -
     -
   * - ``line_p``, ``line_n``
     - none
     - analog, not timed
     -
     -

All of these closed with the block's own views in r22. The top's sign-off passed slack in all 45
mode and corner items (setup +0.165 ns, hold +0.072 ns), timing the partitions through views
written from each corner's extraction. Flat timing across both levels, with each level's netlist
and each corner's parasitics, closes in both modes at both corners: setup +0.148 ns at slow (the
PHY's ``reg_we``), hold +0.056 ns at fast. The partitions' ``scan_out`` paths, which end on port
registers next to the partitions' pins, have at least +0.86 ns of setup at slow in ``func``.

Resets and start-up
===================

Both resets are active low, asserted asynchronously and released inside the block through a reset
synchronizer on their own clock. The SoC may release them at any time, but must hold ``core_rst_n``
low for at least four ``apb_clk`` cycles (80 ns). What each does alone is
specified in the interface specification (section Resets), in short:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Effect
   * - ``core_rst_n`` alone
     - The core domain, the partitions and the PHY return to reset. Registers take their reset
       values, counters, gain, freeze bits and interrupts are cleared and ``irq`` is 0. After the
       release every SRAM is zeroed (``STATUS.INIT``). The APB side acts on the reset from the
       third or fourth rising edge of ``apb_clk`` after ``core_rst_n`` falls, and not before the
       fifth or sixth after ``apb_rst_n`` rises. While it sees it, APB accesses to the registers
       end with ``apb_pslverr`` and read data 0.
   * - ``apb_rst_n`` alone
     - The APB side returns to idle. The core domain keeps running with its registers, counters and
       ``irq``. After the release the first access waits until the core side's handshake is idle
       and is then served.
   * - Both
     - Each domain behaves as for its own reset, and the handshake starts from idle.

The init after a core reset writes zeros into all 17 SRAMs in parallel. The partitions' sequencers
count through 512 words (``rtl/partition/seq.sv``) and the history SRAM takes 256, so the init lasts
until edge 517 after the release, counting edges as the interface specification does under
Partition release, about 4.1 us at 125 MHz. After a BIST run the partitions' March C- takes 5,120
cycles (ten operations on each of 512 words) and the init that follows 512 more, about 45 us at
125 MHz before the hand-over cycles around them. The interface specification bounds BIST and its
init at 16,384 cycles (131 us). These times are counted from the RTL. The testbench polls
``STATUS`` and measures neither, so software should poll too.

After a core reset software must:

#. poll ``STATUS`` until it reads 0 (it reads 0x2 while ``INIT`` is 1),
#. write the configuration registers again, because the core reset returned them to their reset
   values,
#. reload the coefficients through the COEF window (0x8000 to 0xFFFC), 1,024 taps and 512
   secondary-path words for each partition, 6,144 words in all,
#. set ``CTRL.ENABLE`` (and ``CTRL.ADAPT_EN`` if adaptation is wanted).

After a BIST run only the coefficients must be reloaded, since the init zeroes the SRAMs but keeps
the registers. After an APB reset alone nothing is lost. Note that the output gain starts from 0
after a core reset and steps towards ``GAIN`` by ``GAIN_STEP`` each accepted sample, which takes 16
samples (4 ms) with the reset values.

Scan
====

Scan replaces every flop. There are nine chains, eight on ``core_clk`` and one on ``apb_clk``. Core
chain *i* runs from ``scan_in[i]`` through a segment of top flops and then chain *i* mod 2 of
partition *i*/2 to ``scan_out[i]``. The chains were stitched by location after placement.

.. list-table:: Chains of r22
   :header-rows: 1
   :widths: 10 14 14 18 22 22

   * - Chain
     - Clock
     - Top flops
     - Partition chain
     - Partition flops
     - Length
   * - 0
     - ``core_clk``
     - 448
     - ``u_part0`` 0
     - 3,375
     - 3,823
   * - 1
     - ``core_clk``
     - 447
     - ``u_part0`` 1
     - 3,375
     - 3,822
   * - 2
     - ``core_clk``
     - 482
     - ``u_part1`` 0
     - 3,375
     - 3,857
   * - 3
     - ``core_clk``
     - 482
     - ``u_part1`` 1
     - 3,375
     - 3,857
   * - 4
     - ``core_clk``
     - 350
     - ``u_part2`` 0
     - 3,375
     - 3,725
   * - 5
     - ``core_clk``
     - 349
     - ``u_part2`` 1
     - 3,375
     - 3,724
   * - 6
     - ``core_clk``
     - 315
     - ``u_part3`` 0
     - 3,375
     - 3,690
   * - 7
     - ``core_clk``
     - 315
     - ``u_part3`` 1
     - 3,375
     - 3,690
   * - 8
     - ``apb_clk``
     - 92
     -
     -
     - 92

The lengths are those that the scan shift simulation found on the routed netlists in the own checks
of r22 (``make sim-scan-shift``), where every chain shifted a random pattern, all zeros and all ones
at 40 ns. The top segments are in the top's chain file (``build/rnc_top/scan_chains.tsv``). At
25 MHz the longest chain takes 3,857 cycles, 154.3 us, to load.

.. list-table:: Test controls
   :header-rows: 1
   :widths: 14 14 14 58

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - Notes
   * - ``func``
     - 0
     - 0
     - Normal operation.
   * - ``shift``
     - 1
     - 1
     - Both clocks at 25 MHz. ``scan_en`` also holds every clock gate open, and ``scan_mode``
       bypasses the reset synchronizers, so the raw resets reach the flops and must be held
       inactive while shifting.

Capture is not one of the modes we time, and no test patterns were generated. The scan outputs are
tied low in the RTL, but in the layout each carries the last flop of its chain, which has a reset.
So ``scan_out`` is 0 after reset and then follows that flop in ``func``, and an RTL simulation of the
SoC will not show that.

The PHY
=======

.. list-table::
   :header-rows: 1
   :widths: 24 52 24

   * - Item
     - Value
     - Source
   * - Macro
     - ``abus_phy``, 400 x 500 um, blocking Metal1 to Metal5
     - ``views/abus_phy.lef``
   * - Place
     - origin (1,303.68, 0), orientation N, in the middle of the spine with its south edge on the
       outline
     - floorplan DEF, r22
   * - Halo
     - 25 um on the west, east and north, 0 on the south (1,278.68 to 1,728.68, 0 to 525)
     - floorplan DEF, r22
   * - Cells in the halo
     - none of 158,212 components
     - r22, ``make check-keepout``
   * - Routing blockages
     - Metal1 to Metal5 on the halo's sides, Metal1, Metal3 and Metal5 on its north strip, so a
       wire crosses it only straight to a PHY pin
     - floorplan DEF, r22
   * - Line pins
     - ``line_p`` and ``line_n``, Metal2, 1 x 2 um on the PHY's south edge, at the block's own line
       pins
     - ``views/abus_phy.lef``
   * - Digital pins
     - 107 on the PHY's north edge at a 3.36 um pitch, Metal2 and Metal4 in turn, all inside the
       block
     - ``views/abus_phy.lef``
   * - Supply pins
     - ``VDD`` and ``VSS``, four TopMetal1 stripes each, 6.56 um wide, joined to the TopMetal2
       straps
     - ``views/abus_phy.lef``, ``flow/top_pdn.tcl``
   * - Supply current
     - 18 mA static (estimate)
     - the PHY's figures, interface specification
   * - Interface timing, flat
     - setup +0.148 ns (slow), hold +0.151 ns (fast), 106 pins timed
     - r22, ``make flat-timing``

The PHY's LEF, Liberty and simulation model are ours, written from the figures that the analog team
gave (interface specification, section PHY). ``views/make_abus_phy_lef.py`` writes the LEF and
``views/make_abus_phy_lib.py`` the three Liberty files. The slow and fast clock-to-output delays are
the given 5.2 ns and 1.0 ns, while the typical 3.1 ns and the pin antenna areas are our own
estimates. The 18 mA stands in the Liberty as leakage at each corner's voltage. The simulation model
``views/abus_phy.sv`` is hand-written and imports ``abus_phy_pkg`` (``tb/abus_phy_pkg.sv``), which
the testbench uses to feed and log it. These views stand in for the PHY's own. The ``abus_phy`` cell
in our GDS is empty, so the SoC merges the PHY's layout into it. When the PHY's own views arrive,
the flat timing of its interface, the IR drop at its pins and DRC and LVS around it must be run
again with them.

SRAM BIST
=========

``bist_ctrl`` runs a March C- test on all 17 SRAMs at once, the history SRAM directly and the
partitions' SRAMs through their BIST collars. Software starts it by writing 1 to
``BIST_CTRL.START`` (0x040). ``STATUS.BIST_BUSY`` is then 1 until the test and the init after it
have ended, and the BIST done interrupt (``IRQ_PENDING`` bit 3) is set at the end. A sample in
process runs to its end first. During the test frames are ignored and coefficient accesses wait,
while register and PHY register accesses are served. A start during the init after a core reset
waits for the init, and a start while BIST runs is ignored.

The result is read from ``BIST_STATUS`` (0x044), which a start clears.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Bits
     - Meaning
   * - 0
     - DONE, set when BIST and its init have ended
   * - 1
     - FAIL, the OR of the fail map
   * - 4
     - ``u_ref_hist`` failed
   * - 5 to 8
     - ``u_part0``: ``fxh0``, ``fxh1``, ``taps``, ``spath`` in that order
   * - 9 to 12
     - ``u_part1``, same order
   * - 13 to 16
     - ``u_part2``, same order
   * - 17 to 20
     - ``u_part3``, same order

A pass reads 0x0000_0001. For example, a fault in the ``taps`` SRAM of ``u_part2`` (bit 5 + 4 x 2
+ 2) reads 0x0000_8003. The bench's ``bist`` and ``bist_stuck`` runs (one cell stuck in every
512x64 SRAM, read twice) passed in the sign-off bench check of r22.

Estimates and stand-in views
============================

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - Item
     - Rests on
     - Bearing
   * - PHY LEF, Liberty and model
     - the analog team's figures, written by our generators, with our own typical timing and
       antenna areas
     - The PHY interface timing (+0.148 ns, +0.151 ns in r22) holds for these figures only.
   * - PHY current
     - 18 mA static, an estimate
     - The power of r22 (78.69 mW) and every IR drop above, the PHY's pins included, are
       estimates.
   * - PHY layout
     - none, the cell is empty in our GDS
     - DRC and LVS of r22 treat the PHY as a black box with no transistors drawn.
   * - SRAM fast corner
     - the kit's fast SRAM Liberty is characterized at 1.32 V and -55 C, while the cells' fast
       corner is 1.32 V and -40 C
     - Hold at the fast corner on the SRAM paths is timed at a colder corner than the logic.
   * - Extraction corners
     - the kit's nominal extraction rules, with capacitance times 1.12 at slow and 0.88 at fast
     - The slow and fast SPEF files, and the timing views of both levels that are written from
       them, are scaled, not extracted at corner rules.
   * - Power activity
     - the workload run without cell delays, at the typical corner only
     - Glitch power is left out, and no power figure exists at slow or fast.
   * - SRAM simulation models
     - the benches' own models (``tb/sram_models.sv``), which behave as the kit's functional model
       and can hold a stuck cell
     - The own netlist simulations (scan shift and four-state reset) use the kit's models.

Sign-off status
===============

The run r22 (``make signoff`` from a clean checkout at commit e3853e2, after the RTL mends of
3e6c844 and c0979e7 and the layout changes for flat timing) signs off both levels, and
``signoff/pending`` is empty.

.. list-table::
   :header-rows: 1
   :widths: 16 20 16 48

   * - Level
     - Run, commit
     - Verdict
     - Open
   * - ``rnc_partition``
     - r22, e3853e2
     - PASS, 30 checks passed
     - nothing
   * - ``rnc_top``
     - r22, e3853e2
     - PASS, 31 checks passed
     - nothing

Release 1.1 (commit 6224573, r20) was signed off on the RTL before the mends. It serves a
coefficient request only between samples, so an APB access to COEF can hold the bus while a
frame's microphones are missing, and its APB side uses the core reset's assertion unsynchronized.
The SoC should take the views of r22.

The own checks of r22 (flat timing, port clocks, channels, keep-out, PHY IR drop, strict antennas,
scan shift and four-state reset simulations) passed.
The following were not run or were left out:

* the kit's extra DRC rules and the density check, at both levels,
* DRC and LVS inside the kit's SRAMs and the PHY, which are black boxes,
* dynamic IR drop, and power at the slow and fast corners,
* flat timing at the typical corner (the top's sign-off timed it with the partitions' Liberty views),
* capture timing, and test patterns,
* the equivalence checks with ``scan_en`` or ``scan_mode`` at 1, and of the scan outputs.

Hand-off views
==============

``make handoff`` writes the views into ``build/handoff/``. Each file's run and commit are those of
the run r22 at commit e3853e2, and ``MANIFEST.tsv`` lists every file with its size, MD5
and commit.

.. list-table::
   :header-rows: 1
   :widths: 34 14 34 18

   * - File
     - Make target
     - Generator
     - Run and commit
   * - ``rnc_top/rnc_top.gds`` (the subsystem GDS, with the partitions and SRAMs merged and an
       empty ``abus_phy``)
     - ``make handoff``
     - ``flow/top_final.tcl``
     - r22, e3853e2
   * - ``rnc_top/rnc_top.lef``
     - ``make handoff``
     - ``flow/top_abstract.tcl``
     - r22, e3853e2
   * - ``rnc_top/rnc_top_slow.lib``, ``rnc_top_typ.lib``, ``rnc_top_fast.lib``
     - ``make handoff``
     - ``flow/top_abstract.tcl``
     - r22, e3853e2
   * - ``rnc_top/rnc_top.v``
     - ``make handoff``
     - ``flow/top_final.tcl``
     - r22, e3853e2
   * - ``rnc_top/rnc_top_slow.spef``, ``rnc_top_typ.spef``, ``rnc_top_fast.spef``
     - ``make handoff``
     - ``scripts/extract_spef.tcl``, the router's extraction of the final database with the
       platform's rules scaled by ``scripts/scale_rcx_capacitance.py``, one session a corner
     - r22, e3853e2
   * - ``rnc_top/rnc_top.func.sdc``, ``rnc_top.shift.sdc``
     - ``make handoff``
     - ``flow/top_abstract.tcl`` from ``constraints/rnc_top.*.sdc``
     - r22, e3853e2
   * - ``rnc_partition/rnc_partition.gds``
     - ``make handoff``
     - ``flow/partition_final.tcl``
     - r22, e3853e2
   * - ``rnc_partition/rnc_partition.lef``
     - ``make handoff``
     - ``flow/partition_abstract.tcl``
     - r22, e3853e2
   * - ``rnc_partition/rnc_partition_slow.lib``, ``rnc_partition_typ.lib``,
       ``rnc_partition_fast.lib``
     - ``make handoff``
     - ``flow/partition_abstract.tcl``
     - r22, e3853e2
   * - ``rnc_partition/rnc_partition.v``
     - ``make handoff``
     - ``flow/partition_final.tcl``
     - r22, e3853e2
   * - ``rnc_partition/rnc_partition_slow.spef``, ``rnc_partition_typ.spef``,
       ``rnc_partition_fast.spef``
     - ``make handoff``
     - ``scripts/extract_spef.tcl``, as for the top
     - r22, e3853e2
   * - ``rnc_partition/rnc_partition.func.sdc``, ``rnc_partition.shift.sdc``
     - ``make handoff``
     - ``flow/partition_abstract.tcl`` from ``constraints/rnc_partition.*.sdc``
     - r22, e3853e2
   * - ``rnc_partition/rnc_partition.budgets.sdc`` (port budgets)
     - ``make handoff``
     - ``scripts/partition_budgets.tcl``, the views' constraints as the timer holds them at the
       slow corner
     - r22, e3853e2
   * - ``abus_phy/abus_phy.lef``
     - ``make handoff``
     - ``views/make_abus_phy_lef.py``
     - r22, e3853e2
   * - ``abus_phy/abus_phy_slow.lib``, ``abus_phy_typ.lib``, ``abus_phy_fast.lib``
     - ``make handoff``
     - ``views/make_abus_phy_lib.py``
     - r22, e3853e2
   * - ``abus_phy/abus_phy.sv``
     - ``make handoff``
     - hand-written (``views/abus_phy.sv``), with the package it imports (``abus_phy_pkg.sv``)
     - r22, e3853e2
   * - ``flat_timing/`` (``func`` and ``shift``, slow and fast)
     - ``make handoff``
     - ``scripts/flat_timing.tcl``, ``scripts/port_clocks_report.tcl``
     - r22, e3853e2
   * - ``rnc_top_floorplan.def``
     - ``make handoff``
     - ``scripts/write_soc_floorplan.py``
     - r22, e3853e2
   * - ``MANIFEST.tsv`` (file, size, MD5, commit)
     - ``make handoff``
     - ``make handoff``
     - r22, e3853e2
