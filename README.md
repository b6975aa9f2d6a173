# Orangelo-RNC road-noise cancellation engine

The engine is a filtered-x LMS controller that drives eight cabin speakers with anti-noise. Four
accelerometer references and four headrest microphones arrive once per 4 kHz frame over a two-wire
audio bus, and the eight speaker samples return over the same bus. It is built in IHP SG13G2 at
125 MHz as two levels: a top level (`rnc_top`) with the audio-bus PHY, the reference history,
the registers and the output stage, and four identical hardened partitions (`rnc_partition`,
four lanes of 16x32 multiply-accumulate and four SRAMs each) that serve two speakers apiece.
The specification is [doc/specification.rst](doc/specification.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), and the review of the plan is
[doc/design_review.rst](doc/design_review.rst).

![Top level after placement](doc/images/rnc_top_placed.png)

The top level after placement: the four partitions (N, FN, S, FS) round the spine, the PHY at
the south edge with its halo and the receive and transmit fence, and the history SRAM north of
it (run r06, commit b8d793a).

## Targets and results

Figures are from the runs in [runs/](runs/runs.rst). Timing so far is from placement with
ideal clocks, at the slow corner with 5% derates and 0.24 ns setup uncertainty.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock, partition | 8 ns, placed WNS no worse than -0.4 ns | +0.669 ns placed, +0.670 ns on global routes | r06, 2ab091a |
| Core clock, top | 8 ns, placed WNS no worse than -0.4 ns | +0.20 ns placed, +0.65 ns on global routes | r06, b8d793a |
| PHY interface at placement | met at both corners in flat timing | +1.90 ns receive, +1.74 ns transmit, +1.91 ns register port, +0.20 ns reset to the PHY (slow, placement) | r06, b8d793a |
| Anti-noise latency | at most 290 cycles | 28 cycles | sign-off bench check, workload run, 6994546 |
| Cycles a sample | at most 31,250 | 2,653 | sign-off bench check, workload run, 6994546 |
| Die | 1.3:1, at most 7 mm2 | 2,994.24 x 2,303.28 um, 6.897 mm2, 1.300:1 | r06, b8d793a |
| Partition utilization | 62% at RTL freeze | 62.9% of the synthesized netlist (76.9% placed) | r06, 2ab091a |
| Channels between partitions | at most 40 um | 20.16 um | r06, b8d793a |
| PHY keep-out | no cell in its 25 um halo | none (floorplan check) | r06, b8d793a |
| Partition cells | about 26,000 | 27,598 (26,757 without buffers at commit a807e00) | r02, r06 |
| Static IR drop | 1.5% a level, 2% at the PHY pins | not measured yet | |
| Setup and hold with extracted parasitics, both corners | no violation | not run yet | |

## What is closed and what is open

Closed: the specification and review table, the model and the self-checking bench, the full
RTL of both levels, the PHY views, the constraints of both modes, and placement of both levels
at full size within the placement target. CI runs the sign-off's lock, design, bench and mutant
checks on both levels, the flow through placement, the sign-off's early constraint checks on
both placed levels and the floorplan checks.

Open: the mutant checks, which catch 25 of 30 mutants at the top and 24 of 30 at the partition
level against a bar of 26 (commit 850c381). Reading each survivor against the RTL found none that
changes a port with a fault-free SRAM model (signoff/pending says why for each kind), but that is
not proved. Also open: clock trees, routing, GDS, the full sign-off run, flat timing across the
levels, scan stitching and its shift simulation, coverage and RTL freeze.
The partition's placement still overflows global routing by 1,420 tracks beside its
back-to-back SRAM strips. The items that fail now are listed with their figures in
[signoff/pending](signoff/pending). The design is not signed off.

## Building and testing

The project needs the installed `signoff` command, which is its sign-off, and the tools named in
[tools/README.rst](tools/README.rst), with the IHP SG13G2 kit in `$PDK_ROOT` and the flow's
platform files in `$FLOW_HOME`. The test command, which CI runs, is

    make ci

`make synth`, `make place`, `make images` and `make check` run the single steps; `build/` holds
every result, and each stage is redone only when the content of its inputs changes.

| Folder | Holds |
|---|---|
| rtl/ | RTL: common wrappers, the partition, the top |
| model/, tb/ | reference model and testbench |
| views/ | PHY abstract, timing views and simulation model, with their generators |
| constraints/ | SDC by level, mode, clock and interface |
| flow/ | layout scripts, one a stage, and their make rules |
| tools/ | everything that names the tools: synthesis script, make includes, versions |
| signoff/ | sign-off configuration, locked limits and open items |
| scripts/, tests/cases/ | floorplan checks and their bad cases, CI steps |
| runs/ | table of runs and their records |
