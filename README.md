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
[doc/design_review.rst](doc/design_review.rst). The RTL is frozen at commit 23a2ab8.

![Top level after routing](doc/images/rnc_top_routed.png)

The routed top level: the four partitions (N, FN, S, FS, drawn as their abstracts) round the
spine, the top's signal wires on Metal2 to Metal5 in the spine and the channels, and the PHY at
the south edge in its halo (`make images`, commit c90f592, the layout of the release).

## Targets and results

The figures are those of the release run r20, `make signoff` from a clean checkout at commit
6224573 (release 1.1), unless the Run column names another. The run rebuilt both levels from the
RTL (frozen at 23a2ab8) to GDS byte for byte as in r15 and r18, ran the sign-off command on each
level and then the project's own checks. Timing is at the slow corner (1.08 V, 125 C) with 5%
derates and 0.24 ns setup uncertainty, and hold also at the fast corner with 0.05 ns.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, partition | 8 ns, setup and hold met in every mode and corner | setup +0.510 ns, hold +0.073 ns, all 39 items | r20, partition sign-off |
| Core clock, top | 8 ns, setup and hold met in every mode and corner | setup +0.203 ns, hold +0.080 ns, all 45 items (both modes, three corners) | r20, top sign-off |
| Flat timing across both levels | met in both modes at both corners | setup +0.123 ns (slow), hold +0.060 ns (fast) | r20, `make flat-timing` |
| PHY interface in flat timing | met at both corners | setup +0.184 ns (slow), hold +0.150 ns (fast), 106 pins timed | r20, `make flat-timing` |
| Port registers across levels | within 500 ps of the mean clock arrival | 257 ps skew at slow, 83 ps at fast | r20, `make check-port-clocks` |
| Anti-noise latency | at most 290 cycles | 28 cycles | r20, bench check, workload run |
| Cycles a sample | at most 31,250 | 2,653 | r20, bench check, workload run |
| Die | 1.3:1, the outline of RTL freeze | 3,013.92 x 2,318.40 um, 6.987 mm2 (goal at most 6,987,500 um2), 1.300:1 | r20, goals check |
| Partition outline | the outline of RTL freeze | 1,251.36 x 1,149.12 um (goal at most 1,438,000 um2) | r20, goals check |
| Partition utilization | 62% at RTL freeze | 62.0% of the synthesized netlist (541,490 um2); routed cells fill 85.0% of the rows (88.3% of the core with the SRAMs) | r16 |
| Channels between partitions | at most 40 um | 20.16 um | r20, `make check-channels` |
| PHY keep-out | no cell in its 25 um halo | none of 158,013 components | r20, `make check-keepout` |
| Static IR drop, partition | 1.5% | 0.091% (1.09 mV) | r20, partition sign-off |
| Static IR drop, top | 1.5% | 0.068% on VDD, 0.040% on VSS, at 78.17 mW | r20, top sign-off |
| Static IR drop at the PHY supply pins | 2% | 0.036% on VDD, 0.039% on VSS | r20, `make check-phy-ir` |
| Antennas across the partitions' edges | none in the top GDS | none in 31 rules, with no credit for drivers joined on a higher metal | r20, `make check-strict-antenna` |
| DRC, both levels | no marker | none in 590 rules of the kit's deck (extra rules left out, as at a release) | r20, both sign-offs, with a swap file |
| LVS, both levels | clean | partition clean; top clean with 158,014 instances, 17,458 nets and 114 ports | r20, both sign-offs |
| Scan chains | every chain shifts | 9 chains of 92 to 3,841 flops shift a pattern, zeros and ones | r20, `make sim-scan-shift` |
| Control outputs after reset | none unknown | 53 control outputs known for 200 cycles after both resets | r20, `make sim-reset-x` |
| Coverage | 90% of lines and branches | partition 98.63% and 98.12%; top 98.88% and 98.42% | r20, both sign-offs |
| Mutants | 85% caught (26 of 30) | partition 27 of 30; top 26 of 30 | r20, both sign-offs |
| Partition cells | about 26,000 | 28,121 synthesized, 34,868 placed | r10 |

## Release 1.1

Release 1.1 is commit 6224573. Its release run r20 ([runs/r20_release.rst](runs/r20_release.rst))
gives SIGNOFF PASS at both levels: the partition with 30 checks passed, the top with 31, among
them the level below and the mutant bar (26 of 30 caught). The project's own checks and
`make handoff` pass in the same run, and its manifest names that commit. Release 1.1 differs
from release 1.0 (49baf1a, r18, which ended OPEN at the top on its mutant bar, 25 of 30) by the
coupling-fault BIST run of the testbench (r19) and by records and documents; the RTL, the
constraints and the layout are the same. To rebuild the release and its hand-off folder from a
clean checkout, give the machine swap (see below) and run

    git checkout 6224573
    make signoff

Later commits change no layout: commit 542dc3b puts the partition's slow-corner extraction rules
into the routing stage's checksum, and a build at it gave the same GDS files and timing views.

Closed: both levels at full size from the frozen RTL through scan, clock trees, routing, antenna
repair, fill and GDS, signed off at both levels by the sign-off command (slack in every mode and
corner, extraction, electrical, clocks, crossings, equivalence, gate simulation, coverage,
mutants, power, static IR drop, DRC, LVS, the level below, the outline goals and the run record);
flat timing across both levels, the PHY interface, port clocks, channels, keep-out, the PHY's IR
drop, strict antennas, scan shift and four-state reset; the hand-off views, the SoC floorplan DEF
and its check, and the integration notes. `signoff/pending` is empty.

Open, or left as they are (each in [runs/r20_release.rst](runs/r20_release.rst) or
[doc/design_review.rst](doc/design_review.rst)):

- the partition's global route ends 2,935 tracks over the flow's reduced layer capacity, none
  over the real tracks, with detailed routing clean (review row 8, r16);
- the surviving mutants (partition 3, top 4) rest on reading the RTL, and a `--release` run, which
  counts the partition's own bench alone, would catch 24 of 30 there;
- the bench was not shortened: the workload keeps six frames, whose activity gives the recorded
  power figures (21.6 s and 17.9 s of RTL simulation under load in r20);
- the partitions' slow and fast timing views are written with the typical extraction; flat
  timing with each corner's extraction closes at both corners (doc/integration.rst);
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
memory than 47 GB: give the machine swap (r14, r15, r18 and r20 used a 64 GB swap file) before
`make signoff`. The top's whole sign-off run took 2 hours 50 minutes in r20 at six threads, and the whole `make signoff` 3 hours 36 minutes.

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
