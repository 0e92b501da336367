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

| Target and limit | Release 1.0, R98 at `c0eaf3b` | Release 4.0, R98 at `c0eaf3b` | Release 5.0, R98 at `c0eaf3b` |
|---|---|---|---|
| FIFO SRAMs, 16 two-port 256x32 in the specification | 16 of 256x32 | 16 of 512x32 | 16 of 512x32 (the 4.0 partition) |
| Write clock A, 137.5 MHz in 1.0 and 150 MHz from 3.0 | 7.272 ns | 6.666 ns | 6.666 ns |
| Setup slack with 5% OCV and 3% uncertainty, at least 0 | +0.883 ns, +1.135 ns | +0.104 ns, +0.538 ns | +0.104 ns, +0.520 ns |
| Hold slack with 50 ps uncertainty, at least 0 | +0.038 ns, +0.092 ns | +0.023 ns, +0.122 ns | +0.023 ns, +0.097 ns |
| Flat setup and hold across the hierarchy, at least 0 | +0.909 ns, -0.029 ns in scan shift (missed) | +0.317 ns, +0.036 ns | +0.317 ns, +0.036 ns |
| Clock insertion delay, pin to flop or SRAM, at most 5.1 ns | 3.75 ns, write clock | 3.86 ns, write clock | 3.86 ns, write clock |
| Skew within each clock domain, at most 0.7 ns | 0.473 ns, host clock | 0.318 ns, write clock | 0.350 ns, write clock |
| Write-clock skew across the 16 tracks' output registers, at most 0.5 ns | 0.079 ns | 0.098 ns | 0.142 ns |
| Latency from the bit buffer to the pins, equal on all tracks, at most 7 cycles | 6 cycles | 7 cycles | 7 cycles |
| Every crossing and asynchronous input bounded, 7.0 ns in 1.0 and 6.5 ns from 3.0 | met | met | met |
| Scan chains, at most 1,000 flops, none across a partition | 5 chains, longest 925; 25 in all | 5 chains, longest 930; 25 in all | 5 chains, longest 930; 25 in all |
| Static IR drop per rail (estimate), 1.5% per level and 3% in all | 0.074%, 0.190% | 0.094%, 0.256% | 0.094%, 0.389% |
| DRC (main and extra rules) and LVS, clean with no waiver | clean | clean | clean |
| Power on the sustained workload, typical corner (estimate), no goal | 16.2 mW, 79.1 mW in all | 14.70 mW, 74.71 mW in all | 14.70 mW, 75.98 mW in all |
| Throughput, 32 cells a cycle (4.4 Gb/s at 137.5 MHz, 4.8 Gb/s at 150 MHz) | 32 cells a cycle | 32 cells a cycle | 32 cells a cycle |
| Band switch under sustained load, no cell lost, repeated or shifted | passes on RTL and netlists | passes on RTL and netlists | passes on RTL and netlists |
| Die area (outline goal), at most 1,405,000 and 6,620,000 um2 (4.0: 1,842,000 and 8,762,000 um2, 5.0: top 8,762,000 um2) | 1,404,491 and 6,618,008 um2 | 1,822,164 and 8,579,077 um2 | 1,822,164 and 8,639,897 um2 |
| Die height, at most 3,100 um in 5.0 (no limit before) | 4,585.14 um | 5,900.58 um | 3,046.68 um |
| Pins, pin order and outline against the layout replaced, unchanged | those of the first 1.0 layout | those of the first 4.0 layout | those of the first 5.0 layout |
| Spare cells: clusters, share of cell area, largest distance (plan), 1 to 3% of cell area | none | 32 and 22; 1.87% and 3.73%; 182.0 um (220) and 242.9 um (250), every placed cell | 32 and 27; 1.87% and 4.21% (missed); 182.0 um (220) and 245.2 um (250), every placed cell |
| Placed cells, fill and macros left out (estimate, not a limit), about 83,000 in all | 26,393, 7,996; 113,568 in all | 27,067, 9,219; 117,487 in all | 27,067, 10,040; 118,308 in all |
| Starting utilization of a partition, 53% | 52.3% | 53.0% | 53.0% |

## Status

Every release from 1.0 to 5.0 is built again from sources in which the host side's reset and a stop during
a change are mended ([record 037](runs/037-host-reset-and-stop.rst)). Run R98, `make signoff` on the
working build at `c0eaf3b`, passed the sign-off command at all thirteen levels in every mode, with the lock
check and the recorded figures of runs R96 and R97. It did not pass every project check, so the releases
are not signed off together:

- Flat timing of releases 1.0 and 1.1 misses hold in scan shift, by 0.029 ns and 0.038 ns, between a
  partition's write-clock and host-clock trees (`read_gray_q` to the host side's pointer synchronizer in
  partition 3). The 1.0 partition is signed off with both clock pins on the scan clock at once, and its
  top leaves the host clock's partition sinks about 0.1 ns after the write clock's. A shift-only delay at
  the write clock's test mux found the pins already level at placement and was dropped.
- The hand-off check fails at every top at four port checks, where the stand-alone constraints in a plain
  timer are kinder than sign-off by about 2 ns: the raw resets' gating of `s_axis_tready` and
  `m_axis_tvalid`, and the reset ports' paths into the skid buffer and the return FIFO. The hand-off
  case that expects one kinder port then sees five. The cause was not found.
- The cell count of the 3.0 partition refused the ECO stage's new port buffer. The count's classes were
  mended after R98, and the count passes on R98's build (run R99).

Every other project check passed on releases 1.0 to 5.0, with every bad input failing as it must, the new
reset-path check included. Release 3.2 is no longer a metal-only change of 3.1, and release 1.1 is no longer
a functional ECO on the routed 1.0 top: both are laid out from their own netlists. Their ECO scripts and
patches (`scripts/eco_patch.py`, `flow/functional_eco.tcl`, `flow/write_formatter_eco1/`,
`eco/step_zero/spare_patch.tcl`, `eco/step_zero/nets.txt`, `flow/spare_eco.tcl`, `scripts/find_nets.py`,
`scripts/eco_changes.py`) stay in the tree outside the build and CI, and run at commit `aa7150e`.
`runs/layout_digests.txt` holds R98's layouts, which no clean-clone run has yet rebuilt. Before this work, releases
1.0 to 5.0 were signed off together by run R90 from a clean clone of `2ec6413` ([record
036](runs/036-release-5-0-two-rows.rst)).

[The release notes](doc/release_notes.rst) give each release's changes, runs, figures and weaknesses.

Open weaknesses:

- The three project checks above.
- 4.0 and 5.0: the partition's setup fell from +0.367 ns to +0.104 ns, on the configuration read from
  `cfg_address`, and its hold from +0.048 ns to +0.023 ns, on an input port's path to an SRAM in scan shift.
- 5.0: the top's spares take 4.21% of its cell area, beyond the spare plan's 1 to 3%. A lighter mix for
  the channels was not built.
- 5.0: each far forwarded clock runs about 2.1 mm on one wire while its slots pass repair cells, and the
  top's IR drop is 0.389%, 2.2 times that of 4.0.
- 4.0: the top's spares take 3.73% of its cell area, because the distance of 250 um was kept.
- The drain's wait for steering to end never binds in the tests, since steering needs fewer cells than the
  drain, and a copy of the RTL without it passes them.
- The reset-path check runs on synthesized netlists, leaves out registers without a reset, and lists the
  raw resets' gating of the two AXI valid and ready signals apart, since no register lies between.
- No latency is left in reserve, because the pipeline takes all 7 cycles of the limit, and the top keeps
  no clock gate of its own.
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
step's log and verdict stay in `build/ci/`. It also runs the reset-path check of releases 1.0, 2.0 and 3.0
with its bad input. 57 steps passed in 898 s from a clean clone of `89cc0c7` with an empty HOME and
nothing else running (run R100), within the 20 minutes aimed at.

    make signoff

builds releases 1.0 to 5.0 from synthesis to GDS, rerunning only the stages whose inputs changed. It
checks the top's feed points against its routed straps and the 2.0 pin lists against the released layouts,
runs the sign-off command on all thirteen levels in five lanes (1.0 and 1.1, 2.0, 3.0, 3.1 and 3.2, 4.0
and 5.0), then every check of the project's own on releases 1.0 to 5.0 in six lanes with the extra
testbench, the spare check and the reset-path check, collects the hand-off of releases 2.0 to 5.0 and
draws the layout pictures. It fails at the end if any step failed, and is not part of CI. From a clean
clone of `2ec6413` it took 121 minutes (run R90). On a working build whose layouts were made, R98 took 89
minutes. `make layout-digests` then compares the final DEF and GDS of every level with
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
