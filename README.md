# Orangelo-RNC road-noise cancellation engine

The engine is a filtered-x LMS controller that drives eight cabin speakers with anti-noise. Four
accelerometer references and four headrest microphones arrive once per 4 kHz frame over a two-wire
audio bus, and the eight speaker samples return over the same bus. It is built in IHP SG13G2 at
125 MHz as two levels: a top level (`rnc_top`) with the audio-bus PHY, the reference history,
the registers and the output stage, and four identical hardened partitions (`rnc_partition`,
four lanes of 16x32 multiply-accumulate and four SRAMs each) that serve two speakers apiece.
The specification is [doc/specification.rst](doc/specification.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), the integration notes are in
[doc/integration.rst](doc/integration.rst), and the review of the plan is
[doc/design_review.rst](doc/design_review.rst). The RTL was frozen at commit 23a2ab8 and mended
after it for three faults at commits 3e6c844 and c0979e7.

![Top level after routing](doc/images/rnc_top_routed.png)

The routed top level: the four partitions (N, FN, S, FS, drawn as their abstracts) round the
spine, the top's signal wires on Metal2 to Metal5 in the spine and the channels, and the PHY at
the south edge in its halo (`make images`, commit e186911, the layout of r22, which r23 rebuilt
byte for byte).

## Targets and results

The figures are those of the run r23, `make signoff` from a clean checkout at commit 2860a52,
unless the Run column names another. The run rebuilt both levels from the mended RTL to GDS, ran
the sign-off command on each level and then the project's own checks. Timing is at the slow corner (1.08 V, 125 C) with 5%
derates and 0.24 ns setup uncertainty, and hold also at the fast corner with 0.05 ns.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, partition | 8 ns, setup and hold met in every mode and corner | setup +0.535 ns, hold +0.073 ns, all 39 items | r23, partition sign-off |
| Core clock, top | 8 ns, setup and hold met in every mode and corner | setup +0.165 ns, hold +0.072 ns, all 45 items (both modes, three corners) | r23, top sign-off |
| Flat timing across both levels | met in both modes at both corners | setup +0.148 ns (slow, `func`), hold +0.056 ns (fast, both modes) | r23, `make flat-timing` |
| PHY interface in flat timing | met at both corners | setup +0.148 ns (slow), hold +0.151 ns (fast), 106 pins timed | r23, `make flat-timing` |
| Port registers across levels | within 500 ps of the mean clock arrival | 206 ps skew at slow, 134 ps at fast | r23, `make check-port-clocks` |
| Anti-noise latency | at most 290 cycles | 28 cycles | r23, bench check, workload run |
| Cycles a sample | at most 31,250 | 2,653 | r23, bench check, workload run |
| Die | 1.3:1, the outline of RTL freeze | 3,013.92 x 2,318.40 um, 6.987 mm2 (goal at most 6,987,500 um2), 1.300:1 | r23, goals check |
| Partition outline | the outline of RTL freeze | 1,251.36 x 1,149.12 um (goal at most 1,438,000 um2) | r23, goals check |
| Partition utilization | 62% at RTL freeze | 62.1% of the synthesized netlist (542,707 um2); placed cells fill 79.5% of the rows | r23, `make part_check` |
| Channels between partitions | at most 40 um | 20.16 um | r23, `make check-channels` |
| PHY keep-out | no cell in its 25 um halo | none of 158,212 components | r23, `make check-keepout` |
| Static IR drop, partition | 1.5% | 0.076% (0.92 mV) | r23, partition sign-off |
| Static IR drop, top | 1.5% | 0.037% on VDD, 0.039% on VSS, at 78.69 mW | r23, top sign-off |
| Static IR drop at the PHY supply pins | 2% | 0.036% on VDD, 0.039% on VSS | r23, `make check-phy-ir` |
| Antennas across the partitions' edges | none in the top GDS | none in 31 rules, with no credit for drivers joined on a higher metal | r23, `make check-strict-antenna` |
| DRC, both levels | no marker | none in 590 rules of the kit's deck (extra rules left out, as at a release) | r23, both sign-offs, with a swap file |
| LVS, both levels | clean | partition clean; top clean with 158,213 instances, 17,848 nets and 114 ports | r23, both sign-offs |
| Scan chains | every chain shifts | 9 chains of 92 to 3,857 flops shift a pattern, zeros and ones | r23, `make sim-scan-shift` |
| Control outputs after reset | none unknown | 53 control outputs known for 200 cycles after both resets | r23, `make sim-reset-x` |
| Coverage | 90% of lines and branches | partition 98.66% and 98.18%; top 98.62% and 98.10% | r23, both sign-offs |
| Mutants | 85% caught (26 of 30) | partition 27 of 30; top 26 of 30 | r23, both sign-offs |
| Partition cells | about 26,000 | 28,262 synthesized | r23, size check |

## Sign-off of the mended RTL

Three faults of the RTL frozen at 23a2ab8 were mended after release 1.1, at commits 3e6c844 and
c0979e7. A coefficient request is now served in the gaps of a sample as well as between samples,
so an APB access to COEF no longer holds the bus while a frame's microphones are missing. The APB
side takes the core reset through a two-flop synchronizer, and `bc_ready` falls with a BIST start.
The testbench has a test for each, which fails on the earlier RTL (commit 74bf822).

The layout was then changed so that flat timing across both levels closes (run record
[runs/r22_release.rst](runs/r22_release.rst)): each partition scan chain ends on the flop nearest
its `scan_out` pin (commit 70a100e), each corner's timing view of both levels is written from that
corner's extraction (f225001), and the top's layout repairs the scan inputs' hold with 0.1 ns of
margin and keeps setup slack in hold repair (1c46c83).

The run r23, `make signoff` from a clean checkout at commit 2860a52 (run record
[runs/r23_release.rst](runs/r23_release.rst)), gives SIGNOFF PASS at both levels: the partition with
30 checks passed, the top with 31, among them the level below, the crossing check with the core
reset's synchronizer and the mutant bar (26 of 30 caught). Every own check passes in the same run,
flat timing included, and `make handoff` passes with a manifest that names that commit
(`signoff: 14 passed, 0 failed`). To rebuild it and its hand-off folder from a clean checkout, give the machine
swap (see below) and run

    git checkout 2860a52
    make signoff

Commit 2860a52 changed only the bench and the specification from r22's e3853e2: the `irq` run now
sets all four pending bits before a core reset and checks that they read 0 after it, so a pending
bank that kept its bits through the reset fails it. r23 rebuilt the GDS files of r22 byte for byte.
Later commits change only documents, pictures and records. Release 1.1 (commit 6224573, r20) is the
last release before the mends and carries the three faults. No ECO script or metal patch exists for
any of the layouts.

Closed: both levels at full size from the mended RTL through scan, clock trees, routing, antenna
repair, fill and GDS, signed off at both levels by the sign-off command (slack in every mode and
corner, extraction, electrical, clocks, crossings, equivalence, gate simulation, coverage,
mutants, power, static IR drop, DRC, LVS, the level below, the outline goals and the run record);
flat timing across both levels in both modes at both corners, the PHY interface in flat timing,
port clocks, channels, keep-out, the PHY's IR drop, strict antennas, scan shift and four-state
reset; the hand-off views, the SoC floorplan DEF and its check, and the integration notes.
`signoff/pending` is empty.

Open, or left as they are (each in [runs/r22_release.rst](runs/r22_release.rst),
[runs/r23_release.rst](runs/r23_release.rst) or
[doc/design_review.rst](doc/design_review.rst)):

- the partition's global route ends 1,917 tracks over the flow's reduced layer capacity, each
  edge with free tracks, with detailed routing clean (review row 8, r22);
- the surviving mutants (partition 3, top 4) rest on reading the RTL, and a `--release` run, which
  counts the partition's own bench alone, would catch 24 of 30 there; the top's control survivor
  that never serves a request between FX beats is caught only by the partition's pin bench;
- the race of the core reset's fall is not simulated (zero delay), only the synchronizer's latency
  and the outcome, and the minimum `core_rst_n` width of four `apb_clk` cycles is not tested;
- the bench was not shortened: the workload keeps six frames, whose activity gives the recorded
  power figures (20.5 s and 23.5 s of RTL simulation under load in r23, on a machine shared with
  other runs for its first 15 minutes);
- the slow and fast SPEF files, and the timing views written from them, come from the kit's
  nominal extraction rules with scaled capacitance, not from corner rules (doc/integration.rst);
- the kit's extra DRC rules and density, and DRC and LVS inside the SRAMs and the PHY, were not
  run.

## Building and testing

The project needs the installed `signoff` command, which is its sign-off, and the tools named in
[tools/README.rst](tools/README.rst), with the IHP SG13G2 kit in `$PDK_ROOT` and the flow's
platform files in `$FLOW_HOME`. The test command, which CI runs, is

    make ci

`make route` takes both levels to GDS, `make images` draws the pictures, `make check` runs the
floorplan checks, `make handoff` writes the hand-off views (GDS, LEF, netlist, Liberty and SPEF at
three corners and SDC by mode of each level, the partition's port budgets, the PHY's views, the
flat timing reports and the SoC floorplan DEF) into `build/handoff/`, with a manifest of every
file's size, checksum and commit, and `make signoff` rebuilds both levels from a clean build,
runs the sign-off command on each level and then the project's own checks
(`scripts/signoff_steps.sh`). `build/` holds every result, and
each stage is redone only when the content of its inputs changes. The top's sign-off DRC needs more
memory than 47 GB: give the machine swap (r14, r15, r18 and r20 to r23 used a 64 GB swap file) before
`make signoff`. The top's whole sign-off run took 2 hours 48 minutes in r23 at six threads, and
the whole `make signoff` 3 hours 26 minutes.

| Folder | Holds |
|---|---|
| rtl/ | RTL: common wrappers, the partition, the top |
| model/, tb/ | reference model, testbench, scan shift and reset benches |
| views/ | PHY abstract, timing views and simulation model, with their generators |
| constraints/ | SDC by level, mode, clock and interface |
| flow/ | layout scripts, one a stage, and their make rules |
| tools/ | everything that names the tools: synthesis script, layout hooks, make includes, versions |
| signoff/ | sign-off configuration, locked limits and open items |
| scripts/, tests/cases/ | own checks, flat timing, CI and sign-off steps, and the bad cases |
| runs/ | table of runs, their records and the recorded sign-off figures |
