=============
Design review
=============

Before design work the plan was read against the requirements alone, for faults in ordinary
operation, at limits and at mode changes, and against its budgets. Concrete cases were worked
through it, and the plan was fixed as below. The first eleven rows come from that reading. Rows 12
to 14 came from a second reading of the fixed plan, row 15 from reading the RTL against the
sign-off's mutant runs, and rows 16 to 18 from tests at the pins after RTL freeze. Tests marked planned have not run yet, and the bench results
are those of the sign-off's bench check.

.. list-table::
   :header-rows: 1
   :widths: 4 38 9 27 22

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run that covers it
   * - 1
     - A full filter load between samples *n*-1 and *n* gave output *n* with the new tap 0, read
       from the SRAM at HEAD, and the old taps 1 to 127, whose tail had been precomputed in the
       previous sample.
     - medium
     - Tap 0 is kept in flops that UPD beat 0 refreshes, and any tap written between two samples
       first shows in output *n*\ +1. The interface specification and the model state this rule.
     - Bench run ``coef_idle`` (a full tap load between two samples) passes at commit 6994546
   * - 2
     - Only the sequencer enabled the SRAM clock gates, while the coefficient port works only when
       the sequencer is idle. All coefficient writes were lost and reads returned stale data.
     - medium
     - Each SRAM wrapper's clock gate is enabled by the sequencer, the coefficient port or the BIST
       collar.
     - Bench run ``coef_idle`` passes at commit 6994546
   * - 3
     - ``irq`` came from a flop on ``apb_clk`` but has a 4 ns output delay on ``core_clk``. A launch
       at 20 ns and capture at 24 ns leaves no time, and declaring the clocks asynchronous hides the
       check.
     - medium
     - The pending and enable bits and the ``irq`` flop moved to the core domain, and APB reads and
       clears them over the handshake.
     - Bench run ``irq`` passes at commit 6994546. In the top's whole sign-off run (r15) every
       output has its output delay and the slack check passes all 45 items, so ``irq`` meets its
       4 ns budget in ``func`` at all three corners. The top's worst output setup slack is
       +0.811 ns at the slow corner
   * - 4
     - The reset pipeline to the partitions was made of scan flops without bypass. A 0 shifted
       through them reset the partitions during shift, and the partitions entered reset only on a
       clock edge.
     - high
     - The raw ``core_rst_n`` goes to a reset synchronizer in each level, which bypasses while
       ``scan_mode`` is 1. No other flop sits on a reset path.
     - Bench run ``core_reset`` with the clock stopped passes at commit 6994546. The reset
       synchronizers' flops sit in the scan chains, and the scan shift simulation
       (``make sim-scan-shift``, r15) on the routed netlists returns every bit of the 2 partition
       chains and 9 top chains as shifted in, with no unknown after the flush. The top's crossings
       check passes in r15 with every crossing of ``core_rst_n`` and of its synchronizer listed. It
       does not search the ``shift`` mode
   * - 5
     - Configuration was committed by a toggle, so a reset of one domain left the two sides
       disagreeing depending on whether an odd or even number of commits had gone before. After a
       core reset the engine ran on defaults while APB read back the committed values, and after an
       APB reset the reset values were committed into the running engine.
     - high
     - The registers that the engine uses live in the core domain and are written over the
       handshake. A core reset returns them to their reset values and an APB reset leaves them.
     - Bench runs ``core_reset`` and ``apb_reset``, each after one and after two configuration
       writes, pass at commit 6994546
   * - 6
     - An APB reset with a core-side access outstanding let the old acknowledge complete the first
       new access, so a read returned the old access's data or a write was acknowledged and lost.
     - medium
     - Each request carries a one-bit tag that the acknowledge echoes, and a mismatched
       acknowledge is dropped. The interface specification gives the outcome of an access cut by a
       reset.
     - Bench run ``apb_reset`` passes at commit 6994546
   * - 7
     - Overrun was detected in the partitions, which cannot see it behind the in-order broadcast,
       and an early frame overwrote x(n-127) while the FX stream still needed it.
     - medium
     - The top detects an overrun and drops the frame without writing the history or issuing HEAD,
       repeats the previous speaker samples and flags it.
     - Bench run ``frames`` passes at commit 6994546
   * - 8
     - The read buses of ``fxh1`` and ``spath`` had to cross a strip north-south, but Metal1 to
       Metal4 are blocked over the strips, Metal5 runs east-west and TopMetal1 lies above the signal
       layers. The 512x64's clock-to-output of 6.4 to 6.6 ns at the slow corner also left under 1 ns
       for any route.
     - high
     - Each SRAM's pin edge faces a cell band, north-south traffic uses the port column, and read
       data is registered next to the SRAM pins.
     - Partition placement (run r06): the SRAM read paths have +0.67 ns at the slow corner. The
       routed partition meets setup by +0.535 ns in sign-off and routes with no open and no router
       violation (r22). Global routing of that layout still ends 1,917 tracks over the flow's
       reduced layer capacity on 1,405 edges, each with free tracks, so the overflow itself stays
       open
   * - 9
     - In a 460 um spine the 416.64 um history SRAM left 43 um, about 180 tracks, for more than
       180 north-south signals of the top.
     - high
     - The spine is 500 um wide and ``ref_hist`` sits south of the partitions' pin groups with its
       pins north, so only the PHY's signals pass it. The 256x32 SRAM is kept.
     - Top placement and global route (run r06): 4 tracks over on 4 edges, none short of tracks
   * - 10
     - The top's power straps ran against their layers' directions (TopMetal1 is vertical,
       TopMetal2 horizontal), and north-south TopMetal2 ran parallel to the partitions' TopMetal1
       stripes, which it met only by chance.
     - medium
     - TopMetal2 runs east-west over the whole die and TopMetal1 north-south in the spine. The
       partitions keep north-south TopMetal1 supply pins, which each TopMetal2 strap crosses.
     - The sign-off's grid and static IR checks pass at both levels. The partition drops 0.091%
       (r10, and again in its whole run in r15) and the top 0.068% on VDD and 0.040% on VSS (r15),
       each against its 1.5% share. The PHY's supply pins drop 0.036% and 0.039% against 2% (own
       checks, r15)
   * - 11
     - The port column plus the 784.48 um strips left no room for SRAM halos in the partition's
       width, and the 62% figure left out the halos and pin channels.
     - low
     - The outline is re-derived at RTL freeze with the halos and channels. The first estimate is
       1,200 x 1,105 um.
     - Floorplan check (run r06): 62.9% of the synthesized cells at ``LANES`` = 4. At RTL freeze
       the same check gives 62.0% for the frozen RTL's 541,490 um2, with no cell in the SRAM halos
       (own checks, r15), and the 6.987 mm2 die passes the 7 mm2 goal (r15). The outline is now
       the die-area goal of both levels' limits (1,438,000 and 6,987,500 um2), and the sign-off's
       goals check passes at both levels on the r15 layouts (``--only lock,placement,goals`` at
       commit e8da981)
   * - 12
     - The ERR beat was not tied to the arrival of the frame's microphone samples. With the
       microphones late in the frame, the update used error samples from the previous frame, and a
       lost microphone word left the beat undefined.
     - high
     - ERR waits for the frame's four error samples. Any still missing at the next frame start is
       sent as 0 and counted as a frame error, and dropped frames never change ``err_regs``.
     - Bench run ``frames``, with the microphones spread over the frame and a lost microphone word,
       passes at commit 6994546
   * - 13
     - The histories and coefficients in the SRAMs had no defined state after a reset or a BIST run,
       so the first outputs used stale history and taps, or the March patterns as taps.
     - medium
     - After each core reset and each BIST run every SRAM is zeroed before frames or coefficient
       accesses are accepted, and software then reloads the coefficients.
     - Bench runs ``bist`` and ``core_reset`` pass at commit 6994546
   * - 14
     - An APB reset returns the APB side's tag to its reset value, so a stale acknowledge from an
       access outstanding at the reset can carry the same one-bit tag as the first new request and
       complete it.
     - medium
     - After an APB reset the APB side holds its request low and stalls new core-side accesses
       until the core side reports its handshake idle.
     - Bench run ``apb_reset`` passes at commit 6994546
   * - 15
     - The broadcast input's skid buffer (``bc_rx``) loads its second entry under a ``count == 2``
       term on a pop. No input reaches a state in which that term changes an output. ``bc_ready``
       is registered and rises only when the beat already offered and a new one both fit, so the
       count never exceeds 2, and every path into count 2 loads the second entry.
     - low
     - None. The frozen RTL keeps the term, which no input reaches.
     - The partition's mutant 4 inverts the term and survives every run. That no input reaches it
       rests on reading the RTL, and no formal proof was completed
   * - 16
     - A coefficient request was served only while the sequencer was idle, so one made in the wait
       for ERR waited until the sample ended. At the top an APB access to COEF then held the bus
       while a frame's microphones were missing, and only a core reset freed it.
     - high
     - Requests are served whenever no beat is in process or waiting, in the gaps of a sample too.
       A tap written after it was read keeps its value through the write-back (commit 3e6c844).
     - Bench runs ``coef_busy`` and ``partition_tb`` pass in r21 and r22
   * - 17
     - The APB side used the core reset's asynchronous assertion as data, so a fall close to an
       access edge could end a write with ``apb_pslverr`` while the core side still performed it.
     - high
     - A two-flop synchronizer on ``apb_clk`` carries the core reset's level to the APB side
       (commit 3e6c844), and the crossing check judges it.
     - Bench run ``core_reset`` passes in r21 and r22, with the synchronizer's latency. Zero-delay
       simulation cannot show the race itself
   * - 18
     - ``bc_ready`` stayed high for two cycles after a BIST start, and a beat taken then was lost.
     - low
     - Ready falls with the strobe and its pin register (commit 3e6c844). The top shows no beat
       after a start.
     - Bench run ``partition_tb`` passes in r21 and r22
