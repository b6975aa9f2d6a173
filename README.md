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
the south edge in its halo (`make images`, commit c90f592).

## Targets and results

Figures are from the runs in [runs/](runs/runs.rst) on the frozen RTL (commit 23a2ab8). The
partition's layout is that of commit dda8a77, built again from the committed files in r12 to r15
with the same GDS file, and its figures come from its whole sign-off runs r10 to r12, r14 and r15. The
top's layout is that of commit c90f592, which changed only the final stage (the line ports' pins
and their wires), and its figures come from its first whole sign-off run to end (r15), with flat
timing and the own checks run again on that run's netlists and parasitics.
Timing is at the slow corner (1.08 V, 125 C) with 5% derates and 0.24 ns setup uncertainty, and
hold also at the fast corner with 0.05 ns. The top's picture is of commit c90f592, the
partition's of dda8a77.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, partition | 8 ns, setup and hold met in every mode and corner | setup +0.510 ns, hold +0.073 ns | r10, partition sign-off |
| Core clock, top | 8 ns, setup and hold met in every mode and corner | setup +0.203 ns, hold +0.080 ns, met in all 45 items (both modes, three corners) | r15, top sign-off |
| Flat timing across both levels | met in both modes at both corners | setup +0.123 ns (slow), hold +0.060 ns (fast), every mode and corner met | r15, `make flat-timing` |
| PHY interface in flat timing | met at both corners | setup +0.184 ns (slow), hold +0.150 ns (fast), 106 pins timed | r15, `make flat-timing` |
| Port registers across levels | within 500 ps of the mean clock arrival | 257 ps skew at slow, 83 ps at fast; insertion 2.63 ns (slow), 1.10 ns (fast) | r15, `make check-port-clocks` |
| Anti-noise latency | at most 290 cycles | 28 cycles | sign-off bench check, workload run |
| Cycles a sample | at most 31,250 | 2,653 | sign-off bench check, workload run |
| Die | 1.3:1, at most 7 mm2 | 3,013.92 x 2,318.40 um, 6.987 mm2, 1.300:1 | RTL freeze |
| Partition utilization | 62% at RTL freeze | 62.0% of the synthesized netlist (541,490 um2); routed cells fill 85.0% of the rows (88.3% of the core with the SRAMs) | RTL freeze, r16 |
| Channels between partitions | at most 40 um | 20.16 um | r15, `make check-channels` |
| PHY keep-out | no cell in its 25 um halo | none of 158,013 components | r15, `make check-keepout` |
| Static IR drop, partition | 1.5% | 0.09% (1.09 mV) | r10, partition sign-off |
| Static IR drop, top | 1.5% | 0.068% on VDD, 0.040% on VSS, at 78.17 mW | r15, top sign-off |
| Static IR drop at the PHY supply pins | 2% | 0.036% on VDD, 0.039% on VSS | r15, `make check-phy-ir` |
| Antennas across the partitions' edges | none in the top GDS | none in 31 rules, with no credit for drivers joined on a higher metal | r15, `make check-strict-antenna` |
| DRC and LVS, partition | no marker, LVS clean | 590 rules of the kit's deck without marker; LVS clean (70,730 instances) | r12, partition sign-off |
| LVS, top | clean | clean: 158,014 instances, 17,458 nets and 114 ports compared | r15, top sign-off |
| DRC, top | no marker | none in 590 rules of the kit's deck (extra rules left out, as at a release); no database shape missing from the GDS, no cell that differs | r15, top sign-off, with a swap file |
| Scan chains | every chain shifts | 9 chains of 92 to 3,841 flops shift a pattern, zeros and ones | r15, `make sim-scan-shift` |
| Control outputs after reset | none unknown | 53 control outputs known for 200 cycles after both resets | `make sim-reset-x` |
| Coverage | 90% of lines and branches | partition 98.63% of lines, 98.12% of branches; top 98.88% and 98.42% | r15, sign-off coverage check |
| Partition cells | about 26,000 | 28,121 synthesized, 34,868 placed | r10 |

## What is closed and what is open

Closed: both levels at full size through scan stitching, clock trees, routing, antenna repair,
fill and GDS, with the partition's LEF and timing views written from its routed database. The
partition's third to fifth whole sign-off runs (r12, r14 and r15, the last at commit c83ca5c)
pass every check but mutants and end OPEN: setup +0.510 ns, hold +0.073 ns, DRC clean in 590
rules, LVS clean, coverage and its run record. With the stuck-cell BIST run of r14 its coverage
is 98.63% of lines and 98.12% of branches (r15). The top's first whole sign-off run to end (r15, commit c90f592)
passes 29 checks and ends OPEN on its mutant bar and on the partition's. It passes slack in all
45 mode and corner items, extraction with no net left out, electrical, clocks, routing,
antennas, equivalence, gate simulation, coverage, power, static IR drop, DRC (590 rules without
marker), LVS (158,014 instances, 17,458 nets and 114 ports) and its run record. Extraction had
failed since r10. The line ports meet the PHY's pins by abutment, and their pins had been drawn
with the PHY pins' own size, which stops the extraction as soon as the net has a wire. The final
stage now draws them wider and joins them to the PHY's pins with a short wire.
Flat timing across both levels closes in both modes at both corners, the PHY interface
included. The PHY's supply pins drop 0.04%, the strict antenna check finds nothing in the top
GDS, the scan shift and four-state reset simulations pass on the routed netlists, and the RTL is
frozen (commit 23a2ab8) with the outline that 62% utilization gives. CI runs the flow through
detailed routing at both levels, proves both final netlists equal to the RTL, runs the
sign-off's lock, design, bench, mutants and coverage checks and its routed checks, and the own
checks' bad cases.

Open: the top's mutant bar is missed (25 of 30, bar 26), and the design is not signed off.
The partition now catches 27 of 30 with a bench of its own pins (`tb/partition_tb.sv`), which
its sign-off runs beside the top-level bench (`--only` runs of r17). The top's five survivors
show at no pin that its benches may watch, since a bench may not reach inside the design. Two
change only partition pins between a reset's assertion and the next edge, which the partition
bench catches for the same fault made there, and the other three were read against the RTL,
which is not a proof. A clean `make signoff` at this commit (r18) is the release run of
release 1.0. Every open item stands with its figure in [signoff/pending](signoff/pending).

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
memory than 47 GB: give the machine swap (r14 and r15 used a 64 GB swap file) before
`make signoff`. The top's whole sign-off run took 3 hours 25 minutes in r15 at six threads.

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
