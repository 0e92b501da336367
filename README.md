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

| Target and limit | Release 1.0, R109 at `b39bea8` | Release 4.0, R109 at `b39bea8` | Release 5.0, R109 at `b39bea8` |
|---|---|---|---|
| FIFO SRAMs, 16 two-port 256x32 in the specification | 16 of 256x32 | 16 of 512x32 | 16 of 512x32 (the 4.0 partition) |
| Write clock A, 137.5 MHz in 1.0 and 150 MHz from 3.0 | 7.272 ns | 6.666 ns | 6.666 ns |
| Setup slack with 5% OCV and 3% uncertainty, at least 0 | +0.351 ns, +0.853 ns | +0.104 ns, +0.538 ns | +0.104 ns, +0.520 ns |
| Hold slack with 50 ps uncertainty, at least 0 | +0.039 ns, +0.115 ns | +0.023 ns, +0.122 ns | +0.023 ns, +0.097 ns |
| Flat setup and hold across the hierarchy, at least 0 | +0.708 ns, +0.051 ns | +0.317 ns, +0.036 ns | +0.317 ns, +0.036 ns |
| Clock insertion delay, pin to flop or SRAM, at most 5.1 ns | 3.66 ns, write clock | 3.86 ns, write clock | 3.86 ns, write clock |
| Skew within each clock domain, at most 0.7 ns | 0.454 ns, scan clock in shift | 0.318 ns, write clock | 0.350 ns, write clock |
| Write-clock skew across the 16 tracks' output registers, at most 0.5 ns | 0.072 ns | 0.098 ns | 0.142 ns |
| Latency from the bit buffer to the pins, equal on all tracks, at most 7 cycles | 6 cycles | 7 cycles | 7 cycles |
| Every crossing and asynchronous input bounded, 7.0 ns in 1.0 and 6.5 ns from 3.0 | met | met | met |
| Scan chains, at most 1,000 flops, none across a partition | 5 chains, longest 925; 25 in all | 5 chains, longest 930; 25 in all | 5 chains, longest 930; 25 in all |
| Static IR drop per rail (estimate), 1.5% per level and 3% in all | 0.073%, 0.174% | 0.094%, 0.256% | 0.094%, 0.389% |
| DRC (main and extra rules) and LVS, clean with no waiver | clean | clean | clean |
| Power on the sustained workload, typical corner (estimate), no goal | 16.2 mW, 79.5 mW in all | 14.70 mW, 74.71 mW in all | 14.70 mW, 75.98 mW in all |
| Throughput, 32 cells a cycle (4.4 Gb/s at 137.5 MHz, 4.8 Gb/s at 150 MHz) | 32 cells a cycle | 32 cells a cycle | 32 cells a cycle |
| Band switch under sustained load, no cell lost, repeated or shifted | passes on RTL and netlists | passes on RTL and netlists | passes on RTL and netlists |
| Die area (outline goal), at most 1,405,000 and 6,620,000 um2 (4.0: 1,842,000 and 8,762,000 um2, 5.0: top 8,762,000 um2) | 1,404,491 and 6,618,008 um2 | 1,822,164 and 8,579,077 um2 | 1,822,164 and 8,639,897 um2 |
| Die height, at most 3,100 um in 5.0 (no limit before) | 4,585.14 um | 5,900.58 um | 3,046.68 um |
| Pins, pin order and outline against the layout replaced, unchanged | those of the first 1.0 layout | those of the first 4.0 layout | those of the first 5.0 layout |
| Spare cells: clusters, share of cell area, largest distance (plan), 1 to 3% of cell area | none | 32 and 22; 1.87% and 3.73%; 182.0 um (220) and 242.9 um (250), every placed cell | 32 and 27; 1.87% and 4.21% (missed); 182.0 um (220) and 245.2 um (250), every placed cell |
| Placed cells, fill and macros left out (estimate, not a limit), about 83,000 in all | 26,432, 8,073; 113,801 in all | 27,067, 9,219; 117,487 in all | 27,067, 10,040; 118,308 in all |
| Starting utilization of a partition, 53% | 52.3% | 53.0% | 53.0% |

## Status

Releases 1.0 to 5.0 are built from sources in which the host side's reset and a stop during a change are
mended ([record 037](runs/037-host-reset-and-stop.rst)), and they are signed off together. Run R109,
`make signoff` from a clean clone of `b39bea8` with an empty build folder, passed the sign-off command at
all thirteen levels in band_a, band_b and scan_shift, with the lock check and the record check against runs
R102 and R108, and every project check on releases 1.0 to 5.0: flat timing, the hand-off check and its
case at every top, cell count, reset paths, spares and their case, and both testbenches, and every bad
input failed as it must. It ended with status 0 after 111 minutes. `signoff/pending` is empty. The release
bars (`--release`) passed at all thirteen levels on its build (run R110), and
`runs/layout_digests.txt` holds its layouts ([record 039](runs/039-spare-reach-at-the-3-1-top.rst)).

The layouts carry these rules of the flow and constraints:

- Every partition's scan-shift constraints give the scan clock a source latency of 0 to 0.1 ns, so each
  partition is laid out and signed off with either clock pin up to 0.1 ns late on paths between its
  write-clock and host-clock trees, and flat timing holds every copy's pins at every top to that window.
- The hand-off constraints bound the raw resets' paths to `s_axis_tready` and `m_axis_tvalid` apart, less
  the outputs' budget as sign-off takes it, since the reset ports' bound leaves out clock latency while
  the hand-off gives the outputs' budget from the clock pin.
- At the 3.1 and 3.2 tops, every cell that global placement leaves over the partition column is moved to
  the spine's east edge at its own height before legalization, so that none is legalized into the port
  buffer strip beyond the spare clusters' reach, and the flow fails if one is left there. The spare check
  finds 224.5 um at the 3.1 top and 227.3 um at the 3.2 top, against the plan's 250 um.

Releases 1.1 and 3.2 are laid out from their own netlists by the flows of the 1.0 and 3.1 tops. The
scripts and patches of the functional ECO on the routed 1.0 top and the metal-only ECO on the routed 3.1
top that once made them (`scripts/eco_patch.py`, `flow/functional_eco.tcl`, `flow/write_formatter_eco1/`,
`eco/step_zero/spare_patch.tcl`, `eco/step_zero/nets.txt`, `flow/spare_eco.tcl`, `scripts/find_nets.py`,
`scripts/eco_changes.py`) stay in the tree outside the build and CI, and run at commit `aa7150e`.

[The release notes](doc/release_notes.rst) give each release's changes, runs, figures and weaknesses.

Open weaknesses:

- The scan clock's window also applies to a partition's input ports in shift, so shift hold repair puts a
  delay cell on `cfg_address`, and setup in the bands falls on the configuration read from it: from
  +0.883 ns to +0.351 ns at the 1.0 partition, and from +0.367 ns to +0.104 ns at the 4.0 partition, whose
  hold is +0.023 ns on an input port's path to an SRAM in scan shift.
- The 3.0 and 3.1 partitions keep +0.103 ns and +0.092 ns of setup, on precompensation paths. At the 3.1
  partition sign-off reads those paths up to 0.08 ns slower than the flow's own extraction, so its ECO
  stage repairs setup to 0.15 ns.
- Flat timing holds each partition's two clock pins to the 0.1 ns window by their late arrivals, while the
  window covers an early launch at one pin against a late capture at the other. The top's own derating
  of its two trunks, about 0.08 ns at the fast corner at the 1.0 top, is therefore left out of that
  measure, and flat hold is the check that binds.
- The 3.1 and 3.2 tops keep +0.525 ns and +0.457 ns of setup, about 0.2 ns less than their layouts of run
  R106. The 3.2 top binds on the sequencer's ratio path, most of whose cells global placement leaves over
  the partition column (97 cells, up to 636 um in) and the flow then packs at the spine's east edge. The
  3.1 top binds on the write reset's release to partition 0's stage registers, through about 40 repair
  buffers up the spine. Both figures move by about 0.2 ns with small changes of placement. Ending
  placement at an overflow of 0.03 left 81 cells over the column, up to 1,286 um in.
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
with its bad input. 57 steps passed in 898 s from a clean clone of `8eb5797` with an empty HOME and only
PATH, HOME and PDK_ROOT in the environment, on a quiet machine (run R111).

    make signoff

builds releases 1.0 to 5.0 from synthesis to GDS, rerunning only the stages whose inputs changed. It
checks the top's feed points against its routed straps and the 2.0 pin lists against the released layouts,
runs the sign-off command on all thirteen levels in four lanes (1.0 and 1.1; 2.0, 4.0 and 5.0; 3.0; 3.1 and
3.2), each partition ahead of its tops, so that at most four partition runs share the memory, then every
check of the project's own on releases 1.0 to 5.0 in six lanes with the extra testbench, the spare check
and the reset-path check, collects the hand-off of releases 2.0 to 5.0 and draws the layout pictures. It
fails at the end if any step failed, and is not part of CI. A level whose sign-off run could not start a
bench runs once more (see Tools). From a clean clone of `b39bea8` it took
111 minutes (run R109). `make layout-digests` then compares the final DEF and GDS of every level with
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

The sign-off command (1.6d) now and then fails to start one of its benches, with `error run: the bench did
not start: prlimit: failed to execute ...: Text file busy`: it executes a bench script that is still open for
writing. It was seen at the 1.1 top in run R102 and the 1.0 partition in run R105, each time in the mutant
check, and a second run of the same level passed. `make signoff` runs a level once more only when its run
failed with that message, keeps the first log as `build/signoff_NAME.first.log`, and says so in its lane
log; no other failure is run again. No pending row stands for it, since a run that passes leaves nothing
open.
