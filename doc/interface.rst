========================================
Road-noise cancellation engine interface
========================================

``rnc_top`` meets the SoC through an APB3 slave on ``apb_clk``, one interrupt on ``core_clk``, the
scan ports and the two line pins of the audio-bus PHY. Inside it the PHY (``abus_phy``) and the four
partitions (``rnc_partition``) have the ports below. The arithmetic behind the speaker samples, the
frame rules and the sample schedule are given in the specification. An output's reset value holds
while the reset of its clock domain is asserted.

Top-level ports
===============

.. list-table::
   :header-rows: 1
   :widths: 16 7 7 12 9 49

   * - Port
     - Dir
     - Width
     - Clock
     - Reset
     - Description
   * - ``core_clk``
     - in
     - 1
     -
     -
     - Core clock, 125 MHz
   * - ``core_rst_n``
     - in
     - 1
     - none
     -
     - Core reset, active low, asynchronous, low for at least four ``apb_clk`` cycles
   * - ``apb_clk``
     - in
     - 1
     -
     -
     - APB clock, 50 MHz, asynchronous to ``core_clk``
   * - ``apb_rst_n``
     - in
     - 1
     - none
     -
     - APB reset, active low, asynchronous
   * - ``apb_psel``
     - in
     - 1
     - ``apb_clk``
     -
     - APB select
   * - ``apb_penable``
     - in
     - 1
     - ``apb_clk``
     -
     - APB enable
   * - ``apb_pwrite``
     - in
     - 1
     - ``apb_clk``
     -
     - APB write
   * - ``apb_paddr``
     - in
     - 16
     - ``apb_clk``
     -
     - Byte address, bits [1:0] ignored
   * - ``apb_pwdata``
     - in
     - 32
     - ``apb_clk``
     -
     - Write data
   * - ``apb_prdata``
     - out
     - 32
     - ``apb_clk``
     - 0
     - Read data in the cycle that completes a read, the PHY's returned value in the cycle that
       completes a PHY-window write, 0 in all other cycles
   * - ``apb_pready``
     - out
     - 1
     - ``apb_clk``
     - 0
     - High for one cycle to complete an access, low in every other cycle
   * - ``apb_pslverr``
     - out
     - 1
     - ``apb_clk``
     - 0
     - Error, only together with ``apb_pready``
   * - ``irq``
     - out
     - 1
     - ``core_clk``
     - 0
     - Interrupt, registered
   * - ``scan_en``
     - in
     - 1
     - none
     -
     - Scan enable and clock gate test enable, 0 in ``func``
   * - ``scan_mode``
     - in
     - 1
     - none
     -
     - Reset synchronizer bypass, 0 in ``func``
   * - ``scan_in``
     - in
     - 9
     - both
     -
     - Chain inputs, [7:0] on ``core_clk``, [8] on ``apb_clk``
   * - ``scan_out``
     - out
     - 9
     - both
     - 0
     - Chain outputs, tied low in the RTL. In the layout each carries its chain's last flop,
       which has a reset, so it is 0 after reset and follows that flop in ``func``
   * - ``line_p``, ``line_n``
     - inout
     - 1 each
     - none
     -
     - The PHY's line pins, wired to ``u_phy`` and nothing else

APB transfers
-------------

Each access takes wait states while the request crosses to the core domain and the answer comes
back, and a coefficient or PHY register access also waits for the partition or the PHY. The number
of wait states is not fixed. An access completes with ``apb_pready`` high for one cycle, with
``apb_pslverr`` high if it failed. A failed read returns 0 and a failed write has no effect.
Accesses are served one at a time.

Registers
=========

The registers are 32 bits wide at byte addresses, and all of them live in the core domain. A core
reset returns them to their reset values, and an APB reset leaves them as they are. Unlisted bits
read 0 and ignore writes. A write to a read-only register is ignored and completes without error. An
access to an unlisted address in 0x0000 to 0x0FFF or 0x1100 to 0x7FFF ends with ``apb_pslverr``.

.. list-table::
   :header-rows: 1
   :widths: 12 15 43 14 16

   * - Address
     - Name
     - Fields
     - Reset
     - Access
   * - 0x000
     - ``ID``
     - [31:0] engine identifier
     - 0x524E4301
     - R
   * - 0x004
     - ``CTRL``
     - [0] ENABLE, [1] ADAPT_EN
     - 0
     - RW
   * - 0x008
     - ``STATUS``
     - [0] BUSY, [1] INIT, [2] BIST_BUSY
     - 0x2
     - R
   * - 0x00C
     - ``IRQ_PENDING``
     - [0] overrun, [1] frame error, [2] divergence, [3] BIST done
     - 0
     - W1C
   * - 0x010
     - ``IRQ_ENABLE``
     - [3:0] one enable per pending bit
     - 0
     - RW
   * - 0x014
     - ``MU``
     - [14:0] step size, unsigned
     - 0
     - RW
   * - 0x018
     - ``LEAK``
     - [4:0] leak shift, 0 for no leakage
     - 0
     - RW
   * - 0x01C
     - ``GAIN``
     - [15:0] target gain, unsigned, 0x8000 = 1.0
     - 0x8000
     - RW
   * - 0x020
     - ``GAIN_STEP``
     - [15:0] gain step per sample
     - 0x0800
     - RW
   * - 0x024
     - ``DIV_THRESH``
     - [15:0] divergence threshold, 0 turns the monitor off
     - 0x4000
     - RW
   * - 0x028
     - ``DIV_COUNT``
     - [3:0] samples over the threshold before a freeze, 0 never freezes
     - 8
     - RW
   * - 0x02C
     - ``FREEZE``
     - [7:0] one bit per speaker
     - 0
     - R, W1C
   * - 0x030
     - ``RX_SLOT0``
     - slot of reference *r* at [8r+5:8r]
     - 0x03020100
     - RW
   * - 0x034
     - ``RX_SLOT1``
     - slot of microphone *m* at [8m+5:8m]
     - 0x07060504
     - RW
   * - 0x038
     - ``TX_SLOT0``
     - slot of speaker *j* (0 to 3) at [8j+5:8j]
     - 0x03020100
     - RW
   * - 0x03C
     - ``TX_SLOT1``
     - slot of speaker 4+\ *j* at [8j+5:8j]
     - 0x07060504
     - RW
   * - 0x040
     - ``BIST_CTRL``
     - [0] START, reads 0
     - 0
     - W
   * - 0x044
     - ``BIST_STATUS``
     - [0] DONE, [1] FAIL, [20:4] fail map
     - 0
     - R
   * - 0x048
     - ``FRAMES``
     - [15:0] accepted frames
     - 0
     - R
   * - 0x04C
     - ``OVERRUNS``
     - [15:0] frames dropped as overruns
     - 0
     - R
   * - 0x050
     - ``FRAME_ERRORS``
     - [15:0] counted frame errors
     - 0
     - R
   * - 0x054
     - ``SAMPLE_CYCLES``
     - [15:0] most cycles any sample took
     - 0
     - R, a write clears
   * - 0x1000 to 0x10FC
     - PHY
     - PHY register ``paddr[7:2]`` in [15:0]
     - PHY's own
     - RW
   * - 0x8000 to 0xFFFC
     - COEF
     - partition ``paddr[14:13]``, coefficient address ``paddr[12:2]``
     - 0 after init
     - RW

``CTRL.ENABLE`` lets frames in, and ``CTRL.ADAPT_EN`` drives ``cfg_adapt_en`` of all partitions.
``MU`` and ``LEAK`` drive ``cfg_mu`` and ``cfg_leak``.

``STATUS.BUSY`` is 1 from a sample's HEAD issue until all partitions have finished their last UPD
beat, the wait for ERR included. ``STATUS.INIT`` is 1 while the SRAMs are zeroed after a core reset,
and while the history SRAM is zeroed at the end of a BIST run. The register therefore reads 0x2
until the zeroing after reset ends. ``STATUS.BIST_BUSY`` is 1 from the START write until BIST and
the init that follows it have finished.

A write of 1 to ``FREEZE[j]`` clears that bit and speaker *j*'s divergence count.

A write of 1 to ``BIST_CTRL.START`` starts BIST. It clears ``BIST_STATUS``, which is written when
BIST_BUSY falls. DONE is then 1, the fail map has bit 4 for ``ref_hist`` and bit 5 + 4\ *p* + *i*
for SRAM *i* of partition *p* (0 ``fxh0``, 1 ``fxh1``, 2 ``taps``, 3 ``spath``), and FAIL is the OR
of the map. A START during the init after a core reset is held until the init ends, and a START
while BIST runs is ignored.

``FRAMES``, ``OVERRUNS`` and ``FRAME_ERRORS`` wrap at 16 bits. ``SAMPLE_CYCLES`` keeps the largest
count since the core reset or the last write to it, and saturates at 0xFFFF. The count of a sample
covers the cycles between its HEAD issue and its end in which the top is sending beats or any
partition reports busy. The wait for ERR does not count.

A PHY window access sends ``paddr[7:2]`` to ``reg_addr`` and ``pwdata[15:0]`` to ``reg_wdata``, and
a read returns ``reg_rdata`` in bits [15:0] with the upper bits 0. A COEF access goes to the
coefficient port of partition ``paddr[14:13]``.

Interrupts
----------

A pending bit is set by its event whatever its enable. The overrun bit is set by each overrun, the
frame error bit by each counted frame error, the divergence bit whenever the monitor's freeze
condition holds for a speaker, and the BIST done bit when ``STATUS.BIST_BUSY`` falls. ``irq`` is the
OR of the pending bits that are enabled, registered on ``core_clk``, so it follows a change of
either register in the next cycle.

PHY
===

The PHY is a black box from the analog team. All its digital pins are synchronous to ``clk``, which
is ``core_clk``. Its reset is the top's synchronized core reset.

.. list-table::
   :header-rows: 1
   :widths: 14 7 7 9 63

   * - Pin
     - Dir
     - Width
     - Reset
     - Description
   * - ``clk``
     - in
     - 1
     -
     - Core clock
   * - ``rst_n``
     - in
     - 1
     -
     - Synchronized core reset, active low
   * - ``rx_data``
     - out
     - 32
     - 0
     - Receive word, [23:0] sample (signed), [29:24] slot, [30] valid, [31] frame start
   * - ``tx_data``
     - in
     - 32
     -
     - Transmit word, [23:0] sample (signed), [29:24] slot, [30] valid, [31] first word of the
       sample (speaker 0)
   * - ``reg_req``
     - in
     - 1
     - 0
     - Register request, one-cycle strobe
   * - ``reg_we``
     - in
     - 1
     - 0
     - Register write
   * - ``reg_addr``
     - in
     - 6
     -
     - Register address
   * - ``reg_wdata``
     - in
     - 16
     -
     - Register write data
   * - ``reg_ack``
     - out
     - 1
     - 0
     - One-cycle strobe, 1 to 8 cycles after ``reg_req``
   * - ``reg_rdata``
     - out
     - 16
     - 0
     - Valid with ``reg_ack``, for reads and writes (a write returns the new value)
   * - ``line_p``, ``line_n``
     - inout
     - 1 each
     -
     - Line pins on the south edge, Metal2, 1.4 x 2 um over the PHY's 1 x 2 um pins
   * - ``VDD``, ``VSS``
     - supply
     -
     -
     - TopMetal1

A receive word is present for one cycle when its valid bit is 1, and at most one word arrives per
cycle. The top ignores a word whose valid bit is 0, whatever its other bits. The PHY takes a
transmit word in each cycle in which bit 30 of ``tx_data`` is 1. The top drives ``tx_data`` to 0
in cycles without a word and holds ``reg_req`` and ``reg_we`` low while the PHY is in reset. It has at most one
register request outstanding.

In the simulation model, PHY register 0 reads 0x0AB5 and ignores writes, registers 1 to 63 hold
what is written, and a reset clears them.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - PHY figure
     - Value
   * - Outline
     - 400 x 500 um, blocking Metal1 to Metal5
   * - Pins
     - line pins on the south edge, 107 digital pins on the north edge
   * - Output launch after the clock pin
     - at most 5.2 ns, at least 1.0 ns
   * - Input setup and hold at the clock pin
     - 5.2 ns and 0.3 ns
   * - Internal clock insertion
     - 0.5 ns, already inside the figures above
   * - Supply current
     - 18 mA static (estimate)
   * - Keep-out
     - 25 um halo free of cells, crossed only by the PHY's own wires

The figures hold at all corners, because the PHY's retiming sits behind its guard ring. Its LEF,
Liberty (slow, typical and fast) and simulation model are written from them.

Partition ports
===============

Each port is registered inside the partition next to its pin, and all ports are on ``core_clk``.
Data outputs that are valid only with a strobe have no reset. For an input, the Reset column gives
the value that the top drives while the core reset is asserted. The outputs take their reset values
as soon as ``core_rst_n`` falls, before the next clock edge, because the partition's reset
synchronizer is reset asynchronously.

.. list-table::
   :header-rows: 1
   :widths: 16 7 7 9 61

   * - Port
     - Dir
     - Width
     - Reset
     - Description
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock
   * - ``core_rst_n``
     - in
     - 1
     -
     - Raw core reset, synchronized inside
   * - ``bc_valid``
     - in
     - 1
     - 0
     - Beat valid
   * - ``bc_kind``
     - in
     - 2
     -
     - 0 HEAD, 1 FX, 2 ERR, 3 UPD
   * - ``bc_data``
     - in
     - 64
     -
     - Four 16-bit values, value *i* at [16i+15:16i]
   * - ``bc_ready``
     - out
     - 1
     - 0
     - The partition takes a beat in this cycle
   * - ``coef_req``
     - in
     - 1
     - 0
     - Coefficient request, one-cycle strobe
   * - ``coef_we``
     - in
     - 1
     -
     - Coefficient write
   * - ``coef_addr``
     - in
     - 11
     -
     - Coefficient address
   * - ``coef_wdata``
     - in
     - 32
     -
     - Coefficient write data
   * - ``coef_ack``
     - out
     - 1
     - 0
     - One-cycle strobe, one for each request
   * - ``coef_rdata``
     - out
     - 32
     - none
     - Read data with the ``coef_ack`` of a read
   * - ``spk_valid``
     - out
     - 1
     - 0
     - One-cycle strobe after each HEAD beat
   * - ``spk_data0``
     - out
     - 32
     - none
     - Local speaker 0 sum, valid with ``spk_valid``
   * - ``spk_data1``
     - out
     - 32
     - none
     - Local speaker 1 sum, valid with ``spk_valid``
   * - ``cfg_adapt_en``
     - in
     - 1
     - 0
     - Adaptation on
   * - ``cfg_freeze``
     - in
     - 2
     - 0
     - Freeze per local speaker
   * - ``cfg_mu``
     - in
     - 15
     - 0
     - Step size, unsigned
   * - ``cfg_leak``
     - in
     - 5
     - 0
     - Leak shift
   * - ``sts_busy``
     - out
     - 1
     - 0
     - Processing beats, initializing or in BIST
   * - ``bist_start``
     - in
     - 1
     - 0
     - BIST start, one-cycle strobe
   * - ``bist_busy``
     - out
     - 1
     - 0
     - From the start until the March test and the init after it are done
   * - ``bist_fail``
     - out
     - 4
     - 0
     - Per SRAM, [0] ``fxh0``, [1] ``fxh1``, [2] ``taps``, [3] ``spath``, held until the next
       start
   * - ``scan_en``
     - in
     - 1
     -
     - Clock gate test enable
   * - ``scan_mode``
     - in
     - 1
     -
     - Reset synchronizer bypass
   * - ``scan_in``
     - in
     - 2
     -
     - Chain inputs
   * - ``scan_out``
     - out
     - 2
     - 0
     - Chain outputs, tied low in the RTL. In the layout each carries its chain's last flop,
       which has a reset

Broadcast
---------

A beat moves in a cycle in which ``bc_valid`` and ``bc_ready`` are both high. While ``bc_valid`` is
high and the beat has not moved, ``bc_kind`` and ``bc_data`` stay unchanged. ``bc_ready`` depends
only on the partition's own state and never on ``bc_valid`` in the same cycle. It is low during
reset, init and BIST and while a coefficient access is in service. The top issues each beat to all
four partitions, and a beat leaves the broadcast hub only when all four can take it.

For each accepted sample *n* the top sends HEAD, 128 FX beats, ERR and 128 UPD beats in that order,
with any gaps, and it sends no HEAD before the partitions have finished the previous sample.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Beat
     - Value *i* of ``bc_data``
   * - HEAD
     - x\ :sub:`i`\ (n)
   * - FX beat *k*, k = 0 to 127
     - x\ :sub:`i`\ (n-k)
   * - ERR
     - e\ :sub:`i`\ (n)
   * - UPD beat *k*, k = 0 to 127
     - x\ :sub:`i`\ (n-k)

``spk_valid`` is 1 for one cycle, the 15th after the cycle in which a HEAD beat moves (14 edges
after the edge that takes it), with both speaker sums. ``sts_busy`` is high from the cycle after the
partition takes a beat until its work for that beat is done, and during init and BIST. The top
allows for the register stages between them before it treats a sample as finished.

Coefficient port
----------------

The top raises ``coef_req`` for one cycle together with ``coef_we``, ``coef_addr`` and
``coef_wdata``, and it keeps at most one request outstanding per partition. The partition serves a
request in any cycle in which no beat is in process and none is waiting, between samples and in a
gap between two beats of a sample alike, and never during reset, init or BIST. A beat is in process
until its work is done, as ``sts_busy`` shows (see `Broadcast`_). It answers every request with
exactly one ``coef_ack``. A beat that is waiting goes ahead of a waiting request. A request
therefore waits at most until the beat stream pauses or ends, and an access in service holds
``bc_ready`` low until its ``coef_ack``. The SRAM access is issued only once ``bc_ready`` is low and
is acknowledged six cycles later, so ``bc_ready`` is low in the cycle of every ``coef_ack`` and in
the six cycles before it. At a partition with no beat in process or waiting, ``bc_ready`` falls in
the third cycle after the ``coef_req`` strobe, so a beat that moves before then goes first. A
request strobe that arrives during the partition's reset is lost, but the top is then in reset as
well.

.. list-table::
   :header-rows: 1
   :widths: 22 44 16 18

   * - ``coef_addr``
     - Holds
     - SRAM word
     - Bits
   * - ``0 s r[1:0] k[6:0]``
     - tap w\ :sub:`sr`\ (k), s = a[9], r = a[8:7], k = a[6:0]
     - ``taps`` r*128 + k
     - [32s+31:32s]
   * - ``1 0 s k[6:0] j``
     - S\ :sub:`s,2j+1`\ (k) in [31:16] and S\ :sub:`s,2j`\ (k) in [15:0], s = a[8], k = a[7:1],
       j = a[0]
     - ``spath`` s*128 + k
     - [32j+31:32j]
   * - ``1 1 x``
     - nothing, reads 0, writes ignored and acknowledged
     -
     -

BIST port
---------

The top raises ``bist_start`` for one cycle only while all partitions are idle, and moves no beat in
that cycle. ``bist_busy`` rises in the next cycle and falls when the March test and the init that
follows it are done. While it is high, ``bc_ready`` is low and ``sts_busy`` is high, so a beat shown
after the strobe waits and is taken after the init. In the cycle in which it falls, ``sts_busy``
falls as well and ``bc_ready`` rises, unless a coefficient request strobed three or more cycles
before that cycle is waiting, which is then served first. ``bist_fail`` is valid from the fall of
``bist_busy`` and held until the next start. After a core reset, ``bist_busy`` stays 0 until the
next ``bist_start``, also during the init, and ``bist_fail`` stays 0 until the first BIST run ends.

Resets
======

A port never accepts a transfer while the logic behind it is in reset. The partitions hold
``bc_ready`` and ``coef_ack`` low, the top holds ``tx_data`` and ``reg_req`` at 0, and the APB side
refuses core-side accesses as described below.

Partition release
-----------------

Each partition releases the raw core reset through its own two-flop synchronizer and then zeroes
its four SRAMs in 512 cycles. Counting edge 1 as the first rising edge of ``core_clk`` at which
``core_rst_n`` is high, the partition pins behave as follows.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Edge
     - Partition pins
   * - 1 and 2
     - All outputs keep their reset values. A ``coef_req`` strobe in the cycle that ends at edge 2
       or earlier is lost.
   * - 3
     - ``sts_busy`` rises and the init starts. From the cycle that ends at edge 3, a ``coef_req``
       strobe is taken and waits for the end of the init.
   * - 515
     - ``sts_busy`` falls and ``bc_ready`` rises, so the first beat can move in the cycle after
       edge 515. A coefficient request strobed in the cycle that ends at edge 513 or earlier is
       served first, with ``bc_ready`` low. One strobed at edge 514 or 515 may follow a beat that
       waits.

The init after a BIST run ends in the same way, in the cycle in which ``bist_busy`` falls.

Core reset alone
----------------

The core domain, the partitions and the PHY return to their reset state. The registers take their
reset values, the counters, the gain, the freeze bits, the divergence counts and the interrupts are
cleared, and ``irq`` is 0. After the release every SRAM is zeroed (``STATUS.INIT``) until edge 517,
counting edges as under `Partition release`_, coefficient accesses wait for the zeroing, and frames
are ignored until ENABLE is set and a frame start arrives. Software then reloads the coefficients.

The APB side sees the core reset through a two-flop synchronizer on ``apb_clk``, so it acts on the
reset from the third or fourth rising edge of ``apb_clk`` after ``core_rst_n`` falls, and not before
the fifth or sixth after ``apb_rst_n`` rises. While it sees the reset, each access ends after one
wait state with ``apb_pslverr`` and read data 0, and an access outstanding when it first sees the
reset ends with ``apb_pslverr`` and has no effect. An access whose setup phase is sampled at one of
the first three rising edges of ``apb_clk`` after ``core_rst_n`` rises may end either way, with
``apb_pslverr`` or served normally. Later accesses are served. ``core_rst_n`` must stay low for at
least four ``apb_clk`` cycles (80 ns), so that the APB side has withdrawn an outstanding request
before the core side leaves reset.

APB reset alone
---------------

The APB side returns to idle and its outputs take their reset values. The core domain keeps running
and keeps its registers, its counters and ``irq``. An access cut by the APB reset still completes on
the core side if its request had been up for at least one ``apb_clk`` cycle, so its write takes
effect, and its response is discarded. The request rises at the first or second rising edge of
``apb_clk`` in the access phase, and after an APB reset once the core side reports its handshake
idle. Whether an access whose request rose in the cycle of the
reset takes effect is free.

After the release the APB side holds its request low and stalls new core-side accesses, with
``apb_pready`` low, until the core side reports its handshake idle. A stale acknowledge therefore
never completes a new access. An access that begins in the first cycle after ``apb_rst_n`` rises
waits and is then served normally.

Both resets
-----------

When both resets are asserted together, each domain behaves as for its reset alone, and the
handshake starts from idle on both sides.

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Coefficient request and a beat at one partition
     - The request is served when no beat is in process or waiting, between samples or between two
       beats of a sample. A waiting beat goes first, and the request waits.
   * - Tap write and the precomputed tail
     - A tap written between samples *n*-1 and *n* first shows in output *n*\ +1. A write that lands
       while sample *n* is being processed lands before or after that tap's update, which is free,
       so it shows in output *n*\ +1 or *n*\ +2. The write-back of the tap's update never
       overwrites it. A secondary-path write lands in the filtered-x
       values of sample *n* or *n*\ +1 in the same way.
   * - Coefficient read during processing
     - It returns the value before or after that sample's update, which is free. A read of tap 0
       returns the SRAM's value, which the tap-0 flops take at the next UPD beat 0.
   * - APB access and a core reset
     - As under `Core reset alone`_.
   * - APB access and an APB reset
     - As under `APB reset alone`_.
   * - BIST and traffic
     - A sample in process runs to its end with its ERR beat sent at once, frames are ignored, and
       coefficient accesses wait until BIST and the init that follows it end. Register and PHY
       register accesses are served.
   * - Init and traffic
     - Frames are ignored and coefficient accesses wait until the init ends.
   * - Frame complete while the previous sample runs
     - Overrun. The frame is dropped and the last eight transmit words are sent again. If the
       overrun comes before the accepted sample's words have gone out, the repeat may go ahead of
       them, with the words sent before, or follow them, with theirs, which is free.
   * - Two channels mapped to one receive slot
     - Both take the word.
   * - Two speakers mapped to one transmit slot
     - Both words are sent, in speaker order.
   * - ``FREEZE`` clear and a new divergence event in the same cycle
     - The set wins. The bit stays 1 and the count keeps the monitor's new value.
   * - ``IRQ_PENDING`` clear and a new event in the same cycle
     - The set wins.
   * - Counter read and an increment in the same cycle
     - The read returns the value before or after the increment, which is free.
   * - ``CTRL.ADAPT_EN``, ``MU``, ``LEAK`` or ``FREEZE`` change during a sample
     - The partitions use the values that they sample after taking the ERR beat (specification,
       Partition). A change that lands near that beat may apply to either sample, which is free.
   * - ``GAIN``, ``GAIN_STEP``, ``DIV_THRESH`` or ``DIV_COUNT`` write
     - Applies from the next accepted sample's output. A write that lands during that output may
       apply to it or to the next one, which is free.
   * - ``RX_SLOT`` write during a frame
     - Applies to the receive words that arrive after it lands.
   * - ``TX_SLOT`` write
     - The slot map is read once at the start of each group of eight transmit words.
   * - ENABLE cleared during a sample
     - The sample finishes. A pending ERR beat goes out at once with missing microphones as 0 and no
       frame error, and later frames are ignored.
   * - ``SAMPLE_CYCLES`` write during a sample
     - The maximum is cleared, and the sample in process enters it with its full count when it
       ends.
