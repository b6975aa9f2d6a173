==============================================
Road-noise cancellation engine specification
==============================================

The engine (``rnc_top``) is a filtered-x LMS controller that cancels road noise in a car cabin
through eight speakers. Four accelerometer references and four headrest error microphones arrive
once per 4 kHz frame over a two-wire audio bus, and the anti-noise for the eight speakers goes back
over the same bus. The engine is built in IHP SG13G2 and runs at 125 MHz. It contains the audio-bus
PHY, a top level that keeps the reference history, the error samples and the registers, and four
identical hardened partitions that each serve two speakers. As placed it holds about 124,000 cells
and 17 SRAMs.

In each frame the receive words pass through capture registers next to the PHY to the slot map,
which hands each word to a reference or a microphone channel. When the four references of a frame
are complete, the top writes them into the reference history and broadcasts a HEAD beat to the
partitions, which return their speaker sums a few cycles later. The output stage ramps the gain,
saturates, and sends the eight speaker samples back to the PHY. The rest of the work for that sample
(filtered-x generation, gradient and tap update) runs in the beats that follow and prepares the
output of the next sample.

Levels and names
================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Name
   * - Top level (module and sign-off name)
     - ``rnc_top``
   * - Partition level
     - ``rnc_partition``, instances ``u_part0`` (north-west), ``u_part1`` (north-east),
       ``u_part2`` (south-west), ``u_part3`` (south-east)
   * - Speakers of partition *p*
     - ``2p`` (its local speaker 0) and ``2p+1`` (its local speaker 1)
   * - Core clock and reset
     - ``core_clk`` (125 MHz from the SoC's clock pad, rising edge only), ``core_rst_n``
   * - APB clock and reset
     - ``apb_clk`` (50 MHz, asynchronous to ``core_clk``), ``apb_rst_n``
   * - Modes
     - ``func`` (``scan_en`` = 0, ``scan_mode`` = 0) and ``shift`` (``scan_en`` = 1,
       ``scan_mode`` = 1)
   * - PHY macro
     - ``abus_phy``, instance ``u_phy``
   * - Sizing parameter
     - ``LANES``, a parameter of ``rnc_partition``, range 2 to 6, set to 4, the same in all
       four partitions
   * - Partition SRAMs
     - ``u_fxh0``, ``u_fxh1``, ``u_taps`` (``RM_IHPSG13_1P_512x64_c2_bm_bist``), ``u_spath``
       (``RM_IHPSG13_1P_256x64_c2_bm_bist``)
   * - Top SRAM
     - ``u_ref_hist`` (``RM_IHPSG13_1P_256x32_c2_bm_bist``)
   * - Bench figures
     - ``FIGURE latency_cycles N`` and ``FIGURE sample_cycles N``, printed by the workload run

Inside each SRAM wrapper the kit macro is the instance ``u_mem``.

Top-level units
---------------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Unit
     - Function
   * - ``phy_rx``
     - Receive capture registers next to the PHY, slot map, frame assembly, frame errors and
       overrun detection
   * - ``ref_hist``
     - Reference history in one 256x32 SRAM, circular, two 16-bit samples a word
   * - ``err_regs``
     - The four 16-bit error samples of the current sample, in flops
   * - ``bcast``
     - Issues the HEAD, FX, ERR and UPD beats. A register slice (skid buffer) sits next to each
       partition's pins, and a beat moves when all four partitions are ready
   * - ``out_stage``
     - Gathers the eight sums, ramps the gain, saturates to 24 bits, runs the divergence monitor
       that drives ``cfg_freeze``, maps the transmit slots and holds the transmit launch
       registers next to the PHY
   * - ``irq_regs``
     - Interrupt pending and enable bits and the ``irq`` flop, in the core domain
   * - ``apb_regs``
     - APB slave in the ``apb_clk`` domain, holding only the bus interface
   * - ``cdc``
     - Request and acknowledge handshake between the two clock domains
   * - ``coef_bridge``
     - Core side of the register, coefficient and PHY register accesses
   * - ``bist_ctrl``
     - March test of the 17 SRAMs, the history SRAM directly and the partitions' SRAMs through
       their ``bist_*`` ports

Partition units
---------------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Unit
     - Function
   * - ``bc_rx``
     - Input skid buffer and beat decode
   * - ``seq``
     - Task sequencer for the four phases of a sample
   * - ``lane`` (``LANES`` of them)
     - 16x32 multiply in two pipeline stages, 48-bit accumulate and a small accumulator file
   * - ``lane_sum``
     - Pipelined cross-lane adder tree
   * - ``fxh0``, ``fxh1``
     - Filtered-x histories, one 512x64 SRAM per local speaker
   * - ``taps``
     - 512x64 SRAM with the 1,024 32-bit taps of both speakers
   * - ``spath``
     - 256x64 SRAM with the secondary-path models
   * - ``coef_port``
     - Coefficient access, served while no beat is in process or waiting
   * - ``bist_collar``
     - Drives the SRAMs' BIST ports and compares read data

Clock gates, synchronizers, reset synchronizers and SRAMs are used only through wrappers
(``cg_wrap``, ``sync_2ff``, ``rst_sync``, ``sram_512x64``, ``sram_256x64``, ``sram_256x32``).
An SRAM wrapper's clock gate is enabled by a functional access, a coefficient access or the BIST
collar.

Work per sample
===============

A frame lasts 125 MHz / 4 kHz = 31,250 core cycles. A partition handles two speakers *s*, four
references *r*, four microphones *m* and 128 taps *k* for each path. One sample then costs the
following multiply-accumulate operations in each partition.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Task
     - Operations
   * - Controller FIR, speaker sums from the taps and the reference history
     - 2 x 4 x 128 = 1,024
   * - Filtered-x generation, each reference through each speaker-to-microphone model
     - 4 x 2 x 4 x 128 = 4,096
   * - Gradient, the filtered-x history weighted by the four error samples
     - 1,024 x 4 = 4,096
   * - Leaky tap update
     - 1,024
   * - Total
     - 10,240

The controller FIR is split so that the latency does not depend on ``LANES``. The head term, tap 0
times the newest reference, is computed when the frame's last reference arrives. The tail, the sum
over taps 1 to 127, needs only older samples. The partition therefore computes it during the
previous sample right after each tap is updated. It uses the same taps that the direct form would
use, and the sum is still 1,024 products.

Sample schedule
===============

Each accepted sample runs as four phases in each partition, all four partitions in lockstep on the
broadcast. The top sends the beats in this order, with any gaps between them.

#. HEAD (one beat) carries the new references x(n) straight from the frame assembly registers. Eight
   products with the tap-0 values, which are kept in flops, plus the stored tail give both speaker
   sums.
#. FX (128 beats) carries x(n-k) for k = 0 to 127. Each beat is 32 products, and after the last one
   the 32 new filtered-x values are written as the newest entry of the filtered-x histories.
#. ERR (one beat) carries the four error samples e(n).
#. UPD (128 beats) carries x(n-k) for k = 0 to 127 again. Beat *k* forms the gradient of the eight
   taps w(k) (32 products from eight filtered-x words), updates those taps (eight lane operations)
   and adds the tail products of tap *k* for the next sample (eight products with the previous
   beat's samples x(n+1-k)). Beat 0 has no tail products and refreshes the tap-0 flops instead.

ERR waits for the frame's error samples, as described under `Frames and slots`_, and the top starts
no HEAD before all partitions have finished the last UPD beat of the previous sample.

Memory traffic
--------------

A 64-bit beat costs two reads of the 32-bit history SRAM. The partition SRAMs are single-port, one
access a cycle. Their traffic per beat is as follows.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Memory
     - FX beat
     - UPD beat
     - Once per sample
   * - ``ref_hist``
     - 2 reads
     - 2 reads
     - 2 writes at acceptance
   * - ``spath``
     - 2 reads (both speakers)
     -
     -
   * - ``fxh0``, ``fxh1``
     -
     - 4 reads each
     - 4 writes each after FX
   * - ``taps``
     -
     - 4 reads and 4 writes
     -
   * - Lanes (cycles)
     - 32 / ``LANES``
     - 48 / ``LANES``
     -

The SRAM words are laid out so that one read serves one beat, with *t* the history slot of a
sample (its number modulo 128).

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - SRAM
     - Word
     - Contents
   * - ``fxh0``, ``fxh1``
     - r*128 + t
     - x'\ :sub:`rsm` of slot *t* for the SRAM's speaker *s*, microphone *m* in bits [16m+15:16m]
   * - ``taps``
     - r*128 + k
     - w\ :sub:`1r`\ (k) in [63:32], w\ :sub:`0r`\ (k) in [31:0]
   * - ``spath``
     - s*128 + k
     - S\ :sub:`sm`\ (k) in bits [16m+15:16m]
   * - ``ref_hist``
     - 2t and 2t+1
     - x\ :sub:`1` and x\ :sub:`0` of slot *t* in word 2t, x\ :sub:`3` and x\ :sub:`2` in word
       2t+1, the higher channel in bits [31:16]

The taps SRAM is busy 8 cycles per UPD beat, and the lanes need 9.6 cycles at five lanes and 8 at
six. Up to six lanes, the lanes and not the memories set the pace.

Cycles per sample
-----------------

Because the lanes carry all 10,240 operations, a sample takes 10,240 / ``LANES`` cycles plus the
pipeline fill and beat overheads, which are planned below 150 cycles. At five lanes that is 2,048 +
150, about 2,200 cycles or 7% of the frame. The wait for the ERR beat is not part of this figure.
``LANES`` is set after the first synthesis to bring each partition nearest 26,000 cells. Even at two
lanes a sample takes about 5,270 cycles, well inside the frame. Four lanes give 27,794 cells, the
nearest of the range, so ``LANES`` is 4. A sample then takes 10,240 / 4 + about 100 cycles, and the
bench's workload measures 2,653 (8.5% of the frame).

Number formats and arithmetic
=============================

All values are two's complement unless stated otherwise.

.. list-table::
   :header-rows: 1
   :widths: 36 12 20 32

   * - Quantity
     - Width
     - Format
     - Source
   * - Reference x\ :sub:`r`\ (n), r = 0 to 3
     - 16
     - Q1.15
     - receive sample bits [23:8]
   * - Error e\ :sub:`m`\ (n), m = 0 to 3
     - 16
     - Q1.15
     - receive sample bits [23:8]
   * - Tap w\ :sub:`sr`\ (k), s = 0, 1, k = 0 to 127
     - 32
     - Q1.31
     - ``taps`` SRAM
   * - Secondary path S\ :sub:`sm`\ (k)
     - 16
     - Q1.15
     - ``spath`` SRAM
   * - Filtered-x x'\ :sub:`rsm`\ (n)
     - 16
     - Q1.15
     - ``fxh`` SRAMs
   * - Accumulator
     - 48
     - wraps modulo 2\ :sup:`48`
     - lanes
   * - Speaker sum (``spk_data``)
     - 32
     - Q2.30
     - partition output
   * - Transmit sample
     - 24
     - Q1.23
     - ``out_stage``

Sample *n* is the *n*-th accepted sample. The histories hold accepted samples only, and any
history value from before the first accepted sample since the last init is 0. In the equations,
:math:`\lfloor v / 2^{q} \rfloor` is an arithmetic shift right by *q* bits (rounding towards minus
infinity), :math:`\mathrm{wrap}_{48}(v)` takes *v* modulo :math:`2^{48}` into the signed 48-bit
range, and :math:`\mathrm{sat}_N(v)` clamps *v* to the signed range of *N* bits. Products are exact.

Partition
---------

For each *r*, *s* and *m* the filtered-x value is formed from a sum that stays below
:math:`2^{37}`.

.. math::

   x'_{rsm}(n) = \mathrm{sat}_{16}\Bigl(\Bigl\lfloor \sum_{k=0}^{127} S_{sm}(k)\, x_r(n-k) \Big/ 2^{15} \Bigr\rfloor\Bigr)

At the HEAD beat each speaker sum adds the tap-0 products to the stored tail :math:`T_s(n)`. The
tap-0 flops :math:`w^0_{sr}` and the tails are 0 after reset or init until the first update.

.. math::

   y_s(n) = \mathrm{wrap}_{48}\Bigl(T_s(n) + \sum_{r=0}^{3} w^0_{sr}\, x_r(n)\Bigr), \qquad
   \mathtt{spk\_data}_s = \lfloor y_s(n) / 2^{16} \rfloor

UPD beat *k* forms the gradient exactly and then cuts it to 32 bits, which always fits.

.. math::

   g_{sr}(k) = \sum_{m=0}^{3} e_m(n)\, x'_{rsm}(n-k), \qquad G_{sr}(k) = \lfloor g_{sr}(k) / 4 \rfloor

Each tap is then updated with :math:`\mu`, the unsigned 15-bit ``cfg_mu``, and *L*, the 5-bit
``cfg_leak``. The difference is computed wide and then saturated.

.. math::

   u &= \lfloor \mu\, G_{sr}(k) / 2^{15} \rfloor \\
   l &= \begin{cases} 0 & L = 0 \\ \lfloor w_{sr}(k) / 2^{L} \rfloor & L > 0 \end{cases} \\
   w'_{sr}(k) &= \mathrm{sat}_{32}\bigl(w_{sr}(k) - l - u\bigr)

The update applies only while ``cfg_adapt_en`` is 1 and ``cfg_freeze[s]`` is 0. Otherwise
:math:`w'_{sr}(k) = w_{sr}(k)`, with no leakage either. The partition samples ``cfg_adapt_en``,
``cfg_freeze``, ``cfg_mu`` and ``cfg_leak`` as they stand in one cycle, from the one after the ERR
beat of sample *n* moves to the second cycle before UPD beat 1 moves, and uses those values for the
whole UPD stream.

The same beats leave the tail and the tap-0 flops for the next sample.

.. math::

   T_s(n+1) = \mathrm{wrap}_{48}\Bigl(\sum_{r=0}^{3} \sum_{k=1}^{127} w'_{sr}(k)\, x_r(n+1-k)\Bigr),
   \qquad w^0_{sr} = w'_{sr}(0)

Because the tail and the tap-0 flops are both taken from the taps as they stand after an update, a
tap written between samples *n*-1 and *n* first shows in output *n*\ +1, for every tap alike. With
adaptation on, what shows is the written value after the update of sample *n*. A secondary-path word
written between samples *n*-1 and *n* is used from the filtered-x values of sample *n* on.

Output stage
------------

For each accepted sample the gain :math:`c` (unsigned 16 bits, 0x8000 = 1.0, 0 after a core
reset) first takes one step towards ``GAIN``, computed without overflow.

.. math::

   c \leftarrow \begin{cases}
   \min(c + \mathtt{GAIN\_STEP},\ \mathtt{GAIN}) & c < \mathtt{GAIN} \\
   \max(c - \mathtt{GAIN\_STEP},\ \mathtt{GAIN}) & c > \mathtt{GAIN}
   \end{cases}

Then each speaker *j* = 0 to 7 in turn gets its transmit sample and its divergence check, with
:math:`d_j` the speaker's ``spk_data``.

.. math::

   o_j &= \mathrm{sat}_{24}\bigl(\lfloor d_j\, c / 2^{22} \rfloor\bigr) \\
   \mathit{over}_j &= (\mathtt{DIV\_THRESH} \neq 0) \wedge \bigl(|\lfloor d_j / 2^{16} \rfloor| \geq \mathtt{DIV\_THRESH}\bigr) \\
   \mathit{count}_j &\leftarrow \begin{cases} \min(\mathit{count}_j + 1,\ 15) & \mathit{over}_j \\ 0 & \text{otherwise} \end{cases}

where the magnitude is taken with 17 bits. When :math:`\mathit{over}_j` holds, ``DIV_COUNT`` is not
0 and :math:`\mathit{count}_j \geq` ``DIV_COUNT``, the monitor sets ``FREEZE[j]`` and the divergence
interrupt. ``FREEZE[j]`` drives bit *j* mod 2 of ``cfg_freeze`` of partition *j*/2. With the reset
values the gain reaches 1.0 after 16 samples, and a speaker is frozen after eight consecutive
samples whose sum reaches 1.0 before the gain.

The eight transmit words go out in eight consecutive cycles, speaker 0 first, each with its
speaker's transmit slot.

The HEAD output of sample *n* reaches the monitor long before the partitions take the ERR beat of
sample *n*, so a freeze set by output *n* already stops the update of sample *n*.

Frames and slots
================

``RX_SLOT0`` and ``RX_SLOT1`` give each reference and each microphone a 6-bit slot number. A receive
word with valid = 1 is taken by all channels mapped to its slot, and a word for an unmapped slot is
ignored. A frame opens at a word with frame start = 1, and that word is also taken as a slot word.
Words before the first frame start after a core reset, an init, a BIST run or ENABLE rising are
ignored. While ENABLE is 0, and during init and BIST, receive words are ignored and nothing is
counted.

The frame's references are complete when all four have arrived. The frame is then accepted if ENABLE
is 1, no init or BIST is running and the previous sample has finished, which means that all
partitions have processed their last UPD beat. An accepted frame writes the history, counts in
``FRAMES`` and issues HEAD with x(n) taken straight from the assembly registers. If the previous
sample has not finished, the frame is an overrun and is dropped. It writes no history and issues no
HEAD, its microphone words are discarded, ``OVERRUNS`` counts it and the overrun interrupt is set.
The top then transmits the last eight transmitted samples again (zeros if there were none since the
core reset) with the current transmit slot map. If the overrun comes before the accepted sample's
words have gone out, the repeat may go ahead of them, with the words sent before, or follow them,
with theirs, which is free. The gain does not step and the divergence monitor does not update for a
dropped frame.

ERR waits for the frame's four error samples. The ERR beat of sample *n* becomes due in the first
cycle in which the sample is accepted and all four microphones of its frame have arrived, or at the
next frame start if that comes first. ``err_regs`` load at that moment, a microphone that is still
missing is sent as 0, and the frame counts a frame error. The ERR beat then goes out behind the last
FX beat. Dropped frames never change ``err_regs``. If ENABLE falls while an ERR beat is not yet due,
the beat becomes due at once, missing microphones are sent as 0 and no frame error is counted.

A frame start that arrives while the current frame's references are incomplete drops that frame
(no HEAD and no transmit words) and counts a frame error. A second word for one channel within a
frame is ignored and counts a frame error. A frame counts at most one frame error, and each counted
frame error sets the frame error interrupt.

Note that an ERR beat sent at the next frame start leaves the whole UPD stream (about 1,300 cycles
at five lanes) inside the next frame. If that frame's references complete sooner, it is an overrun.
The testbench keeps each frame at least 1,000 cycles away from that point, because the acceptance
decision depends on the exact cycle only near the end of a sample.

Initialization and BIST
=======================

After each core reset and each BIST run every SRAM is zeroed before frames or coefficient accesses
are accepted. After a core reset all 17 SRAMs are written in parallel. After a BIST run each
partition zeroes its SRAMs at the end of its March test and the history SRAM follows (256 cycles).
The same init clears the history pointers, the tails, the tap-0 flops and the frame assembly.
Software then reloads the coefficients. The init after BIST leaves the registers, the counters, the
gain, the freeze bits and the divergence counts as they were.

A write of 1 to ``BIST_CTRL.START`` runs a March C- test on all 17 SRAMs at once. If a sample is in
process, its ERR beat goes at once (missing mics as 0, with no frame error counted), the sample
runs to its end, and any coefficient access already in a partition completes before the test
starts. The memories come out zeroed, so nothing of that sample's update remains. BIST and the
init that follows it take at most 16,384 core cycles.
During that time frames are ignored and coefficient accesses wait. At the end ``BIST_STATUS`` holds
DONE, FAIL and the fail map, and the BIST done interrupt is set. A start while BIST runs is ignored.

Latency
=======

The anti-noise latency is counted in core cycles at the PHY, from the clock edge at which the PHY
launches the receive word that completes a frame's references to the edge at which it takes the
transmit word of speaker 0 of the same sample. It must be at most 290 cycles without
coefficient-port contention. The planned path takes about 23 cycles, independent of
``LANES``, because only the HEAD beat lies on it. The RTL takes 28 cycles, as the bench's workload
measures, because the partition registers every control leaving its sequencer and needs 14 cycles
from its HEAD input to its sums. Counted between the two words on the pins, the same path is 27
cycles.

.. list-table::
   :header-rows: 1
   :widths: 80 20

   * - Step
     - Cycles
   * - Capture next to the PHY, second stage, slot decode and frame assembly
     - 4
   * - HEAD issue and the top's register slices to the partitions
     - 4
   * - Partition input register, two-stage multiply with the tap-0 flops, accumulate
     - 5
   * - Cross-lane sum, tail add and output register
     - 3
   * - Return slices, gain multiply, saturation and slot mapping
     - 6
   * - Transmit launch register next to the PHY
     - 1
   * - Total (estimate)
     - 23

A coefficient access in service when HEAD arrives holds ``bc_ready`` low in its partition for a few
cycles and delays the beat for all four. The output stage waits until all four partitions have
returned their sums.

Floorplan
=========

The plan's first estimate was a die of 2,900 x 2,230 um with 1,200 x 1,105 um partitions. At
``LANES`` = 4 the partition outline follows from the synthesized cell area of the frozen RTL
(below), and the die is 3,013.92 x 2,318.40 um (1.30:1), which is 6.987 mm2 against the SoC's
7 mm2 cap. Coordinates below are in um from the south-west corner. The four partitions sit in the
corners with their pin edges towards a 511.20 um spine in the middle, and a 20.16 um channel runs between the north and
south rows, within the 40 um allowed for a plain channel. The top routes signals only in the spine and
the channels, because the partitions use Metal1 to Metal5.

.. code-block:: text

                     north edge: APB, clocks, resets, irq, scan (within the spine)
     +--------------------+----------------+--------------------+
     | u_part0 (FN)       | apb_regs, cdc  | u_part1 (N)        |
     |                    | bist_ctrl      |                    |
     |               pins>| coef_bridge    |<pins               |
     +--------------------+ bcast, irq     +--------------------+  20 um channel
     |               pins>| out_stage      |<pins               |
     | u_part2 (S)        | ref_hist       | u_part3 (FS)       |
     |                    | rx/tx fence    |                    |
     |                    | [u_phy]        |                    |
     +--------------------+----------------+--------------------+
                     south edge: the PHY's line pins

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Instance
     - Orientation
     - Box (x, y)
     - Pin edge
   * - ``u_part0``
     - FN
     - 0 to 1,251.36, 1,169.28 to 2,318.40
     - east, south end
   * - ``u_part1``
     - N
     - 1,762.56 to 3,013.92, 1,169.28 to 2,318.40
     - west, south end
   * - ``u_part2``
     - S
     - 0 to 1,251.36, 0 to 1,149.12
     - east, north end
   * - ``u_part3``
     - FS
     - 1,762.56 to 3,013.92, 0 to 1,149.12
     - west, north end
   * - ``u_phy``
     - N
     - 1,303.68 to 1,703.68, 0 to 500
     - north (line pins south, on the outline)

The partition outline, 1,251.36 x 1,149.12 um, follows from 62% utilization, counted as the
synthesized netlist's standard-cell area (541,490 um2 for the frozen RTL at ``LANES`` = 4) over
the core area less the SRAM outlines, with the SRAM halos and pin channels inside that free area.
Its width is the strips, their 5 um side halo and a 452 um port column, which keeps the 1.3:1
die's spine above 500 um under the 7 mm2 cap (a 440 um column gives 7.124 mm2, and 456 um leaves
a spine of 500.16 um). Scan flops, the clock tree and repair buffers come on top of the 62%, so the
placed rows run at about 88%. The outline is frozen with the RTL.

Each partition's pins sit on its inner edge within 400 um of the die's horizontal centre line
(y = 1,159.20). This way all four pin groups meet the broadcast hub in the middle of the spine. In the
partition's frame (orientation N) that is the west edge up to 390 um from the south edge.

Spine and PHY
-------------

The PHY sits in the middle of the spine with its south edge on the outline. Its 25 um halo (1,278.68 to
1,728.68, 0 to 525) is kept free of cells, and only the PHY's own signal and supply wires cross it. The
halo's sides are closed to routing on Metal1 to Metal5, and its north strip on the horizontal
layers, so a wire crosses it only straight to a PHY pin. The receive capture, transmit launch and
PHY register port flops sit in a fence across the PHY's width just north of the halo, and the PHY's
clock pin is balanced to them.

``ref_hist`` sits north of the fence and south of the pin groups (below y = 715), with its pins
facing north, and no partition traffic passes it. The 416.64 um SRAM leaves two side passages of
47.04 and 47.52 um in the spine. Only the receive word, the transmit word and the PHY register port pass it,
105 signals besides the clock and reset.

Inside a partition
------------------

No signal crosses an SRAM strip north-south. The strips block Metal1 to Metal4, Metal5 runs
east-west and TopMetal1 lies above the signal layers. So each SRAM's pin edge faces a cell band, and
north-south traffic runs in the port column on the west side of the partition's frame. The
strips fill the east side. From the north they are stacked as follows (kit orientation in the
partition's frame).

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Row
     - Orientation
     - Note
   * - ``fxh1``
     - R0
     - pins down, towards band B
   * - band B
     -
     - cells for ``fxh1`` and ``spath``
   * - ``spath``
     - MX
     - pins up, towards band B
   * - ``taps``
     - R0
     - pins down, back to back with ``spath``
   * - band A
     -
     - cells for ``taps`` and ``fxh0``
   * - ``fxh0``
     - MX
     - pins up, towards band A

The lanes sit in the port column and at the west ends of the bands. Each SRAM's read data is
registered in its band next to the pins, because the 512x64's clock-to-output is 6.4 to 6.6 ns at
the slow corner. The read buses then run east-west on Metal3 and Metal5, where they share the tracks
with the cross-lane sum and the Metal5 power straps over the strips.

Floorplan hand-off
------------------

The floorplan handed to the SoC is a DEF file that gives the die area, the fixed pins, the PHY as a
fixed component with its halo, and the routing blockages of the halo (DEF language reference,
sections Components, Pins and Blockages). The PHY's halo is written as 25 um on its west, east and
north sides and 0 on the south, where it meets the outline. The four partitions are fixed
components too. ``make handoff`` writes it as ``build/handoff/rnc_top_floorplan.def`` with
``scripts/write_soc_floorplan.py``, which reads the file back before keeping it, beside the GDS,
LEF, Liberty (three corners), netlist, SPEF and mode SDCs of each level and the PHY's views.

Power
=====

The top carries its grid on TopMetal1 and TopMetal2 in the layers' preferred directions. TopMetal2
straps run east-west over the whole die, and the SoC's straps land on them. TopMetal1 straps run
north-south in the spine only, clear of the PHY's supply pins, with via stacks down to the Metal1
rails and to the Metal4 supply pins of ``ref_hist``. The PHY's TopMetal1 supply pins join the
TopMetal2 straps.

Each partition has Metal1 rails, north-south TopMetal1 stripes that are its supply pins, and
east-west Metal5 straps over the strips that reach the SRAMs' Metal4 supply pins. The TopMetal1
stripes stay north-south in all four orientations, and each TopMetal2 strap of the top crosses them.

The 3% static IR drop limit per rail is shared between the levels, since their drops add. Each
partition may drop 1.5% and the top 1.5%. The PHY's supply pins must see at most 2%, measured at
the top.

Clocks, resets and test
=======================

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - Clock
     - Frequency
     - Distribution
   * - ``core_clk``
     - 125 MHz
     - Enters at the north edge and runs down the spine to the partitions, the PHY and the top's
       registers. The top balances each partition's clock pin against the insertion delay in that
       partition's timing view.
   * - ``apb_clk``
     - 50 MHz
     - Small tree in the north of the spine, asynchronous to ``core_clk``
   * - Both, in ``shift``
     - 25 MHz
     - Scan shift through the same trees

Clock gates are placed per lane, per SRAM wrapper and per top-level unit. Each is a ``cg_wrap``
around ``sg13g2_slgcp_1`` whose test enable is ``scan_en``, which keeps the clock running
during shift.

Both resets are active low, asserted asynchronously and released through a reset synchronizer on the
domain's clock. The raw ``core_rst_n`` goes to the top's synchronizer and to one inside each
partition, so all levels assert the reset at once and each releases it on its clock. ``apb_rst_n``
has a separate synchronizer. The reset synchronizers bypass to the raw reset while ``scan_mode`` is
1, and no other flop sits on a reset path. A reset of one domain alone leaves the other domain
running. What each reset does at the ports is specified in the interface specification.

The only crossings between the domains are the ``cdc`` handshake and the core reset's level in the
APB domain. That level passes a two-flop synchronizer on ``apb_clk`` whose output alone feeds the
APB side, so every APB flop sees a core reset's assertion and release in the same cycle. The
handshake's request and acknowledge levels pass two-flop
synchronizers, and their payloads are held stable while the level is high and sampled only after the
level has been synchronized. The crossing paths must be shorter than one core period.

Each request carries a one-bit tag that the acknowledge echoes, and the APB side drops an
acknowledge whose tag does not match. The tag alone cannot tell an old acknowledge from a new one
after an APB reset. After an APB reset the APB side therefore holds its request low and stalls new
core-side accesses until the core side reports its handshake idle. A stale acknowledge therefore
never completes a new access.

Scan replaces all flops. Core chain *i* (0 to 7) runs from ``scan_in[i]`` through a segment of top
flops and then partition *i*/2's chain *i* mod 2 to ``scan_out[i]``, 3,690 to 3,857 flops each in the
layout of r22 (3,375 in the partition and 315 to 482 in the top). The APB domain has a separate chain of 92 flops on
``scan_in[8]`` and ``scan_out[8]``. The scan outputs are tied low in the RTL and the chains are
stitched by location after the first global placement. The top's segments are taken from the
spine quadrant next to their partition and run towards its pins. Each partition chain ends on
the flop with a reset that is nearest to its ``scan_out`` pin, so that ``scan_out`` is registered
next to its pin like the partition's other ports. No chain ends on a synchronizer stage, and every
chain ends on a flop with a reset, so the scan outputs are known after a functional reset.

Timing budgets
==============

The targets hold at the slow corner (1.08 V, 125 C) with 5% OCV, and hold is also checked at the
fast corner.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Target
     - Value
   * - ``core_clk`` period
     - 8.0 ns
   * - Setup and hold uncertainty
     - 240 ps and 50 ps
   * - APB input and output delay
     - 9 ns on ``apb_clk``
   * - ``irq`` output delay
     - 4 ns on ``core_clk``
   * - Scan port delay in ``shift``
     - 16 ns

PHY interface
-------------

The PHY's timing figures are listed in the interface specification. Because the PHY launches late
and needs its inputs early, the receive path leaves 8.0 - 5.2 - 0.24 = 2.56 ns from the PHY's pin to
the capture flop, about 2.3 ns after the flop's setup time and the derates. That is why the capture
flops sit in the fence just north of the halo and a second stage feeds both the history and the
broadcast. The transmit and register port outputs have the same 2.56 ns from the fence flops to the
PHY's pins. The receive word and the transmit word must close in flat timing with extracted
parasitics at both corners.

At the fast corner the 1.0 ns minimum launch covers receive hold with a wide margin. On the transmit
side the PHY's 0.3 ns hold plus the 50 ps uncertainty ask for at least 0.35 ns from the fence flop's
clock pin to the PHY pin, because the two clock pins are balanced. A fence flop's clock-to-output at
the fast corner is below that. Hold buffers are therefore expected on the PHY's inputs, and they fit
easily in the 2.56 ns setup budget.

The PHY's timing views give its launch as a clock-to-output arc (5.2 ns in the slow view, 1.0 ns in
the fast one) and its input needs as setup and hold checks (5.2 ns and 0.3 ns). The 5% derates
(``constraints/derates.sdc``) scale cell and net delays but not timing checks, so the launch is
derated like any cell and the checks are used as the PHY states them. In setup analysis the launch
becomes 5.46 ns and in hold analysis 0.95 ns. Both move the launch against us, which is the safe
side. The 5.2 ns setup and 0.3 ns hold are the PHY's own limits at every corner, and nothing makes
them looser, since the paths to them take the late derate and the capture clock the early one.

Partition ports
---------------

Each partition port is registered inside the partition next to its pin and is driven or captured by
a top register next to the partition's edge. The outside takes 3.0 ns of the period, counted from
the mean clock arrival at the partition's registers: an input reaches the partition pin at most
3.0 ns after that arrival, and an output must leave the pin at least 3.0 ns before the next
edge. The inside keeps 8.0 - 3.0 - 0.24 = 4.76 ns. Either side needs about 1 ns, and the wider
share is left to the partition, whose pins lie up to 400 um from its port registers. The
partitions' timing views are written from these budgets, and flat timing across both levels checks
them.

SRAMs at the fast corner
------------------------

The fast corner times the standard cells with the kit's views at 1.32 V and -40 C, but the kit
characterizes the SRAMs' fast views at 1.32 V and -55 C (``fast_1p32V_m55C``) and has none at
-40 C. The SRAMs are therefore timed 15 C colder than the cells around them. At this voltage the
devices get faster as they cool, as the kit's choice of its coldest temperature for the fast
corners implies, so the SRAM views are somewhat faster than the SRAMs at -40 C.

Out of the SRAMs this errs on the safe side. The read data's clock-to-output in the view is
shorter than the SRAM's at -40 C, so every hold check from an SRAM output sees less delay than the
real path has. With 2.35 ns of clock-to-output on the 512x64 even in the fast view, these checks
are far from critical anyway.

Into the SRAMs it errs the other way. An SRAM's hold requirement shrinks as it gets faster (on the
512x64's data inputs, for sharp edges, 1.05 ns in the slow view, 0.64 ns in the typical one and
0.41 ns in the fast one), so the -55 C view asks for somewhat less hold than the SRAM needs at
-40 C, and the hold checks into the SRAMs are optimistic by that amount. The kit gives nothing to
size it. As a rough estimate, even if the whole 0.23 ns between the typical and the fast view came
from their 80 C of temperature and none from their 0.12 V, the 15 C would be worth about 0.04 ns.
The partition's worst hold path ends at an SRAM input with +0.073 ns in the sign-off run of r22,
and the top's at the history SRAM's data input with +0.072 ns, so both keep that estimate in hand,
but not with a wide margin.

Sizes and margins
=================

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Item
     - Area (mm2)
     - Derivation
   * - 512x64 SRAM
     - 0.150
     - 784.48 x 191.34 um
   * - 256x64 SRAM
     - 0.093
     - 784.48 x 118.78 um
   * - 256x32 SRAM
     - 0.049
     - 416.64 x 118.78 um
   * - Partition
     - 1.438
     - 1,251.36 x 1,149.12 um, of which 0.544 SRAM
   * - Spine
     - 1.185
     - 511.20 x 2,318.40 um, of which 0.236 PHY and halo and 0.049 SRAM
   * - Channels
     - 0.050
     - 2 x 1,251.36 x 20.16 um
   * - Die
     - 6.987
     - 4 partitions, spine and channels

In the plan's estimate a partition's free area of 1.326 - 0.544 = 0.782 mm2 held 0.485 mm2 of
cells, about 18.7 um2 for each of 26,000 cells. At ``LANES`` = 4 the frozen RTL synthesizes to
28,125 cells in 0.541 mm2, about 19.3 um2 each, so the free area is 1.438 - 0.544 = 0.894 mm2.
Inside a partition the strips are 784.48 um wide and stack 692.80 um high with a 2 um gap, which
leaves the 452 um port column and two cell bands of 223.38 um, each with its SRAM pin channels. The spine's free area of 0.830 mm2 takes the top's 20,000 cells at
about 45%.

A partition has 249 signal ports. At three 0.42 um tracks a pin they take 314 um of the 390 um on
its edge. The top has 110 signal ports on the north edge, which take about 106 um of the spine's
500 um at two 0.48 um tracks a pin, and the two line pins on the south edge at the PHY. The PHY has
107 digital pins on its north edge.

Each side passage beside ``ref_hist`` gives 86 vertical tracks on each of Metal2 and Metal4 at
0.48 um, about 170 per passage and 340 together, against the 105 signals that pass.

Verification
============

The specification and a bit-accurate reference model come before the RTL. The model takes the
receive words and APB accesses and gives the transmit words, the register values and the interrupt,
following the arithmetic and frame rules above. One self-checking top-level testbench, written from
this specification independently of the RTL, drives the PHY model and the APB bus, checks each
transmit word and register read against the model, and tests the partitions where they stand. It has
the following runs.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Run
     - Purpose
   * - ``workload``
     - Sustained frames at 4 kHz with coefficients loaded and adaptation on. It prints
       ``FIGURE latency_cycles`` (the largest latency seen at the PHY) and ``FIGURE sample_cycles``
       (``SAMPLE_CYCLES`` after the last frame), and gives the activity for power.
   * - ``coef_idle``
     - A tap and a secondary-path word written and read back while the engine is idle, and the
       unused address class.
   * - ``coef_busy``
     - Coefficient loads between samples during traffic, checked with the n+1 rule, and reads
       during processing, accepted with either value. Then a frame whose microphones never arrive,
       and COEF accesses in the wait for ERR, each to complete within 300 core cycles.
   * - ``core_reset``
     - Core reset alone in mid-traffic and with the clock stopped, after one and after two
       configuration writes, accesses during the reset and in the first cycle after it, and the
       zeroing that follows. A core reset that falls at eight points of the ``apb_clk`` cycle
       before the access edge of a write and of a read, whose access must end with
       ``apb_pslverr`` at the third or fourth edge and leave the register unchanged.
   * - ``apb_reset``
     - APB reset alone in mid-traffic with a coefficient access waiting, then an access in the first
       cycle after it. The engine's output and registers must not change.
   * - ``diverge``
     - Sums that trip the monitor, the freeze of the update, the interrupt, and clearing
       ``FREEZE``.
   * - ``frames``
     - Microphones spread over the frame, a lost microphone word, a repeated word, incomplete
       references, two channels on one slot, and overrun from frames faster than the processing.
   * - ``bist``
     - BIST during traffic, its status and interrupt, the zeroing after it, a coefficient access
       that waits for it, and ignored frames.
   * - ``bist_stuck``
     - BIST with one cell stuck in every SRAM of one size (``+sram_stuck``, cell 33, bit 7 of
       each 512x64 SRAM stuck at 1) and one idempotent coupling fault in every SRAM of another
       (``+sram_coupling``, in each 256x64 SRAM a rise of bit 40 of word 200 clears bit 40 of
       word 20, which only the ascending r1 w0 element of March C- finds). ``BIST_STATUS`` must
       hold DONE, FAIL and exactly the fail bits of those SRAMs, after a first and a second run.
       The faults come from the benches' own SRAM models (``tb/sram_models.sv``), which otherwise
       behave as the kit's functional model.
   * - ``irq``
     - Each interrupt source with its enable, the ``irq`` output and clearing by W1C. Then all
       four sources raised while masked and a core reset: ``IRQ_PENDING`` must read 0 after it,
       and ``irq`` must stay low once every source is enabled.

The ``regs`` and ``history`` runs cover the register map and the history pointer past its sixth
bit. In every run the bench also checks that ``apb_pready`` is high only in an access phase and
never in two cycles running, with ``apb_pslverr`` and ``apb_prdata`` only beside it.

A second testbench (``tb/partition_tb.sv``, runs ``+seed=1`` and ``+seed=2``) drives one partition
at its own pins, and ``tb/partition_boundary.sv`` checks the rules of the partition ports in every
cycle, among them ``bc_ready`` low and ``sts_busy`` high while ``bist_busy`` is high. Besides
resets, init, coefficient traffic and BIST it shows a HEAD in the cycle after a BIST start, which
must wait for BIST and the init, and makes coefficient accesses in the gaps of a sample: between
FX beats, in the wait for ERR and between UPD beats. Each must be answered within 48 cycles. Tap
writes there go to taps that have been read and not yet written back, and must never be
overwritten by the write-back of the update, which the bench predicts from an ERR beat of zeros.

Two more simulations run on the routed netlists of both levels. The scan shift simulation
(``tb/scan_shift_tb.sv``) holds both resets inactive in ``shift`` mode, shifts a random pattern,
all zeros and all ones through every chain at once, and checks each chain's length and the place
of each flop against the chain files that layout writes. The four-state reset simulation
(``tb/reset_x_tb.sv``) starts from unknown values, asserts and releases both resets with the
clocks running, and checks that every control output of the top, of the partitions and at the
PHY's inputs is known for 200 cycles after the release.

Mutants run from the first landing whose testbench passes, and survivors get better tests. Coverage
is measured from RTL freeze on, against 90% of lines and branches. The layout checks (placement and
routing without overflow, the SRAM read paths at the slow corner, the grid and static IR drop at each
level, and the floorplan targets) run with the flow.

RTL freeze
==========

The RTL is frozen at commit 23a2ab8, the last change that a report asked for (the lanes' operation
code registered next to each lane, for the partition's setup miss at the slow corner). At
``LANES`` = 4 the partition's synthesized netlist has 28,125 cells with a standard-cell area of
541,490 um2. At 62% utilization over the core less the SRAM outlines this gives the partition
outline of 1,251.36 x 1,149.12 um with a 452 um port column, and from it the die of
3,013.92 x 2,318.40 um (1.300:1, 6.987 mm2) with a 511.20 um spine and 20.16 um channels, as
derived under `Floorplan`_. From here on an RTL change needs a reason from a report, a review
or a failing test, and the outline is changed only with it.

The RTL changed after the freeze at commit 3e6c844, for three faults that tests at the pins show:
coefficient requests are served in the gaps between beats as well as between samples, the APB side
takes the core reset through a two-flop synchronizer, and ``bc_ready`` falls with the BIST strobe.
The outline stayed as it was.
