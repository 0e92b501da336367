# Write formatter

This block is the hitless speed-change write formatter of a 16-track tape drive channel chip. It turns
per-track write data from the buffer manager into precompensated bit-cell transition positions for the
write-driver PHY, and keeps writing through a change of tape speed. The top level, `write_formatter`,
holds the parser, the speed-change sequencer and the glitch-free write-clock mux in a west spine, beside
four copies of the hardened partition `track_partition`, each of which serves four tracks with one
two-port SRAM per track. It is built in IHP SG13G2, with write clock A at 137.5 MHz up to release 2.0 and
at 150 MHz, a faster grade, from release 3.0. Every level is signed off on one layout in three modes,
`band_a`, `band_b` and `scan_shift`. The specification is [the plan](doc/plan.rst), and the ports and
registers are in [the interface specification](doc/interface.rst).

![The routed top of release 5.0 beside one routed partition](doc/layout_50.png)

## Targets and results

Setup and hold are the sign-off command's worst slack over the three modes and the slow, typical and fast
corners, on extracted parasitics. The clock figures come from the project's flat timing across the
hierarchy (`make check-timing`). Each cell gives the partition's figure, then the top's. Power and IR drop
rest on the SRAM's typical Liberty alone, so they are estimates, and the SRAMs carry about 1.6 mW of
either figure.

| Target and limit | Release 1.0, R34 at `171f7e7` | Release 4.0, R79 at `6d4736e` | Release 5.0, R87, R88 and R90 at `2ec6413` |
|---|---|---|---|
| FIFO SRAMs, 16 two-port 256x32 in the specification | 16 of 256x32 | 16 of 512x32 | 16 of 512x32 (the 4.0 partition) |
| Write clock A, 137.5 MHz in 1.0 and 150 MHz from 3.0 | 7.272 ns | 6.666 ns | 6.666 ns |
| Setup slack with 5% OCV and 3% uncertainty, at least 0 | +0.893 ns, +0.705 ns | +0.367 ns, +0.476 ns | +0.367 ns, +0.516 ns |
| Hold slack with 50 ps uncertainty, at least 0 | +0.076 ns, +0.133 ns | +0.048 ns, +0.105 ns | +0.048 ns, +0.103 ns |
| Flat setup and hold across the hierarchy, at least 0 | +0.705 ns, +0.011 ns | +0.367 ns, +0.037 ns | +0.367 ns, +0.042 ns |
| Clock insertion delay, pin to flop or SRAM, at most 5.1 ns | 3.60 ns, write clock | 3.77 ns, write clock | 3.83 ns, write clock |
| Skew within each clock domain, at most 0.7 ns | 0.442 ns, write clock | 0.33 ns, write clock | 0.635 ns, write clock |
| Write-clock skew across the 16 tracks' output registers, at most 0.5 ns | 0.073 ns | 0.079 ns | 0.101 ns |
| Latency from the bit buffer to the pins, equal on all tracks, at most 7 cycles | 6 cycles | 7 cycles | 7 cycles |
| Every crossing and asynchronous input bounded, 7.0 ns in 1.0 and 6.5 ns from 3.0 | met | met | met |
| Scan chains, at most 1,000 flops, none across a partition | 5 chains, longest 925; 25 in all | 5 chains, longest 931; 25 in all | 5 chains, longest 931; 25 in all |
| Static IR drop per rail (estimate), 1.5% per level and 3% in all | 0.085%, 0.166% | 0.097%, 0.175% | 0.097%, 0.389% |
| DRC (main and extra rules) and LVS, clean with no waiver | clean | clean | clean |
| Power on the sustained workload, typical corner (estimate), no goal | 16.3 mW, 79.7 mW in all | 14.45 mW, 73.46 mW in all | 14.45 mW, 75.19 mW in all |
| Throughput, 32 cells a cycle (4.4 Gb/s at 137.5 MHz, 4.8 Gb/s at 150 MHz) | 32 cells a cycle | 32.0 cells a cycle | 32.0 cells a cycle |
| Band switch under sustained load, no cell lost, repeated or shifted | passes on RTL and netlists | passes on RTL and netlists | passes on RTL and netlists |
| Die area (outline goal), at most 1,405,000 and 6,620,000 um2 (4.0: 1,842,000 and 8,762,000 um2, 5.0: top 8,762,000 um2) | 1,404,491 and 6,618,008 um2 | 1,822,164 and 8,579,077 um2 | 1,822,164 and 8,639,897 um2 |
| Die height, at most 3,100 um in 5.0 (no limit before) | 4,585.14 um | 5,900.58 um | 3,046.68 um |
| Pins, pin order and outline against the layout replaced, unchanged | first layout | new outlines and pins | pin names and order of 4.0, new top outline and pin places |
| Spare cells: clusters, share of cell area, largest distance (plan), 1 to 3% of cell area | none | 32 and 22; 1.87% and 3.74%; 183.8 um (220) and 236.5 um (250), every placed cell | 32 and 27; 1.87% and 4.25% (missed); 183.8 um (220) and 242.6 um (250), every placed cell |
| Metal-only ECO: cells changed, nets routed again (plan), none changed and at most 100 | not an ECO | not an ECO | not an ECO |
| Placed cells, fill and macros left out (estimate, not a limit), about 83,000 in all | 26,839, 8,145; 115,501 in all | 26,837, 9,034; 116,382 in all | 26,837, 9,852; 117,200 in all |
| Starting utilization of a partition, 53% | 52.3% | 53.0% | 53.0% |

## Status

Releases 1.0 to 5.0 are signed off together by run R90, `make signoff` from a clean clone of `2ec6413`,
which took 121 minutes. The sign-off command passed at all thirteen levels in every mode with the lock
check passing, every project check passed on releases 1.0 to 5.0 with every bad input failing as it must,
and the layouts of releases 1.0 to 4.0 equal `runs/layout_digests.txt`, to which R90 added the 5.0 top's.
The release bars (`--release`) passed at the 5.0 top in run R91 ([record
036](runs/036-release-5-0-two-rows.rst)). The 5.0 figures above are those of runs R87 and R88 on the
working build, whose layout R90 rebuilt byte for byte. Release 4.0 was first signed off together with 1.0
to 3.2 by run R79 from a clean clone of `6d4736e`, with its release bars in run R80 ([record
035](runs/035-release-4-0-closure.rst)). Before that, release 1.0 was signed off by run R34, 1.1 by R42,
2.0 by R47, 3.0 by R54, 3.1 and 3.2 by R59, and releases 1.0 to 3.2 together by R67.

[The release notes](doc/release_notes.rst) give each release's changes, runs, figures and weaknesses.

Open weaknesses:

- 5.0: the top's spares take 4.25% of its cell area, beyond the spare plan's 1 to 3%. The areas to reach
  within 250 um need 27 clusters of the mix of release 3.1, and 3% allows 19. A lighter mix for the
  channels was not built.
- 5.0: the write domain's skew is 0.635 ns against 0.7 ns, because the spine's lead of 0.45 ns, set in
  release 4.0, is reached in full on this outline. A lead of 0.2 ns was tried but not signed off.
- 5.0: each far forwarded clock runs about 2.1 mm on one wire while its slots pass repair cells, so data
  and clock are driven alike but not repaired alike. The window keeps +0.599 ns or more.
- 5.0: the top's IR drop is 0.389%, 2.2 times that of 4.0, and its worst hold is +0.042 ns flat in scan
  shift.
- 4.0: the top's spares take 3.74% of its cell area, because the distance of 250 um was kept at its
  outline.
- The partition's worst path keeps +0.367 ns, but one build on the way left +0.210 ns there.
- The partition is signed off in scan shift with its two clock pins up to 0.1 ns apart, so its worst hold
  is in scan shift, +0.048 ns against +0.066 ns in the bands.
- No latency is left in reserve, because the pipeline takes all 7 cycles of the limit.
- The top keeps no clock gate of its own, because the tree builder does not balance the trees behind a
  gate against the others.
- Metal density and the SRAMs' insides are not checked. DRC and LVS treat the SRAM as a black box.

## Use

The tests run with

    make ci

which [.ci/run](.ci/run) calls after installing what the checks need. For each of releases 1.0 to 5.0 it
runs a share of the following, which the release notes list by release: the sign-off command's source,
bench, coverage and mutant checks, each top's synthesis and the early sign-off checks, the partitions
through detailed placement with their equivalence, the floorplan and scan check, and the extra and locked
testbenches, and the 5.0 top's floorplan check on views of the placed 4.0 partition. It also runs the
four-state reset simulation and a check that every document parses. The
steps run in five lanes side by side, each on three cores of its own at a pinned thread count, and each
step's log and verdict stay in `build/ci/`. With release 5.0 in it, 56 steps passed in 1,151 s from a
clean clone of `2ec6413` with an empty HOME and nothing else running (run R89), within the 20 minutes
aimed at.

    make signoff

builds releases 1.0 to 5.0 from synthesis to GDS, rerunning only the stages whose inputs changed. It
checks the top's feed points against its routed straps and the 2.0 pin lists against the released layouts,
runs the sign-off command on all thirteen levels in five lanes (1.0 and 1.1, 2.0, 3.0, 3.1 and 3.2, 4.0
and 5.0), then every check of the project's own on releases 1.0 to 5.0 in six lanes with the extra
testbench and the spare check, collects the hand-off of releases 2.0 to 5.0 and draws the layout pictures. It fails at the end if any
step failed, and is not part of CI. From a clean clone of `6d4736e`, with nothing else running, it took
135 minutes for twelve levels (run R79), and from a clean clone of `2ec6413` 121 minutes for thirteen
(run R90). `make layout-digests` then compares the final DEF and GDS of every level with
`runs/layout_digests.txt`.

    make handoff-4.0 handoff-5.0

collect the views of releases 4.0 and 5.0 in `build/handoff_4_0/` and `build/handoff_5_0/` for chip integration, once the sign-off runs
and the release's checks have run: for each level the GDS, LEF, Liberty at the slow, typical and fast
corners, the final netlist, the sign-off run's SPEF at each corner, stand-alone constraints of each mode
and corner, and the IR report, with the skew report of the flat timing. [The integration
notes](doc/integration.rst) describe the block for the chip. `make help` lists the single steps.

## Tools

The project needs the sign-off command, `signoff`, which checks every level against the limits in
`signoff/`. The flow's synthesis, layout, simulation and equivalence tools, their versions and the steps
each one runs are listed in [Tools](tools/README.rst). Layout pictures come from OpenROAD, and the GDS is
streamed with KLayout's Python module.
